module fold_miter #(
  parameter int LATENCY = 9
) (
  input logic           clk,
  input logic           rst,
  input logic           scan_en,
  input logic           bind_valid,
  input logic [1:0]     bind_slot,
  input logic [3:0]     bind_proof,
  input logic [19:0]    bind_index,
  input logic           load_done_valid,
  input logic [1:0]     load_done_slot,
  input logic           load_done_ok,
  input logic           chal_wr_valid,
  input logic [3:0]     chal_wr_proof,
  input logic [3:0]     chal_wr_layer,
  input logic [127:0]   chal_wr_data,
  input logic           fold_rd_ready,
  input logic           fold_rd_data_valid,
  input logic [255:0]   fold_rd_data,
  input logic           fold_ready,
  input logic [30:0]    fold_result,
  input logic [127:0]   challenge_rdata
);

  `define OUTPUTS(side) \
  logic         side``_chal_wr_ready; \
  logic         side``_fold_rd_valid; \
  logic [1:0]   side``_fold_rd_slot; \
  logic [7:0]   side``_fold_rd_addr; \
  logic         side``_fold_valid; \
  logic [30:0]  side``_fold_a; \
  logic [30:0]  side``_fold_b; \
  logic [7:0]   side``_fold_tag; \
  logic         side``_fold_check_valid; \
  logic [1:0]   side``_fold_check_slot; \
  logic [3:0]   side``_fold_check_layer; \
  logic         side``_fold_check_ok; \
  logic         side``_ce, side``_we; \
  logic [7:0]   side``_addr; \
  logic [127:0] side``_wdata;

  `OUTPUTS(original)
  `OUTPUTS(mutant)

  // ENGINE FOLD PORT
  // Every product that the engine accepts returns with its tag exactly
  // LATENCY cycles later, as from a lane. The fold unit alone, with free
  // results, is not equal to its mutant, because stray difference results
  // could count past 4.
  logic                    fold_result_valid;
  logic [7:0]              fold_result_tag;
  logic [LATENCY-1:0]      pipe_valid;
  logic [LATENCY-1:0][7:0] pipe_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-2:0], original_fold_valid & fold_ready};
    end
    pipe_tag <= {pipe_tag[LATENCY-2:0], original_fold_tag};
  end

  assign fold_result_valid = pipe_valid[LATENCY-1];
  assign fold_result_tag   = pipe_tag[LATENCY-1];

  `define PORTS(side) \
    .clk, .rst, .scan_en, .bind_valid, .bind_slot, .bind_proof, .bind_index, \
    .load_done_valid, .load_done_slot, .load_done_ok, \
    .chal_wr_valid, .chal_wr_ready (side``_chal_wr_ready), .chal_wr_proof, .chal_wr_layer, .chal_wr_data, \
    .fold_rd_valid (side``_fold_rd_valid), .fold_rd_ready, .fold_rd_slot (side``_fold_rd_slot), \
    .fold_rd_addr (side``_fold_rd_addr), .fold_rd_data_valid, .fold_rd_data, \
    .fold_valid (side``_fold_valid), .fold_ready, .fold_a (side``_fold_a), .fold_b (side``_fold_b), \
    .fold_tag (side``_fold_tag), .fold_result_valid, .fold_result, .fold_result_tag, \
    .fold_check_valid (side``_fold_check_valid), .fold_check_slot (side``_fold_check_slot), \
    .fold_check_layer (side``_fold_check_layer), .fold_check_ok (side``_fold_check_ok), \
    .cut_u_challenge_ce (side``_ce), .cut_u_challenge_we (side``_we), .cut_u_challenge_addr (side``_addr), \
    .cut_u_challenge_wdata (side``_wdata), .cut_u_challenge_rdata (challenge_rdata)

  fqv_fold_original u_original (`PORTS(original));
  fqv_fold          u_mutant (`PORTS(mutant));

  // POWER-UP AND RESET
  // Both copies power up in one common state and take the reset in the first cycle.
  logic init = 1'b1;
  always_ff @(posedge clk) init <= 1'b0;

  `define SAME(name) (u_original.name == u_mutant.name)
  `define SAME_STATE (`SAME(accumulate_operand_q) && `SAME(beta_count_q) && `SAME(bubble_q) \
      && `SAME(build_bit_q) && `SAME(capture_first_q) && `SAME(capture_second_q) && `SAME(capture_valid_q) \
      && `SAME(chal_addr_q) && `SAME(chal_ce_q) && `SAME(chal_flag_prev_q) && `SAME(chal_mark_in_q) \
      && `SAME(chal_mark_q) && `SAME(chal_read_layer_q) && `SAME(chal_read_q) && `SAME(chal_ready_q) \
      && `SAME(chal_stage_q) && `SAME(chal_wdata_q) && `SAME(chal_we_q) && `SAME(chal_word_q) \
      && `SAME(check_fire) && `SAME(check_ok_q) && `SAME(check_result) && `SAME(clear_address_q) \
      && `SAME(clearing_q) && `SAME(component_q) && `SAME(cur_index_q) && `SAME(cur_proof_q) \
      && `SAME(cur_slot_q) && `SAME(fold_check_layer_q) && `SAME(layer_q) && `SAME(op_a_q) && `SAME(op_b_q) \
      && `SAME(op_tag_q) && `SAME(op_valid_q) && `SAME(outstanding_q) && `SAME(queue_head_q) && `SAME(queue_q) \
      && `SAME(queue_tail_q) && `SAME(read_pending_q) && `SAME(repeat_q) && `SAME(result_q) \
      && `SAME(result_tag_q) && `SAME(result_valid_q) && `SAME(scale_q) && `SAME(scale_valid_q) \
      && `SAME(slot_index_q) && `SAME(slot_proof_q) && `SAME(state_q) && `SAME(t_q) && `SAME(u_q) && `SAME(y_q))

  always_comb begin
    if (init) begin
      assume (rst);
      assume (`SAME_STATE && `SAME(t_count_q));
    end
  end

  // OBLIGATIONS
  always_comb begin
    if (!init) begin
      assert (original_chal_wr_ready == mutant_chal_wr_ready);
      assert (original_fold_rd_valid == mutant_fold_rd_valid);
      assert (original_fold_rd_slot == mutant_fold_rd_slot);
      assert (original_fold_rd_addr == mutant_fold_rd_addr);
      assert (original_fold_valid == mutant_fold_valid);
      assert (original_fold_a == mutant_fold_a);
      assert (original_fold_b == mutant_fold_b);
      assert (original_fold_tag == mutant_fold_tag);
      assert (original_fold_check_valid == mutant_fold_check_valid);
      assert (original_fold_check_slot == mutant_fold_check_slot);
      assert (original_fold_check_layer == mutant_fold_check_layer);
      assert (original_fold_check_ok == mutant_fold_check_ok);
      assert (original_ce == mutant_ce);
      assert (!original_ce || (original_we == mutant_we && original_addr == mutant_addr));
      assert (!(original_ce && original_we) || original_wdata == mutant_wdata);
    end
  end

  // INVARIANTS FOR THE INDUCTION
  // The four difference products of a layer are counted from their issue in
  // ST_PAIR until they have all returned in ST_BETA, so the original count
  // never passes 4 and the mutated one runs 0, 5, 6, 7, 4 against 0 to 4.
  localparam logic [2:0] KIND_DIFF = 3'd3;
  localparam logic [3:0] ST_SQUARE = 4'd4;
  localparam logic [3:0] ST_PAIR = 4'd5;
  localparam logic [3:0] ST_BETA = 4'd6;

  logic [4:0] in_flight;
  logic [4:0] counted;
  logic [4:0] pipe_count;
  logic [2:0] mapped;

  always_comb begin
    pipe_count = '0;
    for (int k = 0; k < LATENCY; k++)
      pipe_count = pipe_count + 5'(pipe_valid[k]);
    in_flight = 5'(u_original.op_valid_q && u_original.op_tag_q[7:5] == KIND_DIFF)
              + 5'(u_original.result_valid_q && u_original.result_tag_q[7:5] == KIND_DIFF);
    for (int k = 0; k < LATENCY; k++)
      in_flight = in_flight + 5'(pipe_valid[k] && pipe_tag[k][7:5] == KIND_DIFF);
    counted = 5'(u_original.t_count_q) + in_flight;
    mapped = (u_original.t_count_q == 3'd0 || u_original.t_count_q == 3'd4) ? u_original.t_count_q : u_original.t_count_q | 3'd4;
  end

  always_comb begin
    if (!init) begin
      assert (`SAME_STATE);
      assert (u_mutant.t_count_q == mapped);
      assert (counted <= 5'd4);
      assert (u_original.state_q != ST_PAIR || counted == 5'(u_original.component_q));
      assert (u_original.state_q != ST_BETA || counted == 5'd4);
      assert (u_original.state_q == ST_PAIR || u_original.state_q == ST_BETA || in_flight == 5'd0);
      assert (u_original.state_q != ST_SQUARE || (u_original.t_count_q == 3'd0 && u_original.component_q == 2'd0));
      assert (u_original.outstanding_q == pipe_count + 5'(u_original.result_valid_q));
    end
  end

endmodule
