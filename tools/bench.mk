# BENCH RUNS OUTSIDE THE SIGN-OFF LIST
BENCH_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BENCH_DIR      ?= build/bench
BENCH_RTL      ?= rtl
BENCH_MACROS   ?= $(sort $(wildcard tb/macros/*.v))
BENCH_CELLS    ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
BENCH_THREADS  ?= 2
BENCH_TIMEOUT  ?= 600
BENCH_SIM      ?= poppy

# $(call BENCH_SIM_RUN,log,top,bench,words): one run against the RTL in BENCH_RTL. That folder's file
# list is rewritten to it, so a copy of the RTL with one change runs the same way.
BENCH_SIM_RUN = sed 's|^rtl/|$(BENCH_RTL)/|' $(BENCH_RTL)/files.f > $1.files && \
    timeout --kill-after=10 $(BENCH_TIMEOUT) $(BENCH_SIM) sim --threads $(BENCH_THREADS) \
    --build-threads $(BENCH_THREADS) -f $1.files $(BENCH_MACROS) $(addprefix -v ,$(BENCH_CELLS)) \
    $3 --top $2 $4 > $1 2>&1

# $(call BENCH_JUDGE,name,log,status file): PASS needs exit 0, the bench's PASS line and no FAIL line.
BENCH_JUDGE = if [ "$$(cat $3 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' $2 && ! grep -q 'BENCH FAIL' $2; then \
        echo "$1 PASS"; else echo "$1 FAIL, see $2"; grep -m 5 -E 'BENCH FAIL|ERROR|error' $2; false; fi

.PHONY: bench-lanes bench-lanes-selftest bench-long FORCE

# LANE COUNTS
# The slice is built with LANES = 2. The engine's unit bench and the workload also run at three and
# four lanes, where the engine can bring two last passes within one digest conversion.
LANE_RUNS := engine_2 engine_3 engine_4 slice_2 slice_3 slice_4

$(BENCH_DIR)/lanes/%.status: FORCE
	@mkdir -p $(dir $@)
	@lanes=$(lastword $(subst _, ,$*)); \
	if [ "$(firstword $(subst _, ,$*))" = engine ]; then \
	    $(call BENCH_SIM_RUN,$(BENCH_DIR)/lanes/$*.log,fqv_perm_engine_tb,-I tb/unit tb/unit/fqv_perm_engine_tb.sv,-G LANES=$$lanes); \
	else \
	    $(call BENCH_SIM_RUN,$(BENCH_DIR)/lanes/$*.log,fqv_slice_tb,tb/fqv_slice_tb.sv,+define+FQV_BENCH_LANES -G LANES=$$lanes +test=workload); \
	fi; echo $$? > $@

bench-lanes: $(addprefix $(BENCH_DIR)/lanes/,$(addsuffix .status,$(LANE_RUNS)))
	@failed=0; \
	for run in $(LANE_RUNS); do \
	    log=$(BENCH_DIR)/lanes/$$run.log; \
	    grep -h '^FIGURE' $$log | sed "s/^/$$run: /"; \
	    ( $(call BENCH_JUDGE,$$run,$$log,$(BENCH_DIR)/lanes/$$run.status) ) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "bench-lanes FAIL: $$failed runs"; exit 1; }; \
	echo "bench-lanes PASS"

# Each change below is one that the sign-off mutant check left alive: the squeeze hold cut from six
# cycles to two, and one context's urgency read from its neighbour's step, for each context of two
# and three lanes. bench-lanes must fail on every one of them.
SELFTEST_MUTANTS := squeeze_hold $(addprefix urgency_,0 1 2 3 4 5 6 7)
squeeze_hold_EDIT := s/final_hold <= 3'd6;/final_hold <= 3'd2;/
urgency_EDIT = s/urgency\[c\] = {step\[c\] < STEP_ROUNDS/urgency[c] = {step[(c == $1) ? ($1 ^ 1) : c] < STEP_ROUNDS/

bench-lanes-selftest:
	@failed=0; \
	for mutant in $(SELFTEST_MUTANTS); do \
	    dir=$(BENCH_DIR)/selftest/$$mutant; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	    case $$mutant in \
	        squeeze_hold) edit="$(squeeze_hold_EDIT)";; \
	        urgency_*) context=$${mutant#urgency_}; \
	            edit="$(call urgency_EDIT,CONTEXT)"; edit=$$(echo "$$edit" | sed "s/CONTEXT/$$context/g");; \
	    esac; \
	    sed -i "$$edit" $$dir/rtl/fqv_perm_engine.sv; \
	    if cmp -s rtl/fqv_perm_engine.sv $$dir/rtl/fqv_perm_engine.sv; then \
	        echo "bench-lanes-selftest FAIL: the change $$mutant matches nothing"; exit 1; \
	    fi; \
	    if $(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) bench-lanes BENCH_RTL=$$dir/rtl \
	        BENCH_DIR=$$dir > $$dir/run.log 2>&1; then \
	        echo "$$mutant: bench-lanes passed"; failed=$$((failed + 1)); \
	    else \
	        echo "$$mutant: caught by $$(grep -E '^[a-z_0-9]+ FAIL' $$dir/run.log | cut -d' ' -f1 | tr '\n' ' ')"; \
	    fi; \
	done; \
	test $$failed -eq 0 || { echo "bench-lanes-selftest FAIL: $$failed changes passed"; exit 1; }; \
	echo "bench-lanes-selftest PASS"

# LONG BATCHES
# A batch of 260 queries with 252 descriptors kept ahead of their openings, and a batch that sends
# 320 descriptors ahead, which the sender's rule forbids. Together they take several minutes.
LONG_RUNS := long_limit long_over
BENCH_LONG_TIMEOUT ?= 3600

$(BENCH_DIR)/long/%.status: BENCH_TIMEOUT = $(BENCH_LONG_TIMEOUT)

$(BENCH_DIR)/long/%.status: FORCE
	@mkdir -p $(dir $@)
	@$(call BENCH_SIM_RUN,$(BENCH_DIR)/long/$*.log,fqv_slice_tb,tb/fqv_slice_tb.sv,+test=$*); echo $$? > $@

bench-long: $(addprefix $(BENCH_DIR)/long/,$(addsuffix .status,$(LONG_RUNS)))
	@failed=0; \
	for run in $(LONG_RUNS); do \
	    log=$(BENCH_DIR)/long/$$run.log; \
	    grep -h -E '^(long |FIGURE|summary)' $$log | sed "s/^/$$run: /"; \
	    ( $(call BENCH_JUDGE,$$run,$$log,$(BENCH_DIR)/long/$$run.status) ) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "bench-long FAIL: $$failed runs"; exit 1; }; \
	echo "bench-long PASS"

# SIGN-OFF RUNS AND THE HOLDING SRAM MODEL
# The sign-off bench's runs, read from design.json. bench-runs uses the SRAM models as they stand,
# which read as the kit's models do, and bench-sram-hold sets FQV_SRAM_HOLD, so that rd_out holds
# through writes and idle edges. The bench must pass both ways.
BENCH_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_RUN_INDICES := $(if $(BENCH_RUN_COUNT),$(shell seq 1 $(BENCH_RUN_COUNT)))

# $(call BENCH_RUN_ONE,status file,run index,defines)
BENCH_RUN_ONE = mkdir -p $(dir $1) && \
    words=$$(python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' \
        $2) || { echo "no run $2 in design.json"; echo 1 > $1; exit 0; }; \
    echo "$$words" > $(1:.status=.words); \
    $(call BENCH_SIM_RUN,$(1:.status=.log),fqv_slice_tb,tb/fqv_slice_tb.sv,$(addprefix -D ,$3) $$words); \
    echo $$? > $1

$(BENCH_DIR)/runs/run%.status: FORCE
	@$(call BENCH_RUN_ONE,$@,$*,)

$(BENCH_DIR)/sram_hold/run%.status: FORCE
	@$(call BENCH_RUN_ONE,$@,$*,FQV_SRAM_HOLD)

# $(call BENCH_RUNS_JUDGE,name,folder)
BENCH_RUNS_JUDGE = test -n "$(BENCH_RUN_INDICES)" || { echo "$1 FAIL: no runs in design.json"; exit 1; }; \
    failed=0; \
    for index in $(BENCH_RUN_INDICES); do \
        log=$2/run$$index.log; words="$$(cat $2/run$$index.words 2>/dev/null)"; \
        ( $(call BENCH_JUDGE,run$$index $$words,$$log,$2/run$$index.status) ) || failed=$$((failed + 1)); \
    done; \
    test $$failed -eq 0 || { echo "$1 FAIL: $$failed runs"; exit 1; }; \
    echo "$1 PASS"

.PHONY: bench-runs bench-runs-selftest bench-sram-hold bench-sram-hold-selftest

bench-runs: $(foreach index,$(BENCH_RUN_INDICES),$(BENCH_DIR)/runs/run$(index).status)
	@$(call BENCH_RUNS_JUDGE,bench-runs,$(BENCH_DIR)/runs)

bench-sram-hold: $(foreach index,$(BENCH_RUN_INDICES),$(BENCH_DIR)/sram_hold/run$(index).status)
	@$(call BENCH_RUNS_JUDGE,bench-sram-hold,$(BENCH_DIR)/sram_hold)

# $(call BENCH_SELFTEST,target,runs folder,file,edit,edited part,bad copy): the bad input is a copy of the
# RTL in BENCH_RTL with one edit in file. The target must fail on it, and one of its runs on a verdict.
BENCH_SELFTEST = dir=$(BENCH_DIR)/$2_selftest; \
    rm -rf $$dir && mkdir -p $$dir && cp -r $(BENCH_RTL) $$dir/rtl && sed -i "$4" $$dir/rtl/$3 || exit 1; \
    if cmp -s $(BENCH_RTL)/$3 $$dir/rtl/$3; then echo "$@ FAIL: $5 was not found"; exit 1; fi; \
    if $(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) $1 BENCH_RTL=$$dir/rtl BENCH_DIR=$$dir > $$dir/run.log 2>&1; then \
        echo "$@ FAIL: $6 passed"; exit 1; \
    fi; \
    grep -E 'PASS$$|FAIL, see' $$dir/run.log | sed 's/, see .*//'; \
    grep -q '^BENCH FAIL .*: verdict [0-9]* is ' $$dir/$2/run*.log || { echo "$@ FAIL: no run failed on a verdict"; exit 1; }; \
    echo "$@ PASS"

# The verdicts of the copy always carry the accept bit, so that every rejected query is reported as
# accepted.
SRAM_HOLD_SELFTEST_EDIT := s/verdict_data_q  <= {&head_checks, head_checks};/verdict_data_q  <= {1'b1, head_checks};/

bench-sram-hold-selftest:
	@$(call BENCH_SELFTEST,bench-sram-hold,sram_hold,fqv_compare.sv,$(SRAM_HOLD_SELFTEST_EDIT),the verdict register,the verdicts with a fixed accept bit)

# The challenge read register of the copy loads at every edge again, as in release 1.0, so that the fold
# relies on the macro output holding after a read. bench-runs uses the SRAM models as they stand.
RUNS_SELFTEST_EDIT := s/always_ff @(posedge chal_gated_clk) begin/always_ff @(posedge clk) begin/

bench-runs-selftest:
	@$(call BENCH_SELFTEST,bench-runs,runs,fqv_fold.sv,$(RUNS_SELFTEST_EDIT),the challenge read register,the challenge register that loads every cycle)

# STOP ON REJECT
# The directed tests of stop on reject (interface specification, section Stop on reject). The random mixed
# run is also in the sign-off bench's list; the others run only here, since that list holds at most 12 runs.
STOP_TESTS := stop_registers stop_edge stop_accept stop_off stop_clear stop_core_reset stop_apb_reset \
    stop_meeting stop_mixed stop_mixed_random
STOP_WORDS_stop_mixed_random := +test=stop_mixed +ready=random +seed=3
stop_words = $(or $(STOP_WORDS_$1),+test=$1)

$(BENCH_DIR)/stop/%.status: FORCE
	@mkdir -p $(dir $@)
	@$(call BENCH_SIM_RUN,$(@:.status=.log),fqv_slice_tb,tb/fqv_slice_tb.sv,$(call stop_words,$*)); echo $$? > $@

.PHONY: stop-bench stop-bench-selftest stop-bench-gates
stop-bench: $(addprefix $(BENCH_DIR)/stop/,$(addsuffix .status,$(STOP_TESTS)))
	@failed=0; \
	for test in $(STOP_TESTS); do \
	    ( $(call BENCH_JUDGE,$$test,$(BENCH_DIR)/stop/$$test.log,$(BENCH_DIR)/stop/$$test.status) ) || failed=$$((failed + 1)); \
	done; \
	grep -h '^meeting trial' $(BENCH_DIR)/stop/stop_meeting.log 2>/dev/null; \
	test $$failed -eq 0 || { echo "stop-bench FAIL: $$failed runs"; exit 1; }; \
	echo "stop-bench PASS"

# Each copy of the RTL breaks one rule of the change, and the test named with it must fail on a bench verdict.
# never_stops sets STOPPED at no verdict, as the RTL before the change (stop_accept and stop_off pass there).
# no_reset_clear keeps STOPPED through rst, and clears only its unknown value at the first reset.
STOP_SELFTEST := $(addprefix never_stops:,stop_registers stop_edge stop_clear stop_core_reset stop_apb_reset \
    stop_meeting stop_mixed) \
    any_reject:stop_off clear_wins:stop_meeting apb_reset_clears:stop_apb_reset early_tready:stop_edge \
    late_tready:stop_edge accept_stops:stop_accept no_write_clear:stop_clear no_reset_clear:stop_core_reset

STOP_FILE_never_stops      := fqv_slice.sv
STOP_EDIT_never_stops      := s/stopped_q <= (stopped_q \& ~control_write) | (.*);/stopped_q <= 1'b0;/
STOP_FILE_any_reject       := fqv_slice.sv
STOP_EDIT_any_reject       := s/ \& ~verdict_data\[31\] \& stop_on_reject);/ \& ~verdict_data[31]);/
STOP_FILE_clear_wins       := fqv_slice.sv
STOP_EDIT_clear_wins       := s/stopped_q <= (stopped_q \& ~control_write) | (\(.*\));/stopped_q <= (stopped_q | (\1)) \& ~control_write;/
STOP_FILE_apb_reset_clears := fqv_cdc.sv
STOP_EDIT_apb_reset_clears := s/assign control_write  = control_load;/assign control_write  = control_load | apb_in_reset_clk;/
STOP_FILE_early_tready     := fqv_slice.sv
STOP_EDIT_early_tready     := s/assign ingest_run = ingest_enable \& ~stopped_q;/assign ingest_run = ingest_enable \& ~stopped_q \& ~(verdict_valid \& verdict_ready \& ~verdict_data[31] \& stop_on_reject);/
STOP_FILE_late_tready      := fqv_slice.sv
STOP_EDIT_late_tready      := s/  assign ingest_run = ingest_enable \& ~stopped_q;/  logic stopped_late_q;\n  always_ff @(posedge clk) stopped_late_q <= stopped_q;\n  assign ingest_run = ingest_enable \& ~stopped_late_q;/
STOP_FILE_accept_stops     := fqv_slice.sv
STOP_EDIT_accept_stops     := s/ \& ~verdict_data\[31\] \& stop_on_reject);/ \& stop_on_reject);/
STOP_FILE_no_write_clear   := fqv_slice.sv
STOP_EDIT_no_write_clear   := s/stopped_q <= (stopped_q \& ~control_write) | /stopped_q <= stopped_q | /
STOP_FILE_no_reset_clear   := fqv_slice.sv
STOP_EDIT_no_reset_clear   := s/^      stopped_q <= 1'b0;/      stopped_q <= (stopped_q === 1'b1);/

STOP_SELFTEST_DIR    := $(BENCH_DIR)/stop_selftest
STOP_SELFTEST_COPIES := $(sort $(foreach item,$(STOP_SELFTEST),$(firstword $(subst :, ,$(item)))))

stop-bench-selftest:
	@rm -rf $(STOP_SELFTEST_DIR)
	@$(foreach copy,$(STOP_SELFTEST_COPIES), \
	    mkdir -p $(STOP_SELFTEST_DIR)/$(copy) && cp -r $(BENCH_RTL) $(STOP_SELFTEST_DIR)/$(copy)/rtl && \
	    sed -i "$(STOP_EDIT_$(copy))" $(STOP_SELFTEST_DIR)/$(copy)/rtl/$(STOP_FILE_$(copy)) || exit 1; \
	    if cmp -s $(BENCH_RTL)/$(STOP_FILE_$(copy)) $(STOP_SELFTEST_DIR)/$(copy)/rtl/$(STOP_FILE_$(copy)); then \
	        echo "stop-bench-selftest FAIL: the edit $(copy) matches nothing"; exit 1; \
	    fi;)
	@failed=0; \
	for item in $(STOP_SELFTEST); do \
	    copy=$${item%%:*}; test=$${item#*:}; log=$(STOP_SELFTEST_DIR)/$$copy/stop/$$test.log; \
	    $(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) $(STOP_SELFTEST_DIR)/$$copy/stop/$$test.status \
	        BENCH_RTL=$(STOP_SELFTEST_DIR)/$$copy/rtl BENCH_DIR=$(STOP_SELFTEST_DIR)/$$copy > /dev/null 2>&1; \
	    if grep -q '^BENCH PASS' $$log 2>/dev/null; then \
	        echo "$$test on $$copy: passed"; failed=$$((failed + 1)); \
	    elif grep -q '^BENCH FAIL' $$log 2>/dev/null; then \
	        echo "$$test on $$copy: caught, $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL cycle [0-9]* time [0-9]*: //')"; \
	    else \
	        echo "$$test on $$copy: no verdict from the bench, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0 || { echo "stop-bench-selftest FAIL: $$failed runs not caught"; exit 1; }; \
	echo "stop-bench-selftest PASS"

# The directed tests on a netlist of the layout, its cells mapped to the regular threshold's models.
STOP_GATE_NETLIST ?= build/layout/9_final/fqv_slice.v
STOP_GATE_DIR     ?= $(BENCH_DIR)/stop_gates

stop-bench-gates:
	@rm -rf $(STOP_GATE_DIR) && mkdir -p $(STOP_GATE_DIR)/netlist
	@test -s $(STOP_GATE_NETLIST) || { echo "stop-bench-gates FAIL: no netlist $(STOP_GATE_NETLIST)"; exit 1; }
	@$(SCAN_VT_MAP) $(STOP_GATE_NETLIST) > $(STOP_GATE_DIR)/netlist/fqv_slice.v
	@if grep -qE '_ASAP7_75t_(L|SL)\b' $(STOP_GATE_DIR)/netlist/fqv_slice.v; then \
	    echo "stop-bench-gates FAIL: cells left unmapped"; exit 1; fi
	@echo $(STOP_GATE_DIR)/netlist/fqv_slice.v > $(STOP_GATE_DIR)/netlist/files.f
	@$(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) $(addprefix $(STOP_GATE_DIR)/stop/,$(addsuffix .status,$(STOP_TESTS))) \
	    BENCH_RTL=$(STOP_GATE_DIR)/netlist BENCH_DIR=$(STOP_GATE_DIR) BENCH_CELLS="$(SCAN_CELLS)" BENCH_THREADS=4
	@failed=0; \
	for test in $(STOP_TESTS); do \
	    ( $(call BENCH_JUDGE,$$test on $(STOP_GATE_NETLIST),$(STOP_GATE_DIR)/stop/$$test.log,$(STOP_GATE_DIR)/stop/$$test.status) ) \
	        || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "stop-bench-gates FAIL: $$failed runs"; exit 1; }; \
	echo "stop-bench-gates PASS"
