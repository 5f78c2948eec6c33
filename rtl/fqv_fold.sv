// Fold unit: folds each loaded query layer by layer and checks every result.
module fqv_fold #(
  parameter int FOLD_TAG_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      bind_valid,
  input  logic [1:0]                bind_slot,
  input  logic [3:0]                bind_proof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]               bind_index,    // bit 0 is never used by a fold
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      load_done_valid,
  input  logic [1:0]                load_done_slot,
  input  logic                      load_done_ok,

  input  logic                      chal_wr_valid,
  output logic                      chal_wr_ready,
  input  logic [3:0]                chal_wr_proof,
  input  logic [3:0]                chal_wr_layer,
  input  logic [127:0]              chal_wr_data,

  output logic                      fold_rd_valid,
  input  logic                      fold_rd_ready,
  output logic [1:0]                fold_rd_slot,
  output logic [7:0]                fold_rd_addr,
  input  logic                      fold_rd_data_valid,
  input  logic [255:0]              fold_rd_data,

  output logic                      fold_valid,
  input  logic                      fold_ready,
  output logic [30:0]               fold_a,
  output logic [30:0]               fold_b,
  output logic [FOLD_TAG_WIDTH-1:0] fold_tag,
  input  logic                      fold_result_valid,
  input  logic [30:0]               fold_result,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FOLD_TAG_WIDTH-1:0] fold_result_tag,   // bits 1:0 are sent as zero
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      fold_check_valid,
  output logic [1:0]                fold_check_slot,
  output logic [3:0]                fold_check_layer,
  output logic                      fold_check_ok
);

  localparam int SLOTS      = 4;
  localparam int LAST_LAYER = 14;

  // The lane returns a * b * 2^-32. With s = (1/x) 2^63 the difference
  // product gives t = (e0 - e1) / (2x) scaled by 2^32, and t times a
  // challenge word in standard form comes back in standard form, so no
  // operand needs a conversion.
  localparam logic [30:0] SCALE_FACTOR = 31'h0bfbf7f2;   // 2^63 mod p

  // Product kinds in the tag's top three bits.
  localparam logic [2:0] KIND_BUILD  = 3'd0;
  localparam logic [2:0] KIND_SQUARE = 3'd1;
  localparam logic [2:0] KIND_SCALE  = 3'd2;
  localparam logic [2:0] KIND_DIFF   = 3'd3;
  localparam logic [2:0] KIND_BETA   = 3'd4;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_BUILD_START,
    ST_BUILD,
    ST_LAYER,
    ST_SQUARE,
    ST_PAIR,
    ST_BETA,
    ST_DRAIN,
    ST_FINAL_READ,
    ST_FINAL_CHECK
  } state_t;

  function automatic logic [7:0] layer_base(input logic [3:0] layer);
    case (layer)
      4'd0:    layer_base = 8'd0;
      4'd1:    layer_base = 8'd20;
      4'd2:    layer_base = 8'd39;
      4'd3:    layer_base = 8'd57;
      4'd4:    layer_base = 8'd74;
      4'd5:    layer_base = 8'd90;
      4'd6:    layer_base = 8'd105;
      4'd7:    layer_base = 8'd119;
      4'd8:    layer_base = 8'd132;
      4'd9:    layer_base = 8'd144;
      4'd10:   layer_base = 8'd155;
      4'd11:   layer_base = 8'd165;
      4'd12:   layer_base = 8'd174;
      4'd13:   layer_base = 8'd182;
      default: layer_base = 8'd189;
    endcase
  endfunction

  // BIND AND LOAD ORDER
  logic [SLOTS-1:0][3:0]    slot_proof_q;
  logic [SLOTS-1:0][19:1]   slot_index_q;
  logic [SLOTS-1:0][1:0]    queue_q;
  logic [2:0]               queue_head_q;
  logic [2:0]               queue_tail_q;
  logic                     queue_any;
  logic                     query_start;
  logic                     bind_gated_clk;

  assign queue_any = (queue_head_q != queue_tail_q);

  // The slot table loads on a bind alone, so it sits behind a gate of its own
  // (clock-idle study, record r17). It has no reset, so the gate takes none
  // and opens at exactly its load edges.
  fqv_clock_gate u_bind_gate (
    .clk       (clk),
    .enable    (bind_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (bind_gated_clk)
  );

  always_ff @(posedge bind_gated_clk) begin
    slot_proof_q[bind_slot] <= bind_proof;
    slot_index_q[bind_slot] <= bind_index[19:1];
  end

  always_ff @(posedge clk) begin
    if (load_done_valid && load_done_ok) begin
      queue_q[queue_tail_q[1:0]] <= load_done_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= 3'd0;
      queue_tail_q <= 3'd0;
    end else begin
      if (load_done_valid && load_done_ok) begin
        queue_tail_q <= queue_tail_q + 3'd1;
      end
      if (query_start) begin
        queue_head_q <= queue_head_q + 3'd1;
      end
    end
  end

  // CHALLENGE MEMORY PORT
  // Bit 127 of an entry is its loaded mark. After a reset the port writes a
  // zero mark into every entry before the first fold, because the macro
  // contents survive the reset. A fold read takes the port first and a
  // challenge write waits a cycle.
  logic             clearing_q;
  logic [7:0]       clear_address_q;
  logic             chal_read_q;
  logic [3:0]       chal_read_layer_q;
  logic             chal_take;
  logic             chal_ce_q;
  logic             chal_we_q;
  logic [7:0]       chal_addr_q;
  logic [3:0][30:0] chal_wdata_q;
  logic             chal_mark_in_q;
  logic [127:0]     chal_wdata;
  logic [127:0]     chal_rdata;
  logic [3:0][30:0] chal_word_q;
  logic             chal_mark_q;
  logic [1:0]       chal_stage_q;
  logic             chal_gated_clk;
  logic [3:0]       cur_proof_q;

  assign chal_wr_ready = ~rst & ~clearing_q & ~chal_read_q;
  assign chal_take     = chal_wr_valid & chal_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q      <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clearing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chal_ce_q    <= 1'b0;
      chal_we_q    <= 1'b0;
      chal_stage_q <= '0;
    end else begin
      chal_ce_q    <= chal_read_q | clearing_q | chal_take;
      chal_we_q    <= ~chal_read_q & (clearing_q | chal_take);
      chal_stage_q <= {chal_stage_q[0], chal_read_q};
    end
  end

  always_ff @(posedge clk) begin
    if (chal_read_q) begin
      chal_addr_q <= {cur_proof_q, chal_read_layer_q};
    end else if (clearing_q) begin
      chal_addr_q <= clear_address_q;
    end else begin
      chal_addr_q <= {chal_wr_proof, chal_wr_layer};
    end
    for (int word = 0; word < 4; word++) begin
      chal_wdata_q[word] <= chal_wr_data[32*word +: 31];
    end
    chal_mark_in_q <= ~clearing_q;
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      chal_wdata[32*word +: 32] = {1'b0, chal_wdata_q[word]};
    end
    chal_wdata[127] = chal_mark_in_q;
  end

  fqv_sram_256x128 u_challenge (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chal_ce_q),
    .we      (chal_we_q),
    .addr    (chal_addr_q),
    .wdata   (chal_wdata),
    .rdata   (chal_rdata)
  );

  // The read register loads only at the edge after the macro's read, so a
  // challenge stays in place until the next challenge read, through the
  // challenge writes that the port takes meanwhile.
  fqv_clock_gate u_chal_gate (
    .clk       (clk),
    .enable    (chal_stage_q[1]),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (chal_gated_clk)
  );

  always_ff @(posedge chal_gated_clk) begin
    for (int word = 0; word < 4; word++) begin
      chal_word_q[word] <= chal_rdata[32*word +: 31];
    end
    chal_mark_q <= chal_rdata[127];
  end

  // QUERY STATE
  state_t      state_q;
  logic [1:0]  cur_slot_q;
  logic [19:1] cur_index_q;
  logic [31:0] cur_index_bits;       // bit 0 and bits above 19 read as zero
  logic [3:0]  layer_q;
  logic [1:0]  component_q;
  logic [4:0]  build_bit_q;
  logic [3:0]  beta_count_q;
  logic        bubble_q;
  logic        check_ok_q;
  logic        chal_flag_prev_q;
  logic        chal_ready_q;

  // OPERAND REGISTER
  logic                      op_valid_q;
  logic [30:0]               op_a_q;
  logic [30:0]               op_b_q;
  logic [7:0]                op_tag_q;
  logic                      op_accept;
  logic                      op_free;
  logic                      issue;
  logic [30:0]               issue_a;
  logic [30:0]               issue_b;
  logic [7:0]                issue_tag;

  // A product with a wrapped term (X^4 = 3) is added three times, so it is
  // followed by two idle lane cycles that leave its result alone in the
  // result register.
  assign op_accept = op_valid_q & fold_ready;
  assign op_free   = (~op_valid_q | fold_ready) & ~bubble_q & ~(op_accept & op_tag_q[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
      bubble_q   <= 1'b0;
    end else begin
      if (issue) begin
        op_valid_q <= 1'b1;
      end else if (op_accept) begin
        op_valid_q <= 1'b0;
      end
      bubble_q <= op_accept & op_tag_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_a_q   <= issue_a;
      op_b_q   <= issue_b;
      op_tag_q <= issue_tag;
    end
  end

  assign fold_valid = op_valid_q;
  assign fold_a     = op_a_q;
  assign fold_b     = op_b_q;
  assign fold_tag   = FOLD_TAG_WIDTH'(op_tag_q);

  // RESULT REGISTER
  logic        result_valid_q;
  logic [30:0] result_q;
  logic [7:2]  result_tag_q;
  logic [2:0]  result_kind;
  logic [4:0]  outstanding_q;
  logic [1:0]  repeat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= fold_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_result_valid) begin
      result_q     <= fold_result;
      result_tag_q <= fold_result_tag[7:2];
    end
  end

  assign result_kind = result_tag_q[7:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= 5'd0;
    end else begin
      outstanding_q <= outstanding_q + 5'(op_accept) - 5'(result_valid_q);
    end
  end

  // POINT REGISTERS
  // y is 1/x of the layer up to its sign, in Montgomery form. Squaring drops
  // the sign, so layer l >= 1 swaps e0 and e1 when bit l of the index is set.
  logic [30:0] y_q;
  logic [30:0] scale_q;
  logic        scale_valid_q;
  logic [30:0] table_value;
  logic [4:0]  table_index;

  fqv_fold_constants u_constants (
    .bit_index    (table_index),
    .inverse_root (table_value)
  );

  assign table_index = (state_q == ST_BUILD_START) ? 5'd19 : build_bit_q;

  always_ff @(posedge clk) begin
    if (state_q == ST_BUILD_START) begin
      y_q <= table_value;
    end else if (result_valid_q && (result_kind == KIND_BUILD || result_kind == KIND_SQUARE)) begin
      y_q <= result_q;
    end
    if (result_valid_q && result_kind == KIND_SCALE) begin
      scale_q <= result_q;
    end
  end

  // DIFFERENCE PRODUCTS
  // They return in issue order and shift into t, component 0 last.
  logic             t_gated_clk;
  logic             t_load;
  logic [3:0][30:0] t_q;
  logic [2:0]       t_count_q;

  assign t_load = result_valid_q & (result_kind == KIND_DIFF);

  fqv_clock_gate u_t_gate (
    .clk       (clk),
    .enable    (t_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (t_gated_clk)
  );

  always_ff @(posedge t_gated_clk) begin
    t_q <= {result_q, t_q[3:1]};
  end

  // PAIR CAPTURE, EDGE 4
  // Each read of the leaf-pair word captures one component of e0 and e1,
  // already swapped for the sign of 1/x.
  logic        capture_gated_clk;
  logic [30:0] capture_first_q;
  logic [30:0] capture_second_q;
  logic        capture_valid_q;
  logic        pair_swap;
  logic [2:0]  first_word;
  logic [2:0]  second_word;
  logic        read_pending_q;

  assign cur_index_bits = {12'd0, cur_index_q, 1'b0};
  assign pair_swap      = cur_index_bits[{1'b0, layer_q}];
  assign first_word  = {pair_swap, component_q};
  assign second_word = {~pair_swap, component_q};

  fqv_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (fold_rd_data_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    capture_first_q  <= fold_rd_data[32*first_word +: 31];
    capture_second_q <= fold_rd_data[32*second_word +: 31];
  end

  assign fold_rd_valid = read_pending_q;
  assign fold_rd_slot  = cur_slot_q;
  assign fold_rd_addr  = layer_base(layer_q);

  // ACCUMULATOR
  // One adder serves the pair sums, which start a layer, and the challenge
  // products, which arrive after every sum of the layer is in. The word of
  // u that a product adds to is taken into an operand register as the
  // product arrives, which keeps the 4:1 select off the adder's path. Two
  // products in a row never add to one word, and a wrapped product's repeats
  // take the fresh sum instead.
  logic [3:0][30:0] u_q;
  logic [30:0]      accumulate_operand_q;
  logic             pair_step;
  logic             accumulate;
  logic             accumulator_load;
  logic             accumulator_gated_clk;
  logic [1:0]       accumulate_target;
  logic [30:0]      add_a;
  logic [30:0]      add_b;
  logic [30:0]      add_sum;
  logic [30:0]      add_half;
  logic [30:0]      difference;
  logic [30:0]      compare_a;
  logic [30:0]      compare_b;
  logic             compare_equal;

  assign accumulate        = (result_valid_q & (result_kind == KIND_BETA)) | (repeat_q != 2'd0);
  assign accumulate_target = result_tag_q[4:3];
  assign add_a             = (state_q == ST_PAIR) ? capture_first_q : accumulate_operand_q;
  assign add_b             = (state_q == ST_PAIR) ? capture_second_q : result_q;

  always_ff @(posedge clk) begin
    if (fold_result_valid) begin
      accumulate_operand_q <= u_q[fold_result_tag[4:3]];
    end else if (accumulate) begin
      accumulate_operand_q <= add_sum;
    end
  end

  fqv_mod_add u_add (
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  fqv_mod_half u_half (
    .a    (add_sum),
    .half (add_half)
  );

  fqv_mod_sub u_sub (
    .a          (capture_first_q),
    .b          (capture_second_q),
    .difference (difference)
  );

  assign compare_a     = u_q[component_q];
  assign compare_b     = (state_q == ST_FINAL_CHECK) ? chal_word_q[component_q] : capture_first_q;
  assign compare_equal = (compare_a == compare_b);

  // u loads on a pair sum or a challenge product, so it sits behind a gate
  // of its own that opens for either (clock-idle study, record r17). Each
  // load keeps its condition, which picks the word and the sum.
  assign accumulator_load = pair_step | accumulate;

  fqv_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulator_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (accumulator_gated_clk)
  );

  always_ff @(posedge accumulator_gated_clk) begin
    if (pair_step) begin
      u_q[component_q] <= add_half;
    end else if (accumulate) begin
      u_q[accumulate_target] <= add_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      repeat_q <= 2'd0;
    end else if (result_valid_q && result_kind == KIND_BETA && result_tag_q[2]) begin
      repeat_q <= 2'd2;
    end else if (repeat_q != 2'd0) begin
      repeat_q <= repeat_q - 2'd1;
    end
  end

  // SEQUENCER
  logic       lanes_idle;
  logic       check_fire;
  logic       check_result;
  logic [3:0] fold_check_layer_q;
  logic [1:0] beta_word;
  logic [1:0] beta_component;
  logic [2:0] beta_power;

  assign lanes_idle     = ~op_valid_q & (outstanding_q == 5'd0) & ~result_valid_q & (repeat_q == 2'd0);
  assign pair_step      = (state_q == ST_PAIR) & capture_valid_q & scale_valid_q & op_free;
  assign beta_component = beta_count_q[3:2];
  assign beta_word      = beta_count_q[1:0];
  assign beta_power     = {1'b0, beta_component} + {1'b0, beta_word};
  assign query_start    = (state_q == ST_IDLE) & ~clearing_q & queue_any;

  always_comb begin
    issue     = 1'b0;
    issue_a   = y_q;
    issue_b   = y_q;
    issue_tag = 8'd0;
    case (state_q)
      ST_BUILD: begin
        issue     = (build_bit_q != 5'd19) & cur_index_bits[5'd19 - build_bit_q] & op_free & lanes_idle;
        issue_b   = table_value;
        issue_tag = {KIND_BUILD, 5'd0};
      end
      ST_LAYER: begin
        issue     = op_free;
        issue_b   = SCALE_FACTOR;
        issue_tag = {KIND_SCALE, 5'd0};
      end
      ST_SQUARE: begin
        issue     = op_free;
        issue_tag = {KIND_SQUARE, 5'd0};
      end
      ST_PAIR: begin
        issue     = pair_step;
        issue_a   = difference;
        issue_b   = scale_q;
        issue_tag = {KIND_DIFF, 5'd0};
      end
      ST_BETA: begin
        issue     = (t_count_q == 3'd4) & chal_ready_q & op_free;
        issue_a   = t_q[beta_component];
        issue_b   = chal_word_q[beta_word];
        issue_tag = {KIND_BETA, beta_power[1:0], beta_power[2], 2'd0};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q         <= ST_IDLE;
      read_pending_q  <= 1'b0;
      capture_valid_q <= 1'b0;
      chal_read_q     <= 1'b0;
      chal_ready_q    <= 1'b0;
      scale_valid_q   <= 1'b0;
      t_count_q       <= 3'd0;
      check_fire      <= 1'b0;
      check_result    <= 1'b0;
      fold_check_layer_q <= 4'd0;
      layer_q         <= 4'd0;
      component_q     <= 2'd0;
      build_bit_q     <= 5'd0;
      beta_count_q    <= 4'd0;
    end else begin
      check_fire <= 1'b0;

      if (fold_rd_valid && fold_rd_ready) begin
        read_pending_q <= 1'b0;
      end
      if (fold_rd_data_valid) begin
        capture_valid_q <= 1'b1;
      end
      if (chal_read_q) begin
        chal_read_q <= 1'b0;
      end
      if (chal_stage_q[1]) begin
        chal_ready_q <= 1'b1;
      end
      if (result_valid_q && result_kind == KIND_SCALE) begin
        scale_valid_q <= 1'b1;
      end
      if (t_load) begin
        t_count_q <= t_count_q + 3'd1;
      end

      case (state_q)
        ST_IDLE: begin
          if (query_start) begin
            state_q <= ST_BUILD_START;
          end
        end

        ST_BUILD_START: begin
          build_bit_q <= 5'd0;
          state_q     <= ST_BUILD;
        end

        // Bit 19 - k of the index selects omega_20^(-2^k) into 1/x_0.
        ST_BUILD: begin
          if (build_bit_q == 5'd19) begin
            if (lanes_idle) begin
              layer_q <= 4'd0;
              state_q <= ST_LAYER;
            end
          end else if (issue || !cur_index_bits[5'd19 - build_bit_q]) begin
            build_bit_q <= build_bit_q + 5'd1;
          end
        end

        ST_LAYER: begin
          if (issue) begin
            chal_flag_prev_q  <= chal_mark_q;
            chal_read_q       <= 1'b1;
            chal_ready_q      <= 1'b0;
            chal_read_layer_q <= layer_q;
            read_pending_q    <= 1'b1;
            component_q       <= 2'd0;
            scale_valid_q     <= 1'b0;
            t_count_q         <= 3'd0;
            check_ok_q        <= 1'b1;
            state_q           <= (layer_q == 4'(LAST_LAYER)) ? ST_PAIR : ST_SQUARE;
          end
        end

        ST_SQUARE: begin
          if (issue) begin
            state_q <= ST_PAIR;
          end
        end

        // Layer l's pair also carries the value that layer l - 1 folded to.
        ST_PAIR: begin
          if (pair_step) begin
            capture_valid_q <= 1'b0;
            check_ok_q      <= check_ok_q & compare_equal;
            component_q     <= component_q + 2'd1;
            if (component_q == 2'd3) begin
              beta_count_q <= 4'd0;
              state_q      <= ST_BETA;
              if (layer_q != 4'd0) begin
                check_fire         <= 1'b1;
                check_result       <= check_ok_q & compare_equal & chal_flag_prev_q;
                fold_check_layer_q <= layer_q - 4'd1;
              end
            end else begin
              read_pending_q <= 1'b1;
            end
          end
        end

        ST_BETA: begin
          if (issue) begin
            beta_count_q <= beta_count_q + 4'd1;
            if (beta_count_q == 4'd15) begin
              state_q <= ST_DRAIN;
            end
          end
        end

        ST_DRAIN: begin
          if (lanes_idle) begin
            if (layer_q == 4'(LAST_LAYER)) begin
              chal_flag_prev_q  <= chal_mark_q;
              chal_read_q       <= 1'b1;
              chal_ready_q      <= 1'b0;
              chal_read_layer_q <= 4'd15;
              state_q           <= ST_FINAL_READ;
            end else begin
              layer_q <= layer_q + 4'd1;
              state_q <= ST_LAYER;
            end
          end
        end

        ST_FINAL_READ: begin
          if (chal_ready_q) begin
            component_q <= 2'd0;
            check_ok_q  <= 1'b1;
            state_q     <= ST_FINAL_CHECK;
          end
        end

        ST_FINAL_CHECK: begin
          check_ok_q  <= check_ok_q & compare_equal;
          component_q <= component_q + 2'd1;
          if (component_q == 2'd3) begin
            check_fire         <= 1'b1;
            check_result       <= check_ok_q & compare_equal & chal_flag_prev_q & chal_mark_q;
            fold_check_layer_q <= 4'(LAST_LAYER);
            state_q            <= ST_IDLE;
          end
        end

        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_slot_q <= 2'd0;
    end else if (query_start) begin
      cur_slot_q <= queue_q[queue_head_q[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (query_start) begin
      cur_proof_q <= slot_proof_q[queue_q[queue_head_q[1:0]]];
      cur_index_q <= slot_index_q[queue_q[queue_head_q[1:0]]];
    end
  end

  // FOLD CHECKS
  assign fold_check_valid = check_fire;
  assign fold_check_slot  = cur_slot_q;
  assign fold_check_layer = fold_check_layer_q;
  assign fold_check_ok    = check_result;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((state_q == ST_PAIR) && accumulate))
        else $error("pair sum and challenge product meet at the adder");
      assert (!(result_valid_q && outstanding_q == 5'd0))
        else $error("fold result without a product in flight");
      assert (!(fold_rd_data_valid && capture_valid_q))
        else $error("fold capture register overwritten");
      assert (!(repeat_q != 2'd0 && result_valid_q))
        else $error("fold result during a wrapped product's repeat");
      assert (!(query_start && clearing_q))
        else $error("fold started before the challenge marks were cleared");
    end
  end

  assert property (@(posedge clk) disable iff (rst) fold_rd_data_valid |-> $past(fold_rd_valid && fold_rd_ready, 4))
    else $error("fold read data four edges after no request");

endmodule
