// Stream ingest: record decoder, checks, slot allocation and memory writes.
module fqv_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rst_early,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         ingest_enable,

  output logic         root_wr_valid,
  input  logic         root_wr_ready,
  output logic [3:0]   root_wr_proof,
  output logic [3:0]   root_wr_layer,
  output logic [255:0] root_wr_data,

  output logic         chal_wr_valid,
  input  logic         chal_wr_ready,
  output logic [3:0]   chal_wr_proof,
  output logic [3:0]   chal_wr_layer,
  output logic [127:0] chal_wr_data,

  output logic [3:0]   slot_wr_valid,
  input  logic [3:0]   slot_wr_ready,
  output logic [7:0]   slot_wr_addr,
  output logic [255:0] slot_wr_data,

  output logic         bind_valid,
  output logic [1:0]   bind_slot,
  output logic [3:0]   bind_proof,
  output logic [19:0]  bind_index,

  output logic         load_done_valid,
  output logic [1:0]   load_done_slot,
  output logic         load_done_ok,

  input  logic [3:0]   slot_release,
  input  logic         verdict_sent,
  input  logic [15:0]  proof_busy,

  input  logic         counter_clear,
  output logic [31:0]  malformed_count,
  output logic [8:0]   ring_count,
  output logic         discarding
);

  localparam logic [3:0] KIND_NULL       = 4'd0;
  localparam logic [3:0] KIND_ROOT       = 4'd1;
  localparam logic [3:0] KIND_CHALLENGE  = 4'd2;
  localparam logic [3:0] KIND_DESCRIPTOR = 4'd3;
  localparam logic [3:0] KIND_OPENINGS   = 4'd4;

  localparam logic [7:0] LAST_PAYLOAD_BEAT = 8'd194;   // 195 slot words

  typedef enum logic [2:0] {
    STATE_DISCARD,
    STATE_HEADER,
    STATE_ROOT,
    STATE_CHALLENGE,
    STATE_BIND,
    STATE_OPENINGS,
    STATE_FINISH
  } state_t;

  // SKID BUFFER
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic         head_pop;

  fqv_ingest_skid u_skid (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .enable    (ingest_enable),
    .in_data   (s_axis_tdata),
    .in_last   (s_axis_tlast),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_last  (head_last),
    .out_pop   (head_pop)
  );

  // HEADER FIELDS
  logic [3:0]  head_kind;
  logic [3:0]  head_proof;
  logic [3:0]  head_layer;
  logic [19:0] head_index;

  assign head_kind  = head_data[3:0];
  assign head_proof = head_data[7:4];
  assign head_layer = head_data[11:8];
  assign head_index = head_data[51:32];

  // RANGE CHECK
  // A word is below p = 0x7f000001 when bit 31 is clear and either bits
  // [30:24] are not all ones or bits [23:0] are all zero.
  logic [7:0] word_canonical;
  logic       payload_canonical;
  logic       challenge_canonical;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_canonical[word] = ~head_data[32*word+31]
                           & (~&head_data[32*word+24 +: 7] | ~|head_data[32*word +: 24]);
    end
  end

  assign payload_canonical   = &word_canonical;
  assign challenge_canonical = &word_canonical[3:0];

  // DESCRIPTOR RING
  logic        descriptor_push;
  logic        bind_request;
  logic        ring_bind_valid;
  logic        ring_full;
  logic        ring_unbound;

  fqv_ingest_ring u_ring (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_valid   (descriptor_push),
    .push_proof   (head_proof),
    .push_index   (head_index),
    .bind_request (bind_request),
    .bind_valid   (ring_bind_valid),
    .bind_proof   (bind_proof),
    .bind_index   (bind_index),
    .verdict_sent (verdict_sent),
    .ring_full    (ring_full),
    .ring_unbound (ring_unbound),
    .ring_count   (ring_count)
  );

  // SLOTS IN USE
  // Ingest keeps its own record of the proof in each slot, because the busy
  // mask from compare can trail a bind by a few cycles.
  logic [3:0]      slot_in_use_q;
  logic [3:0][3:0] slot_proof_q;
  logic [1:0]      current_slot_q;
  logic            slot_available;
  logic [1:0]      free_slot;
  logic            local_busy;
  logic            proof_waiting;

  always_comb begin
    slot_available = 1'b0;
    free_slot      = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!slot_in_use_q[slot]) begin
        slot_available = 1'b1;
        free_slot      = 2'(slot);
      end
    end
  end

  always_comb begin
    local_busy = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_in_use_q[slot] && (slot_proof_q[slot] == head_proof)) begin
        local_busy = 1'b1;
      end
    end
  end

  assign proof_waiting = proof_busy[head_proof] | local_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_in_use_q <= 4'd0;
    end else if (ring_bind_valid) begin
      slot_in_use_q <= (slot_in_use_q & ~slot_release) | (4'd1 << current_slot_q);
    end else begin
      slot_in_use_q <= slot_in_use_q & ~slot_release;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_bind_valid) begin
      slot_proof_q[current_slot_q] <= bind_proof;
    end
  end

  // DECODER
  state_t     state_q;
  state_t     state_next;
  logic [7:0] beat_index_q;
  logic       header_last_q;
  logic       finish_ok_q;
  logic       finish_discard_q;
  logic       write_pending;
  logic       count_event;
  logic       write_root;
  logic       write_challenge;
  logic       write_slot;
  logic       start_record;
  logic       enter_finish;
  logic       finish_ok;
  logic       finish_discard;
  logic       finish_done;
  logic       last_payload_beat;

  assign write_pending     = root_wr_valid | chal_wr_valid | (|slot_wr_valid);
  assign last_payload_beat = (beat_index_q == LAST_PAYLOAD_BEAT);

  always_comb begin
    state_next      = state_q;
    head_pop        = 1'b0;
    count_event     = 1'b0;
    descriptor_push = 1'b0;
    bind_request    = 1'b0;
    write_root      = 1'b0;
    write_challenge = 1'b0;
    write_slot      = 1'b0;
    start_record    = 1'b0;
    enter_finish    = 1'b0;
    finish_ok       = 1'b0;
    finish_discard  = 1'b0;
    finish_done     = 1'b0;

    case (state_q)
      STATE_DISCARD: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            state_next = STATE_HEADER;
          end
        end
      end

      STATE_HEADER: begin
        if (head_valid) begin
          case (head_kind)
            KIND_NULL: begin
              head_pop = 1'b1;
              if (!head_last) begin
                count_event = 1'b1;
                state_next  = STATE_DISCARD;
              end
            end

            // The header loads the shared proof and layer registers, so it
            // also waits for the previous write to be taken.
            KIND_ROOT,
            KIND_CHALLENGE: begin
              if (head_last) begin
                head_pop    = 1'b1;
                count_event = 1'b1;
              end else if (!proof_waiting && !write_pending) begin
                head_pop     = 1'b1;
                start_record = 1'b1;
                state_next   = (head_kind == KIND_ROOT) ? STATE_ROOT : STATE_CHALLENGE;
              end
            end

            KIND_DESCRIPTOR: begin
              if (!head_last) begin
                head_pop    = 1'b1;
                count_event = 1'b1;
                state_next  = STATE_DISCARD;
              end else if (!ring_full) begin
                head_pop        = 1'b1;
                descriptor_push = 1'b1;
              end
            end

            // The header takes a descriptor even when it carries tlast, so the
            // truncated record still gives that descriptor its verdict.
            KIND_OPENINGS: begin
              if (!ring_unbound) begin
                head_pop    = 1'b1;
                count_event = 1'b1;
                if (!head_last) begin
                  state_next = STATE_DISCARD;
                end
              end else if (slot_available && !write_pending) begin
                head_pop     = 1'b1;
                bind_request = 1'b1;
                start_record = 1'b1;
                count_event  = head_last;
                state_next   = STATE_BIND;
              end
            end

            default: begin
              head_pop    = 1'b1;
              count_event = 1'b1;
              if (!head_last) begin
                state_next = STATE_DISCARD;
              end
            end
          endcase
        end
      end

      STATE_ROOT,
      STATE_CHALLENGE: begin
        if (head_valid && !write_pending) begin
          head_pop   = 1'b1;
          state_next = STATE_HEADER;
          if (!head_last) begin
            count_event = 1'b1;
            state_next  = STATE_DISCARD;
          end else if (state_q == STATE_ROOT) begin
            count_event = ~payload_canonical;
            write_root  = payload_canonical;
          end else begin
            count_event     = ~challenge_canonical;
            write_challenge = challenge_canonical;
          end
        end
      end

      STATE_BIND: begin
        if (ring_bind_valid) begin
          if (header_last_q) begin
            enter_finish = 1'b1;
            state_next   = STATE_FINISH;
          end else begin
            state_next = STATE_OPENINGS;
          end
        end
      end

      // A bad word or a tlast in the wrong place ends the record's writes. The
      // rest of the record, up to its tlast, is then discarded.
      STATE_OPENINGS: begin
        if (head_valid && !write_pending) begin
          head_pop = 1'b1;
          if (!payload_canonical || (head_last != last_payload_beat)) begin
            count_event    = 1'b1;
            enter_finish   = 1'b1;
            finish_discard = ~head_last;
            state_next     = STATE_FINISH;
          end else begin
            write_slot = 1'b1;
            if (last_payload_beat) begin
              enter_finish = 1'b1;
              finish_ok    = 1'b1;
              state_next   = STATE_FINISH;
            end
          end
        end
      end

      // load_done waits until the slot has taken the last write.
      STATE_FINISH: begin
        if (!write_pending) begin
          finish_done = 1'b1;
          state_next  = finish_discard_q ? STATE_DISCARD : STATE_HEADER;
        end
      end

      default: begin
        state_next = STATE_DISCARD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_DISCARD;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_record) begin
      header_last_q  <= head_last;
      current_slot_q <= free_slot;
    end
    if (bind_request) begin
      beat_index_q <= 8'd0;
    end else if (write_slot) begin
      beat_index_q <= beat_index_q + 8'd1;
    end
    if (enter_finish) begin
      finish_ok_q      <= finish_ok;
      finish_discard_q <= finish_discard;
    end
  end

  // WRITE REGISTERS
  // Roots, challenges and slot words share one data register and at most one
  // write is outstanding, so the decoder waits while any valid is high.
  logic         root_wr_valid_q;
  logic         chal_wr_valid_q;
  logic [3:0]   slot_wr_valid_q;
  logic [3:0]   write_proof_q;
  logic [3:0]   write_layer_q;
  logic [7:0]   write_addr_q;
  logic [255:0] write_data_q;
  logic         write_load;
  logic         write_gated_clk;
  logic [3:0]   slot_taken;

  assign slot_taken = slot_wr_valid_q & slot_wr_ready;
  assign write_load = write_root | write_challenge | write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_wr_valid_q <= 1'b0;
      chal_wr_valid_q <= 1'b0;
      slot_wr_valid_q <= 4'd0;
    end else begin
      if (write_root) begin
        root_wr_valid_q <= 1'b1;
      end else if (root_wr_ready) begin
        root_wr_valid_q <= 1'b0;
      end
      if (write_challenge) begin
        chal_wr_valid_q <= 1'b1;
      end else if (chal_wr_ready) begin
        chal_wr_valid_q <= 1'b0;
      end
      if (write_slot) begin
        slot_wr_valid_q <= 4'd1 << current_slot_q;
      end else begin
        slot_wr_valid_q <= slot_wr_valid_q & ~slot_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_record) begin
      write_proof_q <= head_proof;
      write_layer_q <= head_layer;
    end
  end

  // The address and data registers load on a write alone, so they sit behind
  // a gate of their own (clock-idle study, record r17). They have no reset,
  // so the gate takes none and opens at exactly their load edges.
  fqv_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_addr_q <= beat_index_q;
    write_data_q <= head_data;
  end

  assign root_wr_valid = root_wr_valid_q;
  assign root_wr_proof = write_proof_q;
  assign root_wr_layer = write_layer_q;
  assign root_wr_data  = write_data_q;
  assign chal_wr_valid = chal_wr_valid_q;
  assign chal_wr_proof = write_proof_q;
  assign chal_wr_layer = write_layer_q;
  assign chal_wr_data  = write_data_q[127:0];
  assign slot_wr_valid = slot_wr_valid_q;
  assign slot_wr_addr  = write_addr_q;
  assign slot_wr_data  = write_data_q;

  // BIND AND LOAD DONE
  logic       load_done_valid_q;
  logic [1:0] load_done_slot_q;
  logic       load_done_ok_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done_valid_q <= 1'b0;
    end else begin
      load_done_valid_q <= finish_done;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_done) begin
      load_done_slot_q <= current_slot_q;
      load_done_ok_q   <= finish_ok_q;
    end
  end

  assign bind_valid      = ring_bind_valid;
  assign bind_slot       = current_slot_q;
  assign load_done_valid = load_done_valid_q;
  assign load_done_slot  = load_done_slot_q;
  assign load_done_ok    = load_done_ok_q;

  // STATUS
  // A clear in the same cycle as a malformed record wins, and that record is
  // not counted.
  logic [31:0] malformed_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_count_q <= 32'd0;
    end else if (counter_clear) begin
      malformed_count_q <= 32'd0;
    end else if (count_event) begin
      malformed_count_q <= malformed_count_q + 32'd1;
    end
  end

  assign malformed_count = malformed_count_q;
  assign discarding      = (state_q == STATE_DISCARD);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((slot_release & ~slot_in_use_q) == 4'd0)
        else $error("release of a slot that is not in use");
      assert ($onehot0(slot_wr_valid_q))
        else $error("slot write to more than one slot");
      assert (!(write_pending && (write_root || write_challenge || write_slot)))
        else $error("second write while one is outstanding");
    end
  end

endmodule
