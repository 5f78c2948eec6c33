// Unit bench of the external and internal layers, the scaling passes and the reduction.
`timescale 1ns/1ps
// Bench processes keep their bookkeeping in blocking assignments and release
// reset with a nonblocking one after a clock edge.
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */
module fqv_linear_tb;

  localparam int          CASES = 302;
  localparam logic [63:0] P     = 64'h7f000001;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic [15:0][30:0] state;
  logic [15:0][30:0] round_constant;
  logic [1:0]        scale;
  logic [15:0][37:0] external_save;
  logic [15:0][37:0] external_carry;
  logic [15:0][37:0] internal_save;
  logic [15:0][37:0] internal_carry;
  logic [15:0][37:0] external_sum;
  logic [15:0][37:0] internal_sum;
  logic [15:0][30:0] external_reduced;
  logic [15:0][30:0] internal_reduced;

  fqv_linear_external u_external (
    .clk            (clk),
    .state          (state),
    .round_constant (round_constant),
    .sum            (external_save),
    .carry          (external_carry)
  );

  fqv_linear_internal u_internal (
    .clk            (clk),
    .state          (state),
    .scale          (scale),
    .round_constant (round_constant),
    .sum            (internal_save),
    .carry          (internal_carry)
  );

  for (genvar i = 0; i < 16; i++) begin : g_reduce
    assign external_sum[i] = external_save[i] + external_carry[i];
    assign internal_sum[i] = internal_save[i] + internal_carry[i];
    fqv_engine_reduce u_external_reduce (.value(external_sum[i]), .reduced(external_reduced[i]));
    fqv_engine_reduce u_internal_reduce (.value(internal_sum[i]), .reduced(internal_reduced[i]));
  end

  // KNOWN ANSWERS
  logic [31:0] external_words [CASES * 32];
  logic [31:0] internal_words [CASES * 32];

  int checked;

  `include "fqv_unit_check.svh"

  // The known answers come from tests/cases/unit unless +cases=DIR names another folder.
  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/unit";
    $readmemh({case_dir, "/linear_external.hex"}, external_words);
    $readmemh({case_dir, "/linear_internal.hex"}, internal_words);
    if (line_count({case_dir, "/linear_external.hex"}) != CASES || line_count({case_dir, "/linear_internal.hex"}) != CASES) begin
      stop_bench($sformatf("cases in %s incomplete", case_dir));
    end
  end

  task automatic report(input string what, input int k, input int i, input logic [63:0] got,
                        input logic [63:0] want);
    errors++;
    if (errors < 10) $display("%s case %0d element %0d: got %h, expected %h", what, k, i, got, want);
  endtask

  // One case: the state enters stage 1, and a cycle later the round constants
  // and the scale select meet it in stage 2.
  task automatic run_case(input int k, input bit with_constants, input logic [1:0] scale_select);
    logic [63:0] constant [16];
    logic [63:0] want;
    for (int i = 0; i < 16; i++) begin
      state[i] <= external_words[32 * k + i][30:0];
    end
    @(posedge clk);
    #1;
    for (int i = 0; i < 16; i++) begin
      constant[i] = with_constants ? 64'($urandom_range(32'h7f000000)) : 64'd0;
      round_constant[i] = constant[i][30:0];
    end
    scale = scale_select;
    #1;
    for (int i = 0; i < 16; i++) begin
      want = (64'(external_words[32 * k + 16 + i]) + constant[i]) % P;
      if (64'(external_sum[i]) >= 81 * P || 64'(external_sum[i]) % P != want) begin
        report("external sum", k, i, 64'(external_sum[i]), want);
      end
      if (64'(external_reduced[i]) != want) report("external reduced", k, i, 64'(external_reduced[i]), want);
      if (scale_select == 2'd0) begin
        want = (64'(internal_words[32 * k + 16 + i]) + constant[i]) % P;
        if (64'(internal_sum[i]) >= 21 * P || 64'(internal_sum[i]) % P != want) begin
          report("internal sum", k, i, 64'(internal_sum[i]), want);
        end
      end else begin
        want = (64'(state[i]) << (scale_select == 2'd1 ? 4 : 7)) % P;
        if (64'(internal_sum[i]) % P != want) report("scaled sum", k, i, 64'(internal_sum[i]), want);
      end
      if (64'(internal_reduced[i]) != want) report("internal reduced", k, i, 64'(internal_reduced[i]), want);
    end
    checked++;
  endtask

  initial begin
    errors  = 0;
    checked = 0;
    scale   = 2'd0;
    round_constant = '0;
    @(posedge clk);
    for (int k = 0; k < CASES; k++) begin
      run_case(k, 1'b0, 2'd0);
      run_case(k, 1'b1, 2'd0);
      run_case(k, 1'b1, 2'd1);
      run_case(k, 1'b1, 2'd2);
    end
    $display("linear cases checked %0d", checked);
    finish_bench(checked == 4 * CASES);
  end

endmodule
