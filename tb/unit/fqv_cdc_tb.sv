// Unit bench of the APB register file and its crossing to the core.
`timescale 1ps/1ps

// Clocked monitors update the reference with blocking assignments, and
// helper arguments are int even where only their low bits are used.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module fqv_cdc_tb;

  localparam int CLK_PERIOD  = 943;
  localparam int PCLK_PERIOD = 5000;

  // The shortest reset that the specification allows: 16 clk cycles, which is
  // longer than 3 pclk cycles.
  localparam int RESET_LENGTH = 16 * CLK_PERIOD + 1;

  localparam logic [31:0] CAPABILITY = 32'h0000_0883;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  /* verilator lint_off ZERODLY */
  initial begin
    int phase;
    pclk  = 1'b0;
    phase = $urandom_range(0, PCLK_PERIOD - 1);
    $display("pclk starts %0d ps after clk", phase);
    #(phase);
    forever begin
      #(PCLK_PERIOD / 2) pclk = ~pclk;
    end
  end
  /* verilator lint_on ZERODLY */

  // DUT
  logic        rst;
  logic        prst;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        core_request;
  logic        core_write;
  logic [4:0]  core_address;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        ingest_enable;
  logic        stop_on_reject;
  logic        control_write;
  logic        counter_clear;
  logic [31:0] verdict_count;
  logic [31:0] accept_count;
  logic [31:0] malformed_count;
  logic [31:0] status;
  logic        core_in_reset_pclk;
  logic        apb_in_reset_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  fqv_reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (1'b0),
    .reset_early (),
    .reset       (rst)
  );

  fqv_reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .scan_mode   (1'b0),
    .reset_early (),
    .reset       (prst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fqv_apb_regs #(
    .LANES    (3),
    .CONTEXTS (8)
  ) u_apb (
    .pclk         (pclk),
    .prst         (prst),
    .apb_paddr    (paddr),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_pwdata   (pwdata),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .core_request (core_request),
    .core_write   (core_write),
    .core_address (core_address),
    .core_wdata   (core_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  fqv_cdc u_cdc (
    .pclk               (pclk),
    .prst               (prst),
    .clk                (clk),
    .rst                (rst),
    .core_request       (core_request),
    .core_write         (core_write),
    .core_address       (core_address),
    .core_wdata         (core_wdata),
    .core_done          (core_done),
    .core_rdata         (core_rdata),
    .core_error         (core_error),
    .ingest_enable      (ingest_enable),
    .stop_on_reject     (stop_on_reject),
    .control_write      (control_write),
    .counter_clear      (counter_clear),
    .verdict_count      (verdict_count),
    .accept_count       (accept_count),
    .malformed_count    (malformed_count),
    .status             (status),
    .core_in_reset_pclk (core_in_reset_pclk),
    .apb_in_reset_clk   (apb_in_reset_clk)
  );

  // BENCH STATE
  int clear_pulses;
  int control_pulses;
  int accesses;
  int min_waits;
  int max_waits;
  bit apb_abort;
  bit carried;               // the core has carried out the pending request

  // Mismatches are reported by time here, because the bench runs two clocks.
  `define FQV_UNIT_OWN_FAIL
  `include "fqv_unit_check.svh"

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH at %0t ps: %s", $time, message);
    end
  endtask

  // The core carries out each request once, and only while the pclk end
  // still waits for it. Anything else is a toggle restarted on one side.
  always @(posedge pclk) begin
    if (u_cdc.request_start && !u_cdc.pclk_handshake_reset) begin
      carried = 1'b0;
    end
    if (pready && !(psel && penable) && !apb_abort) begin
      fail("pready outside an access phase");
    end
  end

  always @(posedge clk) begin
    if (u_cdc.request_event && !u_cdc.clk_handshake_reset) begin
      if (!u_cdc.pending_q || (u_cdc.request_toggle_q != u_cdc.request_sync)) begin
        fail("core carried out a request that is not pending");
      end else if (carried) begin
        fail("core carried out one request twice");
      end
      carried = 1'b1;
    end
    if (counter_clear) begin
      clear_pulses++;
    end
    if (control_write) begin
      control_pulses++;
    end
  end

  // APB MASTER
  // Drives at the falling edge of pclk and samples pready there, so the
  // transfer ends at the rising edge that follows.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit ended,
                            output int waits);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 1;
    ended   = 1'b0;
    while (!ended && !apb_abort && waits < 60) begin
      @(negedge pclk);
      if (pready) begin
        ended     = 1'b1;
        read_data = prdata;
        error     = pslverr;
      end else begin
        waits++;
      end
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwdata  = $urandom;
    paddr   = 12'($urandom);
    if (!ended && !apb_abort) begin
      fail($sformatf("access to %03h did not end", address));
    end
    if (ended) begin
      accesses++;
      if (waits < min_waits) min_waits = waits;
      if (waits > max_waits) max_waits = waits;
    end
  endtask

  function automatic bit core_legal(logic write, logic [11:0] address);
    if (address[1:0] != 2'd0 || address > 12'h018 || address == 12'h000) begin
      return 1'b0;
    end
    return !write || address == 12'h004 || address == 12'h018;
  endfunction

  // A normal access: it must end without error and, for a read, return value.
  task automatic apb_expect(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] value, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    bit          ended;
    int          waits;
    apb_access(write, address, data, read_data, error, ended, waits);
    if (ended && !core_legal(write, address) && waits != 1) begin
      fail($sformatf("local access to %03h took %0d wait states", address, waits));
    end
    if (ended && error !== expect_error) begin
      fail($sformatf("access to %03h pslverr %b, expected %b", address, error, expect_error));
    end
    if (ended && !write && read_data !== value) begin
      fail($sformatf("read of %03h gave %08h, expected %08h", address, read_data, value));
    end
    if (ended && !error && address != 12'h000 && !carried) begin
      fail($sformatf("access to %03h ended without the core", address));
    end
  endtask

  // An access that a reset may cut: it must end, either normally or with an
  // error and zero data.
  task automatic apb_either(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] value, output logic error);
    logic [31:0] read_data;
    bit          ended;
    int          waits;
    apb_access(write, address, data, read_data, error, ended, waits);
    if (ended && error && read_data !== 32'd0) begin
      fail($sformatf("failed read of %03h returned %08h", address, read_data));
    end
    if (ended && !error && !write && read_data !== value) begin
      fail($sformatf("read of %03h gave %08h, expected %08h", address, read_data, value));
    end
  endtask

  task automatic core_values();
    @(negedge clk);
    verdict_count   = $urandom;
    accept_count    = $urandom;
    malformed_count = $urandom;
    status          = {16'd0, 16'($urandom)};
  endtask

  task automatic check_core_state(string phase, logic enable, logic stop = 1'b0);
    if (ingest_enable !== enable) begin
      fail($sformatf("%s: ingest_enable %b, expected %b", phase, ingest_enable, enable));
    end
    if (stop_on_reject !== stop) begin
      fail($sformatf("%s: stop_on_reject %b, expected %b", phase, stop_on_reject, stop));
    end
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic settle();
    wait_pclk(12);
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  // A first synchronizer stage that resolves late: the other domain sees the
  // reset one cycle later than a clean sample would give.
  task automatic late_core_reset_sync();
    @(posedge rst);
    @(posedge pclk);
    #1;
    force u_cdc.u_core_reset_sync.meta_q = 1'b0;
    @(posedge pclk);
    #1;
    release u_cdc.u_core_reset_sync.meta_q;
  endtask

  task automatic late_apb_reset_sync();
    @(posedge prst);
    @(posedge clk);
    #1;
    force u_cdc.u_apb_reset_sync.meta_q = 1'b0;
    @(posedge clk);
    #1;
    release u_cdc.u_apb_reset_sync.meta_q;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
  endtask

  // REGISTER MAP
  task automatic register_map();
    int clears;
    int controls;
    apb_expect(1'b0, 12'h000, 0, CAPABILITY, 1'b0);
    apb_expect(1'b0, 12'h004, 0, 32'd1, 1'b0);
    core_values();
    apb_expect(1'b0, 12'h008, 0, status, 1'b0);
    apb_expect(1'b0, 12'h00C, 0, verdict_count, 1'b0);
    apb_expect(1'b0, 12'h010, 0, accept_count, 1'b0);
    apb_expect(1'b0, 12'h014, 0, malformed_count, 1'b0);
    apb_expect(1'b0, 12'h018, 0, 32'd0, 1'b0);
    controls = control_pulses;
    apb_expect(1'b1, 12'h004, 32'hfffffffe, 0, 1'b0);
    check_core_state("control write 0", 1'b0, 1'b1);
    apb_expect(1'b0, 12'h004, 0, 32'd2, 1'b0);
    apb_expect(1'b1, 12'h004, 32'h00000001, 0, 1'b0);
    check_core_state("control write 1", 1'b1);
    if (control_pulses != controls + 2) begin
      fail($sformatf("%0d control write pulses for two writes", control_pulses - controls));
    end
    controls = control_pulses;
    clears = clear_pulses;
    apb_expect(1'b1, 12'h018, 32'h00000001, 0, 1'b0);
    wait_pclk(1);
    if (clear_pulses != clears + 1) begin
      fail("counter clear did not pulse once");
    end
    apb_expect(1'b1, 12'h018, 32'hfffffffe, 0, 1'b0);
    wait_pclk(1);
    if (clear_pulses != clears + 1) begin
      fail("counter clear pulsed on a write of 0");
    end

    // Errors without effect
    apb_expect(1'b1, 12'h000, 32'hffffffff, 0, 1'b1);
    apb_expect(1'b1, 12'h008, 32'h0, 0, 1'b1);
    apb_expect(1'b1, 12'h00C, 32'h0, 0, 1'b1);
    apb_expect(1'b1, 12'h010, 32'h0, 0, 1'b1);
    apb_expect(1'b1, 12'h014, 32'h0, 0, 1'b1);
    apb_expect(1'b1, 12'h006, 32'h0, 0, 1'b1);
    apb_expect(1'b1, 12'h01A, 32'h1, 0, 1'b1);
    apb_expect(1'b1, 12'h01C, 32'h1, 0, 1'b1);
    apb_expect(1'b0, 12'h01C, 0, 32'd0, 1'b1);
    apb_expect(1'b0, 12'h001, 0, 32'd0, 1'b1);
    apb_expect(1'b0, 12'h100, 0, 32'd0, 1'b1);
    apb_expect(1'b0, 12'hFFC, 0, 32'd0, 1'b1);
    apb_expect(1'b0, 12'h024, 0, 32'd0, 1'b1);
    wait_pclk(2);
    if (clear_pulses != clears + 1) begin
      fail("a refused write cleared the counters");
    end
    if (control_pulses != controls) begin
      fail("a write to another register or a refused write pulsed control_write");
    end
    check_core_state("refused writes", 1'b1);
  endtask

  // SEQUENCE
  initial begin
    logic        error;
    int          errors_seen;
    int          offset;

    errors        = 0;
    carried       = 1'b0;
    clear_pulses  = 0;
    accesses      = 0;
    min_waits     = 1000;
    max_waits     = 0;
    apb_abort     = 1'b1;
    psel          = 1'b0;
    penable       = 1'b0;
    pwrite        = 1'b0;
    paddr         = 12'd0;
    pwdata        = 32'd0;
    verdict_count   = 32'd0;
    accept_count    = 32'd0;
    malformed_count = 32'd0;
    status          = 32'd0;

    // Both resets from the start state, at the shortest length. The design's
    // assertions start once the resets have reached the logic.
    $assertoff;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    $asserton;
    fork
      rst_n = 1'b1;
      begin
        /* verilator lint_off ZERODLY */
        #($urandom_range(0, 3000));
        /* verilator lint_on ZERODLY */
        presetn = 1'b1;
      end
    join
    wait (!prst && !core_in_reset_pclk);
    apb_abort = 1'b0;
    settle();

    register_map();
    $display("register map: %0d accesses, %0d to %0d wait states", accesses, min_waits, max_waits);

    // Core reset alone, in each clk cycle of a transfer
    errors_seen = 0;
    for (offset = 0; offset < 48; offset++) begin
      core_values();
      fork
        begin
          case (offset % 3)
            0: apb_either(1'b0, 12'h00C, 0, verdict_count, error);
            1: apb_either(1'b1, 12'h004, 32'd0, 0, error);
            default: apb_either(1'b1, 12'h018, 32'd1, 0, error);
          endcase
          errors_seen += error;
        end
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          fork
            pulse_core_reset();
            if (offset % 2 == 1) begin
              late_core_reset_sync();
            end
          join
        end
      join
      wait (!rst);
      begin
        int clears;
        clears = clear_pulses;
        wait (!core_in_reset_pclk);
        settle();
        check_core_state("after core reset", 1'b1);
        if (clear_pulses != clears) begin
          fail("counter clear after the core reset ended");
        end
      end
      apb_expect(1'b0, 12'h00C, 0, verdict_count, 1'b0);
    end
    $display("core reset in a transfer: 48 runs, %0d ended with pslverr", errors_seen);

    // During a core reset the core registers fail and CAPABILITY reads
    fork
      pulse_core_reset();
      begin
        wait (core_in_reset_pclk);
        apb_expect(1'b0, 12'h004, 0, 0, 1'b1);
        apb_expect(1'b0, 12'h000, 0, CAPABILITY, 1'b0);
      end
    join
    wait (!core_in_reset_pclk);
    settle();

    // Access in the first pclk cycle after the core reset ends
    errors_seen = 0;
    for (int trial = 0; trial < 8; trial++) begin
      core_values();
      pulse_core_reset();
      apb_either(1'b0, 12'h010, 0, accept_count, error);
      errors_seen += error;
      wait (!core_in_reset_pclk);
      @(negedge pclk);
      apb_expect(1'b0, 12'h010, 0, accept_count, 1'b0);
      settle();
      check_core_state("first access after core reset", 1'b1);
    end
    $display("access right after a core reset: 8 runs, %0d ended with pslverr", errors_seen);

    // APB reset alone, in each clk cycle of a transfer
    for (offset = 0; offset < 48; offset++) begin
      int clears;
      core_values();
      apb_expect(1'b1, 12'h004, 32'd2, 0, 1'b0);
      fork
        begin
          case (offset % 2)
            0: apb_either(1'b0, 12'h014, 0, malformed_count, error);
            default: apb_either(1'b1, 12'h004, 32'd1, 0, error);
          endcase
        end
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          apb_abort = 1'b1;
          fork
            pulse_apb_reset();
            if (offset % 2 == 1) begin
              late_apb_reset_sync();
            end
          join
        end
      join
      clears = clear_pulses;
      wait (!prst && !apb_in_reset_clk);
      apb_abort = 1'b0;
      settle();
      check_core_state("after APB reset", 1'b1);
      apb_expect(1'b0, 12'h014, 0, malformed_count, 1'b0);
      if (clear_pulses != clears) begin
        fail("counter clear after the APB reset");
      end
    end

    // Access in the first pclk cycle after the APB reset ends
    for (int trial = 0; trial < 8; trial++) begin
      core_values();
      pulse_apb_reset();
      apb_expect(1'b0, 12'h008, 0, status, 1'b0);
      apb_expect(1'b0, 12'h000, 0, CAPABILITY, 1'b0);
      settle();
      check_core_state("first access after APB reset", 1'b1);
    end

    // Both resets in each clk cycle of a transfer
    for (offset = 0; offset < 48; offset++) begin
      core_values();
      apb_expect(1'b1, 12'h004, 32'd0, 0, 1'b0);
      fork
        apb_either(1'b0, 12'h00C, 0, verdict_count, error);
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          apb_abort = 1'b1;
          fork
            pulse_apb_reset();
            begin
              /* verilator lint_off ZERODLY */
              #($urandom_range(0, 6000));
              /* verilator lint_on ZERODLY */
              pulse_core_reset();
            end
          join
        end
      join
      wait (!prst && !apb_in_reset_clk && !rst && !core_in_reset_pclk);
      apb_abort = 1'b0;
      settle();
      check_core_state("after both resets", 1'b1);
      apb_expect(1'b0, 12'h00C, 0, verdict_count, 1'b0);
    end

    // The register map again after all resets
    register_map();

    $display("%0d accesses, %0d to %0d wait states", accesses, min_waits, max_waits);
    finish_bench_fatal(1'b1);
  end

  initial begin
    #100000000;
    stop_bench_fatal("time-out");
  end

endmodule
