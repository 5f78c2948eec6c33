// FRI query verifier slice.
module fqv_slice #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [31:0]  verdict_data,
  output logic         verdict_valid,
  input  logic         verdict_ready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,     // read by the stitched chains only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int CONTEXTS       = (LANES == 4) ? 12 : 8;
  localparam int TAG_WIDTH      = 6;
  localparam int FOLD_TAG_WIDTH = 8;

  // RESETS
  logic rst;
  logic rst_early;
  logic prst;

  fqv_reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_early (rst_early),
    .reset       (rst)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  fqv_reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .scan_mode   (scan_mode),
    .reset_early (),
    .reset       (prst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // APB AND CROSSING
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
  logic [3:0]  slot_busy;
  logic [8:0]  ring_count;
  logic        discarding;
  logic        engine_busy;
  logic        stopped_q;

  fqv_apb_regs #(
    .LANES    (LANES),
    .CONTEXTS (CONTEXTS)
  ) u_apb (
    .pclk         (pclk),
    .prst         (prst),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_request (core_request),
    .core_write   (core_write),
    .core_address (core_address),
    .core_wdata   (core_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  /* verilator lint_off PINCONNECTEMPTY */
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
    .status             ({16'd0, stopped_q, engine_busy, discarding, ring_count, slot_busy}),
    .core_in_reset_pclk (),
    .apb_in_reset_clk   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STOP ON REJECT
  // A rejected verdict taken at the edge of a CONTROL write still sets
  // STOPPED, so that the write's clear never hides a rejection. The register
  // sits beside the verdict port, and s_axis_tready follows it one edge later.
  logic ingest_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_q <= 1'b0;
    end else begin
      stopped_q <= (stopped_q & ~control_write) | (verdict_valid & verdict_ready & ~verdict_data[31] & stop_on_reject);
    end
  end

  assign ingest_run = ingest_enable & ~stopped_q;

  // INGEST
  logic         root_wr_valid;
  logic         root_wr_ready;
  logic [3:0]   root_wr_proof;
  logic [3:0]   root_wr_layer;
  logic [255:0] root_wr_data;
  logic         chal_wr_valid;
  logic         chal_wr_ready;
  logic [3:0]   chal_wr_proof;
  logic [3:0]   chal_wr_layer;
  logic [127:0] chal_wr_data;
  logic [3:0]   slot_wr_valid;
  logic [3:0]   slot_wr_ready;
  logic [7:0]   slot_wr_addr;
  logic [255:0] slot_wr_data;
  logic         bind_valid;
  logic [1:0]   bind_slot;
  logic [3:0]   bind_proof;
  logic [19:0]  bind_index;
  logic         load_done_valid;
  logic [1:0]   load_done_slot;
  logic         load_done_ok;
  logic [3:0]   slot_release;
  logic         verdict_sent;
  logic [15:0]  proof_busy;

  fqv_ingest u_ingest (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rst_early       (rst_early),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .ingest_enable   (ingest_run),
    .root_wr_valid   (root_wr_valid),
    .root_wr_ready   (root_wr_ready),
    .root_wr_proof   (root_wr_proof),
    .root_wr_layer   (root_wr_layer),
    .root_wr_data    (root_wr_data),
    .chal_wr_valid   (chal_wr_valid),
    .chal_wr_ready   (chal_wr_ready),
    .chal_wr_proof   (chal_wr_proof),
    .chal_wr_layer   (chal_wr_layer),
    .chal_wr_data    (chal_wr_data),
    .slot_wr_valid   (slot_wr_valid),
    .slot_wr_ready   (slot_wr_ready),
    .slot_wr_addr    (slot_wr_addr),
    .slot_wr_data    (slot_wr_data),
    .bind_valid      (bind_valid),
    .bind_slot       (bind_slot),
    .bind_proof      (bind_proof),
    .bind_index      (bind_index),
    .load_done_valid (load_done_valid),
    .load_done_slot  (load_done_slot),
    .load_done_ok    (load_done_ok),
    .slot_release    (slot_release),
    .verdict_sent    (verdict_sent),
    .proof_busy      (proof_busy),
    .counter_clear   (counter_clear),
    .malformed_count (malformed_count),
    .ring_count      (ring_count),
    .discarding      (discarding)
  );

  // QUERY SLOTS
  // Slot 1 forwards slot 0's reads and slot 2 forwards slot 3's, so each side
  // has one read bus into the scheduler.
  logic [3:0]        slot_rd_request;
  logic [3:0][7:0]   slot_rd_addr;
  logic [3:0]        chain_valid;
  logic [3:0][255:0] chain_data;

  fqv_query_slot u_slot0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_valid        (slot_wr_valid[0]),
    .wr_ready        (slot_wr_ready[0]),
    .wr_addr         (slot_wr_addr),
    .wr_data         (slot_wr_data),
    .rd_request      (slot_rd_request[0]),
    .rd_addr         (slot_rd_addr[0]),
    .chain_in_valid  (1'b0),
    .chain_in_data   (256'd0),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0])
  );

  fqv_query_slot u_slot1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_valid        (slot_wr_valid[1]),
    .wr_ready        (slot_wr_ready[1]),
    .wr_addr         (slot_wr_addr),
    .wr_data         (slot_wr_data),
    .rd_request      (slot_rd_request[1]),
    .rd_addr         (slot_rd_addr[1]),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_data   (chain_data[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_data  (chain_data[1])
  );

  fqv_query_slot u_slot2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_valid        (slot_wr_valid[2]),
    .wr_ready        (slot_wr_ready[2]),
    .wr_addr         (slot_wr_addr),
    .wr_data         (slot_wr_data),
    .rd_request      (slot_rd_request[2]),
    .rd_addr         (slot_rd_addr[2]),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_data   (chain_data[3]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_data  (chain_data[2])
  );

  fqv_query_slot u_slot3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_valid        (slot_wr_valid[3]),
    .wr_ready        (slot_wr_ready[3]),
    .wr_addr         (slot_wr_addr),
    .wr_data         (slot_wr_data),
    .rd_request      (slot_rd_request[3]),
    .rd_addr         (slot_rd_addr[3]),
    .chain_in_valid  (1'b0),
    .chain_in_data   (256'd0),
    .chain_out_valid (chain_valid[3]),
    .chain_out_data  (chain_data[3])
  );

  // SCHEDULER
  logic                      fold_rd_valid;
  logic                      fold_rd_ready;
  logic [1:0]                fold_rd_slot;
  logic [7:0]                fold_rd_addr;
  logic                      fold_rd_data_valid;
  logic [255:0]              fold_rd_data;
  logic                      absorb_valid;
  logic                      absorb_ready;
  logic [15:0][30:0]         absorb_state;
  logic [TAG_WIDTH-1:0]      absorb_tag;
  logic                      squeeze_valid;
  logic [7:0][30:0]          squeeze_digest;
  logic [TAG_WIDTH-1:0]      squeeze_tag;
  logic                      root_check_valid;
  logic [1:0]                root_check_slot;
  logic [3:0]                root_check_layer;
  logic [7:0][30:0]          root_check_digest;

  fqv_chain_scheduler #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .bind_valid         (bind_valid),
    .bind_slot          (bind_slot),
    .bind_proof         (bind_proof),
    .bind_index         (bind_index),
    .load_done_valid    (load_done_valid),
    .load_done_slot     (load_done_slot),
    .load_done_ok       (load_done_ok),
    .slot_rd_request    (slot_rd_request),
    .slot_rd_addr       (slot_rd_addr),
    .west_rd_valid      (chain_valid[1]),
    .west_rd_data       (chain_data[1]),
    .east_rd_valid      (chain_valid[2]),
    .east_rd_data       (chain_data[2]),
    .fold_rd_valid      (fold_rd_valid),
    .fold_rd_ready      (fold_rd_ready),
    .fold_rd_slot       (fold_rd_slot),
    .fold_rd_addr       (fold_rd_addr),
    .fold_rd_data_valid (fold_rd_data_valid),
    .fold_rd_data       (fold_rd_data),
    .absorb_valid       (absorb_valid),
    .absorb_ready       (absorb_ready),
    .absorb_state       (absorb_state),
    .absorb_tag         (absorb_tag),
    .squeeze_valid      (squeeze_valid),
    .squeeze_digest     (squeeze_digest),
    .squeeze_tag        (squeeze_tag),
    .root_check_valid   (root_check_valid),
    .root_check_slot    (root_check_slot),
    .root_check_layer   (root_check_layer),
    .root_check_digest  (root_check_digest)
  );

  // ENGINE
  logic                      fold_valid;
  logic                      fold_ready;
  logic [30:0]               fold_a;
  logic [30:0]               fold_b;
  logic [FOLD_TAG_WIDTH-1:0] fold_tag;
  logic                      fold_result_valid;
  logic [30:0]               fold_result;
  logic [FOLD_TAG_WIDTH-1:0] fold_result_tag;

  fqv_perm_engine #(
    .LANES          (LANES),
    .CONTEXTS       (CONTEXTS),
    .TAG_WIDTH      (TAG_WIDTH),
    .FOLD_TAG_WIDTH (FOLD_TAG_WIDTH)
  ) u_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .absorb_valid      (absorb_valid),
    .absorb_ready      (absorb_ready),
    .absorb_state      (absorb_state),
    .absorb_tag        (absorb_tag),
    .squeeze_valid     (squeeze_valid),
    .squeeze_digest    (squeeze_digest),
    .squeeze_tag       (squeeze_tag),
    .fold_valid        (fold_valid),
    .fold_ready        (fold_ready),
    .fold_a            (fold_a),
    .fold_b            (fold_b),
    .fold_tag          (fold_tag),
    .fold_result_valid (fold_result_valid),
    .fold_result       (fold_result),
    .fold_result_tag   (fold_result_tag),
    .busy              (engine_busy)
  );

  // FOLD
  logic       fold_check_valid;
  logic [1:0] fold_check_slot;
  logic [3:0] fold_check_layer;
  logic       fold_check_ok;

  fqv_fold #(
    .FOLD_TAG_WIDTH (FOLD_TAG_WIDTH)
  ) u_fold (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .bind_valid         (bind_valid),
    .bind_slot          (bind_slot),
    .bind_proof         (bind_proof),
    .bind_index         (bind_index),
    .load_done_valid    (load_done_valid),
    .load_done_slot     (load_done_slot),
    .load_done_ok       (load_done_ok),
    .chal_wr_valid      (chal_wr_valid),
    .chal_wr_ready      (chal_wr_ready),
    .chal_wr_proof      (chal_wr_proof),
    .chal_wr_layer      (chal_wr_layer),
    .chal_wr_data       (chal_wr_data),
    .fold_rd_valid      (fold_rd_valid),
    .fold_rd_ready      (fold_rd_ready),
    .fold_rd_slot       (fold_rd_slot),
    .fold_rd_addr       (fold_rd_addr),
    .fold_rd_data_valid (fold_rd_data_valid),
    .fold_rd_data       (fold_rd_data),
    .fold_valid         (fold_valid),
    .fold_ready         (fold_ready),
    .fold_a             (fold_a),
    .fold_b             (fold_b),
    .fold_tag           (fold_tag),
    .fold_result_valid  (fold_result_valid),
    .fold_result        (fold_result),
    .fold_result_tag    (fold_result_tag),
    .fold_check_valid   (fold_check_valid),
    .fold_check_slot    (fold_check_slot),
    .fold_check_layer   (fold_check_layer),
    .fold_check_ok      (fold_check_ok)
  );

  // COMPARE
  fqv_compare u_compare (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .root_wr_valid     (root_wr_valid),
    .root_wr_ready     (root_wr_ready),
    .root_wr_proof     (root_wr_proof),
    .root_wr_layer     (root_wr_layer),
    .root_wr_data      (root_wr_data),
    .bind_valid        (bind_valid),
    .bind_slot         (bind_slot),
    .bind_proof        (bind_proof),
    .bind_index        (bind_index),
    .load_done_valid   (load_done_valid),
    .load_done_slot    (load_done_slot),
    .load_done_ok      (load_done_ok),
    .root_check_valid  (root_check_valid),
    .root_check_slot   (root_check_slot),
    .root_check_layer  (root_check_layer),
    .root_check_digest (root_check_digest),
    .fold_check_valid  (fold_check_valid),
    .fold_check_slot   (fold_check_slot),
    .fold_check_layer  (fold_check_layer),
    .fold_check_ok     (fold_check_ok),
    .verdict_data      (verdict_data),
    .verdict_valid     (verdict_valid),
    .verdict_ready     (verdict_ready),
    .slot_release      (slot_release),
    .verdict_sent      (verdict_sent),
    .proof_busy        (proof_busy),
    .counter_clear     (counter_clear),
    .verdict_count     (verdict_count),
    .accept_count      (accept_count),
    .slot_busy         (slot_busy)
  );

  // Scan outputs stay low until the chains are stitched in the layout.
  assign scan_out = 8'd0;

endmodule
