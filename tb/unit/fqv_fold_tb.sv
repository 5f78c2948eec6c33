// Unit bench of the fold unit with a behavioural lane port and slot read port.
`timescale 1ns/1ps
module fqv_fold_tb;

  localparam logic [63:0] P            = 64'h7f000001;
  localparam logic [63:0] R_INVERSE    = 64'h3f010000;   // 2^-32 mod p
  localparam logic [63:0] HALF         = 64'h3f800001;   // 1/2 mod p
  localparam logic [63:0] GENERATOR    = 64'd3;
  localparam int          LANE_LATENCY = 8;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // DUT
  logic         bind_valid;
  logic [1:0]   bind_slot;
  logic [3:0]   bind_proof;
  logic [19:0]  bind_index;
  logic         load_done_valid;
  logic [1:0]   load_done_slot;
  logic         load_done_ok;
  logic         chal_wr_valid;
  logic         chal_wr_ready;
  logic [3:0]   chal_wr_proof;
  logic [3:0]   chal_wr_layer;
  logic [127:0] chal_wr_data;
  logic         fold_rd_valid;
  logic         fold_rd_ready;
  logic [1:0]   fold_rd_slot;
  logic [7:0]   fold_rd_addr;
  logic         fold_rd_data_valid;
  logic [255:0] fold_rd_data;
  logic         fold_valid;
  logic         fold_ready;
  logic [30:0]  fold_a;
  logic [30:0]  fold_b;
  logic [7:0]   fold_tag;
  logic         fold_result_valid;
  logic [30:0]  fold_result;
  logic [7:0]   fold_result_tag;
  logic         fold_check_valid;
  logic [1:0]   fold_check_slot;
  logic [3:0]   fold_check_layer;
  logic         fold_check_ok;
  logic         scan_en;

  fqv_fold u_dut (.*);

  // FIELD REFERENCE
  // Written from the definitions, not from the unit's recurrences: each
  // point comes from its own power of the generator.
  typedef logic [3:0][30:0] ext_t;

  function automatic logic [63:0] mul(logic [63:0] a, logic [63:0] b);
    return (a * b) % P;
  endfunction

  function automatic logic [63:0] power(logic [63:0] base, logic [63:0] exponent);
    logic [63:0] result;
    result = 64'd1;
    base   = base % P;
    while (exponent != 0) begin
      if (exponent[0]) result = mul(result, base);
      base     = mul(base, base);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic logic [63:0] bit_reverse(logic [63:0] value, int bits);
    logic [63:0] result;
    result = 0;
    for (int k = 0; k < bits; k++) result[k] = value[bits - 1 - k];
    return result;
  endfunction

  function automatic ext_t ext_mul(ext_t x, ext_t y);
    logic [63:0] wide [7];
    ext_t        result;
    for (int k = 0; k < 7; k++) wide[k] = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        wide[i + j] = (wide[i + j] + mul(x[i], y[j])) % P;
      end
    end
    for (int k = 0; k < 4; k++) begin
      result[k] = 31'((wide[k] + ((k + 4 < 7) ? mul(3, wide[k + 4]) : 0)) % P);
    end
    return result;
  endfunction

  function automatic logic [63:0] inverse_point(logic [19:0] index, int layer);
    logic [63:0] omega;
    logic [63:0] x;
    omega = power(GENERATOR, (P - 1) >> (20 - layer));
    x     = mul(power(GENERATOR, 64'd1 << layer), power(omega, bit_reverse(64'(index >> (layer + 1)), 19 - layer)));
    return power(x, P - 2);
  endfunction

  function automatic ext_t fold(ext_t e0, ext_t e1, ext_t beta, logic [63:0] inverse_x);
    ext_t even;
    ext_t odd;
    for (int k = 0; k < 4; k++) begin
      even[k] = 31'(mul((64'(e0[k]) + 64'(e1[k])) % P, HALF));
      odd[k]  = 31'(mul((64'(e0[k]) + P - 64'(e1[k])) % P, mul(HALF, inverse_x)));
    end
    odd = ext_mul(beta, odd);
    for (int k = 0; k < 4; k++) begin
      even[k] = 31'((64'(even[k]) + 64'(odd[k])) % P);
    end
    return even;
  endfunction

  function automatic ext_t random_ext();
    ext_t value;
    for (int k = 0; k < 4; k++) value[k] = 31'($urandom_range(32'h7f000000, 0));
    return value;
  endfunction

  // BENCH STATE
  logic [7:0][30:0] slot_word [4][195];
  logic [19:0] slot_index [4];
  logic [3:0]  slot_proof [4];
  ext_t        challenge [16][16];
  logic        challenge_loaded [16][16];
  logic        expected_ok [4][15];
  int          next_layer [4];
  int          reads_done [4];
  logic        lane_stall;
  logic        read_stall;
  int          products;
  int          checks_seen;
  int          checks_failing;

  `include "fqv_unit_check.svh"

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int layer_base(int layer);
    int base;
    base = 0;
    for (int k = 0; k < layer; k++) base += 20 - k;
    return base;
  endfunction

  function automatic ext_t pair_half(int slot, int layer, int side);
    ext_t value;
    for (int k = 0; k < 4; k++) value[k] = slot_word[slot][layer_base(layer)][4 * side + k];
    return value;
  endfunction

  // LANE PORT
  // A product accepted at edge A is reported in the cycle after edge A + 8.
  logic [30:0] lane_product [LANE_LATENCY];
  logic [7:0]  lane_tag [LANE_LATENCY];
  logic        lane_valid [LANE_LATENCY];

  always @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LANE_LATENCY; stage++) lane_valid[stage] <= 1'b0;
      fold_result_valid <= 1'b0;
      fold_ready        <= 1'b0;
    end else begin
      lane_valid[0]   <= fold_valid & fold_ready;
      lane_product[0] <= 31'(mul(mul(64'(fold_a), 64'(fold_b)), R_INVERSE));
      lane_tag[0]     <= fold_tag;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        lane_valid[stage]   <= lane_valid[stage - 1];
        lane_product[stage] <= lane_product[stage - 1];
        lane_tag[stage]     <= lane_tag[stage - 1];
      end
      fold_result_valid <= lane_valid[LANE_LATENCY - 1];
      fold_result       <= lane_product[LANE_LATENCY - 1];
      fold_result_tag   <= lane_tag[LANE_LATENCY - 1];
      if (fold_valid && fold_ready) products++;
      fold_ready <= lane_stall ? ($urandom_range(3) == 0) : 1'b1;
    end
  end

  // SLOT READ PORT
  // A read taken in cycle c is offered in cycle c + 4, as the scheduler's
  // transport register does.
  logic         read_pipe_valid [4];
  logic [255:0] read_pipe_data [4];

  always @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) read_pipe_valid[stage] <= 1'b0;
      fold_rd_data_valid <= 1'b0;
      fold_rd_ready      <= 1'b0;
    end else begin
      read_pipe_valid[0] <= fold_rd_valid & fold_rd_ready;
      for (int word = 0; word < 8; word++) begin
        read_pipe_data[0][32*word +: 32] <= {1'b0, slot_word[fold_rd_slot][fold_rd_addr][word]};
      end
      for (int stage = 1; stage < 3; stage++) begin
        read_pipe_valid[stage] <= read_pipe_valid[stage - 1];
        read_pipe_data[stage]  <= read_pipe_data[stage - 1];
      end
      fold_rd_data_valid <= read_pipe_valid[2];
      fold_rd_data       <= read_pipe_valid[2] ? read_pipe_data[2] : {8{1'b0, 31'($urandom)}};
      fold_rd_ready      <= read_stall ? ($urandom_range(2) == 0) : 1'b1;
      // Each layer's leaf-pair word is read once per component.
      if (fold_rd_valid && fold_rd_ready) begin
        if (fold_rd_addr != 8'(layer_base(reads_done[fold_rd_slot] / 4))) begin
          fail($sformatf("read %0d of slot %0d at word %0d", reads_done[fold_rd_slot], fold_rd_slot, fold_rd_addr));
        end
        reads_done[fold_rd_slot]++;
      end
    end
  end

  // FOLD CHECKS
  // Checks arrive once per layer, in layer order.
  always @(posedge clk) begin
    if (!rst && fold_check_valid) begin
      int slot;
      slot = fold_check_slot;
      checks_seen++;
      if (int'(fold_check_layer) != next_layer[slot]) begin
        fail($sformatf("fold check of slot %0d layer %0d, expected layer %0d", slot, fold_check_layer, next_layer[slot]));
      end
      if (fold_check_ok != expected_ok[slot][fold_check_layer]) begin
        fail($sformatf("fold check of slot %0d layer %0d gives %0b, expected %0b", slot, fold_check_layer, fold_check_ok, expected_ok[slot][fold_check_layer]));
      end
      if (!expected_ok[slot][fold_check_layer]) checks_failing++;
      next_layer[slot]++;
    end
  end

  // CHALLENGES
  task automatic write_challenge(int proof, int layer, ext_t value);
    chal_wr_valid <= 1'b1;
    chal_wr_proof <= 4'(proof);
    chal_wr_layer <= 4'(layer);
    for (int k = 0; k < 4; k++) chal_wr_data[32*k +: 32] <= {1'b0, value[k]};
    do @(posedge clk); while (!chal_wr_ready);
    chal_wr_valid <= 1'b0;
    challenge[proof][layer]        = value;
    challenge_loaded[proof][layer] = 1'b1;
  endtask

  // QUERIES
  // The openings follow the folds, so every check passes unless a fault
  // is planted. fault: 0 none, 1 a wrong opened value, 2 a wrong final value.
  task automatic build_query(int slot, int proof, logic [19:0] index, int fault, int fault_layer);
    ext_t e0;
    ext_t e1;
    ext_t folded;
    slot_index[slot] = index;
    slot_proof[slot] = 4'(proof);
    for (int address = 0; address < 195; address++) begin
      for (int word = 0; word < 8; word++) slot_word[slot][address][word] = 31'($urandom_range(32'h7f000000, 0));
    end
    for (int layer = 0; layer < 14; layer++) begin
      e0     = pair_half(slot, layer, 0);
      e1     = pair_half(slot, layer, 1);
      folded = fold(e0, e1, challenge[proof][layer], inverse_point(index, layer));
      for (int k = 0; k < 4; k++) begin
        slot_word[slot][layer_base(layer + 1)][4 * ((index >> (layer + 1)) & 1) + k] = folded[k];
      end
      if (fault == 1 && fault_layer == layer + 1) begin
        int word;
        word = 4 * ((index >> (layer + 1)) & 1) + $urandom_range(3);
        slot_word[slot][layer_base(layer + 1)][word] = slot_word[slot][layer_base(layer + 1)][word] ^ 31'h1;
      end
    end
    folded = fold(pair_half(slot, 14, 0), pair_half(slot, 14, 1), challenge[proof][14], inverse_point(index, 14));
    if (fault == 2) folded[0] = 31'((64'(folded[0]) + 1) % P);
    if (fault != 3) write_challenge(proof, 15, folded);
  endtask

  task automatic expect_checks(int slot);
    int   proof;
    ext_t target;
    proof = slot_proof[slot];
    for (int layer = 0; layer < 15; layer++) begin
      target = (layer < 14) ? pair_half(slot, layer + 1, (slot_index[slot] >> (layer + 1)) & 1) : challenge[proof][15];
      expected_ok[slot][layer] = challenge_loaded[proof][layer] &&
                                 (layer < 14 || challenge_loaded[proof][15]) &&
                                 (fold(pair_half(slot, layer, 0), pair_half(slot, layer, 1), challenge[proof][layer],
                                       inverse_point(slot_index[slot], layer)) == target);
    end
    next_layer[slot] = 0;
    reads_done[slot] = 0;
  endtask

  task automatic bind_and_load(int slot, bit well_formed);
    bind_valid <= 1'b1;
    bind_slot  <= 2'(slot);
    bind_proof <= slot_proof[slot];
    bind_index <= slot_index[slot];
    @(posedge clk);
    bind_valid <= 1'b0;
    repeat ($urandom_range(20, 2)) @(posedge clk);
    load_done_valid <= 1'b1;
    load_done_slot  <= 2'(slot);
    load_done_ok    <= well_formed;
    @(posedge clk);
    load_done_valid <= 1'b0;
  endtask

  task automatic wait_checks(int expected, int limit);
    int waited;
    waited = 0;
    while (checks_seen < expected && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (checks_seen < expected) fail($sformatf("%0d fold checks of %0d after %0d cycles", checks_seen, expected, limit));
  endtask

  task automatic reset_with_bus(ext_t bus_value);
    rst <= 1'b1;
    for (int k = 0; k < 4; k++) chal_wr_data[32*k +: 32] <= {1'b0, bus_value[k]};
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int proof = 0; proof < 16; proof++) begin
      for (int layer = 0; layer < 16; layer++) challenge_loaded[proof][layer] = 1'b0;
    end
    checks_seen = 0;
    repeat (400) @(posedge clk);
    if (checks_seen != 0) fail("fold check after reset");
  endtask

  // CHALLENGE WRITE AFTER READ
  // Every challenge read has its macro edge at the end of the cycle in which
  // the macro's port shows ce without we. Each query of the sweep writes
  // another proof's entry once after each of its 16 reads, so that the macro
  // writes it exactly sweep_offset edges after the read edge, as long as
  // that is before the next read, or before the last check of the query
  // after the final value's read. The entries written were cleared by the
  // reset before the query, so their old words carry a zero mark.
  localparam int SWEEP_PROOF = 9;

  int sweep_offset;
  bit sweep_window;
  int sweep_read_cycle;
  int sweep_reads;
  int sweep_write_cycle;
  int sweep_writes;
  int sweep_layer;
  int beta_products;

  always @(negedge clk) begin
    if (sweep_offset != 0 && !rst) begin
      chal_wr_valid = 1'b0;
      if (u_dut.u_challenge.ce && u_dut.u_challenge.we && sweep_write_cycle >= 0) begin
        if (cycle != sweep_read_cycle + sweep_offset) begin
          fail($sformatf("challenge write edge %0d cycles after the read edge, planned %0d", cycle - sweep_read_cycle, sweep_offset));
        end
        sweep_write_cycle = -1;
      end
      if (u_dut.u_challenge.ce && !u_dut.u_challenge.we) begin
        sweep_window     = 1'b1;
        sweep_read_cycle = cycle;
        sweep_layer      = sweep_reads % 16;
        sweep_reads++;
      end
      if (fold_check_valid && fold_check_layer == 4'd14) begin
        sweep_window = 1'b0;
      end
      if (sweep_window && cycle == sweep_read_cycle + sweep_offset - 1) begin
        sweep_window = 1'b0;
        if (chal_wr_ready) begin
          ext_t value;
          value         = random_ext();
          chal_wr_valid = 1'b1;
          chal_wr_proof = 4'(SWEEP_PROOF);
          chal_wr_layer = 4'(sweep_layer);
          for (int k = 0; k < 4; k++) chal_wr_data[32*k +: 32] = {1'b0, value[k]};
          challenge[SWEEP_PROOF][sweep_layer]        = value;
          challenge_loaded[SWEEP_PROOF][sweep_layer] = 1'b1;
          sweep_write_cycle = cycle + 1;
          sweep_writes++;
        end
      end
    end
  end

  // The challenge word that each BETA product takes, in issue order: 16 per
  // layer, word k of the challenge for product k mod 4.
  always @(posedge clk) begin
    if (!rst && sweep_offset != 0 && fold_valid && fold_ready && fold_tag[7:5] == 3'd4) begin
      int layer;
      int word;
      layer = beta_products / 16;
      word  = beta_products % 4;
      if (fold_b !== challenge[0][layer][word]) begin
        fail($sformatf("layer %0d BETA product %0d takes %08h, challenge word %0d is %08h (write at read edge + %0d)",
                       layer, beta_products % 16, fold_b, word, challenge[0][layer][word], sweep_offset));
      end
      beta_products++;
    end
  end

  task automatic run_challenge_write();
    int writes;
    int failing;
    int offset_failing [$];
    ext_t bus_value;
    $display("TEST challenge_write");
    bus_value = random_ext();
    for (int proof = 0; proof < 16; proof++) begin
      for (int layer = 0; layer < 16; layer++) challenge[proof][layer] = random_ext();
    end

    for (int offset = 1; offset < 400; offset++) begin
      reset_with_bus(bus_value);
      for (int layer = 0; layer < 15; layer++) write_challenge(0, layer, challenge[0][layer]);
      build_query(0, 0, 20'($urandom), 0, 0);
      expect_checks(0);
      checks_failing = 0;
      failing        = errors;
      beta_products  = 0;
      sweep_reads    = 0;
      sweep_writes   = 0;
      sweep_window   = 1'b0;
      sweep_write_cycle = -1;
      sweep_offset   = offset;
      bind_and_load(0, 1'b1);
      wait_checks(15, 5000);
      repeat (4) @(posedge clk);
      sweep_offset = 0;
      if (sweep_reads != 16) fail($sformatf("%0d challenge reads in a query, expected 16", sweep_reads));
      if (errors != failing) begin
        offset_failing.push_back(offset);
        $display("TRIAL FAIL challenge reads with writes at read edge + %0d: %0d errors", offset, errors - failing);
      end
      if (sweep_writes == 0) begin
        $display("write after read: no read still in use %0d edges after its read edge", offset);
        break;
      end
      writes += sweep_writes;
    end

    $display("write after read: %0d writes, %0d offsets failing", writes, offset_failing.size());
    if (offset_failing.size() != 0) begin
      string list;
      list = "";
      foreach (offset_failing[item]) list = {list, $sformatf(" %0d", offset_failing[item])};
      $display("write after read: offsets failing%s", list);
    end
    finish_bench(1'b1);
  endtask

  // SEQUENCE
  initial begin
    ext_t known_e0;
    ext_t known_e1;
    ext_t known_beta;
    ext_t known_fold;
    int   start_cycle;
    int   start_products;
    string test;

    rst           = 1'b1;
    scan_en       = 1'b0;
    bind_valid    = 1'b0;
    load_done_valid = 1'b0;
    chal_wr_valid = 1'b0;
    lane_stall    = 1'b0;
    read_stall    = 1'b0;
    sweep_offset  = 0;

    // Known answers of the reference model for query 0x5a3c7, which check
    // this bench's own arithmetic.
    known_e0   = {31'h0456789a, 31'h03456789, 31'h02345678, 31'h01234567};
    known_e1   = {31'h03cba987, 31'h02dcba98, 31'h01edcba9, 31'h00fedcba};
    known_beta = {31'h04444444, 31'h03333333, 31'h02222222, 31'h01111111};
    known_fold = {31'h3a608bb7, 31'h1d31f622, 31'h3f2ea863, 31'h592c09a1};
    if (inverse_point(20'h5a3c7, 0) != 64'h3b8cae43) fail("bench inverse point of layer 0");
    if (inverse_point(20'h5a3c7, 14) != 64'h65dbd189) fail("bench inverse point of layer 14");
    if (fold(known_e0, known_e1, known_beta, 64'h3b8cae43) != known_fold) fail("bench fold of layer 0");
    known_fold = {31'h1fccefcb, 31'h450c03a1, 31'h534b596d, 31'h34e969c5};
    if (fold(known_e0, known_e1, known_beta, 64'h65dbd189) != known_fold) fail("bench fold of layer 14");

    for (int proof = 0; proof < 16; proof++) begin
      for (int layer = 0; layer < 16; layer++) begin
        challenge[proof][layer]        = random_ext();
        challenge_loaded[proof][layer] = 1'b0;
      end
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    if ($value$plusargs("test=%s", test)) begin
      if (test == "challenge_write") run_challenge_write();
      stop_bench($sformatf("unknown test %s", test));
    end

    // Writes wait for the clearing of the loaded marks.
    start_cycle = cycle;
    write_challenge(0, 0, challenge[0][0]);
    if (cycle - start_cycle < 256) fail($sformatf("challenge write taken %0d cycles after reset", cycle - start_cycle));

    for (int proof = 0; proof < 4; proof++) begin
      for (int layer = 0; layer < 15; layer++) begin
        if (!(proof == 2 && layer == 6)) write_challenge(proof, layer, challenge[proof][layer]);
      end
    end

    // One query alone, every check passing, to measure the fold time.
    build_query(0, 0, 20'h5a3c7, 0, 0);
    expect_checks(0);
    start_cycle    = cycle;
    start_products = products;
    bind_and_load(0, 1'b1);
    wait_checks(15, 5000);
    $display("FIGURE fold_cycles_per_query %0d", cycle - start_cycle);
    $display("FIGURE fold_products_per_query %0d", products - start_products);
    if (checks_failing != 0) fail("clean query failed a fold check");

    // Four queries in flight with faults, stalls on both ports and
    // challenge writes competing for the memory port.
    lane_stall = 1'b1;
    read_stall = 1'b1;
    build_query(1, 1, 20'($urandom), 1, 4);
    build_query(2, 2, 20'($urandom), 0, 0);       // proof 2 has no challenge at layer 6
    build_query(3, 3, 20'($urandom), 2, 0);
    build_query(0, 0, 20'hfffff, 1, 14);
    for (int slot = 0; slot < 4; slot++) expect_checks(slot);
    fork
      begin
        for (int slot = 0; slot < 4; slot++) bind_and_load(slot, 1'b1);
      end
      begin
        repeat (200) begin
          repeat ($urandom_range(30, 5)) @(posedge clk);
          write_challenge(8 + $urandom_range(7), $urandom_range(15), random_ext());
        end
      end
    join
    wait_checks(75, 40000);

    // A malformed load is not folded.
    build_query(1, 6, 20'($urandom), 0, 0);
    bind_and_load(1, 1'b0);
    repeat (3000) @(posedge clk);
    if (checks_seen != 75) fail("malformed load was folded");

    // A proof without a final value, then index 0.
    for (int layer = 0; layer < 15; layer++) write_challenge(5, layer, challenge[5][layer]);
    build_query(2, 5, 20'($urandom), 3, 0);
    expect_checks(2);
    bind_and_load(2, 1'b1);
    wait_checks(90, 5000);
    build_query(3, 0, 20'h00000, 0, 0);
    expect_checks(3);
    bind_and_load(3, 1'b1);
    wait_checks(105, 5000);

    // A reset in mid-fold forgets every challenge. The idle write bus holds
    // a correct value while the marks are cleared, so an entry that is not
    // written again holds the right value with a zero mark, and its check
    // must still fail: first the final value, then the challenge of layer 7.
    build_query(0, 0, 20'($urandom), 0, 0);
    expect_checks(0);
    bind_and_load(0, 1'b1);
    repeat (300) @(posedge clk);
    reset_with_bus(challenge[0][15]);
    for (int layer = 0; layer < 15; layer++) write_challenge(0, layer, challenge[0][layer]);
    challenge_loaded[0][15] = 1'b0;
    expect_checks(0);
    bind_and_load(0, 1'b1);
    wait_checks(15, 5000);

    reset_with_bus(challenge[0][7]);
    for (int layer = 0; layer < 16; layer++) begin
      if (layer != 7) write_challenge(0, layer, challenge[0][layer]);
    end
    expect_checks(0);
    bind_and_load(0, 1'b1);
    wait_checks(15, 5000);
    if (checks_failing != 7) fail($sformatf("%0d failing checks, expected 7", checks_failing));

    if (errors == 0) $display("fold: %0d fold checks, %0d failing as planted", 135, checks_failing);
    finish_bench(1'b1);
  end

  initial begin
    #5ms;
    stop_bench("time-out");
  end

endmodule
