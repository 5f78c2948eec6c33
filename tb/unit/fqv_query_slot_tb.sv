// Unit bench of two chained query slots, as on one side of the strip.
`timescale 1ns/1ps

// Clocked monitors update the reference with blocking assignments, and
// helper arguments are int even where only their low bits are used.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module fqv_query_slot_tb;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  // Slot 0 is the outer slot and forwards its reads through slot 1.
  logic [1:0]        wr_valid;
  logic [1:0]        wr_ready;
  logic [7:0]        wr_addr;
  logic [255:0]      wr_data;
  logic [1:0]        rd_request;
  logic [1:0][7:0]   rd_addr;
  logic              outer_valid;
  logic [255:0]      outer_data;
  logic              bus_valid;
  logic [255:0]      bus_data;

  fqv_query_slot u_outer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .wr_valid        (wr_valid[0]),
    .wr_ready        (wr_ready[0]),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .rd_request      (rd_request[0]),
    .rd_addr         (rd_addr[0]),
    .chain_in_valid  (1'b0),
    .chain_in_data   (256'd0),
    .chain_out_valid (outer_valid),
    .chain_out_data  (outer_data)
  );

  fqv_query_slot u_inner (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .wr_valid        (wr_valid[1]),
    .wr_ready        (wr_ready[1]),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .rd_request      (rd_request[1]),
    .rd_addr         (rd_addr[1]),
    .chain_in_valid  (outer_valid),
    .chain_in_data   (outer_data),
    .chain_out_valid (bus_valid),
    .chain_out_data  (bus_data)
  );

  // REFERENCE
  // A read issued in cycle k must be on the bus in cycle k + 3, after the
  // request register (edge 0), the macros (edge 1) and the read register
  // (edge 2).
  logic [255:0] model [2][256];
  logic [255:0] expect_data [8];
  logic         expect_valid [8];
  int           reads_checked;
  int           writes_taken;

  `include "fqv_unit_check.svh"

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [255:0] pattern(int slot, int address, int version);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = {slot[3:0], address[7:0], version[11:0], word[7:0]};
    end
    return value;
  endfunction

  // Compare the bus with the expectation of this cycle and clear it.
  task automatic check_bus();
    int index;
    index = cycle % 8;
    if (bus_valid !== expect_valid[index]) begin
      fail($sformatf("bus valid %b, expected %b", bus_valid, expect_valid[index]));
    end else if (bus_valid && (bus_data !== expect_data[index])) begin
      fail("bus data differs from the word read");
    end else if (bus_valid) begin
      reads_checked++;
    end
    expect_valid[index] = 1'b0;
  endtask

  task automatic expect_read(int slot, int address);
    int index;
    index = (cycle + 3) % 8;
    expect_valid[index] = 1'b1;
    expect_data[index]  = model[slot][address];
  endtask

  // One cycle of stimulus, set up at the falling edge. A read of a word whose
  // write is still buffered in the slot is never issued.
  task automatic drive(input logic [1:0] write, input int write_address, input int version,
                       input int read_slot, input int read_address);
    check_bus();
    rd_request = 2'b00;
    if (read_slot >= 0) begin
      rd_request[read_slot] = 1'b1;
      rd_addr[read_slot]    = read_address[7:0];
      expect_read(read_slot, read_address);
    end
    wr_valid = write;
    wr_addr  = write_address[7:0];
    for (int slot = 0; slot < 2; slot++) begin
      if (write[slot]) begin
        wr_data = pattern(slot, write_address, version);
      end
    end
    #0.1;
    for (int slot = 0; slot < 2; slot++) begin
      if (wr_valid[slot] && wr_ready[slot]) begin
        model[slot][write_address] = wr_data;
        writes_taken++;
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    for (int count = 0; count < cycles; count++) begin
      drive(2'b00, 0, 0, -1, 0);
      step();
    end
  endtask

  // Hold a write until the slot takes it, with optional reads of other words.
  task automatic write_word(int slot, int address, int version, bit with_reads);
    bit taken;
    taken = 1'b0;
    while (!taken) begin
      taken = wr_ready[slot];
      if (with_reads) begin
        drive(2'(1 << slot), address, version, slot, (address + 1) % 256);
      end else begin
        drive(2'(1 << slot), address, version, -1, 0);
      end
      step();
    end
  endtask

  function automatic bit buffered(int slot, int address);
    return (slot == 0 && !wr_ready[0] && u_outer.write_addr_q == address[7:0])
        || (slot == 1 && !wr_ready[1] && u_inner.write_addr_q == address[7:0]);
  endfunction

  // CHECKS ON THE MACRO PORTS
  // A slot never writes its macros in a cycle that loads a read.
  always @(posedge clk) begin
    if (!rst) begin
      if (u_outer.sram_we_q && u_outer.read_issued_q) begin
        fail("outer slot wrote in a read cycle");
      end
      if (u_inner.sram_we_q && u_inner.read_issued_q) begin
        fail("inner slot wrote in a read cycle");
      end
    end
  end

  // WRITE AFTER READ
  // A read issued in cycle k has its macro edge at the end of cycle k + 1,
  // and the bus carries the word in cycle k + 3. A write of another word of
  // the same slot is timed so that the macros write it j edges after the
  // read edge, for j = 1 to 3, and the word on the bus must still be the
  // one read. The macro ports confirm both edges.
  int macro_read_cycle [2];
  int macro_write_cycle [2];

  always @(posedge clk) begin
    if (!rst) begin
      if (u_outer.u_sram_lo.ce && !u_outer.u_sram_lo.we) macro_read_cycle[0] = cycle;
      if (u_outer.u_sram_lo.ce && u_outer.u_sram_lo.we) macro_write_cycle[0] = cycle;
      if (u_inner.u_sram_lo.ce && !u_inner.u_sram_lo.we) macro_read_cycle[1] = cycle;
      if (u_inner.u_sram_lo.ce && u_inner.u_sram_lo.we) macro_write_cycle[1] = cycle;
    end
  end

  task automatic write_after_read(int slot, int read_address, int write_address, int offset, int version);
    int read_cycle;
    int checked;
    int errors_before;
    idle(4);
    read_cycle    = cycle;
    checked       = reads_checked;
    errors_before = errors;
    drive((offset == 1) ? 2'(1 << slot) : 2'b00, write_address, version, slot, read_address);
    step();
    for (int count = 1; count < offset; count++) begin
      drive((count == offset - 1) ? 2'(1 << slot) : 2'b00, write_address, version, -1, 0);
      step();
    end
    idle(5);
    if (reads_checked != checked + 1) begin
      fail($sformatf("slot %0d word %0d, write at read edge + %0d: the read was not checked", slot, read_address, offset));
    end
    if (macro_read_cycle[slot] != read_cycle + 1 || macro_write_cycle[slot] != read_cycle + 1 + offset) begin
      fail($sformatf("slot %0d: read edge after cycle %0d and write edge after cycle %0d, planned %0d and %0d",
                     slot, macro_read_cycle[slot], macro_write_cycle[slot], read_cycle + 1, read_cycle + 1 + offset));
    end
    if (errors != errors_before) begin
      $display("TRIAL FAIL slot %0d word %0d, write of word %0d at read edge + %0d", slot, read_address, write_address, offset);
    end
  endtask

  task automatic run_write_after_read();
    int version;
    int reads;
    int read_addresses [3];
    $display("TEST write_after_read");
    version = 100;
    for (int slot = 0; slot < 2; slot++) begin
      for (int address = 0; address < 195; address++) begin
        write_word(slot, address, 1, 1'b0);
      end
    end
    idle(3);
    reads = reads_checked;
    read_addresses = '{57, 60, 19};

    // Leaf pair of layer 3 (word 57), its sibling of level 2 (word 60), and
    // the root's child of layer 0 (word 19). The written words are siblings
    // of layer 4 (words 75 to 77).
    for (int slot = 0; slot < 2; slot++) begin
      foreach (read_addresses[item]) begin
        for (int offset = 1; offset <= 3; offset++) begin
          write_after_read(slot, read_addresses[item], 74 + offset, offset, version);
          version++;
        end
      end
    end

    // The written words hold their new contents.
    for (int slot = 0; slot < 2; slot++) begin
      for (int offset = 1; offset <= 3; offset++) begin
        drive(2'b00, 0, 0, slot, 74 + offset);
        step();
      end
    end
    idle(6);

    $display("write after read: %0d reads checked", reads_checked - reads);
    finish_bench_fatal(reads_checked - reads == 24);
  endtask

  // SEQUENCE
  initial begin
    int start_cycle;
    int start_writes;
    int read_slot;
    int read_address;
    int write_address;
    logic [1:0] write;
    string      test;

    errors        = 0;
    reads_checked = 0;
    writes_taken  = 0;
    cycle         = 0;
    rst           = 1'b1;
    wr_valid      = 2'b00;
    wr_addr       = 8'd0;
    wr_data       = 256'd0;
    rd_request    = 2'b00;
    rd_addr       = '0;
    for (int index = 0; index < 8; index++) begin
      expect_valid[index] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    if ($value$plusargs("test=%s", test)) begin
      if (test == "write_after_read") begin
        run_write_after_read();
      end
      stop_bench_fatal($sformatf("unknown test %s", test));
    end

    // Ready after reset
    if (wr_ready !== 2'b11) begin
      fail("wr_ready low after reset");
    end

    // Fill both slots, no reads
    start_cycle  = cycle;
    start_writes = writes_taken;
    for (int address = 0; address < 195; address++) begin
      write_word(0, address, 1, 1'b0);
    end
    if ((writes_taken - start_writes) != 195) begin
      fail("outer slot lost writes");
    end
    if ((cycle - start_cycle) > 2 * 195 + 2) begin
      fail($sformatf("195 writes took %0d cycles", cycle - start_cycle));
    end
    for (int address = 0; address < 195; address++) begin
      write_word(1, address, 1, 1'b0);
    end
    idle(3);

    // Four-edge reads, back to back and alternating between the slots
    for (int address = 0; address < 195; address++) begin
      drive(2'b00, 0, 0, address % 2, address);
      step();
    end
    idle(4);

    // Reads win over a buffered write
    write_word(1, 7, 2, 1'b0);
    if (wr_ready[1] !== 1'b0) begin
      fail("write not buffered");
    end
    for (int count = 0; count < 20; count++) begin
      drive(2'b00, 0, 0, 1, 100 + count);
      step();
      if (wr_ready[1] !== 1'b0) begin
        fail("buffered write went ahead of a read");
      end
    end
    drive(2'b00, 0, 0, -1, 0);
    step();
    if (wr_ready[1] !== 1'b1) begin
      fail("buffered write not done in the first free cycle");
    end
    idle(2);
    drive(2'b00, 0, 0, 1, 7);
    step();
    idle(4);

    // Random traffic on both slots
    for (int count = 0; count < 3000; count++) begin
      write         = 2'($urandom_range(0, 3));
      write_address = $urandom_range(0, 194);
      read_slot     = $urandom_range(0, 3) - 2;
      read_address  = $urandom_range(0, 194);
      if (write == 2'b11) begin
        write = 2'b01 << $urandom_range(0, 1);
      end
      if (read_slot >= 0 && buffered(read_slot, read_address)) begin
        read_slot = -1;
      end
      if (read_slot >= 0 && write[read_slot] && write_address == read_address) begin
        read_slot = -1;
      end
      drive(write, write_address, count + 3, read_slot, read_address);
      step();
    end
    idle(6);

    $display("reads checked %0d, writes taken %0d", reads_checked, writes_taken);
    finish_bench_fatal(reads_checked > 1000);
  end

  initial begin
    #200000;
    stop_bench_fatal("time-out");
  end

endmodule
