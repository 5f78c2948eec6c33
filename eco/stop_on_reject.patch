--- a/model/README.rst
+++ b/model/README.rst
@@ -92,6 +92,18 @@
 - A 257th descriptor ahead of its openings breaks the sender's rule and
   raises ``SenderRuleError``, since the slice would hold ``s_axis_tready`` low.
 
+The model also keeps CONTROL and STOPPED. A verdict leaves the model when
+``take_verdict`` is called, which stands for the edge at which the port takes
+it. A rejected verdict taken while STOP_ON_REJECT is 1 sets ``stopped``, and
+the next beat then raises ``NotReadyError`` until ``write_control`` clears it.
+The model has no clock, so it cannot say how many beats the slice takes
+between the end of an OPENINGS record and its verdict. It gives the same
+verdicts as without the stop, which is what the bench compares. A CONTROL
+write given to ``take_verdict`` lands at the verdict's edge: the verdict is
+judged with STOP_ON_REJECT as it was before the write, and a rejection sets
+``stopped`` although the write clears it. ``apb_reset`` returns CONTROL to its
+reset value and leaves ``stopped`` as it is.
+
 Cycle model
 -----------
 
--- a/model/stream.py
+++ b/model/stream.py
@@ -27,11 +27,18 @@
 SLOTS = 4
 DESCRIPTORS_AHEAD = RING_ENTRIES - SLOTS
 
+CONTROL_INGEST_ENABLE = 0x1
+CONTROL_STOP_ON_REJECT = 0x2
+
 
 class SenderRuleError(Exception):
     pass
 
 
+class NotReadyError(Exception):
+    pass
+
+
 # BEAT ENCODING
 
 def unpack(tdata):
@@ -151,6 +158,37 @@
         self.beats = 0
         self.record = None
         self.discarding = True  # a core reset discards through the next tlast
+        self.sent = 0  # verdicts taken at the port
+        self.ingest_enable = True
+        self.stop_on_reject = False
+        self.stopped = False
+
+    def apb_reset(self):
+        self.ingest_enable = True
+        self.stop_on_reject = False
+
+    @property
+    def ready(self):
+        return self.ingest_enable and not self.stopped
+
+    def write_control(self, value):
+        self.ingest_enable = bool(value & CONTROL_INGEST_ENABLE)
+        self.stop_on_reject = bool(value & CONTROL_STOP_ON_REJECT)
+        self.stopped = False
+
+    # Takes the next verdict at the port. control is a CONTROL write that the core takes at the same edge.
+    def take_verdict(self, control=None):
+        if self.sent >= len(self.verdicts):
+            raise IndexError("no verdict waits at the port")
+        word = self.verdicts[self.sent]
+        self.sent += 1
+        # The verdict is judged with STOP_ON_REJECT as it was before the write, and its set wins over the clear.
+        stop = self.stop_on_reject and not word >> fri.ACCEPT_BIT
+        if control is not None:
+            self.write_control(control)
+        if stop:
+            self.stopped = True
+        return word
 
     @property
     def accepted(self):
@@ -165,6 +203,8 @@
         return self
 
     def beat(self, tdata, tlast):
+        if not self.ready:
+            raise NotReadyError("beat offered while s_axis_tready is low")
         self.beats += 1
         if self.discarding:
             self.discarding = not tlast
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -445,6 +445,101 @@
             stream.parse_beat_line("0" * 64)
 
 
+class StopOnRejectTest(unittest.TestCase):
+    @classmethod
+    def setUpClass(cls):
+        cls.proof, cls.query = one_query_case()
+        cls.load = stream.null_record() + cls.proof.load_records()
+        # A descriptor and a one-beat OPENINGS record: malformed, so its verdict is 0.
+        cls.reject = stream.descriptor_record(4, cls.query.index) + stream.frame([stream.header(stream.KIND_OPENINGS)])
+
+    def armed(self):
+        model = stream.SliceModel().run(self.load)
+        model.write_control(stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
+        return model
+
+    def test_reset_values(self):
+        model = stream.SliceModel()
+        self.assertTrue(model.ingest_enable)
+        self.assertFalse(model.stop_on_reject)
+        self.assertFalse(model.stopped)
+        self.assertTrue(model.ready)
+
+    def test_rejected_verdict_stops(self):
+        model = self.armed().run(self.reject)
+        self.assertFalse(model.stopped)
+        self.assertEqual(model.take_verdict(), 0)
+        self.assertTrue(model.stopped)
+        self.assertFalse(model.ready)
+        with self.assertRaises(stream.NotReadyError):
+            model.run(stream.null_record())
+
+    def test_accepted_verdict_does_not_stop(self):
+        model = self.armed().run(gen_cases.query_records(self.query))
+        self.assertEqual(model.take_verdict(), 0xFFFFFFFF)
+        self.assertFalse(model.stopped)
+
+    def test_disabled_does_not_stop(self):
+        model = stream.SliceModel().run(self.load + self.reject)
+        self.assertEqual(model.take_verdict(), 0)
+        self.assertFalse(model.stopped)
+        model.run(stream.null_record())
+
+    def test_any_control_write_clears(self):
+        for value in (0x0, 0x1, 0x2, 0x3, 0xFFFFFFFF):
+            with self.subTest(value=value):
+                model = self.armed().run(self.reject)
+                model.take_verdict()
+                model.write_control(value)
+                self.assertFalse(model.stopped)
+                self.assertEqual(model.stop_on_reject, bool(value & 2))
+                self.assertEqual(model.ready, bool(value & 1))
+
+    def test_write_and_rejection_at_one_edge(self):
+        model = self.armed().run(self.reject)
+        self.assertEqual(model.take_verdict(control=stream.CONTROL_INGEST_ENABLE), 0)
+        self.assertTrue(model.stopped)
+        self.assertFalse(model.stop_on_reject)
+
+        # With STOP_ON_REJECT at 0 before the write, a write that sets it does not stop on this verdict.
+        model = stream.SliceModel().run(self.load + self.reject)
+        model.take_verdict(control=stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
+        self.assertFalse(model.stopped)
+        self.assertTrue(model.stop_on_reject)
+
+    def test_apb_reset_keeps_stopped(self):
+        model = self.armed().run(self.reject)
+        model.take_verdict()
+        model.apb_reset()
+        self.assertTrue(model.stopped)
+        self.assertFalse(model.stop_on_reject)
+        self.assertTrue(model.ingest_enable)
+        self.assertFalse(model.ready)
+
+    def test_core_reset_clears(self):
+        model = self.armed().run(self.reject)
+        model.take_verdict()
+        model.reset()
+        self.assertFalse(model.stopped)
+        self.assertFalse(model.stop_on_reject)
+
+    def test_stopped_run_gives_the_case_verdicts(self):
+        # Each verdict is taken as soon as its record ends, and a CONTROL write resumes the stream after a stop.
+        beats = stream.read_stream(CASE_DIR / "mixed.stream.hex")
+        model = stream.SliceModel()
+        model.write_control(stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
+        stops = 0
+        for tdata, tlast in beats:
+            if not model.ready:
+                stops += 1
+                model.write_control(stream.CONTROL_INGEST_ENABLE | stream.CONTROL_STOP_ON_REJECT)
+            model.beat(tdata, tlast)
+            while model.sent < len(model.verdicts):
+                model.take_verdict()
+        self.assertEqual(stops, 2)
+        self.assertEqual(model.verdicts, read_words(CASE_DIR / "mixed.verdicts.hex"))
+
+
 # GENERATED FILES
 
 def read_words(path):
--- a/rtl/fqv_apb_regs.sv
+++ b/rtl/fqv_apb_regs.sv
@@ -11,7 +11,7 @@
   input  logic        apb_penable,
   input  logic        apb_pwrite,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0] apb_pwdata,   // writable fields are one bit wide
+  input  logic [31:0] apb_pwdata,   // writable fields use bits 1:0
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
@@ -49,7 +49,7 @@
   logic        core_request_q;
   logic        core_write_q;
   logic [4:0]  core_address_q;
-  logic        core_wdata_q;     // no core register has a wider field
+  logic [1:0]  core_wdata_q;     // CONTROL holds the widest field
 
   // The access phase starts a transfer once. pready_q covers the cycle that
   // ends it and core_request_q the wait on the crossing.
@@ -92,7 +92,7 @@
     if (access_start && core_access) begin
       core_write_q   <= apb_pwrite;
       core_address_q <= word[4:0];
-      core_wdata_q   <= apb_pwdata[0];
+      core_wdata_q   <= apb_pwdata[1:0];
     end
   end
 
@@ -102,7 +102,7 @@
   assign core_request = core_request_q;
   assign core_write   = core_write_q;
   assign core_address = core_address_q;
-  assign core_wdata   = {31'd0, core_wdata_q};
+  assign core_wdata   = {30'd0, core_wdata_q};
 
   // CHECKS
   always_ff @(posedge pclk) begin
--- a/rtl/fqv_cdc.sv
+++ b/rtl/fqv_cdc.sv
@@ -9,13 +9,15 @@
   input  logic        core_write,
   input  logic [4:0]  core_address,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0] core_wdata,   // only bit 0 is held
+  input  logic [31:0] core_wdata,   // only bits 1:0 are held
   /* verilator lint_on UNUSEDSIGNAL */
   output logic        core_done,
   output logic [31:0] core_rdata,
   output logic        core_error,
 
   output logic        ingest_enable,
+  output logic        stop_on_reject,
+  output logic        control_write,
   output logic        counter_clear,
   input  logic [31:0] verdict_count,
   input  logic [31:0] accept_count,
@@ -138,6 +140,8 @@
   logic        request_sync;
   logic        request_event;
   logic        ingest_enable_q;
+  logic        stop_on_reject_q;
+  logic        control_load;
   logic        counter_clear_q;
   logic [31:0] read_value;
   logic [31:0] rdata_q;
@@ -150,10 +154,11 @@
   );
 
   assign request_event = (request_sync != ack_toggle_q) & ~core_blocked;
+  assign control_load  = request_event & core_write & (core_address == ADDRESS_CONTROL);
 
   always_comb begin
     case (core_address)
-      ADDRESS_CONTROL:         read_value = {31'd0, ingest_enable_q};
+      ADDRESS_CONTROL:         read_value = {30'd0, stop_on_reject_q, ingest_enable_q};
       ADDRESS_STATUS:          read_value = status;
       ADDRESS_VERDICT_COUNT:   read_value = verdict_count;
       ADDRESS_ACCEPT_COUNT:    read_value = accept_count;
@@ -189,14 +194,18 @@
 
   always_ff @(posedge clk) begin
     if (config_reset) begin
-      ingest_enable_q <= 1'b1;
-    end else if (request_event && core_write && (core_address == ADDRESS_CONTROL)) begin
-      ingest_enable_q <= core_wdata[0];
+      ingest_enable_q  <= 1'b1;
+      stop_on_reject_q <= 1'b0;
+    end else if (control_load) begin
+      ingest_enable_q  <= core_wdata[0];
+      stop_on_reject_q <= core_wdata[1];
     end
   end
 
-  assign core_rdata    = rdata_q;
-  assign ingest_enable = ingest_enable_q;
-  assign counter_clear = counter_clear_q;
+  assign core_rdata     = rdata_q;
+  assign ingest_enable  = ingest_enable_q;
+  assign stop_on_reject = stop_on_reject_q;
+  assign control_write  = control_load;
+  assign counter_clear  = counter_clear_q;
 
 endmodule
--- a/rtl/fqv_slice.sv
+++ b/rtl/fqv_slice.sv
@@ -69,6 +69,8 @@
   logic [31:0] core_rdata;
   logic        core_error;
   logic        ingest_enable;
+  logic        stop_on_reject;
+  logic        control_write;
   logic        counter_clear;
   logic [31:0] verdict_count;
   logic [31:0] accept_count;
@@ -77,6 +79,7 @@
   logic [8:0]  ring_count;
   logic        discarding;
   logic        engine_busy;
+  logic        stopped_q;
 
   fqv_apb_regs #(
     .LANES    (LANES),
@@ -115,16 +118,34 @@
     .core_rdata         (core_rdata),
     .core_error         (core_error),
     .ingest_enable      (ingest_enable),
+    .stop_on_reject     (stop_on_reject),
+    .control_write      (control_write),
     .counter_clear      (counter_clear),
     .verdict_count      (verdict_count),
     .accept_count       (accept_count),
     .malformed_count    (malformed_count),
-    .status             ({17'd0, engine_busy, discarding, ring_count, slot_busy}),
+    .status             ({16'd0, stopped_q, engine_busy, discarding, ring_count, slot_busy}),
     .core_in_reset_pclk (),
     .apb_in_reset_clk   ()
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
+  // STOP ON REJECT
+  // A rejected verdict taken at the edge of a CONTROL write still sets
+  // STOPPED, so that the write's clear never hides a rejection. The register
+  // sits beside the verdict port, and s_axis_tready follows it one edge later.
+  logic ingest_run;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stopped_q <= 1'b0;
+    end else begin
+      stopped_q <= (stopped_q & ~control_write) | (verdict_valid & verdict_ready & ~verdict_data[31] & stop_on_reject);
+    end
+  end
+
+  assign ingest_run = ingest_enable & ~stopped_q;
+
   // INGEST
   logic         root_wr_valid;
   logic         root_wr_ready;
@@ -160,7 +181,7 @@
     .s_axis_tvalid   (s_axis_tvalid),
     .s_axis_tlast    (s_axis_tlast),
     .s_axis_tready   (s_axis_tready),
-    .ingest_enable   (ingest_enable),
+    .ingest_enable   (ingest_run),
     .root_wr_valid   (root_wr_valid),
     .root_wr_ready   (root_wr_ready),
     .root_wr_proof   (root_wr_proof),
--- a/tb/fqv_slice_tb.sv
+++ b/tb/fqv_slice_tb.sv
@@ -26,6 +26,9 @@
   localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h018;
 
   localparam logic [31:0] STATUS_DISCARDING = 32'h0000_2000;
+  localparam logic [31:0] STATUS_STOPPED = 32'h0000_8000;
+  localparam logic [31:0] CONTROL_INGEST_ENABLE = 32'h1;
+  localparam logic [31:0] CONTROL_STOP_ON_REJECT = 32'h2;
   localparam logic [31:0] ODD_LAYER_ROOTS = 32'h0000_2aaa;
 
   localparam int COUNT_VERDICT = 0;
@@ -41,6 +44,8 @@
   localparam int TREADY_RISE_CYCLES = 8;
   localparam int RESET_CROSSING_PCLK = 4;
   localparam int WAITING_BEATS = 2;        // header and one more beat may enter the ingest buffer
+  localparam int STOP_LAST_BEAT = 1;       // a beat may still be taken at the edge after the rejected verdict
+  localparam int STOP_TREADY_LOW = 2;      // s_axis_tready is low from the second sample after that verdict
 
   int lanes = 0;                           // LANES as CAPABILITY reports it
 
@@ -61,6 +66,9 @@
   localparam int LONG_AHEAD = 320;         // descriptors sent ahead in the batch that breaks the rule
   localparam int LONG_QUERY_CYCLES = 40_000;   // watchdog share of one query in the long runs
   localparam int HELD_CYCLES = 100_000;    // cycles that s_axis_tready must stay low behind a full ring
+  localparam int STOP_HOLD_CYCLES = 1000;  // cycles that a stopped slice is watched for a beat
+  localparam int VERDICT_WAIT = 2000;      // cycles for the verdict of a malformed OPENINGS record
+  localparam int MEETING_TRIALS = 24;
 
   localparam int READY_HIGH = 0;
   localparam int READY_TOGGLE = 1;
@@ -447,9 +455,13 @@
   int ready_hold_count = 0;
   bit last_verdict_valid = 0;
   bit last_verdict_taken = 0;
+  bit ready_forced_low = 0;
+  longint ready_pulse_sample = -1;         // the one sample that sees verdict_ready high while it is forced low
 
   always @(negedge clk) begin
-    if (ready_hold)
+    if (ready_pulse_sample >= 0 && core_cycle + 1 == ready_pulse_sample)
+      verdict_ready = 1'b1;
+    else if (ready_hold || ready_forced_low)
       verdict_ready = 1'b0;
     else
       case (ready_mode)
@@ -595,6 +607,48 @@
       close_record();
   endtask
 
+  // STOP ON REJECT
+  // STOPPED as the bench expects it. Where a CONTROL write or an APB reset
+  // leaves the outcome open, the state is unknown until a test reads it.
+  localparam int STOP_CLEAR = 0;
+  localparam int STOP_SET = 1;
+  localparam int STOP_UNKNOWN = 2;
+
+  bit stop_on_reject_expected = 0;
+  int stop_state = STOP_CLEAR;
+  longint stop_sample = -1;                // sample that took the verdict which set STOPPED
+  int stop_changes = 0;
+  bit control_write_open = 0;
+  logic [31:0] control_write_data;
+  bit stop_window_reject = 0;
+  longint stop_on_reject_unsure_until = -1;
+
+  task automatic set_stop_state(int state, longint sample);
+    stop_state = state;
+    stop_sample = sample;
+    stop_changes++;
+  endtask
+
+  // Called in the sample that takes a verdict; the verdict leaves at the next
+  // rising edge.
+  task automatic stop_verdict(logic [31:0] word);
+    bit armed_maybe;
+    if (word[31])
+      return;
+    armed_maybe = stop_on_reject_expected || core_cycle <= stop_on_reject_unsure_until
+                  || (control_write_open && control_write_data[1]);
+    if (control_write_open && armed_maybe) begin
+      stop_window_reject = 1;
+      if (stop_state != STOP_UNKNOWN)
+        set_stop_state(STOP_UNKNOWN, -1);
+    end else if (stop_on_reject_expected && core_cycle > stop_on_reject_unsure_until) begin
+      if (stop_state != STOP_SET)
+        set_stop_state(STOP_SET, core_cycle);
+    end else if (armed_maybe && stop_state != STOP_SET) begin
+      set_stop_state(STOP_UNKNOWN, -1);
+    end
+  endtask
+
   // VERDICT BOOKKEEPING
   logic [31:0] expected_verdicts [$];
   longint last_verdict_cycle = -1;
@@ -603,6 +657,7 @@
     flight_t query;
     logic [31:0] expected;
     verdicts_seen++;
+    stop_verdict(word);
     verdict_events.push_back(core_cycle);
     if (word[31])
       accept_events.push_back(core_cycle);
@@ -679,6 +734,9 @@
   logic [31:0] held_verdict_data;
   bit held_verdict = 0;
   longint last_progress_cycle = 0;
+  longint last_beat_sample = -1;
+  bit tready_watch = 0;
+  longint tready_rise_sample = -1;
   bit stall_expected = 0;
   bit prev_rst_n = 0;
 
@@ -721,6 +779,9 @@
       end
       if (ingest_disabled && s_axis_tready === 1'b1)
         fail("s_axis_tready high while INGEST_ENABLE is 0");
+      if (stop_state == STOP_SET && core_cycle >= stop_sample + STOP_TREADY_LOW && s_axis_tready === 1'b1)
+        fail($sformatf("s_axis_tready high %0d samples after the rejected verdict that set STOPPED",
+                       core_cycle - stop_sample));
       if (held_verdict && rst_n === 1'b1) begin
         if (verdict_valid !== 1'b1)
           fail("verdict_valid fell before its verdict was taken");
@@ -747,8 +808,11 @@
       accept_verdict(verdict_data);
       last_progress_cycle = core_cycle;
     end
+    if (tready_watch && tready_rise_sample < 0 && s_axis_tready === 1'b1)
+      tready_rise_sample = core_cycle;
     if (beat_taken) begin
       accept_beat(s_axis_tdata, s_axis_tlast);
+      last_beat_sample = core_cycle;
       last_taken_index = stream_beat.index;
       stream_taken = 1;
       last_progress_cycle = core_cycle;
@@ -811,6 +875,8 @@
     expected_verdicts.delete();
     ingest_disabled = 0;
     control_expected = 1;
+    stop_on_reject_expected = 0;
+    set_stop_state(STOP_CLEAR, -1);
     open_clear_window(core_cycle, core_cycle + 1);
   endtask
 
@@ -826,6 +892,11 @@
     apb_penable = 1'b0;
     ingest_disabled = 0;
     control_expected = 1;
+    // STOP_ON_REJECT returns to 0 once the reset has crossed into clk, and
+    // STOPPED keeps its value.
+    if (stop_on_reject_expected)
+      stop_on_reject_unsure_until = core_cycle + RESET_CLK_CYCLES + longint'(reset_minimum_ns / clk_period_ns) + 8;
+    stop_on_reject_expected = 0;
   endtask
 
   // Waits out the minimum reset length from start, ending on a falling clk edge.
@@ -905,6 +976,12 @@
         if (!data[0])
           ingest_disabled = 1;
       end
+      stop_on_reject_expected = (reset_events == apb_start_resets) && data[1];
+      control_write_open = 0;
+      if (stop_window_reject || (reset_events != apb_start_resets && stop_state != STOP_CLEAR))
+        set_stop_state(STOP_UNKNOWN, -1);
+      else
+        set_stop_state(STOP_CLEAR, -1);
     end
     if (address == ADDR_COUNTER_CLEAR && data[0]) begin
       open_clear_window(apb_start_cycle, apb_end_cycle);
@@ -932,6 +1009,13 @@
     end
     if (write && address == ADDR_CONTROL && data[0])
       ingest_disabled = 0;
+    if (write && address == ADDR_CONTROL) begin
+      control_write_open = 1;
+      control_write_data = data;
+      stop_window_reject = 0;
+      if (stop_state == STOP_SET)
+        set_stop_state(STOP_UNKNOWN, -1);
+    end
     apb_paddr = address;
     apb_pwrite = write;
     apb_pwdata = data;
@@ -974,6 +1058,11 @@
       fail($sformatf("read of %03h ended with pslverr and returned %08h", address, read_data));
     if (ended && !error && write)
       apb_apply_write(address, data);
+    if (write && address == ADDR_CONTROL && control_write_open) begin
+      control_write_open = 0;
+      if (stop_window_reject)
+        set_stop_state(STOP_UNKNOWN, -1);
+    end
     if (ended && write && address == ADDR_COUNTER_CLEAR && data[0] && reset_events != apb_start_resets)
       open_clear_window(apb_start_cycle, apb_end_cycle);
     apb_lock = 0;
@@ -1082,6 +1171,24 @@
     apb_read_expect(ADDR_MALFORMED_COUNT, malformed, "MALFORMED_COUNT");
   endtask
 
+  function automatic logic [31:0] control_value();
+    return {30'd0, stop_on_reject_expected, control_expected};
+  endfunction
+
+  // A STATUS read whose bit 15 is checked where STOPPED stayed known for the
+  // whole transfer.
+  task automatic read_status_stopped(output logic [31:0] data);
+    int changes;
+    int state;
+    changes = stop_changes;
+    state = stop_state;
+    apb_read(ADDR_STATUS, data);
+    if (data[31:16] != 0)
+      fail($sformatf("STATUS %08h has unused bits set", data));
+    if (changes == stop_changes && state != STOP_UNKNOWN && data[15] != (state == STOP_SET))
+      fail($sformatf("STATUS %08h, STOPPED expected %0d", data, state == STOP_SET));
+  endtask
+
   // Bench-side APB traffic: with full set, it also clears the counters and
   // disables ingest for short spells.
   bit traffic_stop = 0;
@@ -1102,12 +1209,8 @@
       traffic_accesses++;
       case (choice)
         0: read_capability();
-        1: apb_read_expect(ADDR_CONTROL, 32'(control_expected), "CONTROL");
-        2: begin
-          apb_read(ADDR_STATUS, read_data);
-          if (read_data[31:15] != 0)
-            fail($sformatf("STATUS %08h has unused bits set", read_data));
-        end
+        1: apb_read_expect(ADDR_CONTROL, control_value(), "CONTROL");
+        2: read_status_stopped(read_data);
         3: read_counter(COUNT_VERDICT);
         4: read_counter(COUNT_ACCEPT);
         5: read_counter(COUNT_MALFORMED);
@@ -1129,7 +1232,7 @@
         end
         9: apb_write(ADDR_COUNTER_CLEAR, random32() & ~32'h1);
         10: apb_read_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
-        11: apb_write(ADDR_CONTROL, random32() | 32'h1);
+        11: apb_write(ADDR_CONTROL, (random32() & ~CONTROL_STOP_ON_REJECT) | 32'h1);
         12: begin
           apb_transfer(0, {random32()[11:2], 2'b00} | 12'h020, 0, 0, read_data, error, ended);
           if (ended && !error)
@@ -1137,9 +1240,9 @@
         end
         13: apb_write(ADDR_COUNTER_CLEAR, random32() | 32'h1);
         default: begin
-          apb_write(ADDR_CONTROL, random32() & ~32'h1);
+          apb_write(ADDR_CONTROL, random32() & ~32'h3);
           repeat (random_below(60)) @(negedge pclk);
-          apb_write(ADDR_CONTROL, random32() | 32'h1);
+          apb_write(ADDR_CONTROL, (random32() & ~CONTROL_STOP_ON_REJECT) | 32'h1);
         end
       endcase
     end
@@ -1325,9 +1428,9 @@
     read_capability();
     apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after reset");
     apb_write(ADDR_CONTROL, 32'hffff_fffe);
-    apb_read_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing 0xfffffffe");
+    apb_read_expect(ADDR_CONTROL, 32'h2, "CONTROL after writing 0xfffffffe");
     apb_write(ADDR_CONTROL, 32'hffff_ffff);
-    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing 0xffffffff");
+    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL after writing 0xffffffff");
     apb_read_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
     wait_cycles(8);
     status_expect(STATUS_DISCARDING, "after reset");
@@ -1349,7 +1452,7 @@
     apb_expect_error(1, ADDR_VERDICT_COUNT, 32'h5);
     apb_expect_error(1, ADDR_ACCEPT_COUNT, 32'h5);
     apb_expect_error(1, ADDR_MALFORMED_COUNT, 32'h5);
-    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the error accesses");
+    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL after the error accesses");
 
     // INGEST ENABLE
     apb_write(ADDR_CONTROL, 32'h0);
@@ -2021,6 +2124,497 @@
     status_expect(32'h0, "at the end");
   endtask
 
+  // STOP ON REJECT
+  // A descriptor and a one-beat OPENINGS record, which binds the descriptor
+  // and is malformed, so that its verdict (0) is ready within a few cycles.
+  task automatic push_quick_reject(int query);
+    push_record(query_descriptor[query], 1);
+    expected_verdicts.push_back(32'h0);
+    push_beat(case_data(query_openings[query], 0), 1);
+  endtask
+
+  // NULL records whenever the bench has nothing else to send, so that every
+  // cycle in which s_axis_tready is high takes a beat.
+  bit filler_on = 0;
+
+  task automatic null_filler();
+    while (filler_on) begin
+      if (stream_queue.size() == 0)
+        push_null();
+      @(core_sampled);
+    end
+  endtask
+
+  task automatic start_filler();
+    filler_on = 1;
+    fork
+      null_filler();
+    join_none
+  endtask
+
+  task automatic stop_filler();
+    filler_on = 0;
+    @(core_sampled);
+  endtask
+
+  task automatic stopped_expect(bit stopped, string what);
+    logic [31:0] data;
+    apb_read(ADDR_STATUS, data);
+    if (data[31:16] != 0 || data[15] != stopped)
+      fail($sformatf("STATUS %08h %s, STOPPED expected %0d", data, what, stopped));
+  endtask
+
+  task automatic wait_verdict_valid(string what);
+    int waited;
+    waited = 0;
+    while (verdict_valid !== 1'b1 && waited < VERDICT_WAIT) begin
+      @(core_sampled);
+      waited++;
+    end
+    if (verdict_valid !== 1'b1) begin
+      fail($sformatf("no verdict within %0d cycles %s", VERDICT_WAIT, what));
+      finish_run();
+    end
+  endtask
+
+  // Waits for the rejected verdict that sets STOPPED. With the NULL filler
+  // the stream takes a beat every cycle, so the edges are checked exactly: a
+  // beat is taken at the edge after the verdict, and none from the edge after
+  // that. Inside an OPENINGS record ingest takes a beat every other cycle, so
+  // there only the second rule is checked.
+  task automatic check_stop_edges(string what, bit steady = 1, int limit = VERDICT_WAIT);
+    int waited;
+    longint beats;
+    waited = 0;
+    while (stop_state != STOP_SET && waited < limit) begin
+      @(core_sampled);
+      waited++;
+    end
+    if (stop_state != STOP_SET) begin
+      fail($sformatf("no rejected verdict with STOP_ON_REJECT at 1 within %0d cycles %s", limit, what));
+      finish_run();
+    end
+    if (steady && (s_axis_tready !== 1'b1 || last_beat_sample != stop_sample))
+      fail($sformatf("the stream was not flowing in the sample of the rejected verdict %s", what));
+    @(core_sampled);
+    if (steady && (s_axis_tready !== 1'b1 || last_beat_sample != stop_sample + STOP_LAST_BEAT))
+      fail($sformatf("no beat taken at the edge after the rejected verdict %s (s_axis_tready %b)", what,
+                     s_axis_tready));
+    beats = beats_accepted;
+    @(core_sampled);
+    if (s_axis_tready !== 1'b0)
+      fail($sformatf("s_axis_tready still high two edges after the rejected verdict %s", what));
+    wait_cycles(STOP_HOLD_CYCLES);
+    if (beats_accepted != beats)
+      fail($sformatf("%0d beats taken while STOPPED was 1 %s", beats_accepted - beats, what));
+  endtask
+
+  // The stream must still flow after a verdict that does not stop it.
+  task automatic check_no_stop(string what);
+    longint sample;
+    longint beats;
+    sample = last_verdict_cycle;
+    beats = beats_accepted;
+    wait_cycles(STOP_TREADY_LOW + 16);
+    if (beats_accepted - beats < 16 || last_beat_sample != core_cycle)
+      fail($sformatf("the stream stopped after the verdict at sample %0d %s", sample, what));
+  endtask
+
+  task automatic check_flowing(string what);
+    longint beats;
+    beats = beats_accepted;
+    wait_cycles(TREADY_RISE_CYCLES + 8);
+    if (beats_accepted == beats)
+      fail($sformatf("the stream did not flow again %s", what));
+  endtask
+
+  // Reset values, read-back of CONTROL[1] and STATUS[15].
+  task automatic test_stop_registers();
+    logic [31:0] values [0:6];
+    load_case("small");
+    require_queries(2);
+    initial_reset();
+    read_capability();
+    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after reset");
+    wait_cycles(8);
+    status_expect(STATUS_DISCARDING, "after reset");
+
+    values = '{32'h2, 32'h3, 32'h0, 32'hffff_fffd, 32'hffff_fffe, 32'hffff_ffff, 32'h1};
+    foreach (values[i]) begin
+      apb_write(ADDR_CONTROL, values[i]);
+      apb_read_expect(ADDR_CONTROL, values[i] & 32'h3, $sformatf("CONTROL after writing %08h", values[i]));
+    end
+    apb_expect_error(1, ADDR_STATUS, STATUS_STOPPED);
+
+    push_null();
+    wait_stream_idle();
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    start_filler();
+    push_quick_reject(0);
+    check_stop_edges("in the register test");
+    status_expect(STATUS_STOPPED, "while stopped");
+    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL while stopped");
+    apb_write(ADDR_CONTROL, 32'h1);
+    check_flowing("after the CONTROL write");
+    stopped_expect(0, "after the CONTROL write");
+
+    pulse_rst_n(1);
+    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
+    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after a core reset");
+    apb_write(ADDR_CONTROL, 32'h3);
+    pulse_presetn();
+    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after an APB reset");
+    pulse_both();
+    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
+    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after both resets");
+    stopped_expect(0, "after both resets");
+    stop_filler();
+    wait_stream_idle();
+    drain();
+  endtask
+
+  // A rejected verdict waits at the port while query 1 enters, and is taken
+  // while NULL records stream. Query 1 must still give its verdict while the
+  // slice is stopped. A second rejected verdict is then taken in the middle
+  // of the OPENINGS record of query 0, which must complete with the right
+  // verdict once a CONTROL write clears STOPPED.
+  task automatic test_stop_edge();
+    longint beats;
+    load_case("small");
+    require_queries(2);
+    initial_reset();
+    read_capability();
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    push_null();
+    push_setup(0);
+    wait_stream_idle();
+
+    ready_forced_low = 1;
+    push_quick_reject(0);
+    push_query(1, 0);
+    wait_stream_idle();
+    wait_verdict_valid("for the first malformed OPENINGS record");
+    start_filler();
+    wait_cycles(20);
+    ready_forced_low = 0;
+    check_stop_edges("in a stream of NULL records");
+    stopped_expect(1, "after the rejected verdict");
+    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL while stopped");
+
+    beats = beats_accepted;
+    while (verdicts_seen < 2)
+      @(core_sampled);
+    if (beats_accepted != beats)
+      fail("beats taken while query 1 finished in the stopped slice");
+    stopped_expect(1, "after the verdict of query 1");
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    check_flowing("after the first CONTROL write");
+    stopped_expect(0, "after the first CONTROL write");
+
+    ready_forced_low = 1;
+    stop_filler();
+    wait_stream_idle();
+    push_quick_reject(1);
+    wait_stream_idle();
+    wait_verdict_valid("for the second malformed OPENINGS record");
+    push_query(0, 0);
+    wait_taken(pushed_beats - OPENINGS_BEATS + 60);
+    ready_forced_low = 0;
+    check_stop_edges("in the OPENINGS record of query 0", 0);
+    if (last_taken_index >= pushed_beats - 1)
+      fail("the OPENINGS record of query 0 ended before the stop");
+    stopped_expect(1, "after the second rejected verdict");
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    check_flowing("after the second CONTROL write");
+    wait_stream_idle();
+    wait_verdicts();
+    drain();
+    stopped_expect(0, "at the end");
+    check_counters(4, 2, 2);
+  endtask
+
+  // Accepted verdicts do not stop the stream.
+  task automatic test_stop_accept();
+    load_case("small");
+    require_queries(2);
+    if (case_verdicts[0][31] !== 1'b1 || case_verdicts[1][31] !== 1'b1) begin
+      fail("case small must hold two accepted queries");
+      finish_run();
+    end
+    initial_reset();
+    read_capability();
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    push_null();
+    push_setup(0);
+    push_query(0, 0);
+    push_query(1, 0);
+    start_filler();
+    for (int v = 1; v <= 2; v++) begin
+      while (verdicts_seen < v)
+        @(core_sampled);
+      check_no_stop($sformatf("accepted verdict %0d", v));
+    end
+    stopped_expect(0, "after two accepted verdicts");
+    stop_filler();
+    wait_stream_idle();
+    drain();
+    apb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL at the end");
+  endtask
+
+  // With STOP_ON_REJECT at 0 a rejected verdict does not stop the stream.
+  task automatic test_stop_off();
+    load_case("small");
+    require_queries(2);
+    initial_reset();
+    read_capability();
+    push_null();
+    start_filler();
+    push_quick_reject(0);
+    while (verdicts_seen < 1)
+      @(core_sampled);
+    check_no_stop("with STOP_ON_REJECT at its reset value");
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
+    push_quick_reject(1);
+    while (verdicts_seen < 2)
+      @(core_sampled);
+    check_no_stop("with STOP_ON_REJECT written 0");
+    stopped_expect(0, "after two rejected verdicts");
+    stop_filler();
+    wait_stream_idle();
+    drain();
+    check_counters(2, 0, 2);
+  endtask
+
+  // Every write to CONTROL clears STOPPED, whatever its value.
+  task automatic test_stop_clear();
+    logic [31:0] values [0:5];
+    load_case("small");
+    require_queries(2);
+    initial_reset();
+    read_capability();
+    push_null();
+    start_filler();
+    values = '{32'h3, 32'h1, 32'h2, 32'h0, 32'hffff_fffe, 32'hffff_ffff};
+    foreach (values[i]) begin
+      apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+      push_quick_reject(i % 2);
+      check_stop_edges($sformatf("before the write of %08h", values[i]));
+      stopped_expect(1, "before the clearing write");
+      apb_write(ADDR_CONTROL, values[i]);
+      stopped_expect(0, $sformatf("after writing %08h to CONTROL", values[i]));
+      apb_read_expect(ADDR_CONTROL, values[i] & 32'h3, "CONTROL after the clearing write");
+      if (values[i][0]) begin
+        check_flowing($sformatf("after writing %08h to CONTROL", values[i]));
+      end else begin
+        wait_cycles(TREADY_RISE_CYCLES + 8);
+        if (s_axis_tready !== 1'b0)
+          fail("s_axis_tready high with INGEST_ENABLE at 0");
+        apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
+        check_flowing("after INGEST_ENABLE returned to 1");
+      end
+    end
+    stop_filler();
+    wait_stream_idle();
+    drain();
+    check_counters(6, 0, 6);
+  endtask
+
+  // A core reset clears STOPPED and STOP_ON_REJECT, and the slice runs after it.
+  task automatic test_stop_core_reset();
+    load_case("small");
+    require_queries(2);
+    initial_reset();
+    read_capability();
+    push_null();
+    start_filler();
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    push_quick_reject(0);
+    check_stop_edges("before the core reset");
+    pulse_rst_n(1);
+    check_flowing("after the core reset");
+    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
+    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");
+    stopped_expect(0, "after the core reset");
+    push_quick_reject(1);
+    while (verdicts_seen < 2)
+      @(core_sampled);
+    check_no_stop("after the core reset");
+
+    // A core reset that falls on the rejected verdict's edges
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    ready_forced_low = 1;
+    push_quick_reject(0);
+    wait_verdict_valid("before the second core reset");
+    fork
+      pulse_rst_n(1);
+      begin
+        @(negedge clk);
+        ready_forced_low = 0;
+      end
+    join
+    check_flowing("after the core reset at the verdict");
+    stopped_expect(0, "after the core reset at the verdict");
+    stop_filler();
+    wait_stream_idle();
+    drain();
+  endtask
+
+  // An APB reset returns STOP_ON_REJECT to 0 and leaves STOPPED as it is.
+  task automatic test_stop_apb_reset();
+    load_case("small");
+    require_queries(2);
+    initial_reset();
+    read_capability();
+    push_null();
+    start_filler();
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    push_quick_reject(0);
+    check_stop_edges("before the APB reset");
+    pulse_presetn();
+    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the APB reset");
+    stopped_expect(1, "after the APB reset");
+    wait_cycles(STOP_HOLD_CYCLES);
+    if (s_axis_tready !== 1'b0)
+      fail("s_axis_tready high after the APB reset with STOPPED at 1");
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
+    check_flowing("after the CONTROL write that follows the APB reset");
+    stopped_expect(0, "after the CONTROL write");
+
+    // STOP_ON_REJECT is 0 after the APB reset, so a rejection does not stop.
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    pulse_presetn();
+    wait_cycles(RESET_CLK_CYCLES);
+    push_quick_reject(1);
+    while (verdicts_seen < 2)
+      @(core_sampled);
+    check_no_stop("after the APB reset");
+    stopped_expect(0, "after a rejection that follows the APB reset");
+
+    // Both resets together clear STOPPED.
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    push_quick_reject(0);
+    check_stop_edges("before both resets");
+    pulse_both();
+    check_flowing("after both resets");
+    repeat (RESET_CROSSING_PCLK) @(negedge pclk);
+    apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after both resets");
+    stopped_expect(0, "after both resets");
+    stop_filler();
+    wait_stream_idle();
+    drain();
+  endtask
+
+  // A CONTROL write that turns ingest on and STOP_ON_REJECT off, and a
+  // rejected verdict pulsed onto one edge. The core takes the write at edge
+  // W, and s_axis_tready rises at W + 1 unless the verdict taken at W sets
+  // STOPPED. Each trial that misses W shows where W fell, and the next
+  // trial aims there.
+  task automatic test_stop_meeting();
+    longint start;
+    longint guess;
+    longint write_sample;
+    longint pulse;
+    bit met;
+    load_case("small");
+    require_queries(2);
+    initial_reset();
+    read_capability();
+    push_null();
+    wait_stream_idle();
+    guess = 2;
+    met = 0;
+    for (int trial = 0; trial < MEETING_TRIALS && !met; trial++) begin
+      apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+      ready_forced_low = 1;
+      push_quick_reject(trial % 2);
+      wait_stream_idle();
+      wait_verdict_valid("in the meeting trial");
+      apb_write(ADDR_CONTROL, CONTROL_STOP_ON_REJECT);
+      wait_cycles(4);
+      if (s_axis_tready !== 1'b0)
+        fail("s_axis_tready high with INGEST_ENABLE at 0");
+
+      tready_rise_sample = -1;
+      tready_watch = 1;
+      fork
+        apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
+        begin
+          wait (apb_active);
+          start = apb_start_cycle;
+          pulse = start + guess;
+          ready_pulse_sample = pulse;
+        end
+      join
+      wait_cycles(TREADY_RISE_CYCLES + 4);
+      tready_watch = 0;
+      ready_pulse_sample = -1;
+      ready_forced_low = 0;
+      if (last_verdict_cycle != pulse)
+        fail($sformatf("the verdict was taken at sample %0d, not at the pulse %0d", last_verdict_cycle, pulse));
+
+      if (tready_rise_sample >= 0) begin
+        write_sample = tready_rise_sample - 2;
+        $display("meeting trial %0d: CONTROL write at sample %0d, verdict at %0d", trial, write_sample, pulse);
+        if (write_sample == pulse)
+          fail("a rejected verdict at the edge of a CONTROL write did not set STOPPED");
+        stopped_expect(0, "after a rejected verdict apart from the CONTROL write");
+        set_stop_state(STOP_CLEAR, -1);
+        guess = write_sample - start;
+        if (guess < 2)
+          guess = 2;
+      end else begin
+        $display("meeting trial %0d: verdict at sample %0d met the CONTROL write", trial, pulse);
+        met = 1;
+        set_stop_state(STOP_SET, pulse);
+        apb_read_expect(ADDR_CONTROL, 32'h1, "CONTROL after the write that met the verdict");
+        stopped_expect(1, "after a rejected verdict at the edge of a CONTROL write");
+        wait_cycles(STOP_HOLD_CYCLES);
+        apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE);
+        stopped_expect(0, "after the next CONTROL write");
+        push_null();
+        check_flowing("after the next CONTROL write");
+      end
+    end
+    if (!met)
+      fail($sformatf("no trial in %0d put the rejected verdict on the edge of the CONTROL write", MEETING_TRIALS));
+    wait_stream_idle();
+    drain();
+  endtask
+
+  // The mixed case with STOP_ON_REJECT at 1: the first verdict rejects and
+  // stops the stream, the three queries behind it still give their verdicts,
+  // and the second rejection keeps STOPPED at 1.
+  task automatic test_stop_mixed();
+    longint beats;
+    load_case("mixed");
+    require_queries(4);
+    if (case_verdicts[0][31] !== 1'b0 || case_verdicts[2][31] !== 1'b0) begin
+      fail("case mixed must reject its first and third queries");
+      finish_run();
+    end
+    initial_reset();
+    read_capability();
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    push_null();
+    push_setup(0);
+    for (int q = 0; q < 4; q++)
+      push_query(q, 0);
+    start_filler();
+    check_stop_edges("at the first rejected query", ready_mode == READY_HIGH, LATENCY_LANE_LIMIT / lanes);
+    beats = beats_accepted;
+    wait_verdicts();
+    if (beats_accepted != beats)
+      fail($sformatf("%0d beats taken while the queries behind the rejection finished", beats_accepted - beats));
+    stopped_expect(1, "after all four verdicts");
+    apb_write(ADDR_CONTROL, CONTROL_INGEST_ENABLE | CONTROL_STOP_ON_REJECT);
+    check_flowing("after the CONTROL write");
+    stopped_expect(0, "after the CONTROL write");
+    stop_filler();
+    wait_stream_idle();
+    drain();
+    check_counters(case_verdict_count, case_accept_count, case_malformed_count);
+  endtask
+
   // LONG BATCHES
   // These run outside CI. The first keeps DESCRIPTORS_AHEAD descriptors ahead
   // of their OPENINGS records for the whole batch, so the ring is full with
@@ -2177,6 +2771,15 @@
       "reset_sweep": test_reset_sweep();
       "long_limit": test_long_limit();
       "long_over": test_long_over();
+      "stop_registers": test_stop_registers();
+      "stop_edge": test_stop_edge();
+      "stop_accept": test_stop_accept();
+      "stop_off": test_stop_off();
+      "stop_clear": test_stop_clear();
+      "stop_core_reset": test_stop_core_reset();
+      "stop_apb_reset": test_stop_apb_reset();
+      "stop_meeting": test_stop_meeting();
+      "stop_mixed": test_stop_mixed();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tb/unit/fqv_cdc_tb.sv
+++ b/tb/unit/fqv_cdc_tb.sv
@@ -61,6 +61,8 @@
   logic [31:0] core_rdata;
   logic        core_error;
   logic        ingest_enable;
+  logic        stop_on_reject;
+  logic        control_write;
   logic        counter_clear;
   logic [31:0] verdict_count;
   logic [31:0] accept_count;
@@ -123,6 +125,8 @@
     .core_rdata         (core_rdata),
     .core_error         (core_error),
     .ingest_enable      (ingest_enable),
+    .stop_on_reject     (stop_on_reject),
+    .control_write      (control_write),
     .counter_clear      (counter_clear),
     .verdict_count      (verdict_count),
     .accept_count       (accept_count),
@@ -134,6 +138,7 @@
 
   // BENCH STATE
   int clear_pulses;
+  int control_pulses;
   int accesses;
   int min_waits;
   int max_waits;
@@ -174,6 +179,9 @@
     if (counter_clear) begin
       clear_pulses++;
     end
+    if (control_write) begin
+      control_pulses++;
+    end
   end
 
   // APB MASTER
@@ -268,13 +276,16 @@
     verdict_count   = $urandom;
     accept_count    = $urandom;
     malformed_count = $urandom;
-    status          = {17'd0, 15'($urandom)};
+    status          = {16'd0, 16'($urandom)};
   endtask
 
-  task automatic check_core_state(string phase, logic enable);
+  task automatic check_core_state(string phase, logic enable, logic stop = 1'b0);
     if (ingest_enable !== enable) begin
       fail($sformatf("%s: ingest_enable %b, expected %b", phase, ingest_enable, enable));
     end
+    if (stop_on_reject !== stop) begin
+      fail($sformatf("%s: stop_on_reject %b, expected %b", phase, stop_on_reject, stop));
+    end
   endtask
 
   task automatic wait_pclk(int cycles);
@@ -322,6 +333,7 @@
   // REGISTER MAP
   task automatic register_map();
     int clears;
+    int controls;
     apb_expect(1'b0, 12'h000, 0, CAPABILITY, 1'b0);
     apb_expect(1'b0, 12'h004, 0, 32'd1, 1'b0);
     core_values();
@@ -330,11 +342,16 @@
     apb_expect(1'b0, 12'h010, 0, accept_count, 1'b0);
     apb_expect(1'b0, 12'h014, 0, malformed_count, 1'b0);
     apb_expect(1'b0, 12'h018, 0, 32'd0, 1'b0);
+    controls = control_pulses;
     apb_expect(1'b1, 12'h004, 32'hfffffffe, 0, 1'b0);
-    check_core_state("control write 0", 1'b0);
-    apb_expect(1'b0, 12'h004, 0, 32'd0, 1'b0);
+    check_core_state("control write 0", 1'b0, 1'b1);
+    apb_expect(1'b0, 12'h004, 0, 32'd2, 1'b0);
     apb_expect(1'b1, 12'h004, 32'h00000001, 0, 1'b0);
     check_core_state("control write 1", 1'b1);
+    if (control_pulses != controls + 2) begin
+      fail($sformatf("%0d control write pulses for two writes", control_pulses - controls));
+    end
+    controls = control_pulses;
     clears = clear_pulses;
     apb_expect(1'b1, 12'h018, 32'h00000001, 0, 1'b0);
     wait_pclk(1);
@@ -365,6 +382,9 @@
     if (clear_pulses != clears + 1) begin
       fail("a refused write cleared the counters");
     end
+    if (control_pulses != controls) begin
+      fail("a write to another register or a refused write pulsed control_write");
+    end
     check_core_state("refused writes", 1'b1);
   endtask
 
@@ -484,7 +504,7 @@
     for (offset = 0; offset < 48; offset++) begin
       int clears;
       core_values();
-      apb_expect(1'b1, 12'h004, 32'd0, 0, 1'b0);
+      apb_expect(1'b1, 12'h004, 32'd2, 0, 1'b0);
       fork
         begin
           case (offset % 2)
