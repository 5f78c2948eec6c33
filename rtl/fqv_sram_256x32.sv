// Wrapper of one fakeram7_256x32 macro, clocked only in the cycles that access it.
module fqv_sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  logic macro_clk;

  // The macro's clock pin takes the same energy on every edge, and most
  // cycles access no macro, so the registered enable gates the clock too.
  // Without an edge the macro output holds between accesses. The gate is a
  // large one, because it drives the macro's clock pin alone.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (ce),
    .SE   (scan_en),
    .GCLK (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
