// Unit bench of the stream ingest against a record-level model.
`timescale 1ns/1ps

// Clocked monitors update the reference with blocking assignments, and
// helper arguments are int even where only their low bits are used.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module fqv_ingest_tb;

  localparam logic [31:0] P = 32'h7f000001;

  localparam int KIND_NULL       = 0;
  localparam int KIND_ROOT       = 1;
  localparam int KIND_CHALLENGE  = 2;
  localparam int KIND_DESCRIPTOR = 3;
  localparam int KIND_OPENINGS   = 4;
  localparam int OPENINGS_BEATS  = 196;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  logic         rst;
  logic         rst_early;
  logic [255:0] tdata;
  logic         tvalid;
  logic         tlast;
  logic         tready;
  logic         ingest_enable;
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
  logic         counter_clear;
  logic [31:0]  malformed_count;
  logic [8:0]   ring_count;
  logic         discarding;

  fqv_reset_sync u_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (1'b0),
    .reset_early (rst_early),
    .reset       (rst)
  );

  fqv_ingest u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .rst_early       (rst_early),
    .s_axis_tdata    (tdata),
    .s_axis_tvalid   (tvalid),
    .s_axis_tlast    (tlast),
    .s_axis_tready   (tready),
    .ingest_enable   (ingest_enable),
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

  // BENCH STATE
  int gap_percent;           // chance that the sender leaves a cycle empty
  int ready_percent;         // chance that a write port is ready
  int release_delay;         // cycles from load done to verdict
  bit hold_releases;
  int enable_low_cycles;

  `define FQV_UNIT_MISMATCH_LINES 12
  `include "fqv_unit_check.svh"

  always @(posedge clk) begin
    cycle             <= cycle + 1;
    enable_low_cycles <= ingest_enable ? 0 : enable_low_cycles + 1;
  end

  function automatic bit canonical(logic [31:0] word);
    return word < P;
  endfunction

  function automatic logic [31:0] random_element();
    return $urandom % P;
  endfunction

  function automatic logic [31:0] bad_element(int choice);
    case (choice % 5)
      0: return P;
      1: return 32'h80000000;
      2: return 32'hffffffff;
      3: return 32'h7fffffff;
      default: return P + ($urandom % 32'h00ffffff);
    endcase
  endfunction

  // SENDER
  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  beat_t send_q [$];
  bit    accepted;

  function automatic logic [255:0] header(int kind, int proof, int layer, int index);
    logic [255:0] value;
    value = '0;
    for (int word = 2; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    value[31:12]  = 20'($urandom);
    value[3:0]    = 4'(kind);
    value[7:4]    = 4'(proof);
    value[11:8]   = 4'(layer);
    value[63:52]  = 12'($urandom);
    value[51:32]  = 20'(index);
    return value;
  endfunction

  function automatic logic [255:0] payload_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = random_element();
    end
    return value;
  endfunction

  task automatic send(logic [255:0] data, logic last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    send_q.push_back(beat);
  endtask

  task automatic send_null();
    send(header(KIND_NULL, 0, 0, 0), 1'b1);
  endtask

  task automatic send_root(int proof, int layer);
    send(header(KIND_ROOT, proof, layer, 0), 1'b0);
    send(payload_beat(), 1'b1);
  endtask

  task automatic send_challenge(int proof, int layer);
    logic [255:0] value;
    value = payload_beat();
    for (int word = 4; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    send(header(KIND_CHALLENGE, proof, layer, 0), 1'b0);
    send(value, 1'b1);
  endtask

  task automatic send_descriptor(int proof, int index);
    send(header(KIND_DESCRIPTOR, proof, 0, index), 1'b1);
  endtask

  // OPENINGS record of total_beats beats, with tlast on its last beat and a
  // non-canonical word at payload beat bad_beat if bad_beat >= 0.
  task automatic send_openings(int total_beats, int bad_beat);
    logic [255:0] value;
    send(header(KIND_OPENINGS, $urandom_range(0, 15), $urandom_range(0, 15), $urandom), total_beats == 1);
    for (int beat = 0; beat < total_beats - 1; beat++) begin
      value = payload_beat();
      if (beat == bad_beat) begin
        value[32*$urandom_range(0, 7) +: 32] = bad_element($urandom);
      end
      send(value, beat == total_beats - 2);
    end
  endtask

  always @(negedge clk) begin
    if (accepted || !tvalid) begin
      if (send_q.size() != 0 && ($urandom_range(0, 99) >= gap_percent)) begin
        tdata  <= send_q[0].data;
        tlast  <= send_q[0].last;
        tvalid <= 1'b1;
        void'(send_q.pop_front());
      end else begin
        tvalid <= 1'b0;
        tdata  <= {8{$urandom}};
        tlast  <= 1'($urandom);
      end
    end
  end

  // Random readiness of the write ports, set at the falling edge.
  always @(negedge clk) begin
    root_wr_ready <= ($urandom_range(0, 99) < ready_percent);
    chal_wr_ready <= ($urandom_range(0, 99) < ready_percent);
    for (int slot = 0; slot < 4; slot++) begin
      slot_wr_ready[slot] <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  // RECORD MODEL
  // Expected events carry the number of their record, so that the bench can
  // also check that records take effect in stream order.
  typedef struct {
    int           record;
    int           proof;
    int           layer;
    logic [255:0] data;
    int           address;
    bit           ok;
  } event_t;

  event_t root_q  [$];
  event_t chal_q  [$];
  event_t bind_q  [$];
  event_t write_q [$];
  event_t done_q  [$];

  typedef struct {
    int proof;
    int index;
  } descriptor_t;

  descriptor_t unbound_q [$];

  bit           model_discarding;
  bit           model_in_record;
  int           model_kind;
  int           model_proof;
  int           model_layer;
  int           model_received;
  bit           model_bad;
  bit           model_bound;
  int           model_record;
  int           model_malformed;
  int           model_descriptors;

  task automatic model_reset();
    root_q.delete();
    chal_q.delete();
    bind_q.delete();
    write_q.delete();
    done_q.delete();
    unbound_q.delete();
    model_discarding  = 1'b1;
    model_in_record   = 1'b0;
    model_malformed   = 0;
    model_descriptors = 0;
  endtask

  function automatic int record_beats(int kind);
    case (kind)
      KIND_NULL:       return 1;
      KIND_ROOT:       return 2;
      KIND_CHALLENGE:  return 2;
      KIND_DESCRIPTOR: return 1;
      KIND_OPENINGS:   return OPENINGS_BEATS;
      default:         return 0;
    endcase
  endfunction

  task automatic model_drop(bit ended);
    event_t item;
    model_malformed++;
    if (model_bound) begin
      item.record = model_record;
      item.ok     = 1'b0;
      done_q.push_back(item);
    end
    model_in_record  = 1'b0;
    model_discarding = !ended;
  endtask

  task automatic model_beat(logic [255:0] data, logic last);
    event_t      item;
    descriptor_t descriptor;
    int          expected;
    bit          beat_bad;

    if (model_discarding) begin
      model_discarding = !last;
      return;
    end

    item.data = data;

    if (!model_in_record) begin
      model_record++;
      item.record    = model_record;
      model_kind     = int'(data[3:0]);
      model_proof    = int'(data[7:4]);
      model_layer    = int'(data[11:8]);
      model_received = 1;
      model_bad      = 1'b0;
      model_bound    = 1'b0;
      model_in_record = 1'b1;
      if (model_kind > KIND_OPENINGS) begin
        model_drop(last);
        return;
      end
      if (model_kind == KIND_OPENINGS) begin
        if (unbound_q.size() == 0) begin
          model_drop(last);
          return;
        end
        descriptor  = unbound_q.pop_front();
        item.proof  = descriptor.proof;
        item.layer  = descriptor.index;
        bind_q.push_back(item);
        model_bound = 1'b1;
      end
    end else begin
      item.record = model_record;
      model_received++;
      beat_bad = 1'b0;
      for (int word = 0; word < 8; word++) begin
        if ((model_kind != KIND_CHALLENGE || word < 4) && !canonical(data[32*word +: 32])) begin
          beat_bad = 1'b1;
        end
      end
      // Ingest drops an OPENINGS record at its first bad word and discards
      // the rest, which ends at the same tlast as the length rule below.
      if (model_kind == KIND_OPENINGS && beat_bad) begin
        model_drop(last);
        return;
      end
      if (model_kind == KIND_OPENINGS && (last == (model_received == OPENINGS_BEATS))) begin
        item.address = model_received - 2;
        write_q.push_back(item);
      end
      model_bad = model_bad | beat_bad;
    end

    expected = record_beats(model_kind);
    if (last && model_received < expected) begin
      model_drop(1'b1);
    end else if (model_received == expected && !last) begin
      model_drop(1'b0);
    end else if (last && model_bad) begin
      model_drop(1'b1);
    end else if (last) begin
      model_in_record = 1'b0;
      item.proof      = model_proof;
      item.layer      = model_layer;
      item.ok         = 1'b1;
      case (model_kind)
        KIND_ROOT:      root_q.push_back(item);
        KIND_CHALLENGE: chal_q.push_back(item);
        KIND_DESCRIPTOR: begin
          descriptor.proof = model_proof;
          descriptor.index = int'(data[51:32]);
          unbound_q.push_back(descriptor);
          model_descriptors++;
        end
        KIND_OPENINGS:  done_q.push_back(item);
        default:        ;
      endcase
    end
  endtask

  // COMPARE MODEL
  // Verdicts leave in bind order. proof_busy rises three cycles after a bind,
  // later than ingest can reach the next header, and falls with the release.
  typedef struct {
    int slot;
    int proof;
    bit done;
    int due;
  } bound_t;

  bound_t bound_q [$];
  bit     slot_used [4];
  int     released_cycle [4];
  int     current_record;
  int     current_slot;
  int     verdicts;

  logic [2:0][15:0] busy_delay;

  always @(negedge clk) begin
    logic [15:0] busy;
    slot_release <= 4'd0;
    verdict_sent <= 1'b0;
    busy = '0;
    foreach (bound_q[entry]) begin
      busy[bound_q[entry].proof] = 1'b1;
    end
    busy_delay <= {busy_delay[1:0], busy};
    proof_busy <= busy_delay[2] & busy;
    if (!rst && !hold_releases && bound_q.size() != 0 && bound_q[0].done && cycle >= bound_q[0].due) begin
      slot_release <= 4'd1 << bound_q[0].slot;
      verdict_sent <= 1'b1;
    end
  end

  function automatic int oldest_record();
    int oldest;
    oldest = 32'h7fffffff;
    if (root_q.size()  != 0 && root_q[0].record  < oldest) oldest = root_q[0].record;
    if (chal_q.size()  != 0 && chal_q[0].record  < oldest) oldest = chal_q[0].record;
    if (bind_q.size()  != 0 && bind_q[0].record  < oldest) oldest = bind_q[0].record;
    if (write_q.size() != 0 && write_q[0].record < oldest) oldest = write_q[0].record;
    if (done_q.size()  != 0 && done_q[0].record  < oldest) oldest = done_q[0].record;
    return oldest;
  endfunction

  function automatic bit proof_in_flight(int proof);
    foreach (bound_q[entry]) begin
      if (bound_q[entry].proof == proof) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // TRACE
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && !rst) begin
      if (tvalid && tready && !model_in_record) begin
        $display("%0d accept kind %0d last %b discarding %b", cycle, tdata[3:0], tlast, model_discarding);
      end
      if (tvalid && tready && tlast) begin
        $display("%0d accept tlast", cycle);
      end
      if (bind_valid) begin
        $display("%0d bind slot %0d proof %0d", cycle, bind_slot, bind_proof);
      end
      if (load_done_valid) begin
        $display("%0d load done slot %0d ok %b", cycle, load_done_slot, load_done_ok);
      end
    end
  end

  // MONITOR
  always @(posedge clk) begin
    event_t item;
    bound_t entry;
    int     slot;

    if (rst || cycle < 4) begin
      model_reset();
      bound_q.delete();
      for (int index = 0; index < 4; index++) begin
        slot_used[index]      = 1'b0;
        released_cycle[index] = -100;
      end
      current_record = 0;
      // From a random power-on state tready is known only once rst_n has
      // passed the three synchronizer registers.
      if (tready && cycle >= 4) begin
        fail("tready high while the ingest logic is in reset");
      end
    end else begin
      if (tvalid && tready) begin
        model_beat(tdata, tlast);
      end

      if (!ingest_enable && tready && enable_low_cycles > 0) begin
        fail("tready high while ingest is disabled");
      end

      if (slot_release != 4'd0) begin
        entry = bound_q.pop_front();
        slot_used[entry.slot]      = 1'b0;
        released_cycle[entry.slot] = cycle;
        verdicts++;
      end

      if (root_wr_valid && root_wr_ready) begin
        if (root_q.size() == 0) begin
          fail("unexpected root write");
        end else begin
          item = root_q.pop_front();
          if (oldest_record() < item.record) begin
            fail("root write ahead of an earlier record");
          end
          if (root_wr_proof != 4'(item.proof) || root_wr_layer != 4'(item.layer) || root_wr_data !== item.data) begin
            fail($sformatf("root write %0d %0d differs from %0d %0d (data %b)", root_wr_proof, root_wr_layer, item.proof, item.layer, root_wr_data === item.data));
          end
          if (proof_in_flight(item.proof)) begin
            fail("root write while its proof has a query in flight");
          end
        end
      end

      if (chal_wr_valid && chal_wr_ready) begin
        if (chal_q.size() == 0) begin
          fail("unexpected challenge write");
        end else begin
          item = chal_q.pop_front();
          if (oldest_record() < item.record) begin
            fail("challenge write ahead of an earlier record");
          end
          if (chal_wr_proof != 4'(item.proof) || chal_wr_layer != 4'(item.layer) || chal_wr_data !== item.data[127:0]) begin
            fail("challenge write differs");
          end
          if (proof_in_flight(item.proof)) begin
            fail("challenge write while its proof has a query in flight");
          end
        end
      end

      if (bind_valid) begin
        if (bind_q.size() == 0) begin
          fail("unexpected bind");
        end else begin
          item = bind_q.pop_front();
          if (oldest_record() < item.record) begin
            fail("bind ahead of an earlier record");
          end
          if (bind_proof != 4'(item.proof) || bind_index != 20'(item.layer)) begin
            fail($sformatf("bind of proof %0d index %0h, expected %0d %0h",
                           bind_proof, bind_index, item.proof, item.layer));
          end
          if (slot_used[bind_slot]) begin
            fail("bind to a slot in use");
          end
          for (int lower = 0; lower < int'(bind_slot); lower++) begin
            if (!slot_used[lower] && (cycle - released_cycle[lower]) > 5) begin
              fail("bind skipped a lower free slot");
            end
          end
          slot_used[bind_slot] = 1'b1;
          entry.slot  = int'(bind_slot);
          entry.proof = item.proof;
          entry.done  = 1'b0;
          entry.due   = 0;
          bound_q.push_back(entry);
          current_record = item.record;
          current_slot   = int'(bind_slot);
        end
      end

      // Load done is checked ahead of this edge's slot write, because it must
      // come after the record's last write.
      if (load_done_valid) begin
        if (done_q.size() == 0) begin
          fail("unexpected load done");
        end else begin
          item = done_q.pop_front();
          if (item.record != current_record || int'(load_done_slot) != current_slot) begin
            fail("load done outside its record or slot");
          end
          if (load_done_ok != item.ok) begin
            fail($sformatf("load done ok %b, expected %b", load_done_ok, item.ok));
          end
          if (write_q.size() != 0 && write_q[0].record == item.record) begin
            fail("load done before the record's last write");
          end
          foreach (bound_q[index]) begin
            if (bound_q[index].slot == current_slot) begin
              bound_q[index].done = 1'b1;
              bound_q[index].due  = cycle + release_delay;
            end
          end
        end
      end

      for (slot = 0; slot < 4; slot++) begin
        if (slot_wr_valid[slot] && slot_wr_ready[slot]) begin
          if (write_q.size() == 0) begin
            fail("unexpected slot write");
          end else begin
            item = write_q.pop_front();
            if (item.record != current_record || slot != current_slot) begin
              fail("slot write outside its record or slot");
            end
            if (slot_wr_addr != 8'(item.address) || slot_wr_data !== item.data) begin
              fail($sformatf("slot write at %0d differs, expected address %0d", slot_wr_addr, item.address));
            end
          end
        end
      end

    end
  end

  // STEPS

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until the sender queue is empty and the ingest and the bench are
  // idle, then compare the counters with the model.
  task automatic drain(string phase);
    int limit;
    limit = 0;
    while ((send_q.size() != 0 || tvalid || root_q.size() != 0
            || chal_q.size() != 0 || bind_q.size() != 0 || write_q.size() != 0 || done_q.size() != 0)
           && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    wait_cycles(8);
    if (limit >= 20000) begin
      fail($sformatf("%s: did not drain", phase));
    end
    if (malformed_count != 32'(model_malformed)) begin
      fail($sformatf("%s: malformed count %0d, expected %0d", phase, malformed_count, model_malformed));
    end
    $display("%s: cycle %0d, verdicts %0d, malformed %0d", phase, cycle, verdicts, malformed_count);
  endtask

  task automatic wait_releases();
    int limit;
    limit = 0;
    while (bound_q.size() != 0 && limit < 5000) begin
      @(negedge clk);
      limit++;
    end
    wait_cycles(2);
    if (ring_count != 9'(unbound_q.size())) begin
      fail($sformatf("ring count %0d, expected %0d", ring_count, unbound_q.size()));
    end
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic one_query(int proof, int bad_beat);
    send_descriptor(proof, $urandom);
    send_openings(OPENINGS_BEATS, bad_beat);
  endtask

  // SEQUENCE
  initial begin
    int proof;
    int start;
    int tready_low;
    int tready_rise;

    errors        = 0;
    cycle         = 0;
    verdicts      = 0;
    gap_percent   = 0;
    ready_percent = 100;
    release_delay = 10;
    hold_releases = 1'b0;
    rst_n         = 1'b0;
    tvalid        = 1'b0;
    tdata         = '0;
    tlast         = 1'b0;
    accepted      = 1'b0;
    ingest_enable = 1'b1;
    counter_clear = 1'b0;
    slot_release  = 4'd0;
    verdict_sent  = 1'b0;
    proof_busy    = 16'd0;
    model_reset();

    // The design's assertions start once the reset has reached the logic,
    // because a random power-on state is not checked.
    $assertoff;
    wait_cycles(4);
    $asserton;
    wait_cycles(16);
    rst_n = 1'b1;

    // Ready after reset
    tready_rise = 0;
    while (!tready && tready_rise < 20) begin
      @(negedge clk);
      tready_rise++;
    end
    if (tready_rise > 8) begin
      fail($sformatf("tready rose %0d cycles after reset", tready_rise));
    end
    if (!discarding) begin
      fail("not discarding after reset");
    end

    // Every record kind, well formed
    send_null();
    for (int layer = 0; layer < 15; layer++) begin
      send_root(5, layer);
      send_challenge(5, layer);
    end
    send_challenge(5, 15);
    one_query(5, -1);
    one_query(5, -1);
    drain("well formed");
    if (discarding) begin
      fail("still discarding after the first tlast");
    end
    wait_releases();

    // Malformed records of each sort
    send(header(7, 1, 1, 0), 1'b1);
    send(header(15, 1, 1, 0), 1'b0);
    send(payload_beat(), 1'b0);
    send(payload_beat(), 1'b1);
    send(header(KIND_NULL, 0, 0, 0), 1'b0);
    send(payload_beat(), 1'b1);
    send(header(KIND_ROOT, 2, 3, 0), 1'b1);
    send(header(KIND_ROOT, 2, 3, 0), 1'b0);
    send(payload_beat(), 1'b0);
    send(payload_beat(), 1'b1);
    for (int word = 0; word < 8; word++) begin
      logic [255:0] value;
      value = payload_beat();
      value[32*word +: 32] = bad_element(word);
      send(header(KIND_ROOT, 2, word, 0), 1'b0);
      send(value, 1'b1);
    end
    for (int word = 0; word < 8; word++) begin
      logic [255:0] value;
      value = payload_beat();
      value[32*word +: 32] = bad_element(word + 1);
      send(header(KIND_CHALLENGE, 2, word, 0), 1'b0);
      send(value, 1'b1);
    end
    begin
      logic [255:0] value;
      value = payload_beat();
      value[31:0]   = P - 1;
      value[63:32]  = 32'h7e000000;
      value[95:64]  = 32'h00ffffff;
      value[127:96] = 32'h7effffff;
      send(header(KIND_ROOT, 2, 9, 0), 1'b0);
      send(value, 1'b1);
    end
    send(header(KIND_CHALLENGE, 2, 3, 0), 1'b1);
    send(header(KIND_CHALLENGE, 2, 3, 0), 1'b0);
    send(payload_beat(), 1'b0);
    send(payload_beat(), 1'b1);
    send(header(KIND_DESCRIPTOR, 2, 0, 1), 1'b0);
    send(payload_beat(), 1'b1);
    send_openings(OPENINGS_BEATS, -1);
    one_query(6, -1);
    send_descriptor(6, 'h12345);
    send_openings(1, -1);
    send_descriptor(6, 'h23456);
    send_openings(100, -1);
    send_descriptor(6, 'h34567);
    send_openings(OPENINGS_BEATS + 3, -1);
    send_descriptor(6, 'h45678);
    send_openings(OPENINGS_BEATS, 0);
    send_descriptor(6, 'h56789);
    send_openings(OPENINGS_BEATS, 120);
    send_descriptor(6, 'h6789a);
    send_openings(OPENINGS_BEATS, 194);
    send_descriptor(6, 'h789ab);
    send_openings(OPENINGS_BEATS + 2, 30);
    send_descriptor(6, 'h89abc);
    send_openings(2, -1);
    one_query(6, -1);
    drain("malformed");
    wait_releases();

    // Counter clear
    @(negedge clk);
    counter_clear = 1'b1;
    @(negedge clk);
    counter_clear = 1'b0;
    model_malformed = 0;
    wait_cycles(2);
    if (malformed_count != 32'd0) begin
      fail("counter clear did not clear");
    end

    // Backpressure with toggling valid and ready
    gap_percent   = 40;
    ready_percent = 35;
    release_delay = 3;
    for (int query = 0; query < 6; query++) begin
      proof = $urandom_range(0, 15);
      send_root(proof, $urandom_range(0, 14));
      send_challenge(proof, $urandom_range(0, 15));
      one_query(proof, ($urandom_range(0, 3) == 0) ? $urandom_range(0, 194) : -1);
      send_null();
      if ($urandom_range(0, 2) == 0) begin
        send(header($urandom_range(5, 15), 0, 0, 0), 1'b1);
      end
    end
    drain("backpressure");
    wait_releases();
    gap_percent   = 0;
    ready_percent = 100;

    // Root and challenge wait while their proof is in flight
    hold_releases = 1'b1;
    one_query(9, -1);
    send_root(9, 4);
    send_challenge(9, 4);
    send_root(3, 4);
    start = cycle;
    while (load_done_valid !== 1'b1 && (cycle - start) < 2000) begin
      @(negedge clk);
    end
    tready_low = 0;
    for (int count = 0; count < 60; count++) begin
      @(negedge clk);
      if (root_wr_valid || chal_wr_valid) begin
        fail("root or challenge written while its proof is in flight");
      end
      if (!tready) begin
        tready_low++;
      end
    end
    if (tready_low < 55) begin
      fail("stream not held while a root waits");
    end
    hold_releases = 1'b0;
    drain("proof busy");
    wait_releases();
    hold_releases = 1'b1;
    send_descriptor(11, 1);
    send_openings(1, -1);
    send_root(11, 0);
    send_challenge(11, 0);
    wait_cycles(100);
    hold_releases = 1'b0;
    drain("proof busy after a short record");
    wait_releases();

    // Slot allocation with all four slots busy
    hold_releases = 1'b1;
    release_delay = 0;
    for (int query = 0; query < 5; query++) begin
      one_query(query, -1);
    end
    wait_cycles(2500);
    if (bound_q.size() != 4) begin
      fail($sformatf("%0d slots bound, expected 4", bound_q.size()));
    end
    if (tready) begin
      fail("fifth OPENINGS header not held");
    end
    hold_releases = 1'b0;
    drain("slots full");
    wait_releases();

    // Stream held while ingest is disabled
    for (int query = 0; query < 2; query++) begin
      one_query(query, -1);
    end
    wait_cycles(50);
    @(negedge clk);
    ingest_enable = 1'b0;
    wait_cycles(40);
    ingest_enable = 1'b1;
    drain("disable");
    wait_releases();

    // Ring pointers wrap and the ring holds 256 descriptors
    release_delay = 0;
    for (int query = 0; query < 300; query++) begin
      send_descriptor($urandom_range(0, 15), query);
      send_openings(1, -1);
    end
    drain("ring wrap");
    wait_releases();
    for (int query = 0; query < 258; query++) begin
      send_descriptor(query % 16, query);
    end
    wait_cycles(400);
    if (ring_count != 9'd256) begin
      fail($sformatf("ring count %0d with a full ring", ring_count));
    end
    if (tready || send_q.size() != 0) begin
      fail("descriptor into a full ring not held");
    end

    // Core reset with the stream held, then in mid-record
    core_reset(16);
    wait_cycles(8);
    if (ring_count != 9'd0) begin
      fail("ring not empty after reset");
    end
    send_null();
    one_query(4, -1);
    drain("after reset");
    wait_releases();
    gap_percent = 20;
    for (int trial = 0; trial < 4; trial++) begin
      send_descriptor(7, trial);
      send_openings(OPENINGS_BEATS, -1);
      send_null();
      send_descriptor(7, 100 + trial);
      send_openings(OPENINGS_BEATS, -1);
      wait_cycles($urandom_range(5, 300));
      core_reset(16);
      drain("mid-record reset");
      wait_releases();
    end

    // Reset with a header offered and not yet taken
    hold_releases = 1'b1;
    for (int query = 0; query < 5; query++) begin
      one_query(query, -1);
    end
    wait_cycles(2000);
    core_reset(16);
    hold_releases = 1'b0;
    send_null();
    one_query(1, -1);
    drain("held header reset");
    wait_releases();

    finish_bench_fatal(verdicts > 300);
  end

  always @(posedge clk) begin
    accepted <= tvalid && tready;
  end

  initial begin
    #2000000;
    stop_bench_fatal("time-out");
  end

endmodule
