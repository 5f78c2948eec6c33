module linear_miter (
  input logic              clk,
  input logic              rst,
  input logic              scan_en,
  input logic              enter_valid,
  input logic [1:0]        enter_kind,
  input logic [4:0]        enter_round,
  input logic              enter_constant,
  input logic [15:0][30:0] enter_state,
  input logic [15:0][30:0] enter_external
);

  localparam logic [1:0] KIND_EXTERNAL = 2'd0;

  // The original engine sets enter_second for external passes only, the
  // mutant for every pass. The engine never lets a pass enter in the cycle
  // after one outside reset (engine_pass_check.sv), which is the one
  // assumption here.
  logic follow_q;
  logic original_second_q;
  logic mutant_second_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      follow_q          <= 1'b0;
      original_second_q <= 1'b0;
      mutant_second_q   <= 1'b0;
    end else begin
      follow_q          <= enter_valid;
      original_second_q <= enter_valid & (enter_kind == KIND_EXTERNAL);
      mutant_second_q   <= enter_valid;
    end
  end

  logic [7:0][30:0] original_leave;
  logic [7:0][30:0] mutant_leave;

  fqv_engine_linear u_original (
    .clk, .rst, .scan_en, .enter_valid, .enter_second (original_second_q), .enter_kind, .enter_round,
    .enter_constant, .enter_state, .enter_external, .leave_state (original_leave)
  );

  fqv_engine_linear u_mutant (
    .clk, .rst, .scan_en, .enter_valid, .enter_second (mutant_second_q), .enter_kind, .enter_round,
    .enter_constant, .enter_state, .enter_external, .leave_state (mutant_leave)
  );

  // POWER-UP AND RESET
  // Two reset cycles with a pass entering in the first load every register
  // that has no reset from the shared inputs, so both copies start alike.
  logic [1:0] start = 2'd2;
  logic       init;

  always_ff @(posedge clk) begin
    if (start != 2'd0)
      start <= start - 2'd1;
  end

  assign init = (start != 2'd0);

  `define SAME(name) (u_original.name == u_mutant.name)
  `define SAME_LOADED (`SAME(middle_valid) && `SAME(middle_second) && `SAME(middle_kind) \
      && `SAME(middle_round) && `SAME(middle_constant) && `SAME(u_internal.state_q) \
      && `SAME(u_internal.quarter_sum_q) && `SAME(u_internal.quarter_carry_q))
  `define SAME_STATE (`SAME_LOADED && `SAME(late_sum) && `SAME(late_carry))
  `define SAME_EXTERNAL (`SAME(u_external.partial_q) && `SAME(u_external.column_q))

  always_comb begin
    if (init) begin
      assume (rst);
      if (start == 2'd2)
        assume (enter_valid);
    end
    assume (rst || !(follow_q && enter_valid));
  end

  // OBLIGATION
  always_comb begin
    if (!init)
      assert (original_leave == mutant_leave);
  end

  // INVARIANTS FOR THE INDUCTION
  // The mutated engine also loads the external layer in the second cycle of
  // an internal or scaling pass. Those values differ, but stage 2 reads the
  // external layer only while the kind in flight is external, and the next
  // external pass loads it again when it enters. Between the two reset
  // cycles every register but stage 3 already holds shared values.
  always_comb begin
    if (start == 2'd1) begin
      assert (`SAME_LOADED && `SAME_EXTERNAL);
      assert (follow_q == mutant_second_q);
      assert (original_second_q == (mutant_second_q && u_original.middle_kind == KIND_EXTERNAL));
    end
    if (!init) begin
      assert (`SAME_STATE);
      assert (`SAME_EXTERNAL || u_original.middle_kind != KIND_EXTERNAL);
      assert (follow_q == mutant_second_q);
      assert (original_second_q == (mutant_second_q && u_original.middle_kind == KIND_EXTERNAL));
    end
  end

endmodule
