// Descriptor ring of 256 entries in one SRAM macro.
module fqv_ingest_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [3:0]  push_proof,
  input  logic [19:0] push_index,

  input  logic        bind_request,
  output logic        bind_valid,
  output logic [3:0]  bind_proof,
  output logic [19:0] bind_index,

  input  logic        verdict_sent,

  output logic        ring_full,
  output logic        ring_unbound,
  output logic [8:0]  ring_count
);

  // POINTERS
  // Entries run from free_pointer_q (oldest, verdict not sent) through
  // bind_pointer_q (oldest without openings) to write_pointer_q.
  logic [8:0]  write_pointer_q;
  logic [8:0]  bind_pointer_q;
  logic [8:0]  free_pointer_q;
  logic [8:0]  bound_count;

  // MACRO CHANNEL
  logic        ring_ce_q;
  logic        ring_we_q;
  logic [7:0]  ring_addr_q;
  logic [31:0] ring_wdata_q;
  logic [23:0] read_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ring_rdata;      // bits [31:24] are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_issued_q;
  logic        read_sampled_q;
  logic        bind_valid_q;
  logic        read_gated_clk;

  assign ring_count   = write_pointer_q - free_pointer_q;
  assign bound_count  = bind_pointer_q - free_pointer_q;
  assign ring_full    = ring_count[8];
  assign ring_unbound = (write_pointer_q != bind_pointer_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 9'd0;
      bind_pointer_q  <= 9'd0;
      free_pointer_q  <= 9'd0;
    end else begin
      if (push_valid) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      if (bind_request) begin
        bind_pointer_q <= bind_pointer_q + 9'd1;
      end
      if (verdict_sent) begin
        free_pointer_q <= free_pointer_q + 9'd1;
      end
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ce_q     <= 1'b0;
      ring_we_q     <= 1'b0;
      read_issued_q <= 1'b0;
    end else begin
      ring_ce_q     <= push_valid | bind_request;
      ring_we_q     <= push_valid;
      read_issued_q <= bind_request;
    end
  end

  always_ff @(posedge clk) begin
    ring_addr_q  <= push_valid ? write_pointer_q[7:0] : bind_pointer_q[7:0];
    ring_wdata_q <= {8'd0, push_proof, push_index};
  end

  fqv_sram_256x32 u_descriptors (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ring_ce_q),
    .we      (ring_we_q),
    .addr    (ring_addr_q),
    .wdata   (ring_wdata_q),
    .rdata   (ring_rdata)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled_q <= 1'b0;
      bind_valid_q   <= 1'b0;
    end else begin
      read_sampled_q <= read_issued_q;
      bind_valid_q   <= read_sampled_q;
    end
  end

  // The read register loads only at the edge after the macro's read.
  fqv_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_sampled_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data_q <= ring_rdata[23:0];
  end

  assign bind_valid = bind_valid_q;
  assign bind_proof = read_data_q[23:20];
  assign bind_index = read_data_q[19:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && bind_request))
        else $error("descriptor push and bind in one cycle");
      assert (!(push_valid && ring_full))
        else $error("descriptor push into a full ring");
      assert (!(bind_request && !ring_unbound))
        else $error("bind without an unbound descriptor");
      assert (!(verdict_sent && (bound_count == 9'd0)))
        else $error("verdict for a descriptor that is not bound");
    end
  end

endmodule
