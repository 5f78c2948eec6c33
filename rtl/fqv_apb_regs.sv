// APB3 register file in the pclk domain.
module fqv_apb_regs #(
  parameter int LANES    = 3,
  parameter int CONTEXTS = 8
) (
  input  logic        pclk,
  input  logic        prst,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,   // writable fields use bits 1:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        core_request,
  output logic        core_write,
  output logic [4:0]  core_address,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  localparam int LANE_LATENCY = 8;

  localparam logic [9:0] WORD_CAPABILITY    = 10'd0;
  localparam logic [9:0] WORD_CONTROL       = 10'd1;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'd6;

  localparam logic [31:0] CAPABILITY = {19'd0, 5'(CONTEXTS), 4'(LANE_LATENCY), 4'(LANES)};

  // DECODE
  logic       access_start;
  logic       aligned;
  logic [9:0] word;
  logic       local_read;
  logic       core_read_legal;
  logic       core_write_legal;
  logic       core_access;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        core_request_q;
  logic        core_write_q;
  logic [4:0]  core_address_q;
  logic [1:0]  core_wdata_q;     // CONTROL holds the widest field

  // The access phase starts a transfer once. pready_q covers the cycle that
  // ends it and core_request_q the wait on the crossing.
  assign access_start     = apb_psel & apb_penable & ~pready_q & ~core_request_q;
  assign aligned          = (apb_paddr[1:0] == 2'd0);
  assign word             = apb_paddr[11:2];
  assign local_read       = aligned & ~apb_pwrite & (word == WORD_CAPABILITY);
  assign core_read_legal  = ~apb_pwrite & (word >= WORD_CONTROL) & (word <= WORD_COUNTER_CLEAR);
  assign core_write_legal = apb_pwrite & ((word == WORD_CONTROL) | (word == WORD_COUNTER_CLEAR));
  assign core_access      = aligned & (core_read_legal | core_write_legal);

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_q       <= 1'b0;
      pslverr_q      <= 1'b0;
      prdata_q       <= 32'd0;
      core_request_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      if (access_start && core_access) begin
        core_request_q <= 1'b1;
      end else if (access_start) begin
        pready_q  <= 1'b1;
        pslverr_q <= ~local_read;
        prdata_q  <= local_read ? CAPABILITY : 32'd0;
      end else if (core_request_q && core_done) begin
        core_request_q <= 1'b0;
        pready_q       <= 1'b1;
        pslverr_q      <= core_error;
        prdata_q       <= (core_error || core_write_q) ? 32'd0 : core_rdata;
      end
    end
  end

  // REQUEST HOLD
  // These registers have no reset, so that an APB reset cannot change them
  // while the core may still be sampling a request.
  always_ff @(posedge pclk) begin
    if (access_start && core_access) begin
      core_write_q   <= apb_pwrite;
      core_address_q <= word[4:0];
      core_wdata_q   <= apb_pwdata[1:0];
    end
  end

  assign apb_prdata   = prdata_q;
  assign apb_pready   = pready_q;
  assign apb_pslverr  = pslverr_q;
  assign core_request = core_request_q;
  assign core_write   = core_write_q;
  assign core_address = core_address_q;
  assign core_wdata   = {30'd0, core_wdata_q};

  // CHECKS
  always_ff @(posedge pclk) begin
    if (!prst) begin
      assert (!(core_done && !core_request_q))
        else $error("crossing done without a request");
    end
  end

endmodule
