// Toggle handshake from the APB register file to the core's registers.
module fqv_cdc (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,

  input  logic        core_request,
  input  logic        core_write,
  input  logic [4:0]  core_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] core_wdata,   // only bits 1:0 are held
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_done,
  output logic [31:0] core_rdata,
  output logic        core_error,

  output logic        ingest_enable,
  output logic        stop_on_reject,
  output logic        control_write,
  output logic        counter_clear,
  input  logic [31:0] verdict_count,
  input  logic [31:0] accept_count,
  input  logic [31:0] malformed_count,
  input  logic [31:0] status,

  output logic        core_in_reset_pclk,
  output logic        apb_in_reset_clk
);

  localparam logic [4:0] ADDRESS_CONTROL         = 5'd1;
  localparam logic [4:0] ADDRESS_STATUS          = 5'd2;
  localparam logic [4:0] ADDRESS_VERDICT_COUNT   = 5'd3;
  localparam logic [4:0] ADDRESS_ACCEPT_COUNT    = 5'd4;
  localparam logic [4:0] ADDRESS_MALFORMED_COUNT = 5'd5;
  localparam logic [4:0] ADDRESS_COUNTER_CLEAR   = 5'd6;

  // RESET CROSSINGS
  // These synchronizers have no reset, so each one still tracks the other
  // domain's reset while its own domain is in reset.
  logic core_reset_echo;
  logic pclk_handshake_reset;
  logic clk_handshake_reset;
  logic config_reset;

  fqv_sync u_core_reset_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_in_reset_pclk)
  );

  fqv_sync u_apb_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (prst),
    .q   (apb_in_reset_clk)
  );

  // The core reset clears the core end of the handshake only through its echo
  // from pclk. The acknowledge toggle then changes after the pclk end is
  // already in reset, so pclk can never take that change for an acknowledge,
  // and the core end leaves reset after the pclk end.
  fqv_sync u_core_reset_echo (
    .clk (clk),
    .rst (1'b0),
    .d   (core_in_reset_pclk),
    .q   (core_reset_echo)
  );

  assign pclk_handshake_reset = prst | core_in_reset_pclk;
  assign clk_handshake_reset  = apb_in_reset_clk | core_reset_echo;
  assign config_reset         = rst | apb_in_reset_clk;

  // From the core reset until its echo arrives the core takes no request,
  // because the request toggle in pclk may still be stale.
  logic echo_pending_q;
  logic core_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      echo_pending_q <= 1'b1;
    end else if (core_reset_echo || apb_in_reset_clk) begin
      echo_pending_q <= 1'b0;
    end
  end

  assign core_blocked = rst | echo_pending_q | clk_handshake_reset;

  // PCLK END
  logic request_toggle_q;
  logic pending_q;
  logic done_q;
  logic error_q;
  logic ack_sync;
  logic ack_toggle_q;
  logic request_start;
  logic ack_event;
  logic error_event;

  fqv_sync u_ack_sync (
    .clk (pclk),
    .rst (pclk_handshake_reset),
    .d   (ack_toggle_q),
    .q   (ack_sync)
  );

  assign request_start = core_request & ~pending_q & ~done_q & ~core_in_reset_pclk;
  assign ack_event     = pending_q & (ack_sync == request_toggle_q);
  assign error_event   = core_request & ~done_q & core_in_reset_pclk;

  always_ff @(posedge pclk) begin
    if (pclk_handshake_reset) begin
      request_toggle_q <= 1'b0;
      pending_q        <= 1'b0;
    end else if (request_start) begin
      request_toggle_q <= ~request_toggle_q;
      pending_q        <= 1'b1;
    end else if (ack_event) begin
      pending_q <= 1'b0;
    end
  end

  // done_q is cleared only by the APB reset, so that an access can still end
  // with an error while the core reset holds the rest of this end.
  always_ff @(posedge pclk) begin
    if (prst) begin
      done_q  <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q  <= ack_event | error_event;
      error_q <= error_event;
    end
  end

  assign core_done  = done_q;
  assign core_error = error_q;

  // CORE END
  logic        request_sync;
  logic        request_event;
  logic        ingest_enable_q;
  logic        stop_on_reject_q;
  logic        control_load;
  logic        counter_clear_q;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  fqv_sync u_request_sync (
    .clk (clk),
    .rst (clk_handshake_reset),
    .d   (request_toggle_q),
    .q   (request_sync)
  );

  assign request_event = (request_sync != ack_toggle_q) & ~core_blocked;
  assign control_load  = request_event & core_write & (core_address == ADDRESS_CONTROL);

  always_comb begin
    case (core_address)
      ADDRESS_CONTROL:         read_value = {30'd0, stop_on_reject_q, ingest_enable_q};
      ADDRESS_STATUS:          read_value = status;
      ADDRESS_VERDICT_COUNT:   read_value = verdict_count;
      ADDRESS_ACCEPT_COUNT:    read_value = accept_count;
      ADDRESS_MALFORMED_COUNT: read_value = malformed_count;
      default:                 read_value = 32'd0;
    endcase
  end

  // core_write, core_address and core_wdata have been stable since before the
  // request toggle, and rdata_q stays stable from the acknowledge until the
  // next request, so both cross as held data.
  always_ff @(posedge clk) begin
    if (clk_handshake_reset) begin
      ack_toggle_q <= 1'b0;
    end else if (request_event) begin
      ack_toggle_q <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (config_reset) begin
      counter_clear_q <= 1'b0;
    end else begin
      counter_clear_q <= request_event & core_write & (core_address == ADDRESS_COUNTER_CLEAR) & core_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (request_event) begin
      rdata_q <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (config_reset) begin
      ingest_enable_q  <= 1'b1;
      stop_on_reject_q <= 1'b0;
    end else if (control_load) begin
      ingest_enable_q  <= core_wdata[0];
      stop_on_reject_q <= core_wdata[1];
    end
  end

  assign core_rdata     = rdata_q;
  assign ingest_enable  = ingest_enable_q;
  assign stop_on_reject = stop_on_reject_q;
  assign control_write  = control_load;
  assign counter_clear  = counter_clear_q;

endmodule
