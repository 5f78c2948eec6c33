// Chain scheduler that feeds the Merkle path chains of the loaded slots into the engine.
module fqv_chain_scheduler #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 bind_valid,
  input  logic [1:0]           bind_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           bind_proof,      // compare keeps the proof
  input  logic [19:0]          bind_index,      // bit 0 selects no sibling order
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 load_done_valid,
  input  logic [1:0]           load_done_slot,
  input  logic                 load_done_ok,

  output logic [3:0]           slot_rd_request,
  output logic [3:0][7:0]      slot_rd_addr,
  input  logic                 west_rd_valid,
  input  logic [255:0]         west_rd_data,
  input  logic                 east_rd_valid,
  input  logic [255:0]         east_rd_data,

  input  logic                 fold_rd_valid,
  output logic                 fold_rd_ready,
  input  logic [1:0]           fold_rd_slot,
  input  logic [7:0]           fold_rd_addr,
  output logic                 fold_rd_data_valid,
  output logic [255:0]         fold_rd_data,

  output logic                 absorb_valid,
  input  logic                 absorb_ready,
  output logic [15:0][30:0]    absorb_state,
  output logic [TAG_WIDTH-1:0] absorb_tag,

  input  logic                 squeeze_valid,
  input  logic [7:0][30:0]     squeeze_digest,
  input  logic [TAG_WIDTH-1:0] squeeze_tag,

  output logic                 root_check_valid,
  output logic [1:0]           root_check_slot,
  output logic [3:0]           root_check_layer,
  output logic [7:0][30:0]     root_check_digest
);

  localparam int SLOTS  = 4;
  localparam int LAYERS = 15;
  localparam int SIDES  = 2;

  typedef enum logic [1:0] {
    CHAIN_IDLE,
    CHAIN_READY,
    CHAIN_BUSY,    // picked, in the engine or waiting for its write-back
    CHAIN_CHECK    // last digest written back, root check not yet issued
  } chain_state_t;

  // Slot word that follows the last sibling of layer l, base(l + 1).
  function automatic logic [7:0] layer_end(input logic [3:0] layer);
    case (layer)
      4'd0:    layer_end = 8'd20;
      4'd1:    layer_end = 8'd39;
      4'd2:    layer_end = 8'd57;
      4'd3:    layer_end = 8'd74;
      4'd4:    layer_end = 8'd90;
      4'd5:    layer_end = 8'd105;
      4'd6:    layer_end = 8'd119;
      4'd7:    layer_end = 8'd132;
      4'd8:    layer_end = 8'd144;
      4'd9:    layer_end = 8'd155;
      4'd10:   layer_end = 8'd165;
      4'd11:   layer_end = 8'd174;
      4'd12:   layer_end = 8'd182;
      4'd13:   layer_end = 8'd189;
      default: layer_end = 8'd195;
    endcase
  endfunction

  // Chain l never has more than 20 - l permutations left. Masking the bits
  // that it cannot use lets synthesis drop them from the table.
  function automatic logic [4:0] remaining_bits(input logic [3:0] layer);
    if (layer <= 4'd4) begin
      remaining_bits = 5'b11111;
    end else if (layer <= 4'd12) begin
      remaining_bits = 5'b01111;
    end else begin
      remaining_bits = 5'b00111;
    end
  endfunction

  // SLOT INDICES
  // The table loads on a bind alone, so it sits behind a gate of its own
  // (clock-idle study, record r17). It has no reset, so the gate takes none
  // and opens at exactly its load edges.
  logic [SLOTS-1:0][19:1] index_q;
  logic                   index_gated_clk;

  fqv_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (bind_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (index_gated_clk)
  );

  always_ff @(posedge index_gated_clk) begin
    index_q[bind_slot] <= bind_index[19:1];
  end

  // CHAIN TABLE
  // Each chain counts its remaining permutations, so the next step is
  // (20 - layer) - remaining and the slot word it reads is base(l + 1) - remaining.
  chain_state_t [SLOTS-1:0][LAYERS-1:0] chain_state_q;
  logic [SLOTS-1:0][LAYERS-1:0][4:0]    chain_remaining_q;

  logic         pick_load;
  logic         pick_is_check;
  logic [1:0]   pick_slot;
  logic [3:0]   pick_layer;
  logic         picked_q;
  logic         op_check_q;
  logic [1:0]   op_slot_q;
  logic [3:0]   op_layer_q;
  logic         writeback_done_q;
  logic [1:0]   writeback_slot_q;
  logic [3:0]   writeback_layer_q;
  logic [4:0]   writeback_remaining_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          chain_state_q[slot][layer]     <= CHAIN_IDLE;
          chain_remaining_q[slot][layer] <= 5'd0;
        end
      end
    end else begin
      if (load_done_valid && load_done_ok) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          chain_state_q[load_done_slot][layer]     <= CHAIN_READY;
          chain_remaining_q[load_done_slot][layer] <= 5'(20 - layer);
        end
      end

      // The picked chain leaves the ready set a cycle after the pick, off
      // the pick's critical path; stage 1 cannot pick it again before then.
      if (picked_q) begin
        chain_state_q[op_slot_q][op_layer_q] <= op_check_q ? CHAIN_IDLE : CHAIN_BUSY;
      end

      if (writeback_done_q) begin
        chain_remaining_q[writeback_slot_q][writeback_layer_q] <= writeback_remaining_q & remaining_bits(writeback_layer_q);
        chain_state_q[writeback_slot_q][writeback_layer_q]     <=
          (writeback_remaining_q == 5'd0) ? CHAIN_CHECK : CHAIN_READY;
      end
    end
  end

  // SLOT AGE
  // older_q[s][t] is set when slot s was loaded before slot t.
  logic [SLOTS-1:0][SLOTS-1:0] older_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          older_q[slot][other] <= (slot < other);
        end
      end
    end else if (load_done_valid && load_done_ok) begin
      for (int other = 0; other < SLOTS; other++) begin
        if (other != int'(load_done_slot)) begin
          older_q[load_done_slot][other] <= 1'b0;
          older_q[other][load_done_slot] <= 1'b1;
        end
      end
    end
  end

  // PICK, STAGE 1
  // For one slot per cycle, in turn, the ready chain with the most
  // permutations left (lowest layer on a tie) and the lowest layer waiting
  // for its root check. One shared tree keeps the search small, and it is
  // cut after two of its four levels. An entry is at most five cycles old,
  // and a pick never comes from a stale entry of the slot picked last,
  // because picks are at least seven cycles apart.
  logic [SLOTS-1:0]      best_valid_q;
  logic [SLOTS-1:0][3:0] best_layer_q;
  logic [SLOTS-1:0][4:0] best_remaining_q;
  logic [SLOTS-1:0]      check_valid_q;
  logic [SLOTS-1:0][3:0] check_layer_q;
  logic [1:0]            scan_slot_q;
  logic [1:0]            half_slot_q;
  logic [3:0][4:0]       half_key_q;
  logic [3:0][3:0]       half_layer_q;
  logic                  half_check_any_q;
  logic [3:0]            half_check_layer_q;

  logic [2:0][15:0][4:0] tree_key;     // level, node
  logic [2:0][15:0][3:0] tree_layer;
  logic [2:0][3:0][4:0]  tail_key;
  logic [2:0][3:0][3:0]  tail_layer;
  logic                  scan_check_any;
  logic [3:0]            scan_check_layer;

  always_comb begin
    tree_key   = '0;
    tree_layer = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      tree_layer[0][layer] = 4'(layer);
      if (chain_state_q[scan_slot_q][layer] == CHAIN_READY) begin
        tree_key[0][layer] = chain_remaining_q[scan_slot_q][layer];
      end
    end

    // The right entry wins only when strictly larger.
    for (int level = 1; level <= 2; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        if (tree_key[level-1][2*node+1] > tree_key[level-1][2*node]) begin
          tree_key[level][node]   = tree_key[level-1][2*node+1];
          tree_layer[level][node] = tree_layer[level-1][2*node+1];
        end else begin
          tree_key[level][node]   = tree_key[level-1][2*node];
          tree_layer[level][node] = tree_layer[level-1][2*node];
        end
      end
    end

    scan_check_any   = 1'b0;
    scan_check_layer = 4'd0;
    for (int layer = LAYERS - 1; layer >= 0; layer--) begin
      if (chain_state_q[scan_slot_q][layer] == CHAIN_CHECK) begin
        scan_check_any   = 1'b1;
        scan_check_layer = 4'(layer);
      end
    end
  end

  always_comb begin
    tail_key   = '0;
    tail_layer = '0;
    tail_key[0]   = half_key_q;
    tail_layer[0] = half_layer_q;
    for (int level = 1; level <= 2; level++) begin
      for (int node = 0; node < (4 >> level); node++) begin
        if (tail_key[level-1][2*node+1] > tail_key[level-1][2*node]) begin
          tail_key[level][node]   = tail_key[level-1][2*node+1];
          tail_layer[level][node] = tail_layer[level-1][2*node+1];
        end else begin
          tail_key[level][node]   = tail_key[level-1][2*node];
          tail_layer[level][node] = tail_layer[level-1][2*node];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_slot_q   <= 2'd0;
      half_slot_q   <= 2'd0;
      best_valid_q  <= '0;
      check_valid_q <= '0;
    end else begin
      scan_slot_q                <= scan_slot_q + 2'd1;
      half_slot_q                <= scan_slot_q;
      best_valid_q[half_slot_q]  <= (tail_key[2][0] != 5'd0);
      check_valid_q[half_slot_q] <= half_check_any_q;
    end
  end

  always_ff @(posedge clk) begin
    half_key_q                    <= tree_key[2][3:0];
    half_layer_q                  <= tree_layer[2][3:0];
    half_check_any_q              <= scan_check_any;
    half_check_layer_q            <= scan_check_layer;
    best_layer_q[half_slot_q]     <= tail_layer[2][0];
    best_remaining_q[half_slot_q] <= tail_key[2][0];
    check_layer_q[half_slot_q]    <= half_check_layer_q;
  end

  // PICK, STAGE 2
  // The oldest slot with a ready chain wins, and within it the longest
  // chain. Picking the longest chain across all slots would let every new
  // query's long chains overtake the last steps of older queries, whose
  // verdicts then wait for several query times. A check is picked only when
  // no absorb can be picked, so checks fill the cycles in which the absorb
  // register waits for a free context.
  logic             flight_q;
  logic             absorb_valid_q;
  logic [SLOTS-1:0] slot_wins;
  logic             absorb_room;
  logic             pick_absorb;
  logic             pick_check;
  logic [1:0]       winner_slot;
  logic [1:0]       check_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_wins[slot] = best_valid_q[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && best_valid_q[other] && older_q[other][slot]) begin
          slot_wins[slot] = 1'b0;
        end
      end
    end

    winner_slot = 2'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_wins[slot]) begin
        winner_slot = 2'(slot);
      end
    end

    check_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (check_valid_q[slot]) begin
        check_slot = 2'(slot);
      end
    end
  end

  assign absorb_room   = ~absorb_valid_q | absorb_ready;
  assign pick_absorb   = ~flight_q & absorb_room & (|best_valid_q);
  assign pick_check    = ~flight_q & ~pick_absorb & (|check_valid_q);
  assign pick_load     = pick_absorb | pick_check;
  assign pick_is_check = pick_check;
  assign pick_slot     = pick_check ? check_slot : winner_slot;
  assign pick_layer    = pick_check ? check_layer_q[check_slot] : best_layer_q[winner_slot];

  // PICK REGISTER
  // The pick register holds its chain until the next pick, which is at least
  // six edges after the operation has issued.
  logic [4:0] op_remaining_q;
  logic       op_issued_q;
  logic [2:0] op_timer_q;

  always_ff @(posedge clk) begin
    if (pick_load) begin
      op_check_q     <= pick_is_check;
      op_slot_q      <= pick_slot;
      op_layer_q     <= pick_layer;
      op_remaining_q <= best_remaining_q[winner_slot];
    end
  end

  // ISSUE
  // Step 0 reads only the leaf pair. Every other step and every check first
  // reads the chain's digest, which waits while a write-back holds the bank.
  logic             op_side;
  logic             op_step0;
  logic             op_needs_digest;
  logic [SIDES-1:0] bank_write;
  logic             issue_now;

  assign op_side         = op_slot_q[1];
  assign op_step0        = ~op_check_q & (op_remaining_q == 5'(20 - int'(op_layer_q)));
  assign op_needs_digest = ~op_step0;

  for (genvar side = 0; side < SIDES; side++) begin : g_bank_write
    assign bank_write[side] = squeeze_valid & (squeeze_tag[5] == 1'(side));
  end

  assign issue_now = flight_q & ~op_issued_q & ~(op_needs_digest & bank_write[op_side]);

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_q <= 1'b0;
    end else begin
      picked_q <= pick_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q    <= 1'b0;
      op_issued_q <= 1'b0;
      op_timer_q  <= 3'd0;
    end else if (pick_load) begin
      flight_q    <= 1'b1;
      op_issued_q <= 1'b0;
    end else if (issue_now) begin
      op_issued_q <= 1'b1;
      op_timer_q  <= 3'd4;
    end else if (op_issued_q) begin
      if (op_timer_q == 3'd0) begin
        flight_q    <= 1'b0;
        op_issued_q <= 1'b0;
      end else begin
        op_timer_q <= op_timer_q - 3'd1;
      end
    end
  end

  // GO REGISTER
  // Drives the side arbiters, which load the slot's request register at the
  // next edge. The sibling order and the step-0 flag are registered here so
  // that the absorb selects come from flops.
  logic       go_q;
  logic [1:0] go_slot_q;
  logic [7:0] go_addr_q;
  logic        go_step0_q;
  logic        go_order_q;
  logic [4:0]  order_bit;
  logic [31:0] order_bits;

  // Step k of chain l takes bit l + k of the index, which is bit
  // 20 - remaining; bit 0 never selects an order.
  assign order_bit  = 5'd20 - op_remaining_q;
  assign order_bits = {12'd0, index_q[op_slot_q], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      go_q <= 1'b0;
    end else begin
      go_q <= issue_now & ~op_check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      go_slot_q  <= op_slot_q;
      go_addr_q  <= layer_end(op_layer_q) - 8'(op_remaining_q);
      go_step0_q <= op_step0;
      go_order_q <= order_bits[order_bit];
    end
  end

  // SIDE ARBITERS
  // One read per side and cycle, because both slots of a side share one read
  // bus, and the scheduler's read wins. A fold read also waits while the
  // scheduler reads on the other side, so that no two reads ever arrive
  // together and one side select serves the absorb and fold paths.
  logic [SIDES-1:0] sched_side;
  logic [SIDES-1:0] fold_side;

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    assign sched_side[side] = go_q & (go_slot_q[1] == 1'(side));
    assign fold_side[side]  = fold_rd_valid & ~go_q & (fold_rd_slot[1] == 1'(side));
  end

  assign fold_rd_ready = ~go_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_request
    assign slot_rd_request[slot] = (go_q & (go_slot_q == 2'(slot))) |
                                   (fold_side[slot/2] & (fold_rd_slot == 2'(slot)));
    assign slot_rd_addr[slot]    = sched_side[slot/2] ? go_addr_q : fold_rd_addr;
  end

  // READ PIPELINE
  // Stage k is valid in the cycle after edge k of a read whose request
  // register loaded at edge 0. At most one read issues per cycle.
  logic [SIDES-1:0][3:0] read_stage_q;
  logic [3:0]            read_fold_q;
  logic [3:0]            read_side_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_q <= '0;
      read_fold_q  <= '0;
    end else begin
      for (int side = 0; side < SIDES; side++) begin
        read_stage_q[side] <= {read_stage_q[side][2:0], sched_side[side] | fold_side[side]};
      end
      read_fold_q <= {read_fold_q[2:0], |fold_side};
    end
  end

  always_ff @(posedge clk) begin
    read_side_q <= {read_side_q[2:0], go_q ? go_slot_q[1] : fold_rd_slot[1]};
  end

  // TRANSPORT REGISTERS, EDGE 3
  logic [SIDES-1:0][7:0][30:0] transport_q;
  logic [7:0][30:0]            arriving;
  logic                        arrival;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      transport_q[0][word] <= west_rd_data[32*word +: 31];
      transport_q[1][word] <= east_rd_data[32*word +: 31];
    end
  end

  assign arrival  = read_stage_q[0][3] | read_stage_q[1][3];
  assign arriving = transport_q[read_side_q[3]];

  // FOLD READ DATA
  assign fold_rd_data_valid = arrival & read_fold_q[3];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      fold_rd_data[32*word +: 32] = {1'b0, arriving[word]};
    end
  end

  // DIGEST BANKS
  // A squeeze writes its digest back at once, because the engine cannot wait.
  // A digest read that meets a write-back on its bank goes one cycle later.
  logic [SIDES-1:0]            bank_ce_q;
  logic [SIDES-1:0]            bank_we_q;
  logic [SIDES-1:0][5:0]       bank_addr_q;
  logic [SIDES-1:0][255:0]     bank_wdata_q;
  logic [SIDES-1:0][255:0]     bank_rdata;
  logic [SIDES-1:0][7:0][30:0] digest_q;
  logic [SIDES-1:0]            bank_read;
  logic [SIDES-1:0]            bank_read_sampled_q;
  logic [SIDES-1:0]            digest_gated_clk;

  for (genvar side = 0; side < SIDES; side++) begin : g_bank_read
    assign bank_read[side] = issue_now & op_needs_digest & (op_side == 1'(side));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce_q           <= '0;
      bank_we_q           <= '0;
      bank_read_sampled_q <= '0;
    end else begin
      bank_ce_q           <= bank_write | bank_read;
      bank_we_q           <= bank_write;
      bank_read_sampled_q <= bank_ce_q & ~bank_we_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDES; side++) begin
      bank_addr_q[side] <= bank_write[side] ? {1'b0, squeeze_tag[4:0]} : {1'b0, op_slot_q[0], op_layer_q};
      for (int word = 0; word < 8; word++) begin
        bank_wdata_q[side][32*word +: 32] <= {1'b0, squeeze_digest[word]};
      end
    end
  end

  fqv_sram_64x256 u_digest_west (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce_q[0]),
    .we      (bank_we_q[0]),
    .addr    (bank_addr_q[0]),
    .wdata   (bank_wdata_q[0]),
    .rdata   (bank_rdata[0])
  );

  fqv_sram_64x256 u_digest_east (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce_q[1]),
    .we      (bank_we_q[1]),
    .addr    (bank_addr_q[1]),
    .wdata   (bank_wdata_q[1]),
    .rdata   (bank_rdata[1])
  );

  // Each read register loads only at the edge after its bank's read, so a
  // digest stays in place until that bank's next read, through the
  // write-backs that the bank takes meanwhile.
  for (genvar side = 0; side < SIDES; side++) begin : g_digest
    fqv_clock_gate u_digest_gate (
      .clk       (clk),
      .enable    (bank_read_sampled_q[side]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (digest_gated_clk[side])
    );

    always_ff @(posedge digest_gated_clk[side]) begin
      for (int word = 0; word < 8; word++) begin
        digest_q[side][word] <= bank_rdata[side][32*word +: 31];
      end
    end
  end

  // WRITE-BACK
  // The chain becomes ready at the edge that writes its digest into the bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_done_q <= 1'b0;
    end else begin
      writeback_done_q <= squeeze_valid;
    end
  end

  // The chain's count is read when its squeeze arrives, a cycle ahead of
  // the table update, to keep the 60-way read off the update path.
  logic [15:0][4:0] squeeze_row;

  always_comb begin
    squeeze_row       = '0;
    squeeze_row[14:0] = chain_remaining_q[squeeze_tag[5:4]];
  end

  always_ff @(posedge clk) begin
    writeback_slot_q      <= squeeze_tag[5:4];
    writeback_layer_q     <= squeeze_tag[3:0];
    writeback_remaining_q <= squeeze_row[squeeze_tag[3:0]] - 5'd1;
  end

  // ABSORB REGISTER, EDGE 4
  // Step 0 absorbs the leaf pair padded with zeros. Step k absorbs the digest
  // and the sibling of level k - 1, the digest on the left when bit k - 1 of
  // the chain's leaf index is 0.
  logic               absorb_load;
  logic [7:0][30:0]   digest_selected;
  logic [15:0][30:0]  absorb_state_q;
  logic [5:0]         absorb_tag_q;
  logic               absorb_gated_clk;

  // The pick register holds the chain's side from its digest read until
  // after the absorb or the root check is done.
  assign digest_selected = digest_q[op_side];
  assign absorb_load     = arrival & ~read_fold_q[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      absorb_valid_q <= 1'b0;
    end else if (absorb_load) begin
      absorb_valid_q <= 1'b1;
    end else if (absorb_ready) begin
      absorb_valid_q <= 1'b0;
    end
  end

  // The absorb register loads on absorb_load alone, so it sits behind a gate
  // of its own (clock-idle study, record r17). It has no reset, so the gate
  // takes none and opens at exactly its load edges.
  fqv_clock_gate u_absorb_gate (
    .clk       (clk),
    .enable    (absorb_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (absorb_gated_clk)
  );

  always_ff @(posedge absorb_gated_clk) begin
    for (int word = 0; word < 8; word++) begin
      if (go_step0_q || go_order_q) begin
        absorb_state_q[word] <= arriving[word];
      end else begin
        absorb_state_q[word] <= digest_selected[word];
      end

      if (go_step0_q) begin
        absorb_state_q[8+word] <= 31'd0;
      end else if (go_order_q) begin
        absorb_state_q[8+word] <= digest_selected[word];
      end else begin
        absorb_state_q[8+word] <= arriving[word];
      end
    end
    absorb_tag_q <= {op_slot_q, op_layer_q};
  end

  assign absorb_valid = absorb_valid_q;
  assign absorb_state = absorb_state_q;
  assign absorb_tag   = TAG_WIDTH'(absorb_tag_q);

  // ROOT CHECK
  // The pulse comes with the digest in its read register. The digest holds
  // for three more cycles, while compare reads the root, because the bank is
  // not read again before the next pick.
  logic [2:0] check_stage_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_stage_q <= '0;
    end else begin
      check_stage_q <= {check_stage_q[1:0], issue_now & op_check_q};
    end
  end

  assign root_check_valid  = check_stage_q[2];
  assign root_check_slot   = op_slot_q;
  assign root_check_layer  = op_layer_q;
  assign root_check_digest = digest_selected;

  // CHECKS
  // Every slot read reaches the absorb register or the fold unit's capture
  // register exactly four edges after its request register loads.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_stage_q[0][2] ^ west_rd_valid))
        else $error("west read bus out of step with its request");
      assert (!(read_stage_q[1][2] ^ east_rd_valid))
        else $error("east read bus out of step with its request");
      assert (!(absorb_load && absorb_valid_q))
        else $error("absorb register loaded while full");
      assert (!(read_stage_q[0][3] && read_stage_q[1][3]))
        else $error("two reads arrive in one cycle");
      assert (!(load_done_valid && load_done_ok && (chain_state_q[load_done_slot] != '0)))
        else $error("slot loaded while its chains are active");
      assert (!(squeeze_valid && (squeeze_tag[3:0] > 4'(LAYERS - 1) || chain_state_q[squeeze_tag[5:4]][squeeze_tag[3:0]] != CHAIN_BUSY)))
        else $error("squeeze for a chain that is not in the engine");
      assert (!(pick_absorb && (pick_layer > 4'(LAYERS - 1) || chain_state_q[pick_slot][pick_layer] != CHAIN_READY)))
        else $error("absorb picked from a stale entry");
      assert (!(pick_check && (pick_layer > 4'(LAYERS - 1) || chain_state_q[pick_slot][pick_layer] != CHAIN_CHECK)))
        else $error("root check picked from a stale entry");
    end
  end

  // The read pipeline restarts empty after a reset, so a request counts only
  // when no reset came between it and its arrival.
  assert property (@(posedge clk) disable iff (rst)
                   ($past(go_q, 4) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3)) |-> absorb_load)
    else $error("scheduler read missed the absorb register");
  assert property (@(posedge clk) disable iff (rst)
                   ($past(fold_rd_valid && fold_rd_ready, 4) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3))
                   |-> fold_rd_data_valid)
    else $error("fold read missed the fold capture register");
  assert property (@(posedge clk) disable iff (rst)
                   absorb_load |-> $past(go_q, 4))
    else $error("absorb register loaded without a read four edges earlier");

endmodule
