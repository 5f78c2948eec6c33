// Query slot: one SRAM pair with its request, write and read registers.
module fqv_query_slot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,

  input  logic         rd_request,
  input  logic [7:0]   rd_addr,

  input  logic         chain_in_valid,
  input  logic [255:0] chain_in_data,
  output logic         chain_out_valid,
  output logic [255:0] chain_out_data
);

  // WRITE BUFFER
  logic         write_pending_q;
  logic [7:0]   write_addr_q;
  logic [255:0] write_data_q;   // also the macros' write data flops
  logic         write_take;
  logic         write_issue;

  // REQUEST REGISTER
  logic         sram_ce_q;
  logic         sram_we_q;
  logic [7:0]   sram_addr_q;

  // READ PIPELINE
  logic         read_issued_q;
  logic         read_sampled_q;
  logic         read_fresh_q;
  logic [255:0] sram_rdata;
  logic [255:0] read_data_q;
  logic         read_gated_clk;

  // The write handshake answers from a register, because rd_request arrives
  // late from the far end of the strip. A buffered write waits for a cycle
  // without a read, so a slot takes at most one write every two cycles.
  assign wr_ready    = ~write_pending_q;
  assign write_take  = wr_valid & ~write_pending_q;
  assign write_issue = write_pending_q & ~rd_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
    end else if (write_take) begin
      write_pending_q <= 1'b1;
    end else if (write_issue) begin
      write_pending_q <= 1'b0;
    end
  end

  // write_data_q must hold until the edge after write_issue, when the macros
  // sample it. The earliest next write_take is that same edge.
  always_ff @(posedge clk) begin
    if (write_take) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
    end
  end

  // REQUEST, EDGE 0
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce_q     <= 1'b0;
      sram_we_q     <= 1'b0;
      read_issued_q <= 1'b0;
    end else begin
      sram_ce_q     <= rd_request | write_issue;
      sram_we_q     <= write_issue;
      read_issued_q <= rd_request;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr_q <= rd_request ? rd_addr : write_addr_q;
  end

  // MACROS, EDGE 1
  fqv_sram_256x128 u_sram_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce_q),
    .we      (sram_we_q),
    .addr    (sram_addr_q),
    .wdata   (write_data_q[127:0]),
    .rdata   (sram_rdata[127:0])
  );

  fqv_sram_256x128 u_sram_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce_q),
    .we      (sram_we_q),
    .addr    (sram_addr_q),
    .wdata   (write_data_q[255:128]),
    .rdata   (sram_rdata[255:128])
  );

  // READ REGISTER, EDGE 2
  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled_q <= 1'b0;
      read_fresh_q   <= 1'b0;
    end else begin
      read_sampled_q <= read_issued_q;
      read_fresh_q   <= read_sampled_q;
    end
  end

  // The read register loads only at the edge after the macros' read, and
  // holds the word until the next read, whatever the macros drive between.
  fqv_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_sampled_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data_q <= sram_rdata;
  end

  // MERGED READ BUS
  assign chain_out_valid = read_fresh_q | chain_in_valid;
  assign chain_out_data  = read_fresh_q ? read_data_q : chain_in_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_fresh_q && chain_in_valid))
        else $error("two slots drive one read bus");
      assert (!(rd_request && write_pending_q && (rd_addr == write_addr_q)))
        else $error("read of a word whose write is still buffered");
    end
  end

endmodule
