// Reset synchronizer of one clock domain with an early copy of its reset.
module fqv_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_early,
  output logic reset
);

  logic reset_meta_q;
  logic reset_sync_q;
  logic reset_q;

  // The chain has no reset of its own, because the logic has no asynchronous
  // resets. The clock must run while reset_n_in is low.
  always_ff @(posedge clk) begin
    reset_meta_q <= ~reset_n_in;
    reset_sync_q <= reset_meta_q;
    reset_q      <= reset_sync_q;
  end

  logic pin_reset;
  logic func_mode;

  // Test mode takes the pin directly, so that scan can control the reset.
  // The select is built of library cells that synthesis keeps, because a
  // mapped multiplexer gains a consensus term of the raw pin, which leaves
  // the pin timed to every register and seen as an unsynchronized reset.
  INVx1_ASAP7_75t_R u_pin_inverter (
    .A (reset_n_in),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_early_mux (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (func_mode),
    .B2 (reset_sync_q),
    .Y  (reset_early)
  );

  AO22x1_ASAP7_75t_R u_reset_mux (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (func_mode),
    .B2 (reset_q),
    .Y  (reset)
  );

endmodule
