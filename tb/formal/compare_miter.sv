module compare_miter (
  input logic             clk,
  input logic             rst,
  input logic             scan_en,
  input logic             root_wr_valid,
  input logic [3:0]       root_wr_proof,
  input logic [3:0]       root_wr_layer,
  input logic [255:0]     root_wr_data,
  input logic             bind_valid,
  input logic [1:0]       bind_slot,
  input logic [3:0]       bind_proof,
  input logic [19:0]      bind_index,
  input logic             load_done_valid,
  input logic [1:0]       load_done_slot,
  input logic             load_done_ok,
  input logic             root_check_valid,
  input logic [1:0]       root_check_slot,
  input logic [3:0]       root_check_layer,
  input logic [7:0][30:0] root_check_digest,
  input logic             fold_check_valid,
  input logic [1:0]       fold_check_slot,
  input logic [3:0]       fold_check_layer,
  input logic             fold_check_ok,
  input logic             verdict_ready,
  input logic             counter_clear,
  input logic [127:0]     roots_lo_rdata,
  input logic [127:0]     roots_hi_rdata
);

  // Both copies take the same inputs, and their SRAM macros are cut to
  // ports, so that one read data serves both.
  `define OUTPUTS(side) \
  logic        side``_root_wr_ready; \
  logic [31:0] side``_verdict_data; \
  logic        side``_verdict_valid; \
  logic [3:0]  side``_slot_release; \
  logic        side``_verdict_sent; \
  logic [15:0] side``_proof_busy; \
  logic [31:0] side``_verdict_count; \
  logic [31:0] side``_accept_count; \
  logic [3:0]  side``_slot_busy; \
  logic        side``_lo_ce, side``_lo_we, side``_hi_ce, side``_hi_we; \
  logic [7:0]  side``_lo_addr, side``_hi_addr; \
  logic [127:0] side``_lo_wdata, side``_hi_wdata;

  `OUTPUTS(original)
  `OUTPUTS(mutant)

  `define PORTS(side) \
    .clk, .rst, .scan_en, .root_wr_valid, .root_wr_proof, .root_wr_layer, .root_wr_data, \
    .bind_valid, .bind_slot, .bind_proof, .bind_index, .load_done_valid, .load_done_slot, .load_done_ok, \
    .root_check_valid, .root_check_slot, .root_check_layer, .root_check_digest, \
    .fold_check_valid, .fold_check_slot, .fold_check_layer, .fold_check_ok, .verdict_ready, .counter_clear, \
    .root_wr_ready (side``_root_wr_ready), .verdict_data (side``_verdict_data), .verdict_valid (side``_verdict_valid), \
    .slot_release (side``_slot_release), .verdict_sent (side``_verdict_sent), .proof_busy (side``_proof_busy), \
    .verdict_count (side``_verdict_count), .accept_count (side``_accept_count), .slot_busy (side``_slot_busy), \
    .cut_u_roots_lo_ce (side``_lo_ce), .cut_u_roots_lo_we (side``_lo_we), .cut_u_roots_lo_addr (side``_lo_addr), \
    .cut_u_roots_lo_wdata (side``_lo_wdata), .cut_u_roots_lo_rdata (roots_lo_rdata), \
    .cut_u_roots_hi_ce (side``_hi_ce), .cut_u_roots_hi_we (side``_hi_we), .cut_u_roots_hi_addr (side``_hi_addr), \
    .cut_u_roots_hi_wdata (side``_hi_wdata), .cut_u_roots_hi_rdata (roots_hi_rdata)

  fqv_compare_original u_original (`PORTS(original));
  fqv_compare          u_mutant (`PORTS(mutant));

  // POWER-UP AND RESET
  // Both copies power up in one common state and take the reset in the first cycle.
  logic init = 1'b1;
  always_ff @(posedge clk) init <= 1'b0;

  `define SAME(name) (u_original.name == u_mutant.name)
  `define SAME_STATE (`SAME(clearing_q) && `SAME(clear_address_q) && `SAME(proof_q) && `SAME(roots_ce_q) \
      && `SAME(roots_we_q) && `SAME(roots_addr_q) && `SAME(roots_wdata_q) && `SAME(roots_mark_q) \
      && `SAME(root_stage_q) && `SAME(root_slot_q) && `SAME(root_layer_q) && `SAME(stored_root_q) \
      && `SAME(stored_mark_q) && `SAME(busy_q) && `SAME(loaded_q) && `SAME(root_ok_q) && `SAME(fold_ok_q) \
      && `SAME(root_count_q) && `SAME(fold_count_q) && `SAME(sent_q) && `SAME(sent_slot_q) && `SAME(order_q) \
      && `SAME(order_head_q) && `SAME(order_tail_q) && `SAME(verdict_valid_q) && `SAME(verdict_slot_q) \
      && `SAME(proof_busy_q) && `SAME(verdict_count_q) && `SAME(accept_count_q))

  always_comb begin
    if (init) begin
      assume (rst);
      assume (`SAME_STATE && `SAME(format_ok_q) && `SAME(verdict_data_q) && `SAME(sent_accept_q));
    end
  end

  // OBLIGATIONS
  // The outputs agree, verdict_data while verdict_valid is high, and both
  // copies drive the same SRAM accesses.
  always_comb begin
    if (!init) begin
      assert (original_root_wr_ready == mutant_root_wr_ready);
      assert (original_verdict_valid == mutant_verdict_valid);
`ifdef RAW_DATA
      assert (original_verdict_data == mutant_verdict_data);
`else
      assert (!original_verdict_valid || original_verdict_data == mutant_verdict_data);
`endif
      assert (original_slot_release == mutant_slot_release);
      assert (original_verdict_sent == mutant_verdict_sent);
      assert (original_proof_busy == mutant_proof_busy);
      assert (original_verdict_count == mutant_verdict_count);
      assert (original_accept_count == mutant_accept_count);
      assert (original_slot_busy == mutant_slot_busy);
      assert (original_lo_ce == mutant_lo_ce && original_hi_ce == mutant_hi_ce);
      assert (!original_lo_ce || (original_lo_we == mutant_lo_we && original_lo_addr == mutant_lo_addr));
      assert (!original_hi_ce || (original_hi_we == mutant_hi_we && original_hi_addr == mutant_hi_addr));
      assert (!(original_lo_ce && original_lo_we) || original_lo_wdata == mutant_lo_wdata);
      assert (!(original_hi_ce && original_hi_we) || original_hi_wdata == mutant_hi_wdata);
    end
  end

  // INVARIANTS FOR THE INDUCTION
  // Every register but the three that the mutation reaches is equal.
  // format_ok_q is equal in every loaded slot, verdict_data_q while a verdict
  // is valid, and sent_accept_q in the cycle after a verdict is taken.
  always_comb begin
    if (!init) begin
      assert (`SAME_STATE);
      for (int slot = 0; slot < 4; slot++)
        assert (!u_original.loaded_q[slot] || u_original.format_ok_q[slot] == u_mutant.format_ok_q[slot]);
      assert (!u_original.verdict_valid_q || `SAME(verdict_data_q));
      assert (!u_original.sent_q || `SAME(sent_accept_q));
    end
  end

endmodule
