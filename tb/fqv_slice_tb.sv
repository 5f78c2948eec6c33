`timescale 1ns / 1ps

module fqv_slice_tb #(
  parameter int LANES = 2                  // for runs of the slice built at three or four lanes
);

  // STREAM AND REGISTER CONSTANTS
  localparam logic [31:0] PRIME = 32'h7f00_0001;
  localparam int KIND_NULL = 0;
  localparam int KIND_ROOT = 1;
  localparam int KIND_CHALLENGE = 2;
  localparam int KIND_DESCRIPTOR = 3;
  localparam int KIND_OPENINGS = 4;
  localparam int OPENINGS_BEATS = 196;
  localparam int SLOTS = 4;
  localparam int DESCRIPTORS_AHEAD = 252;
  localparam int RING_ENTRIES = 256;
  localparam int FINAL_LAYER = 15;

  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_VERDICT_COUNT = 12'h00c;
  localparam logic [11:0] ADDR_ACCEPT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h014;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h018;

  localparam logic [31:0] STATUS_DISCARDING = 32'h0000_2000;
  localparam logic [31:0] STATUS_STOPPED = 32'h0000_8000;
  localparam logic [31:0] CONTROL_INGEST_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_STOP_ON_REJECT = 32'h2;
  localparam logic [31:0] ODD_LAYER_ROOTS = 32'h0000_2aaa;

  localparam int COUNT_VERDICT = 0;
  localparam int COUNT_ACCEPT = 1;
  localparam int COUNT_MALFORMED = 2;

  // LIMITS OF THE SPECIFICATION
  localparam int LATENCY_LANE_LIMIT = 264_000;  // four query times at the goal, divided by LANES
  localparam int QUERY_LANE_LIMIT = 66_000;
  localparam int WORKLOAD_CYCLES_TWO_LANES = 29_318;   // the plan's figure for the workload at two lanes
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_PCLK_CYCLES = 3;
  localparam int TREADY_RISE_CYCLES = 8;
  localparam int RESET_CROSSING_PCLK = 4;
  localparam int WAITING_BEATS = 2;        // header and one more beat may enter the ingest buffer
  localparam int STOP_LAST_BEAT = 1;       // a beat may still be taken at the edge after the rejected verdict
  localparam int STOP_TREADY_LOW = 2;      // s_axis_tready is low from the second sample after that verdict

  int lanes = 0;                           // LANES as CAPABILITY reports it

  // The reset synchronizer has three stages and clears s_axis_tready from the
  // second, so tready is low by the fourth sample after rst_n falls and the
  // verdict register by the fifth.
  localparam int TREADY_FALL_SAMPLES = 4;
  localparam int VALID_FALL_SAMPLES = 5;

  // BENCH LIMITS
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_VERDICTS = 512;
  localparam int APB_TIMEOUT = 200;        // pclk cycles
  localparam int STALL_LIMIT = 250_000;    // clk cycles with work pending and no beat or verdict
  localparam int COUNTER_LAG = 64;         // clk cycles from a record's last beat to its count
  localparam int LONG_QUERIES = 260;       // a batch of more than DESCRIPTORS_AHEAD queries
  localparam int LONG_AHEAD = 320;         // descriptors sent ahead in the batch that breaks the rule
  localparam int LONG_QUERY_CYCLES = 40_000;   // watchdog share of one query in the long runs
  localparam int HELD_CYCLES = 100_000;    // cycles that s_axis_tready must stay low behind a full ring
  localparam int STOP_HOLD_CYCLES = 1000;  // cycles that a stopped slice is watched for a beat
  localparam int VERDICT_WAIT = 2000;      // cycles for the verdict of a malformed OPENINGS record
  localparam int MEETING_TRIALS = 24;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_LATE = 2;
  localparam int READY_RANDOM = 3;

  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_PHASE_NS = 1.777;   // odd offset so that the two clocks drift against each other

  typedef struct packed {
    logic [31:0] index;
    logic last;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int serial;
    logic [3:0] proof;
    bit ended;
    longint end_cycle;
  } flight_t;

  // CLOCKS AND RESETS
  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real reset_minimum_ns;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    int period_ps;
    clk = 1'b0;
    clk_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    reset_minimum_ns = RESET_CLK_CYCLES * clk_period_ns;
    if (reset_minimum_ns < RESET_PCLK_CYCLES * PCLK_PERIOD_NS)
      reset_minimum_ns = RESET_PCLK_CYCLES * PCLK_PERIOD_NS;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // DEVICE UNDER TEST
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] verdict_data;
  wire verdict_valid;
  logic verdict_ready;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Sign-off judges the slice as built, so only the lane-count builds of
  // tools/bench.mk override its parameter.
`ifdef FQV_BENCH_LANES
  fqv_slice #(
    .LANES(LANES)
  ) dut (
`else
  fqv_slice dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .verdict_data(verdict_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int errors = 0;
  int beats_accepted = 0;
  int verdicts_seen = 0;
  int reset_events = 0;
  longint verdict_events [$];
  longint accept_events [$];
  longint malformed_events [$];
  longint core_cycle = 0;
  longint max_cycles = 3_000_000;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d time %0t: %s", core_cycle, $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic finish_run();
    $display("summary: %0d clk cycles, %0d beats, %0d verdicts", core_cycle, beats_accepted, verdicts_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // CASE FILES
  logic [259:0] case_beats [0:MAX_BEATS-1];
  logic [32:0] case_verdicts [0:MAX_VERDICTS-1];   // bit 32 marks a line that the file did not fill
  logic [32:0] case_counts [0:3];
  int case_beat_count;
  int case_verdict_count;
  int case_accept_count;
  int case_malformed_count;
  int records;
  int record_first [0:MAX_RECORDS-1];
  int record_length [0:MAX_RECORDS-1];
  int queries;
  int query_descriptor [0:MAX_VERDICTS-1];
  int query_openings [0:MAX_VERDICTS-1];

  function automatic logic [255:0] case_data(int record, int beat);
    return case_beats[record_first[record] + beat][255:0];
  endfunction

  function automatic int record_kind(int record);
    return int'(case_data(record, 0)[3:0]);
  endfunction

  function automatic logic [3:0] record_proof(int record);
    return case_data(record, 0)[7:4];
  endfunction

  function automatic logic [3:0] record_layer(int record);
    return case_data(record, 0)[11:8];
  endfunction

  function automatic int kind_length(int kind);
    case (kind)
      KIND_NULL: return 1;
      KIND_ROOT: return 2;
      KIND_CHALLENGE: return 2;
      KIND_DESCRIPTOR: return 1;
      KIND_OPENINGS: return OPENINGS_BEATS;
      default: return 0;
    endcase
  endfunction

  task automatic load_case(string name);
    int first;
    int descriptors;
    int openings;
    for (int i = 0; i < MAX_BEATS; i++)
      case_beats[i] = '1;
    for (int i = 0; i < MAX_VERDICTS; i++)
      case_verdicts[i] = 33'h1_0000_0000;
    for (int i = 0; i < 4; i++)
      case_counts[i] = 33'h1_0000_0000;
    $readmemh({"tests/cases/", name, ".counts.hex"}, case_counts);
    $readmemh({"tests/cases/", name, ".stream.hex"}, case_beats);
    $readmemh({"tests/cases/", name, ".verdicts.hex"}, case_verdicts);
    case_beat_count = int'(case_counts[0][31:0]);
    case_verdict_count = int'(case_counts[1][31:0]);
    case_accept_count = int'(case_counts[2][31:0]);
    case_malformed_count = int'(case_counts[3][31:0]);
    if (case_counts[0][32] || case_counts[1][32] || case_counts[2][32] || case_counts[3][32] || case_beat_count < 1
        || case_beat_count > MAX_BEATS || case_verdict_count > MAX_VERDICTS) begin
      fail($sformatf("case %s: counts file missing or out of range", name));
      finish_run();
    end
    for (int i = 0; i < case_beat_count; i++)
      if (case_beats[i][259:257] != 3'b000 || $isunknown(case_beats[i])) begin
        fail($sformatf("case %s: stream line %0d missing or malformed", name, i + 1));
        finish_run();
      end
    for (int i = 0; i < case_verdict_count; i++)
      if (case_verdicts[i][32] || $isunknown(case_verdicts[i])) begin
        fail($sformatf("case %s: verdict line %0d missing", name, i + 1));
        finish_run();
      end
    if (case_beat_count < MAX_BEATS && case_beats[case_beat_count][259:257] != 3'b111) begin
      fail($sformatf("case %s: the stream has more beats than its counts file says", name));
      finish_run();
    end
    if (!case_beats[case_beat_count - 1][256]) begin
      fail($sformatf("case %s: the stream does not end on tlast", name));
      finish_run();
    end

    records = 0;
    first = 0;
    for (int i = 0; i < case_beat_count; i++)
      if (case_beats[i][256] && records < MAX_RECORDS) begin
        record_first[records] = first;
        record_length[records] = i + 1 - first;
        records++;
        first = i + 1;
      end

    descriptors = 0;
    openings = 0;
    for (int r = 0; r < records; r++) begin
      if (record_kind(r) == KIND_DESCRIPTOR && record_length[r] == 1) begin
        query_descriptor[descriptors] = r;
        descriptors++;
      end
      if (record_kind(r) == KIND_OPENINGS) begin
        query_openings[openings] = r;
        openings++;
      end
    end
    queries = (descriptors < openings) ? descriptors : openings;
    $display("case %s: %0d beats, %0d records, %0d queries, %0d verdicts, %0d accepted, %0d malformed", name,
             case_beat_count, records, queries, case_verdict_count, case_accept_count, case_malformed_count);
  endtask

  // STREAM DRIVER
  beat_t stream_queue [$];
  beat_t stream_beat;
  bit stream_presented = 0;
  bit stream_taken = 0;
  bit stream_last_was_tlast = 1;
  bit stream_cut_request = 0;
  bit stream_gaps = 0;
  int stream_stall = 0;
  int pushed_beats = 0;
  longint last_taken_index = -1;

  task automatic push_beat(logic [255:0] data, logic last);
    beat_t beat;
    beat.index = pushed_beats;
    beat.last = last;
    beat.data = data;
    stream_queue.push_back(beat);
    pushed_beats++;
  endtask

  function automatic logic [255:0] header_noise(logic [255:0] data);
    logic [255:0] noisy;
    noisy = data;
    noisy[31:12] = random32()[19:0];
    noisy[63:52] = random32()[11:0];
    if (data[3:0] != 4'(KIND_DESCRIPTOR))
      noisy[51:32] = random32()[19:0];
    for (int w = 2; w < 8; w++)
      noisy[32 * w +: 32] = random32();
    return noisy;
  endfunction

  // Pushes a record of the case; the noisy form changes only bits that the
  // specification ignores (header bits and challenge words 4 to 7).
  task automatic push_record(int record, bit noisy);
    logic [255:0] data;
    for (int b = 0; b < record_length[record]; b++) begin
      data = case_data(record, b);
      if (noisy && b == 0)
        data = header_noise(data);
      if (noisy && b == 1 && record_kind(record) == KIND_CHALLENGE)
        for (int w = 4; w < 8; w++)
          data[32 * w +: 32] = random32();
      push_beat(data, b == record_length[record] - 1);
    end
  endtask

  task automatic push_null();
    push_beat(header_noise(256'h0), 1'b1);
  endtask

  function automatic bit stream_gap();
    if (!stream_gaps)
      return 0;
    if (stream_stall > 0) begin
      stream_stall--;
      return 1;
    end
    if (random_below(256) == 0) begin
      stream_stall = 10 + random_below(90);
      return 1;
    end
    return random_below(4) == 0;
  endfunction

  task automatic cut_stream();
    int last_index;
    if (stream_presented && stream_beat.last) begin
      stream_queue.delete();
    end else if (stream_presented || !stream_last_was_tlast) begin
      last_index = -1;
      for (int i = 0; i < stream_queue.size(); i++)
        if (last_index < 0 && stream_queue[i].last)
          last_index = i;
      while (stream_queue.size() > last_index + 1)
        void'(stream_queue.pop_back());
    end else begin
      stream_queue.delete();
    end
  endtask

  always @(negedge clk) begin
    if (stream_taken) begin
      stream_presented = 0;
      stream_last_was_tlast = stream_beat.last;
    end
    stream_taken = 0;
    if (stream_cut_request) begin
      cut_stream();
      stream_cut_request = 0;
    end
    if (!stream_presented && stream_queue.size() != 0 && !stream_gap()) begin
      stream_beat = stream_queue.pop_front();
      stream_presented = 1;
    end
    s_axis_tvalid = stream_presented;
    if (stream_presented) begin
      s_axis_tdata = stream_beat.data;
      s_axis_tlast = stream_beat.last;
    end else begin
      s_axis_tdata = {8{random32()}};
      s_axis_tlast = random32()[0];
    end
    scan_in = random32()[7:0];
  end

  // VERDICT READY DRIVER
  int ready_mode = READY_HIGH;
  bit ready_hold = 0;
  int ready_hold_cycles = 0;
  int ready_hold_count = 0;
  bit last_verdict_valid = 0;
  bit last_verdict_taken = 0;
  bit ready_forced_low = 0;
  longint ready_pulse_sample = -1;         // the one sample that sees verdict_ready high while it is forced low

  always @(negedge clk) begin
    if (ready_pulse_sample >= 0 && core_cycle + 1 == ready_pulse_sample)
      verdict_ready = 1'b1;
    else if (ready_hold || ready_forced_low)
      verdict_ready = 1'b0;
    else
      case (ready_mode)
        READY_TOGGLE: verdict_ready = !verdict_ready;
        READY_LATE: verdict_ready = last_verdict_valid && !last_verdict_taken;
        READY_RANDOM: verdict_ready = random_below(8) < 3;
        default: verdict_ready = 1'b1;
      endcase
  end

  // STREAM BOOKKEEPING
  bit parse_discard = 1;
  bit parse_open = 0;
  int parse_kind;
  logic [3:0] parse_proof;
  int parse_beats;
  bit parse_bad_word;
  int parse_bound_serial;
  logic [3:0] unbound_proofs [$];
  flight_t in_flight [$];
  int bound_serial = 0;
  int malformed_seen = 0;
  longint first_descriptor_cycle = -1;

  function automatic bit proof_in_flight(logic [3:0] proof);
    foreach (in_flight[i])
      if (in_flight[i].proof == proof)
        return 1;
    return 0;
  endfunction

  // A record that must wait (a ROOT or CHALLENGE of a proof with a query in
  // flight, an OPENINGS with every slot busy) may not be taken beyond its
  // first WAITING_BEATS beats until the condition clears. A one-beat ROOT or
  // CHALLENGE is dropped as malformed, so it has nothing to wait for. The
  // count goes on across a record boundary, because a two-beat record that
  // waits fills the input buffer and the next header must stay out.
  bit waiting = 0;
  bit waiting_for_slot;
  logic [3:0] waiting_proof;
  int waiting_beats;

  task automatic check_waiting();
    bit holds;
    if (!waiting)
      return;
    holds = waiting_for_slot ? in_flight.size() > SLOTS : proof_in_flight(waiting_proof);
    if (!holds) begin
      waiting = 0;
      return;
    end
    waiting_beats++;
    if (waiting_beats == WAITING_BEATS + 1) begin
      if (waiting_for_slot)
        fail($sformatf("%0d beats taken of an OPENINGS record while all four slots were busy", waiting_beats));
      else
        fail($sformatf("%0d beats taken of a record that waits for the queries of proof %0d", waiting_beats,
                       waiting_proof));
    end
  endtask

  task automatic open_record(logic [255:0] data, logic last);
    flight_t query;
    parse_open = 1;
    parse_kind = int'(data[3:0]);
    parse_proof = data[7:4];
    parse_beats = 0;
    parse_bad_word = 0;
    parse_bound_serial = -1;
    if ((parse_kind == KIND_ROOT || parse_kind == KIND_CHALLENGE) && !last && proof_in_flight(parse_proof)
        && !waiting) begin
      waiting = 1;
      waiting_for_slot = 0;
      waiting_proof = parse_proof;
      waiting_beats = 0;
    end
    if (parse_kind == KIND_OPENINGS && unbound_proofs.size() != 0) begin
      if (in_flight.size() >= SLOTS && !waiting) begin
        waiting = 1;
        waiting_for_slot = 1;
        waiting_beats = 0;
      end
      query.serial = bound_serial;
      query.proof = unbound_proofs.pop_front();
      query.ended = 0;
      query.end_cycle = 0;
      in_flight.push_back(query);
      parse_bound_serial = bound_serial;
      bound_serial++;
    end
  endtask

  task automatic check_payload(logic [255:0] data);
    int checked;
    if (parse_beats >= kind_length(parse_kind))
      return;
    checked = 0;
    if (parse_kind == KIND_ROOT || parse_kind == KIND_OPENINGS)
      checked = 8;
    if (parse_kind == KIND_CHALLENGE)
      checked = 4;
    for (int w = 0; w < checked; w++)
      if (data[32 * w +: 32] >= PRIME)
        parse_bad_word = 1;
  endtask

  task automatic close_record();
    bit malformed;
    malformed = kind_length(parse_kind) == 0 || parse_beats != kind_length(parse_kind) || parse_bad_word
                || (parse_kind == KIND_OPENINGS && parse_bound_serial < 0);
    if (malformed) begin
      malformed_events.push_back(core_cycle);
      malformed_seen++;
    end
    if (parse_kind == KIND_DESCRIPTOR && !malformed) begin
      unbound_proofs.push_back(parse_proof);
      if (first_descriptor_cycle < 0)
        first_descriptor_cycle = core_cycle;
    end
    if (parse_bound_serial >= 0)
      foreach (in_flight[i])
        if (in_flight[i].serial == parse_bound_serial) begin
          in_flight[i].ended = 1;
          in_flight[i].end_cycle = core_cycle;
        end
    parse_open = 0;
  endtask

  task automatic accept_beat(logic [255:0] data, logic last);
    beats_accepted++;
    if (parse_discard) begin
      if (last)
        parse_discard = 0;
      return;
    end
    if (!parse_open)
      open_record(data, last);
    else
      check_payload(data);
    check_waiting();
    parse_beats++;
    if (last)
      close_record();
  endtask

  // STOP ON REJECT
  // STOPPED as the bench expects it. Where a CONTROL write or an APB reset
  // leaves the outcome open, the state is unknown until a test reads it.
  localparam int STOP_CLEAR = 0;
  localparam int STOP_SET = 1;
  localparam int STOP_UNKNOWN = 2;

  bit stop_on_reject_expected = 0;
  int stop_state = STOP_CLEAR;
  longint stop_sample = -1;                // sample that took the verdict which set STOPPED
  int stop_changes = 0;
  bit control_write_open = 0;
  logic [31:0] control_write_data;
  bit stop_window_reject = 0;
  longint stop_on_reject_unsure_until = -1;

  task automatic set_stop_state(int state, longint sample);
    stop_state = state;
    stop_sample = sample;
    stop_changes++;
  endtask

  // Called in the sample that takes a verdict; the verdict leaves at the next
  // rising edge.
  task automatic stop_verdict(logic [31:0] word);
    bit armed_maybe;
    if (word[31])
      return;
    armed_maybe = stop_on_reject_expected || core_cycle <= stop_on_reject_unsure_until
                  || (control_write_open && control_write_data[1]);
    if (control_write_open && armed_maybe) begin
      stop_window_reject = 1;
      if (stop_state != STOP_UNKNOWN)
        set_stop_state(STOP_UNKNOWN, -1);
    end else if (stop_on_reject_expected && core_cycle > stop_on_reject_unsure_until) begin
      if (stop_state != STOP_SET)
        set_stop_state(STOP_SET, core_cycle);
    end else if (armed_maybe && stop_state != STOP_SET) begin
      set_stop_state(STOP_UNKNOWN, -1);
    end
  endtask

  // VERDICT BOOKKEEPING
  logic [31:0] expected_verdicts [$];
  longint last_verdict_cycle = -1;

  task automatic accept_verdict(logic [31:0] word);
    flight_t query;
    logic [31:0] expected;
    verdicts_seen++;
    stop_verdict(word);
    verdict_events.push_back(core_cycle);
    if (word[31])
      accept_events.push_back(core_cycle);
    last_verdict_cycle = core_cycle;
    if (in_flight.size() == 0) begin
      fail($sformatf("verdict %08h sent with no OPENINGS record bound", word));
    end else begin
      query = in_flight.pop_front();
      if (word[30] && !query.ended)
        fail($sformatf("verdict %08h sent before the last beat of its OPENINGS record", word));
      if (ready_mode == READY_HIGH && !ready_hold && query.ended
          && lanes > 0 && core_cycle - query.end_cycle > LATENCY_LANE_LIMIT / lanes)
        fail($sformatf("verdict %0d cycles after its OPENINGS record, limit %0d", core_cycle - query.end_cycle,
                       LATENCY_LANE_LIMIT / lanes));
    end
    if (expected_verdicts.size() == 0) begin
      fail($sformatf("verdict %08h not expected", word));
    end else begin
      expected = expected_verdicts.pop_front();
      if (word !== expected)
        fail($sformatf("verdict %0d is %08h, expected %08h", verdicts_seen, word, expected));
    end
  endtask

  // COUNTER BOUNDS
  longint clear_window_start = 0;
  longint clear_window_end = 0;

  function automatic int count_events(int which, longint after, longint upto);
    int total;
    total = 0;
    case (which)
      COUNT_VERDICT: foreach (verdict_events[i]) if (verdict_events[i] > after && verdict_events[i] <= upto) total++;
      COUNT_ACCEPT: foreach (accept_events[i]) if (accept_events[i] > after && accept_events[i] <= upto) total++;
      default: foreach (malformed_events[i]) if (malformed_events[i] > after && malformed_events[i] <= upto) total++;
    endcase
    return total;
  endfunction

  task automatic open_clear_window(longint first, longint last);
    if (first > clear_window_end)
      clear_window_start = first;
    if (last > clear_window_end)
      clear_window_end = last;
  endtask

  // OUTPUTS FROM REGISTERS
  // The outputs are taken a quarter period after each rising edge and must
  // not move before the next one, whatever the inputs do in between.
  logic [33:0] core_outputs_after_edge;
  logic [33:0] apb_outputs_after_edge;
  int core_edge_resets;
  int apb_edge_resets;

  always @(posedge clk) begin
    #(clk_high_ns / 2.0);
    core_outputs_after_edge = {s_axis_tready, verdict_valid, verdict_data};
    core_edge_resets = reset_events;
  end

  always @(posedge pclk) begin
    #(PCLK_PERIOD_NS / 4.0);
    apb_outputs_after_edge = {apb_pready, apb_pslverr, apb_prdata};
    apb_edge_resets = reset_events;
  end

  // CORE SAMPLE
  event core_sampled;
  bit core_checks_on = 0;
  int core_reset_samples = 0;
  int core_run_samples = 0;
  bit tready_rise_pending = 0;
  bit ingest_disabled = 0;
  logic [31:0] held_verdict_data;
  bit held_verdict = 0;
  longint last_progress_cycle = 0;
  longint last_beat_sample = -1;
  bit tready_watch = 0;
  longint tready_rise_sample = -1;
  bit stall_expected = 0;
  bit prev_rst_n = 0;

  task automatic sample_core();
    bit beat_taken;
    bit verdict_taken;
    core_cycle++;
    if (rst_n !== 1'b1) begin
      core_reset_samples++;
      core_run_samples = 0;
    end else begin
      core_run_samples++;
      core_reset_samples = 0;
    end
    if (rst_n !== 1'b1 && core_reset_samples >= 8)
      core_checks_on = 1;
    if (rst_n === 1'b1 && prev_rst_n !== 1'b1)
      tready_rise_pending = 1;
    prev_rst_n = rst_n;

    beat_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    verdict_taken = verdict_valid === 1'b1 && verdict_ready === 1'b1;

    if (core_checks_on) begin
      if ($isunknown(s_axis_tready) || $isunknown(verdict_valid))
        fail("s_axis_tready or verdict_valid unknown");
      if (verdict_valid === 1'b1 && $isunknown(verdict_data))
        fail("verdict_data unknown while verdict_valid is high");
      if (core_reset_samples >= TREADY_FALL_SAMPLES && s_axis_tready !== 1'b0)
        fail("s_axis_tready high during the core reset");
      if (core_reset_samples >= VALID_FALL_SAMPLES && verdict_valid !== 1'b0)
        fail("verdict_valid high during the core reset");
      if (tready_rise_pending && rst_n === 1'b1) begin
        if (s_axis_tready === 1'b1)
          tready_rise_pending = 0;
        else if (core_run_samples > TREADY_RISE_CYCLES) begin
          fail("s_axis_tready did not rise within 8 cycles after the core reset");
          tready_rise_pending = 0;
        end
      end
      if (ingest_disabled && s_axis_tready === 1'b1)
        fail("s_axis_tready high while INGEST_ENABLE is 0");
      if (stop_state == STOP_SET && core_cycle >= stop_sample + STOP_TREADY_LOW && s_axis_tready === 1'b1)
        fail($sformatf("s_axis_tready high %0d samples after the rejected verdict that set STOPPED",
                       core_cycle - stop_sample));
      if (held_verdict && rst_n === 1'b1) begin
        if (verdict_valid !== 1'b1)
          fail("verdict_valid fell before its verdict was taken");
        else if (verdict_data !== held_verdict_data)
          fail($sformatf("verdict_data changed from %08h to %08h before it was taken", held_verdict_data,
                         verdict_data));
      end
    end
    if (core_checks_on && core_edge_resets == reset_events
        && {s_axis_tready, verdict_valid, verdict_data} !== core_outputs_after_edge)
      fail("s_axis_tready or a verdict output changed between rising clk edges");
    held_verdict = verdict_valid === 1'b1 && !verdict_taken && rst_n === 1'b1;
    held_verdict_data = verdict_data;

    if (ready_hold && verdict_valid === 1'b1) begin
      ready_hold_count++;
      if (ready_hold_count >= ready_hold_cycles)
        ready_hold = 0;
    end
    last_verdict_valid = verdict_valid === 1'b1;
    last_verdict_taken = verdict_taken;

    if (verdict_taken && rst_n === 1'b1) begin
      accept_verdict(verdict_data);
      last_progress_cycle = core_cycle;
    end
    if (tready_watch && tready_rise_sample < 0 && s_axis_tready === 1'b1)
      tready_rise_sample = core_cycle;
    if (beat_taken) begin
      accept_beat(s_axis_tdata, s_axis_tlast);
      last_beat_sample = core_cycle;
      last_taken_index = stream_beat.index;
      stream_taken = 1;
      last_progress_cycle = core_cycle;
    end

    if (!stall_expected && (expected_verdicts.size() != 0 || stream_presented)
        && core_cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no beat and no verdict for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (core_cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #(clk_low_ns / 2.0);
      sample_core();
      ->core_sampled;
    end
  end

  // APB SAMPLE
  bit apb_checks_on = 0;
  int apb_reset_samples = 0;

  initial begin
    forever begin
      @(negedge pclk);
      #(PCLK_PERIOD_NS / 4.0);
      if (presetn !== 1'b1)
        apb_reset_samples++;
      if (presetn !== 1'b1 && apb_reset_samples >= 4)
        apb_checks_on = 1;
      if (apb_checks_on && presetn === 1'b1) begin
        if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
          fail("apb_pready or apb_pslverr unknown");
        if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && $isunknown(apb_prdata))
          fail("apb_prdata unknown at the end of a transfer");
        if (apb_edge_resets == reset_events && {apb_pready, apb_pslverr, apb_prdata} !== apb_outputs_after_edge)
          fail("an APB output changed between rising pclk edges");
      end
    end
  end

  // RESETS
  bit control_expected = 1;

  task automatic assert_rst_n();
    rst_n = 1'b0;
    reset_events++;
    parse_discard = 1;
    parse_open = 0;
    in_flight.delete();
    waiting = 0;
    unbound_proofs.delete();
    expected_verdicts.delete();
    ingest_disabled = 0;
    control_expected = 1;
    stop_on_reject_expected = 0;
    set_stop_state(STOP_CLEAR, -1);
    open_clear_window(core_cycle, core_cycle + 1);
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    clear_window_end = core_cycle + 1;
  endtask

  task automatic assert_presetn();
    presetn = 1'b0;
    reset_events++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    ingest_disabled = 0;
    control_expected = 1;
    // STOP_ON_REJECT returns to 0 once the reset has crossed into clk, and
    // STOPPED keeps its value.
    if (stop_on_reject_expected)
      stop_on_reject_unsure_until = core_cycle + RESET_CLK_CYCLES + longint'(reset_minimum_ns / clk_period_ns) + 8;
    stop_on_reject_expected = 0;
  endtask

  // Waits out the minimum reset length from start, ending on a falling clk edge.
  task automatic wait_reset_length(realtime start);
    repeat (RESET_CLK_CYCLES) @(negedge clk);
    while ($realtime - start < reset_minimum_ns - 0.0005)
      @(negedge clk);
  endtask

  // The sender is not reset, so with cut set the stream keeps the record on
  // the bus to its tlast and drops what follows.
  task automatic pulse_rst_n(bit cut);
    realtime start;
    @(negedge clk);
    start = $realtime;
    assert_rst_n();
    if (cut)
      stream_cut_request = 1;
    wait_reset_length(start);
    release_rst_n();
  endtask

  task automatic pulse_presetn();
    assert_presetn();
    #(reset_minimum_ns);
    presetn = 1'b1;
  endtask

  task automatic pulse_both();
    realtime start;
    @(negedge clk);
    start = $realtime;
    assert_rst_n();
    assert_presetn();
    wait_reset_length(start);
    presetn = 1'b1;
    release_rst_n();
  endtask

  task automatic wait_cut();
    while (stream_cut_request)
      @(core_sampled);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    assert_rst_n();
    fork
      begin
        repeat (10) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (48) @(negedge clk);
        release_rst_n();
      end
    join
  endtask

  // APB MASTER
  longint apb_start_cycle;
  longint apb_end_cycle;
  int apb_start_resets;
  bit apb_active = 0;
  bit apb_lock = 0;
  int clears = 0;
  logic [31:0] capability_value;
  bit capability_known = 0;

  task automatic apb_apply_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_CONTROL) begin
      if (reset_events != apb_start_resets) begin
        control_expected = 1;
      end else begin
        control_expected = data[0];
        if (!data[0])
          ingest_disabled = 1;
      end
      stop_on_reject_expected = (reset_events == apb_start_resets) && data[1];
      control_write_open = 0;
      if (stop_window_reject || (reset_events != apb_start_resets && stop_state != STOP_CLEAR))
        set_stop_state(STOP_UNKNOWN, -1);
      else
        set_stop_state(STOP_CLEAR, -1);
    end
    if (address == ADDR_COUNTER_CLEAR && data[0]) begin
      open_clear_window(apb_start_cycle, apb_end_cycle);
      clears++;
    end
  endtask

  // One APB3 transfer. With start_now the setup phase is driven at once,
  // so that it lands on the next rising pclk edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit start_now, output logic [31:0] read_data, output bit error,
                              output bit ended);
    int waited;
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1;
    read_data = '0;
    error = 0;
    ended = 0;
    if (!start_now)
      @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_lock = 0;
      return;
    end
    if (write && address == ADDR_CONTROL && data[0])
      ingest_disabled = 0;
    if (write && address == ADDR_CONTROL) begin
      control_write_open = 1;
      control_write_data = data;
      stop_window_reject = 0;
      if (stop_state == STOP_SET)
        set_stop_state(STOP_UNKNOWN, -1);
    end
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_active = 1;
    apb_start_cycle = core_cycle;
    apb_start_resets = reset_events;
    @(posedge pclk);
    @(negedge pclk);
    if (presetn === 1'b1) begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        #(PCLK_PERIOD_NS / 4.0);
        if (presetn !== 1'b1)
          break;
        if (apb_pready === 1'b1) begin
          ended = 1;
          read_data = apb_prdata;
          error = apb_pslverr === 1'b1;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %03h did not end within %0d pclk cycles", write ? "write" : "read", address,
                         APB_TIMEOUT));
          break;
        end
        @(negedge pclk);
      end
    end
    apb_end_cycle = core_cycle;
    if (ended)
      @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_active = 0;
    if (ended && error && !write && read_data !== 32'h0)
      fail($sformatf("read of %03h ended with pslverr and returned %08h", address, read_data));
    if (ended && !error && write)
      apb_apply_write(address, data);
    if (write && address == ADDR_CONTROL && control_write_open) begin
      control_write_open = 0;
      if (stop_window_reject)
        set_stop_state(STOP_UNKNOWN, -1);
    end
    if (ended && write && address == ADDR_COUNTER_CLEAR && data[0] && reset_events != apb_start_resets)
      open_clear_window(apb_start_cycle, apb_end_cycle);
    apb_lock = 0;
  endtask

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= ADDR_COUNTER_CLEAR;
  endfunction

  function automatic bit writable(logic [11:0] address);
    return address == ADDR_CONTROL || address == ADDR_COUNTER_CLEAR;
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit ended;
    apb_transfer(1, address, data, 0, read_data, error, ended);
    if (ended && error)
      fail($sformatf("write of %08h to %03h ended with pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit ended;
    apb_transfer(0, address, 0, 0, data, error, ended);
    if (ended && error)
      fail($sformatf("read of %03h ended with pslverr", address));
  endtask

  task automatic apb_read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit ended;
    apb_transfer(write, address, data, 0, read_data, error, ended);
    if (ended && !error)
      fail($sformatf("%s of %03h ended without pslverr", write ? "write" : "read", address));
  endtask

  task automatic read_capability();
    logic [31:0] data;
    apb_read(ADDR_CAPABILITY, data);
    if (data[31:13] != 0)
      fail($sformatf("CAPABILITY %08h has unused bits set", data));
    if (data[7:4] != 4'd8)
      fail($sformatf("CAPABILITY lane latency %0d, expected 8", data[7:4]));
    if (data[3:0] < 2 || data[3:0] > 4)
      fail($sformatf("CAPABILITY LANES %0d outside 2 to 4", data[3:0]));
    if (data[3:0] != 4'(LANES))
      fail($sformatf("CAPABILITY LANES %0d, the slice was built with %0d", data[3:0], LANES));
    if (data[12:8] != ((data[3:0] == 4) ? 5'd12 : 5'd8))
      fail($sformatf("CAPABILITY CONTEXTS %0d does not follow LANES %0d", data[12:8], data[3:0]));
    if (capability_known && data !== capability_value)
      fail($sformatf("CAPABILITY changed from %08h to %08h", capability_value, data));
    capability_value = data;
    capability_known = 1;
    lanes = int'(data[3:0]);
  endtask

  function automatic logic [11:0] counter_address(int which);
    case (which)
      COUNT_VERDICT: return ADDR_VERDICT_COUNT;
      COUNT_ACCEPT: return ADDR_ACCEPT_COUNT;
      default: return ADDR_MALFORMED_COUNT;
    endcase
  endfunction

  // A counter read must lie between what was certainly counted when the
  // transfer started and what may have been counted when it ended.
  task automatic check_counter_value(int which, logic [31:0] data);
    int low;
    int high;
    longint lag;
    lag = (which == COUNT_MALFORMED) ? COUNTER_LAG : 0;
    low = count_events(which, clear_window_end, apb_start_cycle - lag);
    high = count_events(which, clear_window_start - 1, apb_end_cycle);
    if (which == COUNT_MALFORMED && parse_open)
      high++;
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("counter %03h read %0d, expected %0d to %0d", counter_address(which), data, low, high));
  endtask

  task automatic read_counter(int which);
    logic [31:0] data;
    bit error;
    bit ended;
    apb_transfer(0, counter_address(which), 0, 0, data, error, ended);
    if (!ended || reset_events != apb_start_resets)
      return;
    if (error)
      fail($sformatf("read of counter %03h ended with pslverr", counter_address(which)));
    else
      check_counter_value(which, data);
  endtask

  task automatic check_counters(int verdicts, int accepts, int malformed);
    apb_read_expect(ADDR_VERDICT_COUNT, verdicts, "VERDICT_COUNT");
    apb_read_expect(ADDR_ACCEPT_COUNT, accepts, "ACCEPT_COUNT");
    apb_read_expect(ADDR_MALFORMED_COUNT, malformed, "MALFORMED_COUNT");
  endtask

  function automatic logic [31:0] control_value();
    return {30'd0, stop_on_reject_expected, control_expected};
  endfunction

  // A STATUS read whose bit 15 is checked where STOPPED stayed known for the
  // whole transfer.
  task automatic read_status_stopped(output logic [31:0] data);
    int changes;
    int state;
    changes = stop_changes;
    state = stop_state;
    apb_read(ADDR_STATUS, data);
    if (data[31:16] != 0)
      fail($sformatf("STATUS %08h has unused bits set", data));
    if (changes == stop_changes && state != STOP_UNKNOWN && data[15] != (state == STOP_SET))
      fail($sformatf("STATUS %08h, STOPPED expected %0d", data, state == STOP_SET));
  endtask

  // Bench-side APB traffic: with full set, it also clears the counters and
  // disables ingest for short spells.
  bit traffic_stop = 0;
  int traffic_accesses = 0;

  task automatic random_traffic(bit full);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit ended;
    int choice;
    while (!traffic_stop) begin
      repeat (random_below(16)) @(negedge pclk);
      if (traffic_stop)
        break;
      choice = random_below(full ? 16 : 13);
      traffic_accesses++;
      case (choice)
        0: read_capability();
        1: apb_read_expect(ADDR_CONTROL, control_value(), "CONTROL");
        2: read_status_stopped(read_data);
        3: read_counter(COUNT_VERDICT);
        4: read_counter(COUNT_ACCEPT);
        5: read_counter(COUNT_MALFORMED);
        6: begin
          case (random_below(5))
            0: address = ADDR_CAPABILITY;
            1: address = ADDR_STATUS;
            2: address = ADDR_VERDICT_COUNT;
            3: address = ADDR_ACCEPT_COUNT;
            default: address = ADDR_MALFORMED_COUNT;
          endcase
          apb_expect_error(1, address, random32());
        end
        7, 8: begin
          address = random32()[11:0];
          if (mapped(address))
            address = address | 12'h020;
          apb_expect_error(random32()[0], address, random32());
        end
        9: apb_write(ADDR_COUNTER_CLEAR, random32() & ~32'h1);
        10: apb_read_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
        11: apb_write(ADDR_CONTROL, (random32() & ~CONTROL_STOP_ON_REJECT) | 32'h1);
        12: begin
          apb_transfer(0, {random32()[11:2], 2'b00} | 12'h020, 0, 0, read_data, error, ended);
          if (ended && !error)
            fail("read of an unmapped offset ended without pslverr");
        end
        13: apb_write(ADDR_COUNTER_CLEAR, random32() | 32'h1);
        default: begin
          apb_write(ADDR_CONTROL, random32() & ~32'h3);
          repeat (random_below(60)) @(negedge pclk);
          apb_write(ADDR_CONTROL, (random32() & ~CONTROL_STOP_ON_REJECT) | 32'h1);
        end
      endcase
    end
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic wait_stream_idle();
    do
      @(core_sampled);
    while (stream_queue.size() != 0 || (stream_presented && !stream_taken));
  endtask

  task automatic wait_taken(longint index);
    while (last_taken_index < index)
      @(core_sampled);
  endtask

  task automatic wait_presented(longint index);
    while (!(stream_presented && stream_beat.index == index && !stream_taken))
      @(core_sampled);
  endtask

  task automatic wait_verdicts();
    while (expected_verdicts.size() != 0)
      @(core_sampled);
  endtask

  // Lets the slice settle and checks that no verdict is left over.
  task automatic drain();
    wait_cycles(600);
    if (in_flight.size() != 0)
      fail($sformatf("%0d bound queries gave no verdict", in_flight.size()));
    if (verdict_valid !== 1'b0)
      fail("verdict_valid high with no verdict expected");
  endtask

  task automatic status_expect(logic [31:0] expected, string what);
    apb_read_expect(ADDR_STATUS, expected, {"STATUS ", what});
  endtask

  // QUERY RECORDS
  task automatic push_setup(bit noisy);
    for (int r = 0; r < records; r++)
      if (record_kind(r) != KIND_DESCRIPTOR && record_kind(r) != KIND_OPENINGS)
        push_record(r, noisy);
  endtask

  task automatic push_descriptor(int query, bit noisy);
    push_record(query_descriptor[query], noisy);
    expected_verdicts.push_back(case_verdicts[query][31:0]);
  endtask

  task automatic push_query(int query, bit noisy);
    push_descriptor(query, noisy);
    push_record(query_openings[query], noisy);
  endtask

  function automatic int find_record(int kind, logic [3:0] proof, logic [3:0] layer);
    for (int r = 0; r < records; r++)
      if (record_kind(r) == kind && record_proof(r) == proof && record_layer(r) == layer && record_length[r] == 2)
        return r;
    return -1;
  endfunction

  function automatic logic [31:0] other_element(logic [31:0] word);
    return (word == 0) ? 32'h1 : word - 1;
  endfunction

  task automatic require_queries(int count);
    if (queries < count) begin
      fail($sformatf("case has %0d queries, the test needs %0d", queries, count));
      finish_run();
    end
  endtask

  task automatic print_figures(bit workload);
    longint query_cycles;
    int expected;
    if (first_descriptor_cycle < 0 || verdicts_seen == 0) begin
      fail("no descriptor or no verdict for the figures");
      return;
    end
    query_cycles = (last_verdict_cycle - first_descriptor_cycle) / verdicts_seen;
    $display("FIGURE query_cycles %0d", query_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (query_cycles * lanes > QUERY_LANE_LIMIT)
      fail($sformatf("%0d cycles per query at %0d lanes is over %0d / LANES", query_cycles, lanes,
                     QUERY_LANE_LIMIT));
    if (!workload)
      return;

    // The plan gives the workload's figure at two lanes. A change of the
    // engine's schedule that keeps every verdict right still moves it, so it
    // is compared exactly; +query_cycles=N sets another figure, 0 none.
    expected = (lanes == 2) ? WORKLOAD_CYCLES_TWO_LANES : 0;
    void'($value$plusargs("query_cycles=%d", expected));
    if (expected == 0)
      $display("no workload figure given for %0d lanes, query_cycles not compared", lanes);
    else if (query_cycles != expected)
      fail($sformatf("%0d cycles per query, the figure for %0d lanes is %0d", query_cycles, lanes, expected));
  endtask

  // TESTS

  // The case as it stands, verdicts and counters checked at the end.
  task automatic test_case(string name, bit noisy, int traffic);
    load_case(name);
    initial_reset();
    read_capability();
    for (int r = 0; r < records; r++)
      push_record(r, noisy);
    for (int v = 0; v < case_verdict_count; v++)
      expected_verdicts.push_back(case_verdicts[v][31:0]);
    if (traffic >= 0) begin
      traffic_stop = 0;
      fork
        random_traffic(traffic != 0);
      join_none
    end
    wait_stream_idle();
    wait_verdicts();
    traffic_stop = 1;
    while (apb_lock)
      @(negedge pclk);
    drain();
    if (control_expected != 1)
      apb_write(ADDR_CONTROL, 32'h1);
    if (malformed_seen != case_malformed_count)
      fail($sformatf("the bench counted %0d malformed records, the case file %0d", malformed_seen,
                     case_malformed_count));
    if (beats_accepted != case_beat_count)
      fail($sformatf("%0d beats accepted, the case has %0d", beats_accepted, case_beat_count));
    read_counter(COUNT_VERDICT);
    read_counter(COUNT_ACCEPT);
    read_counter(COUNT_MALFORMED);
    if (clears == 0)
      check_counters(case_verdict_count, case_accept_count, case_malformed_count);
    status_expect(32'h0, "at the end");
    if (traffic >= 0)
      $display("APB accesses by the bench: %0d", traffic_accesses);
  endtask

  // The workload back to back with verdict_ready high.
  task automatic test_workload();
    test_case("workload", 0, 0);
    print_figures(1);
  endtask

  // Small or mixed case under verdict backpressure. The ready line is held
  // low at first so that later verdicts queue up behind the first one.
  task automatic test_backpressure(string name);
    ready_hold_cycles = 3000;
    void'($value$plusargs("hold=%d", ready_hold_cycles));
    ready_hold = ready_hold_cycles > 0;
    test_case(name, stream_gaps, stream_gaps ? 1 : -1);
  endtask

  // Registers, pslverr rules, ingest enable, STATUS, counters and malformed
  // records made by the bench.
  task automatic test_apb();
    logic [11:0] unmapped [0:11];
    logic [11:0] misaligned [0:12];
    logic [255:0] data;
    logic [3:0] proof;
    int root_record;
    int challenge_record;
    int injected;
    int base;
    int accepts;
    logic [31:0] status;

    load_case("small");
    require_queries(2);
    initial_reset();

    // REGISTER MAP
    read_capability();
    apb_expect_error(1, ADDR_CAPABILITY, 32'h0);
    read_capability();
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after reset");
    apb_write(ADDR_CONTROL, 32'hffff_fffe);
    apb_read_expect(ADDR_CONTROL, 32'h2, "CONTROL after writing 0xfffffffe");
    apb_write(ADDR_CONTROL, 32'hffff_ffff);
    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL after writing 0xffffffff");
    apb_read_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    wait_cycles(8);
    status_expect(STATUS_DISCARDING, "after reset");
    check_counters(0, 0, 0);

    unmapped = '{12'h01c, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hffc, 12'h404,
                 12'h808, 12'h418};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00e, 12'h011, 12'h016,
                   12'h019, 12'h01a, 12'h01b};
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i], 0);
      apb_expect_error(1, unmapped[i], (unmapped[i][3:0] == 4'h8) ? 32'h1 : 32'h0);
    end
    foreach (misaligned[i]) begin
      apb_expect_error(0, misaligned[i], 0);
      apb_expect_error(1, misaligned[i], (misaligned[i][4:2] == 3'b110) ? 32'h1 : 32'h0);
    end
    apb_expect_error(1, ADDR_STATUS, 32'hffff_ffff);
    apb_expect_error(1, ADDR_VERDICT_COUNT, 32'h5);
    apb_expect_error(1, ADDR_ACCEPT_COUNT, 32'h5);
    apb_expect_error(1, ADDR_MALFORMED_COUNT, 32'h5);
    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL after the error accesses");

    // INGEST ENABLE
    apb_write(ADDR_CONTROL, 32'h0);
    push_setup(1);
    wait_cycles(300);
    if (beats_accepted != 0)
      fail("beats accepted while INGEST_ENABLE was 0");
    status_expect(STATUS_DISCARDING, "while ingest is disabled");
    apb_write(ADDR_CONTROL, 32'ha5a5_a5a5);
    base = beats_accepted;
    wait_cycles(TREADY_RISE_CYCLES + 1);
    if (beats_accepted == base)
      fail("no beat accepted within 8 cycles after INGEST_ENABLE returned to 1");
    wait_stream_idle();
    wait_cycles(COUNTER_LAG);
    status_expect(32'h0, "after the setup records");

    // MALFORMED RECORDS THAT BIND NOTHING
    proof = record_proof(query_descriptor[0]);
    root_record = find_record(KIND_ROOT, proof, 4'd3);
    challenge_record = find_record(KIND_CHALLENGE, proof, 4'd2);
    if (root_record < 0 || challenge_record < 0) begin
      fail("case small has no root of layer 3 or no challenge of layer 2");
      finish_run();
    end
    injected = 0;

    data = case_data(root_record, 1);
    data[31:0] = other_element(data[31:0]);
    push_beat(case_data(root_record, 0), 0);
    push_beat(data, 0);
    push_beat(data, 1);
    injected++;

    push_beat(case_data(root_record, 0), 1);
    injected++;

    data = case_data(root_record, 1);
    data[31:0] = other_element(data[31:0]);
    data[191:160] = PRIME;
    push_beat(case_data(root_record, 0), 0);
    push_beat(data, 1);
    injected++;

    data = case_data(challenge_record, 1);
    data[31:0] = 32'hffff_ffff;
    data[63:32] = other_element(data[63:32]);
    push_beat(case_data(challenge_record, 0), 0);
    push_beat(data, 1);
    injected++;

    for (int kind = 5; kind < 16; kind++) begin
      data = case_data(root_record, 0);
      data[3:0] = 4'(kind);
      push_beat(data, kind == 15);
      if (kind != 15) begin
        push_beat(case_data(root_record, 1), 0);
        push_beat(case_data(root_record, 1), 1);
      end
      injected++;
    end

    push_beat(case_data(query_descriptor[0], 0), 0);
    push_beat(case_data(query_descriptor[0], 0), 1);
    injected++;

    push_beat(256'h0, 0);
    push_beat(256'h0, 0);
    push_beat(256'h0, 1);
    injected++;

    push_beat(case_data(query_openings[0], 0), 0);
    push_beat(case_data(query_openings[0], 1), 0);
    push_beat(case_data(query_openings[0], 2), 1);
    injected++;

    push_beat(case_data(query_openings[0], 0), 1);
    injected++;

    push_record(query_openings[0], 0);
    injected++;

    // Well-formed rewrites with the stored values and noise in ignored bits.
    data = case_data(challenge_record, 1);
    data[255:128] = {4{32'hffff_ffff}};
    push_beat(header_noise(case_data(challenge_record, 0)), 0);
    push_beat(data, 1);
    push_record(root_record, 1);
    push_null();

    wait_stream_idle();
    wait_cycles(COUNTER_LAG);
    if (malformed_seen != injected)
      fail($sformatf("the bench classified %0d records as malformed, %0d were made", malformed_seen, injected));
    check_counters(0, 0, injected);
    status_expect(32'h0, "after the malformed records");

    // DESCRIPTORS AHEAD OF THEIR OPENINGS
    push_descriptor(0, 1);
    push_descriptor(1, 1);
    wait_stream_idle();
    wait_cycles(32);
    status_expect(32'h20, "with two descriptors waiting");
    push_record(query_openings[0], 1);
    push_record(query_openings[1], 1);
    wait_stream_idle();
    wait_cycles(2000);
    if (expected_verdicts.size() == 2) begin
      apb_read(ADDR_STATUS, status);
      if (expected_verdicts.size() == 2
          && (!status[14] || status[3:0] == 0 || status[12:4] != 2 || status[31:15] != 0 || status[13]))
        fail($sformatf("STATUS %08h while two queries run", status));
    end
    traffic_stop = 0;
    fork
      random_traffic(0);
    join_none
    wait_verdicts();
    traffic_stop = 1;
    while (apb_lock)
      @(negedge pclk);
    drain();
    accepts = int'(case_verdicts[0][31]) + int'(case_verdicts[1][31]);
    check_counters(2, accepts, injected);

    // MALFORMED RECORDS THAT BIND A DESCRIPTOR
    // These run after good queries, so that they reuse slots 0 and 1.
    push_record(query_descriptor[0], 1);
    expected_verdicts.push_back(32'h0);
    for (int b = 0; b < OPENINGS_BEATS; b++) begin
      data = case_data(query_openings[0], b);
      if (b == 50)
        data[95:64] = 32'hffff_ffff;
      push_beat(data, b == OPENINGS_BEATS - 1);
    end
    injected++;

    push_record(query_descriptor[1], 1);
    expected_verdicts.push_back(32'h0);
    for (int b = 0; b < 11; b++)
      push_beat(case_data(query_openings[1], b), b == 10);
    injected++;

    push_record(query_descriptor[0], 1);
    expected_verdicts.push_back(32'h0);
    for (int b = 0; b < OPENINGS_BEATS; b++)
      push_beat(case_data(query_openings[0], b), 0);
    push_beat(case_data(query_openings[0], 1), 1);
    injected++;

    push_record(query_descriptor[1], 1);
    expected_verdicts.push_back(32'h0);
    push_beat(case_data(query_openings[1], 0), 1);
    injected++;

    wait_stream_idle();
    wait_verdicts();
    drain();
    check_counters(6, accepts, injected);

    // COUNTER CLEAR
    apb_write(ADDR_COUNTER_CLEAR, 32'h0);
    apb_write(ADDR_COUNTER_CLEAR, 32'hffff_fffe);
    apb_expect_error(1, 12'h019, 32'h1);
    apb_expect_error(1, 12'h418, 32'h1);
    apb_expect_error(1, 12'h818, 32'h1);
    apb_expect_error(1, ADDR_VERDICT_COUNT, 32'h0);
    apb_expect_error(1, ADDR_MALFORMED_COUNT, 32'h0);
    check_counters(6, accepts, injected);
    apb_write(ADDR_COUNTER_CLEAR, 32'h1);
    check_counters(0, 0, 0);
    apb_read_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a clear");
    status_expect(32'h0, "after the queries");

    // FULL DESCRIPTOR RING
    for (int d = 0; d < DESCRIPTORS_AHEAD; d++)
      push_record(query_descriptor[d % 2], 1);
    wait_stream_idle();
    wait_cycles(32);
    status_expect(DESCRIPTORS_AHEAD << 4, "with the ring full");
    pulse_rst_n(0);
    wait_cycles(TREADY_RISE_CYCLES + 2);
    repeat (RESET_CROSSING_PCLK + 1) @(negedge pclk);
    status_expect(STATUS_DISCARDING, "after the core reset");
    check_counters(0, 0, 0);
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");
    push_null();
    wait_stream_idle();
    wait_cycles(32);
    status_expect(32'h0, "after the NULL record");

    // RING FULL BEYOND THE SENDER'S LIMIT
    // This breaks the sender's rule on purpose. With all ring entries
    // waiting for openings, the next descriptor stays in the input buffer
    // and s_axis_tready stays low until a core reset.
    for (int d = 0; d < RING_ENTRIES; d++)
      push_record(query_descriptor[d % 2], 1);
    wait_stream_idle();
    wait_cycles(32);
    status_expect(RING_ENTRIES << 4, "with every ring entry used");
    base = beats_accepted;
    push_record(query_descriptor[0], 1);
    push_null();
    push_null();
    wait_cycles(32);
    for (int i = 0; i < 2000 && s_axis_tready === 1'b0; i++)
      @(core_sampled);
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready rose while the descriptor ring was full");
    if (beats_accepted - base > WAITING_BEATS)
      fail($sformatf("%0d beats taken behind a full descriptor ring", beats_accepted - base));
    status_expect(RING_ENTRIES << 4, "with a descriptor waiting for the full ring");
    pulse_rst_n(1);
    wait_cut();
    push_null();
    wait_stream_idle();
    wait_cycles(32);
    status_expect(32'h0, "after the reset that empties the full ring");
  endtask

  // ROOT and final value rewritten while a query of the proof is in flight.
  task automatic test_rewrite();
    logic [3:0] proof;
    logic [3:0] other_proof;
    logic [255:0] data;
    int root_record;
    int final_record;
    int other_start;
    int other_end;
    logic [31:0] second;

    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    proof = record_proof(query_descriptor[0]);
    other_proof = proof + 4'd1;
    root_record = find_record(KIND_ROOT, proof, 4'd5);
    final_record = find_record(KIND_CHALLENGE, proof, 4'(FINAL_LAYER));
    if (root_record < 0 || final_record < 0 || record_proof(query_descriptor[1]) != proof
        || case_verdicts[1][31:0] != 32'hffff_ffff) begin
      fail("case small must hold two accepted queries of one proof with its root of layer 5 and final value");
      finish_run();
    end

    push_setup(0);
    push_query(0, 0);

    // A root of another proof must not wait for the query.
    data = case_data(find_record(KIND_ROOT, proof, 4'd0), 0);
    data[7:4] = other_proof;
    other_start = pushed_beats;
    push_beat(data, 0);
    data = case_data(find_record(KIND_ROOT, proof, 4'd0), 1);
    data[31:0] = other_element(data[31:0]);
    push_beat(data, 1);
    other_end = pushed_beats - 1;

    data = case_data(root_record, 1);
    data[31:0] = other_element(data[31:0]);
    push_beat(case_data(root_record, 0), 0);
    push_beat(data, 1);
    data = case_data(final_record, 1);
    data[31:0] = other_element(data[31:0]);
    push_beat(case_data(final_record, 0), 0);
    push_beat(data, 1);

    second = case_verdicts[1][31:0] & ~(32'h1 << 5) & ~(32'h1 << (15 + 14)) & ~(32'h1 << 31);
    push_record(query_descriptor[1], 0);
    expected_verdicts.push_back(second);
    push_record(query_openings[1], 0);

    wait_taken(other_end);
    if (verdicts_seen != 0)
      fail("the ROOT record of another proof waited for the query in flight");
    wait_stream_idle();
    wait_verdicts();
    drain();
    check_counters(2, int'(case_verdicts[0][31]), 0);
    status_expect(32'h0, "at the end");

    // REWRITE CASE
    pulse_rst_n(0);
    rewrite_case();
  endtask

  // Query A, a new CHALLENGE of layer 4 and ROOT of layer 2 for its proof,
  // then query B. The verdicts come from the model, in which A sees the old
  // values and B the new ones.
  task automatic rewrite_case();
    logic [3:0] proof;
    int base;
    int first_rewrite;
    int last_rewrite;
    int verdicts_before;

    load_case("rewrite");
    require_queries(2);
    proof = record_proof(query_descriptor[0]);
    first_rewrite = -1;
    last_rewrite = -1;
    for (int r = query_openings[0] + 1; r < query_descriptor[1]; r++)
      if ((record_kind(r) == KIND_ROOT || record_kind(r) == KIND_CHALLENGE) && record_proof(r) == proof) begin
        if (first_rewrite < 0)
          first_rewrite = r;
        last_rewrite = r;
      end
    if (first_rewrite < 0 || first_rewrite == last_rewrite || record_proof(query_descriptor[1]) != proof) begin
      fail("case rewrite must hold two rewrites of the queried proof between its two queries");
      finish_run();
    end

    base = pushed_beats;
    verdicts_before = verdicts_seen;
    for (int r = 0; r < records; r++)
      push_record(r, 0);
    for (int v = 0; v < case_verdict_count; v++)
      expected_verdicts.push_back(case_verdicts[v][31:0]);

    // The first rewrite may sit in the input buffer, the second must wait
    // for the verdict of query A.
    wait_taken(base + record_first[last_rewrite]);
    if (verdicts_seen == verdicts_before)
      fail("the second rewrite was taken before the verdict of the query in flight");
    wait_stream_idle();
    wait_verdicts();
    drain();
    check_counters(case_verdict_count, case_accept_count, case_malformed_count);
    status_expect(32'h0, "at the end of the rewrite case");
  endtask

  // The workload with ROOT and CHALLENGE records of a proof that no query
  // uses, sent one at a time at random gaps while the queries run, so that
  // root and challenge writes land at many distances after the checks' reads
  // of those memories. A query's records are sent only when a slot is free,
  // which keeps the stream open for the writes.
  bit write_traffic_stop = 0;
  int write_traffic_records = 0;

  task automatic other_proof_writes(logic [3:0] proof, int root_record, int challenge_record);
    logic [255:0] data;
    int record;
    while (!write_traffic_stop) begin
      wait_cycles(1 + random_below(40));
      if (write_traffic_stop || stream_queue.size() != 0)
        continue;
      record = random_below(2) ? root_record : challenge_record;
      data = case_data(record, 0);
      data[7:4] = proof;
      data[11:8] = 4'(random_below((record == root_record) ? 15 : 16));
      push_beat(data, 0);
      data = case_data(record, 1);
      data[31:0] = 32'(random_below(int'(PRIME)));
      push_beat(data, 1);
      write_traffic_records++;
    end
  endtask

  task automatic test_write_traffic();
    bit used [16];
    logic [3:0] proof;
    int root_record;
    int challenge_record;

    load_case("workload");
    initial_reset();
    read_capability();
    foreach (used[p])
      used[p] = 0;
    for (int q = 0; q < queries; q++)
      used[record_proof(query_descriptor[q])] = 1;
    proof = 0;
    while (used[proof] && proof != 4'd15)
      proof++;
    root_record = -1;
    challenge_record = -1;
    for (int r = 0; r < records; r++) begin
      if (root_record < 0 && record_kind(r) == KIND_ROOT && record_length[r] == 2)
        root_record = r;
      if (challenge_record < 0 && record_kind(r) == KIND_CHALLENGE && record_length[r] == 2)
        challenge_record = r;
    end
    if (used[proof] || root_record < 0 || challenge_record < 0) begin
      fail("case workload must leave a proof unused and hold a ROOT and a CHALLENGE record");
      finish_run();
    end

    push_setup(0);
    fork
      other_proof_writes(proof, root_record, challenge_record);
    join_none
    for (int q = 0; q < queries; q++) begin
      while (q >= SLOTS + verdicts_seen)
        wait_cycles(1);
      push_query(q, 0);
    end
    wait_stream_idle();
    wait_verdicts();
    write_traffic_stop = 1;
    wait_stream_idle();
    drain();
    check_counters(case_verdict_count, case_accept_count, case_malformed_count);
    status_expect(32'h0, "at the end");
    $display("write traffic: %0d ROOT and CHALLENGE records of proof %0d", write_traffic_records, proof);
    if (write_traffic_records < 1000)
      fail($sformatf("only %0d records of proof %0d were sent", write_traffic_records, proof));
  endtask

  // rst_n in mid-record and in mid-header, presetn in mid-access with the
  // stream running, and an access in the first cycle after each reset.
  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    bit ended;
    int openings_start;
    int header_index;
    int accepts;

    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    status_expect(STATUS_DISCARDING, "after reset");
    push_null();
    wait_stream_idle();
    wait_cycles(16);
    status_expect(32'h0, "after the NULL record");

    // CORE RESET IN AN OPENINGS RECORD
    push_setup(0);
    push_descriptor(0, 0);
    openings_start = pushed_beats;
    push_record(query_openings[0], 0);
    push_query(1, 0);
    wait_taken(openings_start + 100);
    fork
      pulse_rst_n(1);
      begin
        @(posedge rst_n);
        apb_transfer(0, ADDR_VERDICT_COUNT, 0, 1, data, error, ended);
        if (ended && !error && data != 0)
          fail($sformatf("VERDICT_COUNT %0d in the first cycle after the core reset", data));
      end
    join
    wait_cut();
    push_null();

    // CORE RESET AT A HEADER
    header_index = pushed_beats;
    for (int r = 0; r < records && record_kind(r) != KIND_ROOT; r++)
      if (record_kind(r) != KIND_DESCRIPTOR && record_kind(r) != KIND_OPENINGS)
        header_index += record_length[r];
    push_setup(0);
    wait_taken(header_index - 1);
    fork
      pulse_rst_n(1);
      begin
        @(posedge rst_n);
        apb_transfer(1, ADDR_CONTROL, 32'h1, 1, data, error, ended);
      end
    join
    wait_cut();
    push_null();

    // RELOAD WITH AN APB RESET IN MID-ACCESS
    push_setup(0);
    push_query(0, 0);
    push_query(1, 0);
    wait_stream_idle();
    wait_cycles(500);
    fork
      apb_transfer(0, ADDR_VERDICT_COUNT, 0, 0, data, error, ended);
      begin
        wait (apb_active);
        repeat (2) @(negedge pclk);
        pulse_presetn();
        apb_transfer(0, ADDR_VERDICT_COUNT, 0, 1, data, error, ended);
        if (!ended || error)
          fail("access in the first pclk cycle after presetn did not end normally");
        else
          check_counter_value(COUNT_VERDICT, data);
      end
    join
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after presetn");
    wait_verdicts();
    drain();
    accepts = int'(case_verdicts[0][31]) + int'(case_verdicts[1][31]);
    check_counters(2, accepts, 0);
    status_expect(32'h0, "at the end");

    // PARTIAL RELOAD AFTER A CORE RESET
    // A core reset clears the loaded marks but not the memories. Roots of
    // the odd layers and the challenge of layer 3 are not sent again, so
    // their check bits must be 0 although the old values are still stored.
    pulse_rst_n(0);
    push_null();
    for (int r = 0; r < records; r++)
      if ((record_kind(r) == KIND_ROOT && !record_layer(r)[0])
          || (record_kind(r) == KIND_CHALLENGE && record_layer(r) != 4'd3))
        push_record(r, 0);
    push_record(query_descriptor[0], 0);
    expected_verdicts.push_back(case_verdicts[0][31:0] & ~ODD_LAYER_ROOTS & ~(32'h1 << (15 + 3)) & ~(32'h1 << 31));
    push_record(query_openings[0], 0);
    wait_stream_idle();
    wait_verdicts();
    drain();
    check_counters(1, 0, 0);
    status_expect(32'h0, "after the partial reload");
  endtask

  // One point of the sweep: a minimum-length reset at clk offset after a
  // falling pclk edge, with a core-backed transfer starting one pclk later.
  task automatic sweep_point(bit core, bit write, int offset);
    logic [31:0] data;
    bit error;
    bit ended;
    logic [31:0] check;
    bit check_error;
    bit check_ended;
    repeat (random_below(3)) apb_write(ADDR_CONTROL, 32'h1);
    @(negedge pclk);
    fork
      begin
        apb_transfer(write, write ? ADDR_CONTROL : ADDR_STATUS, 32'h0, 0, data, error, ended);
        if (core && !ended)
          fail($sformatf("transfer with rst_n at offset %0d did not end", offset));
        if (ended && !error && !write && data != 32'h0 && data != STATUS_DISCARDING)
          fail($sformatf("STATUS %08h with a reset at offset %0d", data, offset));
      end
      begin
        repeat (offset) @(negedge clk);
        if (core) begin
          pulse_rst_n(1);
          apb_transfer(0, ADDR_VERDICT_COUNT, 0, 1, check, check_error, check_ended);
          if (check_ended && !check_error && check != 0)
            fail($sformatf("VERDICT_COUNT %0d after a core reset", check));
        end else begin
          pulse_presetn();
          apb_transfer(0, ADDR_CONTROL, 0, 1, check, check_error, check_ended);
          if (!check_ended || check_error || check != 32'h1)
            fail($sformatf("CONTROL after presetn at offset %0d: ended %0d pslverr %0d data %08h", offset,
                           check_ended, check_error, check));
        end
      end
    join
    if (core) begin
      wait_cut();
      push_null();
      repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    end
    apb_read_expect(ADDR_CONTROL, 32'h1, $sformatf("CONTROL after the reset at offset %0d", offset));
    wait_cycles(TREADY_RISE_CYCLES + 1);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready low after the reset at offset %0d", offset));
    wait_stream_idle();
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    bit error;
    bit ended;
    longint length;
    realtime start;

    load_case("small");
    require_queries(1);
    initial_reset();
    read_capability();
    push_null();
    wait_stream_idle();

    // ACCESSES DURING A LONG CORE RESET
    @(negedge clk);
    assert_rst_n();
    repeat (RESET_CROSSING_PCLK + 2) @(negedge pclk);
    read_capability();
    apb_expect_error(0, ADDR_VERDICT_COUNT, 0);
    apb_expect_error(1, ADDR_CONTROL, 32'h0);
    apb_expect_error(0, ADDR_STATUS, 0);
    apb_expect_error(1, ADDR_COUNTER_CLEAR, 32'h1);
    @(negedge clk);
    release_rst_n();
    apb_transfer(0, ADDR_CONTROL, 0, 1, data, error, ended);
    if (!ended || (!error && data != 32'h1))
      fail($sformatf("CONTROL in the first cycle after rst_n: ended %0d pslverr %0d data %08h", ended, error, data));
    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the long core reset");
    push_null();
    wait_stream_idle();

    // LENGTH OF A CORE-BACKED TRANSFER
    @(negedge pclk);
    apb_transfer(0, ADDR_STATUS, 0, 0, data, error, ended);
    length = apb_end_cycle - apb_start_cycle;
    $display("a core-backed read takes %0d clk cycles", length);

    // SWEEPS
    for (int core = 1; core >= 0; core--)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < length + 12; offset++)
          sweep_point(core != 0, write != 0, offset);

    // BOTH RESETS TOGETHER
    for (int i = 0; i < 6; i++) begin
      repeat (random_below(20)) @(negedge pclk);
      fork
        if (i % 2 == 1)
          apb_transfer(random32()[0], ADDR_CONTROL, 32'h0, 0, data, error, ended);
        begin
          repeat (random_below(30)) @(negedge clk);
          pulse_both();
        end
      join
      apb_transfer(0, (i % 2 == 0) ? ADDR_CAPABILITY : ADDR_VERDICT_COUNT, 0, 1, data, error, ended);
      if (i % 2 == 0 && (!ended || error || data !== capability_value))
        fail($sformatf("CAPABILITY after both resets: ended %0d pslverr %0d data %08h", ended, error, data));
      if (i % 2 == 1 && (!ended || (!error && data != 0)))
        fail($sformatf("VERDICT_COUNT after both resets: ended %0d pslverr %0d data %08h", ended, error, data));
      push_null();
      repeat (RESET_CROSSING_PCLK) @(negedge pclk);
      apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after both resets");
      wait_stream_idle();
    end

    // RESETS IN TEST MODE
    // scan_mode takes both reset pins straight to the logic, so a verdict
    // that waits and s_axis_tready clear at the first clk edge of the reset
    // instead of the third.
    ready_hold_cycles = max_cycles;
    ready_hold = 1;
    push_setup(0);
    push_query(0, 0);
    wait_stream_idle();
    while (verdict_valid !== 1'b1)
      @(core_sampled);
    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge clk);
    start = $realtime;
    assert_rst_n();
    assert_presetn();
    @(posedge clk);
    @(core_sampled);
    if (s_axis_tready !== 1'b0 || verdict_valid !== 1'b0)
      fail($sformatf("s_axis_tready %b verdict_valid %b after the first clk edge of a reset in test mode",
                     s_axis_tready, verdict_valid));
    wait_reset_length(start);
    presetn = 1'b1;
    release_rst_n();
    ready_hold = 0;
    wait_cycles(TREADY_RISE_CYCLES + 1);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low after the reset in test mode");
    @(negedge clk);
    scan_mode = 1'b0;
    push_null();
    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the resets in test mode");
    wait_stream_idle();

    // ONE QUERY AFTERWARDS
    push_setup(0);
    push_query(0, 0);
    wait_stream_idle();
    wait_verdicts();
    drain();
    check_counters(1, int'(case_verdicts[0][31]), 0);
    status_expect(32'h0, "at the end");
  endtask

  // STOP ON REJECT
  // A descriptor and a one-beat OPENINGS record, which binds the descriptor
  // and is malformed, so that its verdict (0) is ready within a few cycles.
  task automatic push_quick_reject(int query);
    push_record(query_descriptor[query], 1);
    expected_verdicts.push_back(32'h0);
    push_beat(case_data(query_openings[query], 0), 1);
  endtask

  // NULL records whenever the bench has nothing else to send, so that every
  // cycle in which s_axis_tready is high takes a beat.
  bit filler_on = 0;

  task automatic null_filler();
    while (filler_on) begin
      if (stream_queue.size() == 0)
        push_null();
      @(core_sampled);
    end
  endtask

  task automatic start_filler();
    filler_on = 1;
    fork
      null_filler();
    join_none
  endtask

  task automatic stop_filler();
    filler_on = 0;
    @(core_sampled);
  endtask

  task automatic stopped_expect(bit stopped, string what);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if (data[31:16] != 0 || data[15] != stopped)
      fail($sformatf("STATUS %08h %s, STOPPED expected %0d", data, what, stopped));
  endtask

  task automatic wait_verdict_valid(string what);
    int waited;
    waited = 0;
    while (verdict_valid !== 1'b1 && waited < VERDICT_WAIT) begin
      @(core_sampled);
      waited++;
    end
    if (verdict_valid !== 1'b1) begin
      fail($sformatf("no verdict within %0d cycles %s", VERDICT_WAIT, what));
      finish_run();
    end
  endtask

  // Waits for the rejected verdict that sets STOPPED. With the NULL filler
  // the stream takes a beat every cycle, so the edges are checked exactly: a
  // beat is taken at the edge after the verdict, and none from the edge after
  // that. Inside an OPENINGS record ingest takes a beat every other cycle, so
  // there only the second rule is checked.
  task automatic check_stop_edges(string what, bit steady = 1, int limit = VERDICT_WAIT);
    int waited;
    longint beats;
    waited = 0;
    while (stop_state != STOP_SET && waited < limit) begin
      @(core_sampled);
      waited++;
    end
    if (stop_state != STOP_SET) begin
      fail($sformatf("no rejected verdict with STOP_ON_REJECT at 1 within %0d cycles %s", limit, what));
      finish_run();
    end
    if (steady && (s_axis_tready !== 1'b1 || last_beat_sample != stop_sample))
      fail($sformatf("the stream was not flowing in the sample of the rejected verdict %s", what));
    @(core_sampled);
    if (steady && (s_axis_tready !== 1'b1 || last_beat_sample != stop_sample + STOP_LAST_BEAT))
      fail($sformatf("no beat taken at the edge after the rejected verdict %s (s_axis_tready %b)", what,
                     s_axis_tready));
    beats = beats_accepted;
    @(core_sampled);
    if (s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready still high two edges after the rejected verdict %s", what));
    wait_cycles(STOP_HOLD_CYCLES);
    if (beats_accepted != beats)
      fail($sformatf("%0d beats taken while STOPPED was 1 %s", beats_accepted - beats, what));
  endtask

  // The stream must still flow after a verdict that does not stop it.
  task automatic check_no_stop(string what);
    longint sample;
    longint beats;
    sample = last_verdict_cycle;
    beats = beats_accepted;
    wait_cycles(STOP_TREADY_LOW + 16);
    if (beats_accepted - beats < 16 || last_beat_sample != core_cycle)
      fail($sformatf("the stream stopped after the verdict at sample %0d %s", sample, what));
  endtask

  task automatic check_flowing(string what);
    longint beats;
    beats = beats_accepted;
    wait_cycles(TREADY_RISE_CYCLES + 8);
    if (beats_accepted == beats)
      fail($sformatf("the stream did not flow again %s", what));
  endtask

  // Reset values, read-back of CONTROL[1] and STATUS[15].
  task automatic test_stop_registers();
    logic [31:0] values [0:6];
    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after reset");
    wait_cycles(8);
    status_expect(STATUS_DISCARDING, "after reset");

    values = '{32'h2, 32'h3, 32'h0, 32'hffff_fffd, 32'hffff_fffe, 32'hffff_ffff, 32'h1};
    foreach (values[i]) begin
      apb_write(ADDR_CONTROL, values[i]);
      apb_read_expect(ADDR_CONTROL, values[i] & 32'h3, $sformatf("CONTROL after writing %08h", values[i]));
    end
    apb_expect_error(1, ADDR_STATUS, STATUS_STOPPED);

    push_null();
    wait_stream_idle();
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    start_filler();
    push_quick_reject(0);
    check_stop_edges("in the register test");
    status_expect(STATUS_STOPPED, "while stopped");
    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL while stopped");
    apb_write(ADDR_CONTROL, 32'h1);
    check_flowing("after the CONTROL write");
    stopped_expect(0, "after the CONTROL write");

    pulse_rst_n(1);
    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after a core reset");
    apb_write(ADDR_CONTROL, 32'h3);
    pulse_presetn();
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after an APB reset");
    pulse_both();
    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after both resets");
    stopped_expect(0, "after both resets");
    stop_filler();
    wait_stream_idle();
    drain();
  endtask

  // A rejected verdict waits at the port while query 1 enters, and is taken
  // while NULL records stream. Query 1 must still give its verdict while the
  // slice is stopped. A second rejected verdict is then taken in the middle
  // of the OPENINGS record of query 0, which must complete with the right
  // verdict once a CONTROL write clears STOPPED.
  task automatic test_stop_edge();
    longint beats;
    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    push_null();
    push_setup(0);
    wait_stream_idle();

    ready_forced_low = 1;
    push_quick_reject(0);
    push_query(1, 0);
    wait_stream_idle();
    wait_verdict_valid("for the first malformed OPENINGS record");
    start_filler();
    wait_cycles(20);
    ready_forced_low = 0;
    check_stop_edges("in a stream of NULL records");
    stopped_expect(1, "after the rejected verdict");
    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL while stopped");

    beats = beats_accepted;
    while (verdicts_seen < 2)
      @(core_sampled);
    if (beats_accepted != beats)
      fail("beats taken while query 1 finished in the stopped slice");
    stopped_expect(1, "after the verdict of query 1");
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    check_flowing("after the first CONTROL write");
    stopped_expect(0, "after the first CONTROL write");

    ready_forced_low = 1;
    stop_filler();
    wait_stream_idle();
    push_quick_reject(1);
    wait_stream_idle();
    wait_verdict_valid("for the second malformed OPENINGS record");
    push_query(0, 0);
    wait_taken(pushed_beats - OPENINGS_BEATS + 60);
    ready_forced_low = 0;
    check_stop_edges("in the OPENINGS record of query 0", 0);
    if (last_taken_index >= pushed_beats - 1)
      fail("the OPENINGS record of query 0 ended before the stop");
    stopped_expect(1, "after the second rejected verdict");
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    check_flowing("after the second CONTROL write");
    wait_stream_idle();
    wait_verdicts();
    drain();
    stopped_expect(0, "at the end");
    check_counters(4, 2, 2);
  endtask

  // Accepted verdicts do not stop the stream.
  task automatic test_stop_accept();
    load_case("small");
    require_queries(2);
    if (case_verdicts[0][31] !== 1'b1 || case_verdicts[1][31] !== 1'b1) begin
      fail("case small must hold two accepted queries");
      finish_run();
    end
    initial_reset();
    read_capability();
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    push_null();
    push_setup(0);
    push_query(0, 0);
    push_query(1, 0);
    start_filler();
    for (int v = 1; v <= 2; v++) begin
      while (verdicts_seen < v)
        @(core_sampled);
      check_no_stop($sformatf("accepted verdict %0d", v));
    end
    stopped_expect(0, "after two accepted verdicts");
    stop_filler();
    wait_stream_idle();
    drain();
    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL at the end");
  endtask

  // With STOP_ON_REJECT at 0 a rejected verdict does not stop the stream.
  task automatic test_stop_off();
    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    push_null();
    start_filler();
    push_quick_reject(0);
    while (verdicts_seen < 1)
      @(core_sampled);
    check_no_stop("with STOP_ON_REJECT at its reset value");
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
    push_quick_reject(1);
    while (verdicts_seen < 2)
      @(core_sampled);
    check_no_stop("with STOP_ON_REJECT written 0");
    stopped_expect(0, "after two rejected verdicts");
    stop_filler();
    wait_stream_idle();
    drain();
    check_counters(2, 0, 2);
  endtask

  // Every write to CONTROL clears STOPPED, whatever its value.
  task automatic test_stop_clear();
    logic [31:0] values [0:5];
    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    push_null();
    start_filler();
    values = '{32'h3, 32'h1, 32'h2, 32'h0, 32'hffff_fffe, 32'hffff_ffff};
    foreach (values[i]) begin
      apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
      push_quick_reject(i % 2);
      check_stop_edges($sformatf("before the write of %08h", values[i]));
      stopped_expect(1, "before the clearing write");
      apb_write(ADDR_CONTROL, values[i]);
      stopped_expect(0, $sformatf("after writing %08h to CONTROL", values[i]));
      apb_read_expect(ADDR_CONTROL, values[i] & 32'h3, "CONTROL after the clearing write");
      if (values[i][0]) begin
        check_flowing($sformatf("after writing %08h to CONTROL", values[i]));
      end else begin
        wait_cycles(TREADY_RISE_CYCLES + 8);
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high with INGEST_ENABLE at 0");
        apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
        check_flowing("after INGEST_ENABLE returned to 1");
      end
    end
    stop_filler();
    wait_stream_idle();
    drain();
    check_counters(6, 0, 6);
  endtask

  // A core reset clears STOPPED and STOP_ON_REJECT, and the slice runs after it.
  task automatic test_stop_core_reset();
    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    push_null();
    start_filler();
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    push_quick_reject(0);
    check_stop_edges("before the core reset");
    pulse_rst_n(1);
    check_flowing("after the core reset");
    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");
    stopped_expect(0, "after the core reset");
    push_quick_reject(1);
    while (verdicts_seen < 2)
      @(core_sampled);
    check_no_stop("after the core reset");

    // A core reset that falls on the rejected verdict's edges
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    ready_forced_low = 1;
    push_quick_reject(0);
    wait_verdict_valid("before the second core reset");
    fork
      pulse_rst_n(1);
      begin
        @(negedge clk);
        ready_forced_low = 0;
      end
    join
    check_flowing("after the core reset at the verdict");
    stopped_expect(0, "after the core reset at the verdict");
    stop_filler();
    wait_stream_idle();
    drain();
  endtask

  // An APB reset returns STOP_ON_REJECT to 0 and leaves STOPPED as it is.
  task automatic test_stop_apb_reset();
    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    push_null();
    start_filler();
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    push_quick_reject(0);
    check_stop_edges("before the APB reset");
    pulse_presetn();
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the APB reset");
    stopped_expect(1, "after the APB reset");
    wait_cycles(STOP_HOLD_CYCLES);
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high after the APB reset with STOPPED at 1");
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
    check_flowing("after the CONTROL write that follows the APB reset");
    stopped_expect(0, "after the CONTROL write");

    // STOP_ON_REJECT is 0 after the APB reset, so a rejection does not stop.
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    pulse_presetn();
    wait_cycles(RESET_CLK_CYCLES);
    push_quick_reject(1);
    while (verdicts_seen < 2)
      @(core_sampled);
    check_no_stop("after the APB reset");
    stopped_expect(0, "after a rejection that follows the APB reset");

    // Both resets together clear STOPPED.
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    push_quick_reject(0);
    check_stop_edges("before both resets");
    pulse_both();
    check_flowing("after both resets");
    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after both resets");
    stopped_expect(0, "after both resets");
    stop_filler();
    wait_stream_idle();
    drain();
  endtask

  // A CONTROL write that turns ingest on and STOP_ON_REJECT off, and a
  // rejected verdict pulsed onto one edge. The core takes the write at edge
  // W, and s_axis_tready rises at W + 1 unless the verdict taken at W sets
  // STOPPED. Each trial that misses W shows where W fell, and the next
  // trial aims there.
  task automatic test_stop_meeting();
    longint start;
    longint guess;
    longint write_sample;
    longint pulse;
    bit met;
    load_case("small");
    require_queries(2);
    initial_reset();
    read_capability();
    push_null();
    wait_stream_idle();
    guess = 2;
    met = 0;
    for (int trial = 0; trial < MEETING_TRIALS && !met; trial++) begin
      apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
      ready_forced_low = 1;
      push_quick_reject(trial % 2);
      wait_stream_idle();
      wait_verdict_valid("in the meeting trial");
      apb_write(ADDR_CONTROL, CONTROL_STOP_ON_REJECT);
      wait_cycles(4);
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high with INGEST_ENABLE at 0");

      tready_rise_sample = -1;
      tready_watch = 1;
      fork
        apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
        begin
          wait (apb_active);
          start = apb_start_cycle;
          pulse = start + guess;
          ready_pulse_sample = pulse;
        end
      join
      wait_cycles(TREADY_RISE_CYCLES + 4);
      tready_watch = 0;
      ready_pulse_sample = -1;
      ready_forced_low = 0;
      if (last_verdict_cycle != pulse)
        fail($sformatf("the verdict was taken at sample %0d, not at the pulse %0d", last_verdict_cycle, pulse));

      if (tready_rise_sample >= 0) begin
        write_sample = tready_rise_sample - 2;
        $display("meeting trial %0d: CONTROL write at sample %0d, verdict at %0d", trial, write_sample, pulse);
        if (write_sample == pulse)
          fail("a rejected verdict at the edge of a CONTROL write did not set STOPPED");
        stopped_expect(0, "after a rejected verdict apart from the CONTROL write");
        set_stop_state(STOP_CLEAR, -1);
        guess = write_sample - start;
        if (guess < 2)
          guess = 2;
      end else begin
        $display("meeting trial %0d: verdict at sample %0d met the CONTROL write", trial, pulse);
        met = 1;
        set_stop_state(STOP_SET, pulse);
        apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the write that met the verdict");
        stopped_expect(1, "after a rejected verdict at the edge of a CONTROL write");
        wait_cycles(STOP_HOLD_CYCLES);
        apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
        stopped_expect(0, "after the next CONTROL write");
        push_null();
        check_flowing("after the next CONTROL write");
      end
    end
    if (!met)
      fail($sformatf("no trial in %0d put the rejected verdict on the edge of the CONTROL write", MEETING_TRIALS));
    wait_stream_idle();
    drain();
  endtask

  // The mixed case with STOP_ON_REJECT at 1: the first verdict rejects and
  // stops the stream, the three queries behind it still give their verdicts,
  // and the second rejection keeps STOPPED at 1.
  task automatic test_stop_mixed();
    longint beats;
    load_case("mixed");
    require_queries(4);
    if (case_verdicts[0][31] !== 1'b0 || case_verdicts[2][31] !== 1'b0) begin
      fail("case mixed must reject its first and third queries");
      finish_run();
    end
    initial_reset();
    read_capability();
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    push_null();
    push_setup(0);
    for (int q = 0; q < 4; q++)
      push_query(q, 0);
    start_filler();
    check_stop_edges("at the first rejected query", ready_mode == READY_HIGH, LATENCY_LANE_LIMIT / lanes);
    beats = beats_accepted;
    wait_verdicts();
    if (beats_accepted != beats)
      fail($sformatf("%0d beats taken while the queries behind the rejection finished", beats_accepted - beats));
    stopped_expect(1, "after all four verdicts");
    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
    check_flowing("after the CONTROL write");
    stopped_expect(0, "after the CONTROL write");
    stop_filler();
    wait_stream_idle();
    drain();
    check_counters(case_verdict_count, case_accept_count, case_malformed_count);
  endtask

  // LONG BATCHES
  // These run outside CI. The first keeps DESCRIPTORS_AHEAD descriptors ahead
  // of their OPENINGS records for the whole batch, so the ring is full with
  // the four queries in the slots, and every verdict must still come.
  task automatic test_long_limit();
    int count;
    int sent;
    int accepts;
    longint start;
    count = LONG_QUERIES;
    void'($value$plusargs("queries=%d", count));
    load_case("workload");
    require_queries(1);
    if (!$test$plusargs("max_cycles="))
      max_cycles = longint'(count) * LONG_QUERY_CYCLES;
    initial_reset();
    read_capability();
    push_setup(0);
    wait_stream_idle();
    start = core_cycle;

    sent = 0;
    while (sent < count && sent < DESCRIPTORS_AHEAD) begin
      push_descriptor(sent % queries, 0);
      sent++;
    end
    for (int q = 0; q < count; q++) begin
      push_record(query_openings[q % queries], 0);
      if (sent < count) begin
        push_descriptor(sent % queries, 0);
        sent++;
      end
    end

    wait_stream_idle();
    wait_verdicts();
    drain();
    accepts = 0;
    for (int q = 0; q < count; q++)
      accepts += int'(case_verdicts[q % queries][31]);
    check_counters(count, accepts, 0);
    status_expect(32'h0, "at the end of the batch");
    $display("long batch: %0d queries with up to %0d descriptors ahead took %0d clk cycles, %0d verdicts as expected",
             count, DESCRIPTORS_AHEAD, last_verdict_cycle - start, verdicts_seen);
    print_figures(0);
  endtask

  // The second sends LONG_AHEAD descriptors before any OPENINGS record, which
  // breaks the sender's rule. The ring fills, s_axis_tready must stay low
  // with no verdict, and a core reset must clear it.
  task automatic test_long_over();
    int count;
    int setup_beats;
    int taken;
    longint start;
    longint stalled;
    logic [31:0] status;
    count = LONG_AHEAD;
    void'($value$plusargs("ahead=%d", count));
    load_case("workload");
    require_queries(1);
    initial_reset();
    read_capability();
    push_setup(0);
    wait_stream_idle();
    setup_beats = beats_accepted;
    start = core_cycle;

    for (int d = 0; d < count; d++)
      push_descriptor(d % queries, 0);
    for (int q = 0; q < count; q++)
      push_record(query_openings[q % queries], 0);
    stall_expected = 1;
    while (core_cycle - last_progress_cycle < HELD_CYCLES)
      @(core_sampled);
    stalled = last_progress_cycle;

    taken = beats_accepted - setup_beats;
    apb_read(ADDR_STATUS, status);
    $display("long ahead: %0d descriptors sent ahead, %0d beats taken, the last at cycle %0d (%0d after the first), STATUS %08h, %0d verdicts, s_axis_tready %b for %0d cycles since",
             count, taken, stalled, stalled - start, status, verdicts_seen, s_axis_tready, core_cycle - stalled);
    if (count > RING_ENTRIES) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high behind a full descriptor ring");
      if (taken < RING_ENTRIES || taken > RING_ENTRIES + WAITING_BEATS)
        fail($sformatf("%0d descriptor beats taken, expected %0d to %0d", taken, RING_ENTRIES,
                       RING_ENTRIES + WAITING_BEATS));
      if (status[12:4] != 9'(RING_ENTRIES))
        fail($sformatf("STATUS %08h does not show a full ring", status));
      if (verdicts_seen != 0)
        fail($sformatf("%0d verdicts sent with every OPENINGS record behind the full ring", verdicts_seen));
    end else begin
      fail($sformatf("+ahead=%0d does not pass the ring's %0d entries", count, RING_ENTRIES));
    end

    pulse_rst_n(1);
    stall_expected = 0;
    wait_cut();
    push_null();
    wait_stream_idle();
    wait_cycles(32);
    status_expect(32'h0, "after the reset that empties the full ring");
  endtask

  // MAIN
  initial begin
    int seed;
    string ready_name;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    verdict_ready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    stream_gaps = $test$plusargs("gaps=1");
    ready_name = "high";
    void'($value$plusargs("ready=%s", ready_name));
    case (ready_name)
      "toggle": ready_mode = READY_TOGGLE;
      "late": ready_mode = READY_LATE;
      "random": ready_mode = READY_RANDOM;
      default: ready_mode = READY_HIGH;
    endcase
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    #0;
    $display("test %s, ready %s, gaps %0d, seed %0d, clk %0.3f ns", test_name, ready_name, stream_gaps, seed,
             clk_period_ns);

    case (test_name)
      "workload": test_workload();
      "corrupt": test_case("corrupt", stream_gaps, stream_gaps ? 1 : 0);
      "small": test_backpressure("small");
      "mixed": test_backpressure("mixed");
      "apb": test_apb();
      "rewrite": test_rewrite();
      "write_traffic": test_write_traffic();
      "reset_core": test_reset_core();
      "reset_sweep": test_reset_sweep();
      "long_limit": test_long_limit();
      "long_over": test_long_over();
      "stop_registers": test_stop_registers();
      "stop_edge": test_stop_edge();
      "stop_accept": test_stop_accept();
      "stop_off": test_stop_off();
      "stop_clear": test_stop_clear();
      "stop_core_reset": test_stop_core_reset();
      "stop_apb_reset": test_stop_apb_reset();
      "stop_meeting": test_stop_meeting();
      "stop_mixed": test_stop_mixed();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
