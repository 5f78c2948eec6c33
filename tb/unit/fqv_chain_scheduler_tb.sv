// Unit bench of the chain scheduler with four query slots and a behavioural engine.
`timescale 1ns/1ps
module fqv_chain_scheduler_tb;

  localparam int  CONTEXTS = 8;
  localparam logic [31:0] P = 32'h7f000001;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // DUT AND SLOTS
  logic             bind_valid;
  logic [1:0]       bind_slot;
  logic [3:0]       bind_proof;
  logic [19:0]      bind_index;
  logic             load_done_valid;
  logic [1:0]       load_done_slot;
  logic             load_done_ok;
  logic [3:0]       slot_rd_request;
  logic [3:0][7:0]  slot_rd_addr;
  logic             fold_rd_valid;
  logic             fold_rd_ready;
  logic [1:0]       fold_rd_slot;
  logic [7:0]       fold_rd_addr;
  logic             fold_rd_data_valid;
  logic [255:0]     fold_rd_data;
  logic             absorb_valid;
  logic             absorb_ready;
  logic [15:0][30:0] absorb_state;
  logic [5:0]       absorb_tag;
  logic             squeeze_valid;
  logic [7:0][30:0] squeeze_digest;
  logic [5:0]       squeeze_tag;
  logic             root_check_valid;
  logic [1:0]       root_check_slot;
  logic [3:0]       root_check_layer;
  logic [7:0][30:0] root_check_digest;

  logic [3:0]        slot_wr_valid;
  logic [3:0]        slot_wr_ready;
  logic [7:0]        slot_wr_addr;
  logic [255:0]      slot_wr_data;
  logic [3:0]        chain_valid;
  logic [3:0][255:0] chain_data;

  fqv_chain_scheduler u_dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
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

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         chain_in_valid;
    logic [255:0] chain_in_data;

    // Slot 1 forwards slot 0 and slot 2 forwards slot 3.
    assign chain_in_valid = (slot == 1) ? chain_valid[0] : (slot == 2) ? chain_valid[3] : 1'b0;
    assign chain_in_data  = (slot == 1) ? chain_data[0] : (slot == 2) ? chain_data[3] : 256'd0;

    fqv_query_slot u_slot (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .wr_valid        (slot_wr_valid[slot]),
      .wr_ready        (slot_wr_ready[slot]),
      .wr_addr         (slot_wr_addr),
      .wr_data         (slot_wr_data),
      .rd_request      (slot_rd_request[slot]),
      .rd_addr         (slot_rd_addr[slot]),
      .chain_in_valid  (chain_in_valid),
      .chain_in_data   (chain_in_data),
      .chain_out_valid (chain_valid[slot]),
      .chain_out_data  (chain_data[slot])
    );
  end

  // BENCH STATE
  logic [7:0][30:0] slot_word [4][195];
  logic [19:0] slot_index [4];
  logic [3:0]  slot_loaded;
  logic [7:0][30:0] node [4][15];        // reference digest of each chain after its steps so far
  int          chain_steps [4][15];
  int          checks_done [4];
  int          checks_total;
  int          absorbs_total;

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

  // A cheap stand-in for the permutation: a keyed sum of the 16 elements
  // per output word, squared, so that order and position both matter.
  function automatic logic [7:0][30:0] mix(logic [15:0][30:0] state);
    logic [7:0][30:0] digest;
    for (int word = 0; word < 8; word++) begin
      logic [63:0] sum;
      sum = 64'(word);
      for (int element = 0; element < 16; element++) begin
        sum = (sum + 64'(state[element]) * 64'((word + 1) * 131 + element * 17 + 7)) % 64'(P);
      end
      digest[word] = 31'((sum * sum + 64'(word)) % 64'(P));
    end
    return digest;
  endfunction

  function automatic logic [15:0][30:0] expected_state(int slot, int layer, int step);
    logic [15:0][30:0] state;
    logic [7:0][30:0]  sibling;
    int                pair;
    pair = slot_index[slot] >> (layer + 1);
    if (step == 0) begin
      sibling = slot_word[slot][layer_base(layer)];
      for (int word = 0; word < 8; word++) begin
        state[word]     = sibling[word];
        state[8 + word] = 31'd0;
      end
    end else begin
      sibling = slot_word[slot][layer_base(layer) + step];
      for (int word = 0; word < 8; word++) begin
        if ((pair >> (step - 1)) & 1) begin
          state[word]     = sibling[word];
          state[8 + word] = node[slot][layer][word];
        end else begin
          state[word]     = node[slot][layer][word];
          state[8 + word] = sibling[word];
        end
      end
    end
    return state;
  endfunction

  // ENGINE MODEL
  // CONTEXTS contexts, each held for a random number of cycles. In burst
  // phases finished permutations are held back and released one per cycle,
  // so that write-backs come in runs and meet digest reads.
  typedef struct {
    int               due;
    logic [5:0]       tag;
    logic [7:0][30:0] digest;
  } permutation_t;

  permutation_t running [$];
  int           free_contexts;
  int           hold_until;
  int           context_count = CONTEXTS;
  int           latency_low;
  int           latency_high;
  int           idle_with_work;
  int           free_times [$];
  int           wait_sum;
  int           wait_count;
  int           wait_max;
  int           chain_free_cycle [4][15];
  int           step_sum;
  int           step_count;
  int           step_min;

  assign absorb_ready = (free_contexts != 0);

  // free_contexts changes only through non-blocking assignments, so that
  // the DUT samples absorb_ready free of races.
  always @(posedge clk) begin
    int free_next;
    free_next = free_contexts;
    if (rst) begin
      running.delete();
      free_next = context_count;
      squeeze_valid <= 1'b0;
    end else begin
      squeeze_valid <= 1'b0;

      if (absorb_valid && absorb_ready) begin
        permutation_t item;
        int slot;
        int layer;
        slot  = absorb_tag[5:4];
        layer = absorb_tag[3:0];
        if (absorb_state !== expected_state(slot, layer, chain_steps[slot][layer])) begin
          fail($sformatf("absorb of slot %0d layer %0d step %0d carries the wrong state", slot, layer, chain_steps[slot][layer]));
        end
        item.due    = cycle + $urandom_range(latency_high, latency_low);
        item.tag    = absorb_tag;
        item.digest = mix(absorb_state);
        running.push_back(item);
        free_next--;
        absorbs_total++;
        if (free_times.size() != 0) begin
          int waited;
          waited = cycle - free_times.pop_front();
          wait_sum += waited;
          wait_count++;
          if (waited > wait_max) wait_max = waited;
        end
        if (chain_steps[slot][layer] != 0) begin
          step_sum += cycle - chain_free_cycle[slot][layer];
          step_count++;
          if (step_min == 0 || cycle - chain_free_cycle[slot][layer] < step_min) step_min = cycle - chain_free_cycle[slot][layer];
        end
      end

      if (cycle >= hold_until) begin
        int first;
        first = -1;
        foreach (running[item]) begin
          if (running[item].due <= cycle && (first < 0 || running[item].due < running[first].due)) first = item;
        end
        if (first >= 0) begin
          squeeze_valid  <= 1'b1;
          squeeze_tag    <= running[first].tag;
          squeeze_digest <= running[first].digest;
          node[running[first].tag[5:4]][running[first].tag[3:0]] = running[first].digest;
          chain_steps[running[first].tag[5:4]][running[first].tag[3:0]]++;
          chain_free_cycle[running[first].tag[5:4]][running[first].tag[3:0]] = cycle;
          if (u_dut.best_valid_q != 4'd0 || running.size() > 1) free_times.push_back(cycle);
          running.delete(first);
          free_next++;
        end
      end

      // Context cycles lost while a chain was ready and a context was free.
      if (u_dut.best_valid_q != 4'd0) idle_with_work += free_contexts;
    end
    free_contexts <= free_next;
  end

  // ROOT CHECKS
  // The reference root of a chain is its digest after 20 - layer steps.
  always @(posedge clk) begin
    if (!rst && root_check_valid) begin
      int slot;
      int layer;
      slot  = root_check_slot;
      layer = root_check_layer;
      if (!slot_loaded[slot]) begin
        fail($sformatf("root check of unloaded slot %0d", slot));
      end else if (chain_steps[slot][layer] != 20 - layer) begin
        fail($sformatf("root check of slot %0d layer %0d after %0d steps", slot, layer, chain_steps[slot][layer]));
      end else if (root_check_digest !== node[slot][layer]) begin
        fail($sformatf("root of slot %0d layer %0d differs", slot, layer));
      end
      checks_done[slot]++;
      checks_total++;
      fork
        begin
          logic [7:0][30:0] held;
          held = root_check_digest;
          repeat (3) begin
            @(posedge clk);
            if (root_check_digest !== held) fail("root digest not held for three cycles");
          end
        end
      join_none
    end
  end

  // FOUR-EDGE READS
  // A read whose request is sampled at edge E0 must reach the absorb
  // register at E4, so absorb_valid rises in the cycle after E4 with the
  // word that was read.
  typedef struct {
    int         cycle;
    int         slot;
    int         addr;
  } read_t;

  read_t sched_reads [$];
  read_t fold_reads [$];
  logic  absorb_valid_prev;
  int    fold_collisions;
  int    same_side_collisions;
  int    digest_collisions;

  always @(posedge clk) begin
    if (rst) begin
      sched_reads.delete();
      fold_reads.delete();
      absorb_valid_prev <= 1'b0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_rd_request[slot]) begin
          read_t item;
          item.cycle = cycle;
          item.slot  = slot;
          item.addr  = slot_rd_addr[slot];
          if (fold_rd_valid && fold_rd_ready && fold_rd_slot == 2'(slot)) begin
            if (fold_rd_addr != slot_rd_addr[slot]) fail("fold read address not passed to its slot");
            fold_reads.push_back(item);
          end else begin
            sched_reads.push_back(item);
          end
        end
      end
      if ((slot_rd_request[0] && slot_rd_request[1]) || (slot_rd_request[2] && slot_rd_request[3])) begin
        fail("two reads on one side in one cycle");
      end
      if (fold_rd_valid && !fold_rd_ready) fold_collisions++;
      if (fold_rd_valid && !fold_rd_ready && u_dut.go_q && u_dut.go_slot_q[1] == fold_rd_slot[1]) same_side_collisions++;
      if (u_dut.flight_q && !u_dut.op_issued_q && u_dut.op_needs_digest && u_dut.bank_write[u_dut.op_side]) begin
        digest_collisions++;
      end

      absorb_valid_prev <= absorb_valid;
      if (absorb_valid && !absorb_valid_prev) begin
        if (sched_reads.size() == 0) begin
          fail("absorb without a slot read");
        end else begin
          read_t item;
          int    layer;
          int    step;
          item  = sched_reads.pop_front();
          layer = absorb_tag[3:0];
          step  = chain_steps[absorb_tag[5:4]][layer];
          if (cycle - item.cycle != 5) fail($sformatf("absorb %0d cycles after its read request", cycle - item.cycle));
          if (item.slot != int'(absorb_tag[5:4]) || item.addr != layer_base(layer) + step) begin
            fail($sformatf("absorb of slot %0d layer %0d step %0d came from slot %0d word %0d", absorb_tag[5:4], layer, step, item.slot, item.addr));
          end
        end
      end

      if (fold_rd_data_valid) begin
        if (fold_reads.size() == 0) begin
          fail("fold data without a read");
        end else begin
          read_t item;
          item = fold_reads.pop_front();
          if (cycle - item.cycle != 4) fail($sformatf("fold data %0d cycles after its read request", cycle - item.cycle));
          for (int word = 0; word < 8; word++) begin
            if (fold_rd_data[32*word +: 32] != {1'b0, slot_word[item.slot][item.addr][word]}) begin
              fail($sformatf("fold data of slot %0d word %0d differs", item.slot, item.addr));
              break;
            end
          end
        end
      end
    end
  end

  // PICK POLICY
  // An absorb pick takes a ready chain, and no chain that has been ready
  // for seven cycles may beat it: the slot loaded first, then more
  // permutations left, then the lower layer. The pick stage may not yet see
  // a chain that became ready in the last few cycles.
  logic [1:0] snapshot_state [4][15];
  int         ready_since [4][15];
  int         load_sequence;
  int         load_rank [4];

  function automatic bit beats(int remaining, int slot, int layer, int other_remaining, int other_slot, int other_layer);
    if (slot != other_slot) return load_rank[slot] < load_rank[other_slot];
    if (remaining != other_remaining) return remaining > other_remaining;
    return layer < other_layer;
  endfunction

  always @(posedge clk) begin
    if (!rst && u_dut.pick_load && !u_dut.pick_check) begin
      int picked_slot;
      int picked_layer;
      int picked_remaining;
      picked_slot      = u_dut.pick_slot;
      picked_layer     = u_dut.pick_layer;
      picked_remaining = u_dut.chain_remaining_q[picked_slot][picked_layer];
      if (snapshot_state[picked_slot][picked_layer] != 2'd1) begin
        fail($sformatf("picked slot %0d layer %0d, which is not ready", picked_slot, picked_layer));
      end
      for (int slot = 0; slot < 4; slot++) begin
        for (int layer = 0; layer < 15; layer++) begin
          if (snapshot_state[slot][layer] == 2'd1 && cycle - ready_since[slot][layer] >= 7 &&
              beats(u_dut.chain_remaining_q[slot][layer], slot, layer, picked_remaining, picked_slot, picked_layer)) begin
            fail($sformatf("picked slot %0d layer %0d over slot %0d layer %0d", picked_slot, picked_layer, slot, layer));
          end
        end
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int layer = 0; layer < 15; layer++) begin
        if (u_dut.chain_state_q[slot][layer] == 2'd1 && snapshot_state[slot][layer] != 2'd1) begin
          ready_since[slot][layer] = cycle;
        end
        snapshot_state[slot][layer] = u_dut.chain_state_q[slot][layer];
      end
    end
  end

  // FOLD READ DRIVER
  // Random reads of loaded slots, held until the side arbiter takes them.
  logic fold_enable;

  always @(posedge clk) begin
    if (rst) begin
      fold_rd_valid <= 1'b0;
    end else if (fold_rd_valid && !fold_rd_ready) begin
      fold_rd_valid <= 1'b1;
    end else if (fold_enable && slot_loaded != 4'd0 && $urandom_range(3) == 0) begin
      int slot;
      slot = $urandom_range(3);
      if (slot_loaded[slot]) begin
        fold_rd_valid <= 1'b1;
        fold_rd_slot  <= 2'(slot);
        fold_rd_addr  <= 8'($urandom_range(194));
      end else begin
        fold_rd_valid <= 1'b0;
      end
    end else begin
      fold_rd_valid <= 1'b0;
    end
  end

  // QUERY LOADING
  task automatic load_query(int slot, bit well_formed);
    // Let fold reads of the old contents drain first.
    slot_loaded[slot] = 1'b0;
    repeat (10) @(posedge clk);
    slot_index[slot] = 20'($urandom);
    for (int address = 0; address < 195; address++) begin
      for (int word = 0; word < 8; word++) begin
        slot_word[slot][address][word] = 31'($urandom_range(32'h7f000000, 0));
      end
    end
    for (int layer = 0; layer < 15; layer++) chain_steps[slot][layer] = 0;
    checks_done[slot] = 0;

    bind_valid <= 1'b1;
    bind_slot  <= 2'(slot);
    bind_proof <= 4'($urandom);
    bind_index <= slot_index[slot];
    @(posedge clk);
    bind_valid <= 1'b0;

    for (int address = 0; address < 195; address++) begin
      slot_wr_valid <= 4'(1 << slot);
      slot_wr_addr  <= 8'(address);
      for (int word = 0; word < 8; word++) begin
        slot_wr_data[32*word +: 32] <= {1'b0, slot_word[slot][address][word]};
      end
      do @(posedge clk); while (!slot_wr_ready[slot]);
    end
    slot_wr_valid <= 4'd0;
    repeat (3) @(posedge clk);

    load_done_valid <= 1'b1;
    load_done_slot  <= 2'(slot);
    load_done_ok    <= well_formed;
    @(posedge clk);
    load_done_valid   <= 1'b0;
    slot_loaded[slot] = well_formed;
    if (well_formed) begin
      load_sequence++;
      load_rank[slot] = load_sequence;
    end
  endtask

  // A slot is reused once its 15 root checks are in, as after its verdict.
  task automatic run_queries(int count);
    int started;
    started = 0;
    while (started < count) begin
      for (int slot = 0; slot < 4 && started < count; slot++) begin
        if (!slot_loaded[slot] || checks_done[slot] == 15) begin
          load_query(slot, 1'b1);
          started++;
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while (timeout < 200000) begin
      logic busy;
      busy = (running.size() != 0);
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_loaded[slot] && checks_done[slot] != 15) busy = 1'b1;
      end
      if (!busy) break;
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000) fail("chains did not finish");
    repeat (10) @(posedge clk);
  endtask

  // DIGEST WRITE AFTER READ
  // The engine holds every permutation until the bench releases it. A
  // victim chain is released, and once its bank shows the victim's digest
  // read on the macro port (ce without we, in the cycle that ends with the
  // read edge), a writer chain of the same bank is released so that its
  // write-back reaches the macro exactly offset edges after the read edge.
  // The digest is used by the absorb four edges after the read edge, and by
  // the compare unit until three cycles after root_check_valid, five edges
  // after the read edge; the absorb and root check monitors above check it.
  function automatic bit in_engine(int slot, int layer);
    foreach (running[item]) begin
      if (running[item].tag == 6'({2'(slot), 4'(layer)})) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Called at a falling edge: squeeze_valid is high for the next rising
  // edge only, because the engine model clears it there.
  task automatic release_chain(int slot, int layer);
    int found;
    found = -1;
    foreach (running[item]) begin
      if (running[item].tag == 6'({2'(slot), 4'(layer)})) found = item;
    end
    if (found < 0) begin
      fail($sformatf("slot %0d layer %0d is not in the engine", slot, layer));
      return;
    end
    squeeze_valid  = 1'b1;
    squeeze_tag    = running[found].tag;
    squeeze_digest = running[found].digest;
    node[slot][layer] = running[found].digest;
    chain_steps[slot][layer]++;
    running.delete(found);
  endtask

  task automatic wait_settled();
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 4 && waited < 500) begin
      logic active;
      @(negedge clk);
      waited++;
      active = u_dut.flight_q | absorb_valid | root_check_valid;
      for (int slot = 0; slot < 4; slot++) begin
        for (int layer = 0; layer < 15; layer++) begin
          if (u_dut.chain_state_q[slot][layer] == 2'd1 || u_dut.chain_state_q[slot][layer] == 2'd3) active = 1'b1;
        end
      end
      quiet = active ? 0 : quiet + 1;
    end
    if (quiet < 4) fail("scheduler did not settle");
  endtask

  // Release a chain without timing and let it absorb again.
  task automatic advance(int slot, int layer);
    @(negedge clk);
    release_chain(slot, layer);
    wait_settled();
  endtask

  int trials_failing [$];

  task automatic digest_trial(int side, bit check, int offset, int victim_slot, int victim_layer, int writer_slot, int writer_layer);
    int read_cycle;
    int waited;
    int errors_before;
    logic [5:0] victim_address;
    logic [5:0] writer_address;
    victim_address = {1'b0, 1'(victim_slot), 4'(victim_layer)};
    writer_address = {1'b0, 1'(writer_slot), 4'(writer_layer)};
    errors_before  = errors;
    if (chain_steps[victim_slot][victim_layer] + 1 + (check ? 0 : 1) > 20 - victim_layer || !in_engine(writer_slot, writer_layer)) begin
      fail($sformatf("trial set-up: slot %0d layer %0d after %0d steps", victim_slot, victim_layer, chain_steps[victim_slot][victim_layer]));
      return;
    end

    @(negedge clk);
    release_chain(victim_slot, victim_layer);
    read_cycle = -1;
    waited     = 0;
    while (read_cycle < 0 && waited < 100) begin
      @(negedge clk);
      waited++;
      if (side == 0 && u_dut.u_digest_west.ce && !u_dut.u_digest_west.we && u_dut.u_digest_west.addr == victim_address) read_cycle = cycle;
      if (side == 1 && u_dut.u_digest_east.ce && !u_dut.u_digest_east.we && u_dut.u_digest_east.addr == victim_address) read_cycle = cycle;
    end
    if (read_cycle < 0) begin
      fail($sformatf("no digest read of slot %0d layer %0d", victim_slot, victim_layer));
      return;
    end
    while (cycle < read_cycle + offset - 1) @(negedge clk);
    release_chain(writer_slot, writer_layer);
    while (cycle < read_cycle + offset) @(negedge clk);
    if (side == 0 && !(u_dut.u_digest_west.ce && u_dut.u_digest_west.we && u_dut.u_digest_west.addr == writer_address)) begin
      fail("west write-back not at its planned edge");
    end
    if (side == 1 && !(u_dut.u_digest_east.ce && u_dut.u_digest_east.we && u_dut.u_digest_east.addr == writer_address)) begin
      fail("east write-back not at its planned edge");
    end
    wait_settled();
    if (errors != errors_before) begin
      trials_failing.push_back(offset);
      $display("TRIAL FAIL %s bank, %s of slot %0d layer %0d, write-back of slot %0d layer %0d at read edge + %0d",
               side ? "east" : "west", check ? "root check" : "absorb", victim_slot, victim_layer, writer_slot, writer_layer, offset);
    end else begin
      $display("trial pass %s bank, %s of slot %0d layer %0d, write-back of slot %0d layer %0d at read edge + %0d",
               side ? "east" : "west", check ? "root check" : "absorb", victim_slot, victim_layer, writer_slot, writer_layer, offset);
    end
  endtask

  task automatic run_digest_write();
    int trials;
    $display("TEST digest_write");
    hold_until = 32'h7fffffff;
    for (int slot = 0; slot < 4; slot++) load_query(slot, 1'b1);
    wait_settled();
    if (running.size() != 60) fail($sformatf("%0d permutations in the engine after the loads, expected 60", running.size()));

    // Writers that have written back once, so that their old words are digests.
    for (int slot = 0; slot < 4; slot++) advance(slot, 7);

    for (int side = 0; side < 2; side++) begin
      int near_slot;
      int far_slot;
      near_slot = side ? 2 : 1;
      far_slot  = side ? 3 : 0;

      // Absorbs of layer 0, the writer in the other slot of the bank, then in
      // the same slot.
      for (int offset = 1; offset <= 4; offset++) begin
        digest_trial(side, 1'b0, offset, far_slot, 0, (offset % 2) ? near_slot : far_slot, 7);
        trials++;
      end

      // Root checks of layers 14 down to 10, each advanced to its last step.
      for (int offset = 1; offset <= 5; offset++) begin
        int layer;
        layer = 15 - offset;
        while (chain_steps[near_slot][layer] + 1 < 20 - layer) advance(near_slot, layer);
        digest_trial(side, 1'b1, offset, near_slot, layer, (offset % 2) ? far_slot : near_slot, 7);
        trials++;
      end
    end

    $display("write after read: %0d trials, %0d failing", trials, trials_failing.size());
    finish_bench(1'b1);
  endtask

  // SEQUENCE
  initial begin
    int start_cycle;
    int start_absorbs;
    string test;

    rst             = 1'b1;
    bind_valid      = 1'b0;
    load_done_valid = 1'b0;
    slot_wr_valid   = 4'd0;
    slot_loaded     = 4'd0;
    hold_until      = 0;
    fold_enable     = 1'b0;
    latency_low     = 60;
    latency_high    = 400;
    if ($value$plusargs("test=%s", test) && test == "digest_write") context_count = 1000;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    if (test == "digest_write") run_digest_write();
    if (test != "") stop_bench($sformatf("unknown test %s", test));

    // Steady state: eight queries through four slots, fold reads on.
    fold_enable = 1'b1;
    fork
      begin
        repeat (40) begin
          repeat ($urandom_range(3000, 500)) @(posedge clk);
          hold_until = cycle + $urandom_range(60, 10);
        end
      end
    join_none
    run_queries(8);
    wait_idle();

    // A malformed load starts no chain.
    load_query(1, 1'b0);
    repeat (200) @(posedge clk);
    if (absorb_valid || u_dut.chain_state_q[1] != '0) fail("malformed load started chains");

    // Absorb overhead: one slot, contexts kept full with a fixed latency.
    fold_enable  = 1'b0;
    latency_low  = 300;
    latency_high = 300;
    idle_with_work = 0;
    wait_sum      = 0;
    wait_count    = 0;
    wait_max      = 0;
    step_sum      = 0;
    step_count    = 0;
    free_times.delete();
    start_cycle   = cycle;
    start_absorbs = absorbs_total;
    load_query(0, 1'b1);
    wait_idle();
    $display("FIGURE absorbs %0d cycles %0d", absorbs_total - start_absorbs, cycle - start_cycle);
    $display("FIGURE context_idle_per_absorb %0.2f", real'(idle_with_work) / real'(absorbs_total - start_absorbs));
    $display("FIGURE free_to_absorb_mean %0.2f max %0d", real'(wait_sum) / real'(wait_count), wait_max);
    $display("FIGURE chain_turnaround_mean %0.2f min %0d", real'(step_sum) / real'(step_count), step_min);

    // A reset with chains in flight leaves nothing behind.
    latency_low  = 60;
    latency_high = 200;
    load_query(2, 1'b1);
    repeat (700) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    slot_loaded = 4'd0;
    repeat (20) @(posedge clk);
    if (absorb_valid || root_check_valid) fail("scheduler active after reset");
    load_query(3, 1'b1);
    wait_idle();

    if (same_side_collisions == 0) fail("no fold read met a scheduler read on its side");
    if (digest_collisions == 0) fail("no digest read met a write-back");
    if (errors == 0) begin
      $display("scheduler: %0d absorbs, %0d root checks, %0d fold waits, %0d digest reads delayed", absorbs_total, checks_total, fold_collisions, digest_collisions);
    end
    finish_bench(1'b1);
  end

  initial begin
    #20ms;
    stop_bench("time-out");
  end

endmodule
