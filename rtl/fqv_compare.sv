// Compare unit: root checks, check gathering and the verdict stream.
module fqv_compare (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             root_wr_valid,
  output logic             root_wr_ready,
  input  logic [3:0]       root_wr_proof,
  input  logic [3:0]       root_wr_layer,
  input  logic [255:0]     root_wr_data,

  input  logic             bind_valid,
  input  logic [1:0]       bind_slot,
  input  logic [3:0]       bind_proof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]      bind_index,        // the scheduler and fold unit keep it
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             load_done_valid,
  input  logic [1:0]       load_done_slot,
  input  logic             load_done_ok,

  input  logic             root_check_valid,
  input  logic [1:0]       root_check_slot,
  input  logic [3:0]       root_check_layer,
  input  logic [7:0][30:0] root_check_digest,

  input  logic             fold_check_valid,
  input  logic [1:0]       fold_check_slot,
  input  logic [3:0]       fold_check_layer,
  input  logic             fold_check_ok,

  output logic [31:0]      verdict_data,
  output logic             verdict_valid,
  input  logic             verdict_ready,

  output logic [3:0]       slot_release,
  output logic             verdict_sent,
  output logic [15:0]      proof_busy,

  input  logic             counter_clear,
  output logic [31:0]      verdict_count,
  output logic [31:0]      accept_count,
  output logic [3:0]       slot_busy
);

  localparam int SLOTS  = 4;
  localparam int LAYERS = 15;

  // ROOTS MEMORY PORT
  // Bit 255 of a stored root is its loaded mark, in the unused top bit of
  // word 7. After a reset the port writes a zero mark into every entry,
  // because the macro contents survive the reset. A root check's read takes
  // the port first and a root write waits a cycle.
  logic         clearing_q;
  logic [7:0]   clear_address_q;
  logic         root_take;
  logic         check_read;
  logic [3:0]   check_proof;
  logic [SLOTS-1:0][3:0] proof_q;

  logic         roots_ce_q;
  logic         roots_we_q;
  logic [7:0]   roots_addr_q;
  logic [7:0][30:0] roots_wdata_q;
  logic         roots_mark_q;
  logic [255:0] roots_wdata;
  logic [255:0] roots_rdata;

  assign check_read    = root_check_valid;
  assign check_proof   = proof_q[root_check_slot];
  assign root_wr_ready = ~rst & ~clearing_q & ~check_read;
  assign root_take     = root_wr_valid & root_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q      <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clearing_q && !check_read) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clearing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      roots_ce_q <= 1'b0;
      roots_we_q <= 1'b0;
    end else begin
      roots_ce_q <= check_read | clearing_q | root_take;
      roots_we_q <= ~check_read & (clearing_q | root_take);
    end
  end

  // The write data flops load every cycle; the macros sample them only at
  // the edge after a write was taken.
  always_ff @(posedge clk) begin
    if (check_read) begin
      roots_addr_q <= {check_proof, root_check_layer};
    end else if (clearing_q) begin
      roots_addr_q <= clear_address_q;
    end else begin
      roots_addr_q <= {root_wr_proof, root_wr_layer};
    end
    for (int word = 0; word < 8; word++) begin
      roots_wdata_q[word] <= root_wr_data[32*word +: 31];
    end
    roots_mark_q <= ~clearing_q;
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      roots_wdata[32*word +: 32] = {1'b0, roots_wdata_q[word]};
    end
    roots_wdata[255] = roots_mark_q;
  end

  fqv_sram_256x128 u_roots_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (roots_ce_q),
    .we      (roots_we_q),
    .addr    (roots_addr_q),
    .wdata   (roots_wdata[127:0]),
    .rdata   (roots_rdata[127:0])
  );

  fqv_sram_256x128 u_roots_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (roots_ce_q),
    .we      (roots_we_q),
    .addr    (roots_addr_q),
    .wdata   (roots_wdata[255:128]),
    .rdata   (roots_rdata[255:128])
  );

  // ROOT CHECK PIPELINE
  // The pulse reaches the address flops at edge 1, the macros read at edge 2
  // and the read registers load at edge 3. The scheduler holds the digest
  // from the pulse until then.
  logic [2:0]            root_stage_q;
  logic [2:0][1:0]       root_slot_q;
  logic [2:0][3:0]       root_layer_q;
  logic [7:0][30:0]      stored_root_q;
  logic                  stored_mark_q;
  logic                  root_match;
  logic                  root_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_stage_q <= '0;
    end else begin
      root_stage_q <= {root_stage_q[1:0], root_check_valid};
    end
  end

  always_ff @(posedge clk) begin
    root_slot_q  <= {root_slot_q[1:0], root_check_slot};
    root_layer_q <= {root_layer_q[1:0], root_check_layer};
  end

  // The read registers load only at edge 3, from the read of edge 2.
  fqv_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_stage_q[1]),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (root_gated_clk)
  );

  always_ff @(posedge root_gated_clk) begin
    for (int word = 0; word < 8; word++) begin
      stored_root_q[word] <= roots_rdata[32*word +: 31];
    end
    stored_mark_q <= roots_rdata[255];
  end

  assign root_match = stored_mark_q & (stored_root_q == root_check_digest);

  // SLOT RECORDS
  logic [SLOTS-1:0]             busy_q;
  logic [SLOTS-1:0]             loaded_q;
  logic [SLOTS-1:0]             format_ok_q;
  logic [SLOTS-1:0][LAYERS-1:0] root_ok_q;
  logic [SLOTS-1:0][LAYERS-1:0] fold_ok_q;
  logic [SLOTS-1:0][3:0]        root_count_q;
  logic [SLOTS-1:0][3:0]        fold_count_q;
  logic [SLOTS-1:0]             complete;
  logic                         sent_q;
  logic [1:0]                   sent_slot_q;

  always_ff @(posedge clk) begin
    if (bind_valid) begin
      proof_q[bind_slot] <= bind_proof;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q       <= '0;
      loaded_q     <= '0;
      format_ok_q  <= '0;
      root_ok_q    <= '0;
      fold_ok_q    <= '0;
      root_count_q <= '0;
      fold_count_q <= '0;
    end else begin
      if (sent_q) begin
        busy_q[sent_slot_q] <= 1'b0;
      end

      if (bind_valid) begin
        busy_q[bind_slot]       <= 1'b1;
        loaded_q[bind_slot]     <= 1'b0;
        format_ok_q[bind_slot]  <= 1'b0;
        root_ok_q[bind_slot]    <= '0;
        fold_ok_q[bind_slot]    <= '0;
        root_count_q[bind_slot] <= 4'd0;
        fold_count_q[bind_slot] <= 4'd0;
      end

      if (load_done_valid) begin
        loaded_q[load_done_slot]    <= 1'b1;
        format_ok_q[load_done_slot] <= load_done_ok;
      end

      if (root_stage_q[2]) begin
        root_ok_q[root_slot_q[2]][root_layer_q[2]] <= root_match;
        root_count_q[root_slot_q[2]]               <= root_count_q[root_slot_q[2]] + 4'd1;
      end

      if (fold_check_valid) begin
        fold_ok_q[fold_check_slot][fold_check_layer] <= fold_check_ok;
        fold_count_q[fold_check_slot]                <= fold_count_q[fold_check_slot] + 4'd1;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_complete
    assign complete[slot] = loaded_q[slot] &
                            (~format_ok_q[slot] |
                             ((root_count_q[slot] == 4'(LAYERS)) & (fold_count_q[slot] == 4'(LAYERS))));
  end

  // BIND ORDER
  // Slots are queued as they bind, which is descriptor order.
  logic [SLOTS-1:0][1:0] order_q;
  logic [2:0]            order_head_q;
  logic [2:0]            order_tail_q;
  logic                  order_any;
  logic [1:0]            head_slot;
  logic                  head_ready;
  logic                  move;

  assign order_any  = (order_head_q != order_tail_q);
  assign head_slot  = order_q[order_head_q[1:0]];
  assign head_ready = order_any & complete[head_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head_q <= 3'd0;
      order_tail_q <= 3'd0;
    end else begin
      if (bind_valid) begin
        order_tail_q <= order_tail_q + 3'd1;
      end
      if (move) begin
        order_head_q <= order_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bind_valid) begin
      order_q[order_tail_q[1:0]] <= bind_slot;
    end
  end

  // VERDICT REGISTER
  // verdict_ready reaches the load enable through one gate, so a verdict that
  // is taken is replaced in the same edge and none is sent twice.
  logic        verdict_load;
  logic        verdict_valid_q;
  logic [31:0] verdict_data_q;
  logic [1:0]  verdict_slot_q;
  logic [30:0] head_checks;
  logic        handshake;

  assign verdict_load = ~verdict_valid_q | verdict_ready;
  assign move         = verdict_load & head_ready;
  assign head_checks  = {format_ok_q[head_slot], fold_ok_q[head_slot], root_ok_q[head_slot]};
  assign handshake    = verdict_valid_q & verdict_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid_q <= 1'b0;
      verdict_data_q  <= 32'd0;
      verdict_slot_q  <= 2'd0;
    end else if (verdict_load) begin
      verdict_valid_q <= head_ready;
      verdict_data_q  <= {&head_checks, head_checks};
      verdict_slot_q  <= head_slot;
    end
  end

  assign verdict_valid = verdict_valid_q;
  assign verdict_data  = verdict_data_q;

  // SENT VERDICTS
  // A slot is released, and its descriptor retired, once its verdict has
  // been taken. A verdict taken in the cycle of counter_clear is counted
  // after the clear.
  logic        sent_accept_q;
  logic [15:0] proof_busy_q;
  logic [31:0] verdict_count_q;
  logic [31:0] accept_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q        <= 1'b0;
      sent_slot_q   <= 2'd0;
      sent_accept_q <= 1'b0;
    end else begin
      sent_q        <= handshake;
      sent_slot_q   <= verdict_slot_q;
      sent_accept_q <= verdict_data_q[31];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_count_q <= 32'd0;
      accept_count_q  <= 32'd0;
    end else if (counter_clear) begin
      verdict_count_q <= {31'd0, sent_q};
      accept_count_q  <= {31'd0, sent_q & sent_accept_q};
    end else if (sent_q) begin
      verdict_count_q <= verdict_count_q + 32'd1;
      accept_count_q  <= accept_count_q + {31'd0, sent_accept_q};
    end
  end

  logic [15:0] proof_bound;

  always_comb begin
    proof_bound = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (busy_q[slot]) begin
        proof_bound[proof_q[slot]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_busy_q <= '0;
    end else begin
      proof_busy_q <= proof_bound;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_release
    assign slot_release[slot] = sent_q & (sent_slot_q == 2'(slot));
  end

  assign verdict_sent  = sent_q;
  assign proof_busy    = proof_busy_q;
  assign verdict_count = verdict_count_q;
  assign accept_count  = accept_count_q;
  assign slot_busy     = busy_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(root_check_valid && clearing_q))
        else $error("root check while the loaded marks are being cleared");
      assert (!(root_check_valid && (|root_stage_q)))
        else $error("root checks closer than four cycles");
      assert (!(bind_valid && busy_q[bind_slot] && !(sent_q && sent_slot_q == bind_slot)))
        else $error("bind to a busy slot");
      assert (!(root_stage_q[2] && root_count_q[root_slot_q[2]] == 4'(LAYERS)))
        else $error("more root checks than layers");
      assert (!(fold_check_valid && fold_count_q[fold_check_slot] == 4'(LAYERS)))
        else $error("more fold checks than layers");
    end
  end

  assert property (@(posedge clk) disable iff (rst) $past(root_check_valid, 1) |-> $stable(root_check_digest))
    else $error("root digest changed before the compare");
  assert property (@(posedge clk) disable iff (rst) $past(root_check_valid, 2) |-> $stable(root_check_digest))
    else $error("root digest changed before the compare");
  assert property (@(posedge clk) disable iff (rst) $past(root_check_valid, 3) |-> $stable(root_check_digest))
    else $error("root digest changed before the compare");

endmodule
