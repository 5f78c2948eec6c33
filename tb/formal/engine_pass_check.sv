module engine_pass_check (
  input logic                 clk,
  input logic                 rst,
  input logic                 scan_en,
  input logic                 absorb_valid,
  input logic [15:0][30:0]    absorb_state,
  input logic [5:0]           absorb_tag,
  input logic                 fold_valid,
  input logic [30:0]          fold_a,
  input logic [30:0]          fold_b,
  input logic [7:0]           fold_tag
);

  logic             absorb_ready;
  logic             squeeze_valid;
  logic [7:0][30:0] squeeze_digest;
  logic [5:0]       squeeze_tag;
  logic             fold_ready;
  logic             fold_result_valid;
  logic [30:0]      fold_result;
  logic [7:0]       fold_result_tag;
  logic             busy;

  fqv_perm_engine #(
    .LANES          (2),
    .CONTEXTS       (8),
    .TAG_WIDTH      (6),
    .FOLD_TAG_WIDTH (8)
  ) u_engine (.*);

  logic init = 1'b1;
  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init)
      assume (rst);
  end

  // A pass holds the linear layer for two cycles, so outside reset none may
  // enter in the cycle after one. The linear miter assumes exactly this.
  always_comb begin
    if (!init && !rst)
      assert (!(u_engine.follow_q && u_engine.enter_valid));
  end

endmodule
