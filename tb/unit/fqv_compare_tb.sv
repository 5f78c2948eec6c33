// Unit bench of the compare unit: root checks, verdict order and the verdict handshake.
`timescale 1ns/1ps
module fqv_compare_tb;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic             root_wr_valid;
  logic             root_wr_ready;
  logic [3:0]       root_wr_proof;
  logic [3:0]       root_wr_layer;
  logic [255:0]     root_wr_data;
  logic             bind_valid;
  logic [1:0]       bind_slot;
  logic [3:0]       bind_proof;
  logic [19:0]      bind_index;
  logic             load_done_valid;
  logic [1:0]       load_done_slot;
  logic             load_done_ok;
  logic             root_check_valid;
  logic [1:0]       root_check_slot;
  logic [3:0]       root_check_layer;
  logic [7:0][30:0] root_check_digest;
  logic             fold_check_valid;
  logic [1:0]       fold_check_slot;
  logic [3:0]       fold_check_layer;
  logic             fold_check_ok;
  logic [31:0]      verdict_data;
  logic             verdict_valid;
  logic             verdict_ready;
  logic [3:0]       slot_release;
  logic             verdict_sent;
  logic [15:0]      proof_busy;
  logic             counter_clear;
  logic [31:0]      verdict_count;
  logic [31:0]      accept_count;
  logic [3:0]       slot_busy;

  fqv_compare u_dut (.*);

  // BENCH STATE
  int          ready_mode;
  logic [7:0][30:0] stored_root [16][16];
  logic        root_loaded [16][16];
  logic [31:0] expected_verdicts [$];
  int          verdicts_seen;
  int          accepts_seen;
  int          clear_checked;
  logic [3:0]  slot_free;
  logic [3:0]  proof_of_slot [4];
  logic        writer_stop;

  typedef struct {
    logic [1:0]       slot;
    logic [3:0]       layer;
    logic [7:0][30:0] digest;
  } root_check_t;

  typedef struct {
    logic [1:0] slot;
    logic [3:0] layer;
    logic       ok;
  } fold_check_t;

  root_check_t root_queue [$];
  fold_check_t fold_queue [$];

  `include "fqv_unit_check.svh"

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [7:0][30:0] random_digest();
    logic [7:0][30:0] value;
    for (int word = 0; word < 8; word++) begin
      value[word] = 31'($urandom_range(32'h7f000000, 0));
    end
    return value;
  endfunction

  function automatic logic [255:0] digest_word(logic [7:0][30:0] digest);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = {1'b0, digest[word]};
    end
    return value;
  endfunction

  // ROOT WRITES
  task automatic write_root(int proof, int layer, logic [7:0][30:0] digest);
    root_wr_valid <= 1'b1;
    root_wr_proof <= 4'(proof);
    root_wr_layer <= 4'(layer);
    root_wr_data  <= digest_word(digest);
    do @(posedge clk); while (!root_wr_ready);
    stored_root[proof][layer] = digest;
    root_loaded[proof][layer] = 1'b1;
    root_wr_valid <= 1'b0;
  endtask

  // A background writer keeps the port busy for proofs 12 to 15, so that
  // checks meet writes.
  task automatic background_writer();
    while (!writer_stop) begin
      write_root(12 + $urandom_range(3), $urandom_range(15), random_digest());
    end
  endtask

  // CHECK SENDERS
  task automatic send_root_check(root_check_t item);
    root_check_valid  <= 1'b1;
    root_check_slot   <= item.slot;
    root_check_layer  <= item.layer;
    root_check_digest <= item.digest;
    @(posedge clk);
    root_check_valid <= 1'b0;
  endtask

  // Root checks are spaced at least four cycles apart and hold their digest
  // for three cycles after the pulse, as the scheduler sends them.
  task automatic root_sender();
    forever begin
      @(posedge clk);
      if (root_queue.size() != 0 && $urandom_range(3) == 0) begin
        root_check_t item;
        item = root_queue.pop_front();
        send_root_check(item);
        root_check_slot  <= 2'($urandom);
        root_check_layer <= 4'($urandom);
        repeat (3) @(posedge clk);
        root_check_digest <= random_digest();
      end
    end
  endtask

  task automatic fold_sender();
    forever begin
      @(posedge clk);
      fold_check_valid <= 1'b0;
      if (fold_queue.size() != 0 && $urandom_range(2) == 0) begin
        fold_check_t item;
        int pick;
        pick = $urandom_range(fold_queue.size() - 1);
        item = fold_queue[pick];
        fold_queue.delete(pick);
        fold_check_valid <= 1'b1;
        fold_check_slot  <= item.slot;
        fold_check_layer <= item.layer;
        fold_check_ok    <= item.ok;
      end
    end
  endtask

  // QUERIES
  // A query binds the lowest free slot, as ingest does, and gets its checks
  // in a random order.
  task automatic run_query(int proof, bit well_formed, int fault_rate);
    int          slot;
    logic [14:0] root_ok;
    logic [14:0] fold_ok;
    logic [30:0] checks;
    root_check_t root_items [$];

    while (slot_free == 4'd0) @(posedge clk);
    slot = 0;
    while (!slot_free[slot]) slot++;
    slot_free[slot] = 1'b0;
    proof_of_slot[slot] = 4'(proof);
    bind_cycle[slot] = cycle;

    bind_valid <= 1'b1;
    bind_slot  <= 2'(slot);
    bind_proof <= 4'(proof);
    bind_index <= 20'($urandom);
    @(posedge clk);
    bind_valid <= 1'b0;
    repeat ($urandom_range(6)) @(posedge clk);
    load_done_valid <= 1'b1;
    load_done_slot  <= 2'(slot);
    load_done_ok    <= well_formed;
    @(posedge clk);
    load_done_valid <= 1'b0;

    root_ok = '0;
    fold_ok = '0;
    if (well_formed) begin
      for (int layer = 0; layer < 15; layer++) begin
        root_check_t root_item;
        fold_check_t fold_item;
        root_item.slot  = 2'(slot);
        root_item.layer = 4'(layer);
        if ($urandom_range(99) < fault_rate) begin
          int word;
          int bit_index;
          word      = $urandom_range(7);
          bit_index = $urandom_range(30);
          root_item.digest = stored_root[proof][layer];
          root_item.digest[word][bit_index] = ~root_item.digest[word][bit_index];
        end else begin
          root_item.digest = stored_root[proof][layer];
        end
        root_ok[layer] = root_loaded[proof][layer] && (root_item.digest == stored_root[proof][layer]);
        root_items.push_back(root_item);

        fold_item.slot  = 2'(slot);
        fold_item.layer = 4'(layer);
        fold_item.ok    = ($urandom_range(99) >= fault_rate);
        fold_ok[layer]  = fold_item.ok;
        fold_queue.push_back(fold_item);
      end
      root_items.shuffle();
      foreach (root_items[item]) begin
        root_queue.push_back(root_items[item]);
      end
    end
    checks = {well_formed, fold_ok, root_ok};
    expected_verdicts.push_back({&checks, checks});
  endtask

  // VERDICT SINK
  // Mode 0 holds ready high, mode 1 toggles it every cycle, mode 2 raises it
  // one cycle after valid, mode 3 is random.
  logic [31:0] held_data;
  logic        held_valid;

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !verdict_valid) begin
        fail("verdict_valid dropped before the verdict was taken");
      end
      if (held_valid && verdict_valid && verdict_data != held_data) begin
        fail("verdict_data changed while waiting");
      end
      if (verdict_valid && verdict_ready) begin
        held_valid <= 1'b0;
        if (expected_verdicts.size() == 0) begin
          fail($sformatf("unexpected verdict %08h", verdict_data));
        end else begin
          logic [31:0] expected;
          expected = expected_verdicts.pop_front();
          if (verdict_data != expected) begin
            fail($sformatf("verdict %08h, expected %08h", verdict_data, expected));
          end
        end
        verdicts_seen++;
        last_verdict = verdict_data;
        if (verdict_data[31]) accepts_seen++;
      end else begin
        held_valid <= verdict_valid;
        held_data  <= verdict_data;
      end
      if (slot_release != 4'd0) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_release[slot]) begin
            if (slot_free[slot]) fail("slot released twice");
            slot_free[slot] = 1'b1;
          end
        end
      end
      if (slot_release != 4'd0 && !verdict_sent) fail("slot released without a verdict");
      if (root_check_valid && root_wr_ready) fail("root write offered in a check cycle");
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      verdict_ready <= 1'b0;
    end else begin
      case (ready_mode)
        0: verdict_ready <= 1'b1;
        1: verdict_ready <= ~verdict_ready;
        2: verdict_ready <= verdict_valid & ~verdict_ready;
        default: verdict_ready <= 1'($urandom_range(1));
      endcase
    end
  end

  // PROOF BUSY
  // A bound proof must show busy three cycles after its bind, and a proof
  // with no bound slot must be clear three cycles after the last release.
  int bind_cycle [4];
  int idle_since [16];

  always @(posedge clk) begin
    if (!rst) begin
      for (int proof = 0; proof < 16; proof++) begin
        logic bound;
        logic settled;
        bound   = 1'b0;
        settled = 1'b0;
        for (int slot = 0; slot < 4; slot++) begin
          if (!slot_free[slot] && proof_of_slot[slot] == 4'(proof)) begin
            bound = 1'b1;
            if (cycle - bind_cycle[slot] > 3) settled = 1'b1;
          end
        end
        if (settled && !proof_busy[proof]) fail($sformatf("proof %0d bound but not busy", proof));
        if (bound) begin
          idle_since[proof] = 0;
        end else begin
          idle_since[proof]++;
          if (idle_since[proof] > 3 && proof_busy[proof]) fail($sformatf("proof %0d busy with no slot", proof));
        end
      end
    end
  end

  // ROOT WRITE AFTER READ
  // A root check in cycle C0 has its macro edge at the end of C1, and the
  // word read is compared at the end of C3. Each check is followed by one
  // write of proof 5's entry of the same layer, timed so that the macros
  // write it exactly offset edges after the read edge. The verdict then
  // shows every root check that took another word.
  int root_read_cycle;
  int root_write_cycle;
  logic [31:0] last_verdict;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_dut.u_roots_lo.ce && !u_dut.u_roots_lo.we) root_read_cycle = cycle;
      if (u_dut.u_roots_lo.ce && u_dut.u_roots_lo.we) root_write_cycle = cycle;
    end
  end

  task automatic root_write_trial(root_check_t item, int offset);
    logic [7:0][30:0] value;
    int check_cycle;
    @(posedge clk);
    check_cycle = cycle + 1;
    send_root_check(item);
    repeat (offset - 1) @(posedge clk);
    value = random_digest();
    root_wr_valid <= 1'b1;
    root_wr_proof <= 4'd5;
    root_wr_layer <= item.layer;
    root_wr_data  <= digest_word(value);
    @(posedge clk);
    if (!root_wr_ready) fail($sformatf("root write at read edge + %0d not taken", offset));
    root_wr_valid <= 1'b0;
    stored_root[5][item.layer] = value;
    repeat (4) @(posedge clk);
    root_check_digest <= random_digest();
    repeat (2) @(posedge clk);
    if (root_read_cycle != check_cycle + 1 || root_write_cycle != check_cycle + 1 + offset) begin
      fail($sformatf("root read edge after cycle %0d and write edge after cycle %0d, planned %0d and %0d",
                     root_read_cycle, root_write_cycle, check_cycle + 1, check_cycle + 1 + offset));
    end
  endtask

  task automatic run_root_write();
    int verdicts;
    int offset_of_layer [15];
    $display("TEST root_write");
    root_wr_valid <= 1'b1;
    root_wr_proof <= 4'd0;
    root_wr_layer <= 4'd0;
    root_wr_data  <= '0;
    while (!root_wr_ready) @(posedge clk);
    root_wr_valid <= 1'b0;
    for (int layer = 0; layer < 15; layer++) begin
      write_root(0, layer, random_digest());
      write_root(5, layer, random_digest());
    end
    fork
      fold_sender();
    join_none

    // Proof 0 with the writes at offsets 1 to 3 in turn, then proof 5,
    // whose roots are the ones written.
    for (int round = 0; round < 4; round++) begin
      verdicts = verdicts_seen;
      run_query((round == 3) ? 5 : 0, 1'b1, 0);
      foreach (root_queue[item]) begin
        offset_of_layer[root_queue[item].layer] = (round == 3) ? 0 : ((item + round) % 3) + 1;
      end
      while (root_queue.size() != 0) begin
        root_check_t item;
        item = root_queue.pop_front();
        if (round == 3) begin
          send_root_check(item);
          repeat (6) @(posedge clk);
        end else begin
          root_write_trial(item, offset_of_layer[item.layer]);
        end
      end
      drain();
      if (verdicts_seen != verdicts + 1) begin
        fail("no verdict for the query");
      end else if (last_verdict !== 32'hffffffff) begin
        for (int layer = 0; layer < 15; layer++) begin
          if (last_verdict[layer] !== 1'b1) begin
            $display("TRIAL FAIL root check of layer %0d, write of proof 5 at read edge + %0d", layer, offset_of_layer[layer]);
          end
        end
      end
    end

    $display("write after read: %0d verdicts checked", verdicts_seen);
    finish_bench(1'b1);
  endtask

  // SEQUENCE
  task automatic drain();
    int timeout;
    timeout = 0;
    while ((expected_verdicts.size() != 0 || root_queue.size() != 0 || fold_queue.size() != 0) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 20000) fail("verdicts did not drain");
    repeat (4) @(posedge clk);
  endtask

  task automatic reset_dut();
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    slot_free = 4'hf;
    for (int proof = 0; proof < 16; proof++) begin
      for (int layer = 0; layer < 16; layer++) root_loaded[proof][layer] = 1'b0;
    end
  endtask

  initial begin
    int clear_wait;
    int base_verdicts;
    int base_accepts;
    string test;

    rst               = 1'b1;
    root_wr_valid     = 1'b0;
    bind_valid        = 1'b0;
    load_done_valid   = 1'b0;
    root_check_valid  = 1'b0;
    fold_check_valid  = 1'b0;
    counter_clear     = 1'b0;
    root_check_digest = '0;
    ready_mode        = 0;
    writer_stop       = 1'b0;
    reset_dut();

    if ($value$plusargs("test=%s", test)) begin
      if (test == "root_write") run_root_write();
      stop_bench($sformatf("unknown test %s", test));
    end

    // The loaded marks are cleared before the first root write is taken.
    clear_wait = 0;
    root_wr_valid <= 1'b1;
    root_wr_proof <= 4'd0;
    root_wr_layer <= 4'd0;
    root_wr_data  <= '0;
    while (!root_wr_ready) begin
      @(posedge clk);
      clear_wait++;
    end
    root_wr_valid <= 1'b0;
    if (clear_wait < 256) fail($sformatf("root write taken %0d cycles after reset", clear_wait));
    root_loaded[0][0] = 1'b1;
    stored_root[0][0] = '0;

    for (int proof = 0; proof < 12; proof++) begin
      for (int layer = 0; layer < 15; layer++) begin
        if (!(proof == 3 && (layer == 5 || layer == 11))) begin
          write_root(proof, layer, random_digest());
        end
      end
    end

    fork
      root_sender();
      fold_sender();
      background_writer();
    join_none

    // One batch per ready mode.
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      for (int query = 0; query < 10; query++) begin
        run_query($urandom_range(11), ($urandom_range(9) != 0), (query % 3 == 0) ? 10 : 0);
      end
      drain();
    end

    if (verdict_count != 32'(verdicts_seen)) fail($sformatf("verdict count %0d, seen %0d", verdict_count, verdicts_seen));
    if (accept_count != 32'(accepts_seen)) fail($sformatf("accept count %0d, seen %0d", accept_count, accepts_seen));

    // A clear in the cycle after a handshake counts that verdict after the clear.
    ready_mode = 1;
    run_query(1, 1'b1, 0);
    while (!(verdict_valid && verdict_ready)) @(posedge clk);
    counter_clear <= 1'b1;
    @(posedge clk);
    counter_clear <= 1'b0;
    @(posedge clk);
    if (verdict_count != 32'd1 || accept_count != 32'd1) begin
      fail($sformatf("after clear: counts %0d %0d, expected 1 1", verdict_count, accept_count));
    end
    drain();
    base_verdicts = verdicts_seen - 1;
    base_accepts  = accepts_seen - 1;

    // Rewritten roots of proofs 12 to 15 are read once the writer stops.
    writer_stop = 1'b1;
    repeat (8) @(posedge clk);
    ready_mode = 3;
    for (int query = 0; query < 6; query++) begin
      run_query(12 + $urandom_range(3), 1'b1, 0);
    end
    drain();
    if (verdict_count != 32'(verdicts_seen - base_verdicts) || accept_count != 32'(accepts_seen - base_accepts)) begin
      fail("counts after clear");
    end

    // A reset in mid-traffic forgets every loaded root. The idle write bus
    // holds a root of proof 2 while the marks are cleared, so every entry
    // then holds that value with a zero mark, and its check must fail.
    ready_mode = 0;
    run_query(0, 1'b1, 0);
    run_query(2, 1'b1, 0);
    repeat (30) @(posedge clk);
    root_wr_data <= digest_word(stored_root[2][7]);
    reset_dut();
    root_queue.delete();
    fold_queue.delete();
    expected_verdicts.delete();
    repeat (300) @(posedge clk);
    if (verdict_valid) fail("verdict after reset");
    run_query(2, 1'b1, 0);
    drain();
    write_root(2, 4, stored_root[2][4]);
    run_query(2, 1'b1, 0);
    drain();

    if (errors == 0) $display("compare: %0d verdicts checked", verdicts_seen);
    finish_bench(1'b1);
  end

  initial begin
    #5ms;
    stop_bench("time-out");
  end

endmodule
