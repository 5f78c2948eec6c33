// Unit bench of the descriptor ring.
`timescale 1ns/1ps

// Clocked monitors update the reference with blocking assignments.
/* verilator lint_off BLKSEQ */
module fqv_ingest_ring_tb;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  logic        push_valid;
  logic [3:0]  push_proof;
  logic [19:0] push_index;
  logic        bind_request;
  logic        bind_valid;
  logic [3:0]  bind_proof;
  logic [19:0] bind_index;
  logic        verdict_sent;
  logic        ring_full;
  logic        ring_unbound;
  logic [8:0]  ring_count;

  fqv_ingest_ring u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .push_valid   (push_valid),
    .push_proof   (push_proof),
    .push_index   (push_index),
    .bind_request (bind_request),
    .bind_valid   (bind_valid),
    .bind_proof   (bind_proof),
    .bind_index   (bind_index),
    .verdict_sent (verdict_sent),
    .ring_full    (ring_full),
    .ring_unbound (ring_unbound),
    .ring_count   (ring_count)
  );

  // REFERENCE
  // A bind requested in cycle k is answered in cycle k + 3.
  logic [23:0] pushed [$];
  logic [23:0] expected_bind [8];
  logic        expect_valid [8];
  int          entries;
  int          bound;
  int          binds_checked;

  `include "fqv_unit_check.svh"

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_bind();
    int index;
    index = cycle % 8;
    if (bind_valid !== expect_valid[index]) begin
      fail($sformatf("bind_valid %b, expected %b", bind_valid, expect_valid[index]));
    end else if (bind_valid && ({bind_proof, bind_index} !== expected_bind[index])) begin
      fail($sformatf("bind of %06h, expected %06h", {bind_proof, bind_index}, expected_bind[index]));
    end else if (bind_valid) begin
      binds_checked++;
    end
    expect_valid[index] = 1'b0;
    if (ring_count !== 9'(entries)) begin
      fail($sformatf("ring_count %0d, expected %0d", ring_count, entries));
    end
    if (ring_full !== (entries == 256) || ring_unbound !== (bound < entries)) begin
      fail($sformatf("ring_full %b ring_unbound %b with %0d entries, %0d bound", ring_full, ring_unbound, entries, bound));
    end
  endtask

  // One cycle of stimulus, set up at the falling edge. The ring's rules are
  // kept: no push with a bind, no push into a full ring, no bind without an
  // unbound entry and no free without a bound one.
  task automatic drive(bit push, bit claim, bit retire, logic [23:0] descriptor);
    check_bind();
    push_valid   = push && !claim && entries < 256;
    bind_request = claim && bound < entries;
    verdict_sent = retire && bound > 0;
    push_proof   = descriptor[23:20];
    push_index   = descriptor[19:0];
    if (bind_request) begin
      expect_valid[(cycle + 3) % 8]  = 1'b1;
      expected_bind[(cycle + 3) % 8] = pushed[bound];
    end
    if (push_valid) begin
      pushed.push_back(descriptor);
      entries++;
    end
    if (bind_request) bound++;
    if (verdict_sent) begin
      void'(pushed.pop_front());
      entries--;
      bound--;
    end
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, 24'd0);
  endtask

  function automatic logic [23:0] random_descriptor();
    return 24'($urandom);
  endfunction

  // WRITE AFTER READ
  // A bind requested in cycle k has its macro edge at the end of cycle
  // k + 1, and the descriptor is used in cycle k + 3. A push is timed so
  // that the macro writes it j edges after the read edge, for j = 1 to 3,
  // into an entry that still holds a descriptor from the previous lap.
  int macro_read_cycle;
  int macro_write_cycle;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_dut.u_descriptors.ce && !u_dut.u_descriptors.we) macro_read_cycle = cycle;
      if (u_dut.u_descriptors.ce && u_dut.u_descriptors.we) macro_write_cycle = cycle;
    end
  end

  task automatic write_after_read(int offset);
    int read_cycle;
    int checked;
    int errors_before;
    idle(4);
    read_cycle    = cycle;
    checked       = binds_checked;
    errors_before = errors;
    drive(1'b0, 1'b1, 1'b0, 24'd0);
    for (int count = 1; count <= offset; count++) begin
      drive(count == offset, 1'b0, 1'b0, random_descriptor());
    end
    idle(5);
    if (binds_checked != checked + 1) begin
      fail($sformatf("push at read edge + %0d: the bind was not checked", offset));
    end
    if (macro_read_cycle != read_cycle + 1 || macro_write_cycle != read_cycle + 1 + offset) begin
      fail($sformatf("read edge after cycle %0d and write edge after cycle %0d, planned %0d and %0d",
                     macro_read_cycle, macro_write_cycle, read_cycle + 1, read_cycle + 1 + offset));
    end
    if (errors != errors_before) begin
      $display("TRIAL FAIL bind of entry %0d, push at read edge + %0d", u_dut.bind_pointer_q[7:0] - 8'd1, offset);
    end
  endtask

  task automatic run_write_after_read();
    $display("TEST write_after_read");

    // One lap of the ring, so that every entry holds an older descriptor.
    for (int count = 0; count < 256; count++) drive(1'b1, 1'b0, 1'b0, random_descriptor());
    repeat (256) drive(1'b0, 1'b1, 1'b1, 24'd0);
    idle(4);
    for (int count = 0; count < 200; count++) drive(1'b1, 1'b0, 1'b0, random_descriptor());
    idle(4);
    binds_checked = 0;

    for (int round = 0; round < 4; round++) begin
      for (int offset = 1; offset <= 3; offset++) begin
        write_after_read(offset);
      end
    end
    idle(4);

    $display("write after read: %0d binds checked", binds_checked);
    finish_bench(binds_checked == 12);
  endtask

  // SEQUENCE
  initial begin
    string test;

    rst          = 1'b1;
    push_valid   = 1'b0;
    bind_request = 1'b0;
    verdict_sent = 1'b0;
    push_proof   = 4'd0;
    push_index   = 20'd0;
    entries      = 0;
    bound        = 0;
    errors       = 0;
    cycle        = 0;
    for (int index = 0; index < 8; index++) expect_valid[index] = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    if ($value$plusargs("test=%s", test)) begin
      if (test == "write_after_read") run_write_after_read();
      stop_bench($sformatf("unknown test %s", test));
    end

    // Fill to full, drain, then random traffic across several laps.
    for (int count = 0; count < 260; count++) drive(1'b1, 1'b0, 1'b0, random_descriptor());
    if (entries != 256 || !ring_full) fail("ring did not fill to 256 entries");
    repeat (100) drive(1'b0, 1'b1, 1'b0, 24'd0);
    repeat (256) drive(1'b0, 1'b1, 1'b1, 24'd0);
    idle(4);
    for (int count = 0; count < 5000; count++) begin
      drive($urandom_range(2) != 0, $urandom_range(2) == 0, $urandom_range(3) == 0, random_descriptor());
    end
    idle(4);

    // A reset empties the ring.
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    pushed.delete();
    entries = 0;
    bound   = 0;
    for (int index = 0; index < 8; index++) expect_valid[index] = 1'b0;
    idle(2);
    for (int count = 0; count < 40; count++) drive(1'b1, 1'b0, 1'b0, random_descriptor());
    repeat (40) drive(1'b0, 1'b1, 1'b1, 24'd0);
    idle(4);

    $display("ring: %0d binds checked", binds_checked);
    finish_bench(binds_checked > 1000);
  end

  initial begin
    #1ms;
    stop_bench("time-out");
  end

endmodule
