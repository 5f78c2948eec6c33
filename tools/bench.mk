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

# $(call BENCH_SIM_RUN,log,top,bench,words): one run against the RTL in BENCH_RTL. The file list is
# rewritten to that folder, so a copy of the RTL with one change runs the same way.
BENCH_SIM_RUN = sed 's|^rtl/|$(BENCH_RTL)/|' rtl/files.f > $1.files && \
    timeout --kill-after=10 $(BENCH_TIMEOUT) $(BENCH_SIM) sim --threads $(BENCH_THREADS) \
    --build-threads $(BENCH_THREADS) -f $1.files $(BENCH_MACROS) $(addprefix -v ,$(BENCH_CELLS)) \
    $3 --top $2 $4 > $1 2>&1

# $(call BENCH_JUDGE,name,log,status file): PASS needs exit 0, the bench's PASS line and no FAIL line.
BENCH_JUDGE = if [ "$$(cat $3 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' $2 && ! grep -q 'BENCH FAIL' $2; then \
        echo "$1 PASS"; else echo "$1 FAIL, see $2"; grep -m 5 -E 'BENCH FAIL|ERROR|error' $2; false; fi

.PHONY: bench-lanes bench-lanes-selftest bench-long bench-sram-x bench-sram-x-selftest FORCE

# LANE COUNTS
# The slice is built with LANES = 2. The engine's unit bench and the workload also run at three and
# four lanes, where the engine can bring two last passes within one digest conversion.
LANE_RUNS := engine_2 engine_3 engine_4 slice_2 slice_3 slice_4

$(BENCH_DIR)/lanes/%.status: FORCE
	@mkdir -p $(dir $@)
	@lanes=$(lastword $(subst _, ,$*)); \
	if [ "$(firstword $(subst _, ,$*))" = engine ]; then \
	    $(call BENCH_SIM_RUN,$(BENCH_DIR)/lanes/$*.log,fqv_perm_engine_tb,tb/unit/fqv_perm_engine_tb.sv,-G LANES=$$lanes); \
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

# SRAM READ DATA AS IN THE KIT'S MODELS
# The sign-off bench's runs with the SRAM model driving X at every clock edge that has ce_in low, and
# with BENCH_SRAM_DEFINES += FQV_SRAM_WRITE_READS also the old word at a write. The runs are read
# from design.json.
BENCH_SRAM_DEFINES ?= FQV_SRAM_IDLE_X

bench-sram-x:
	@mkdir -p $(BENCH_DIR)/sram_x
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/sram_x/runs.txt || { echo "bench-sram-x FAIL: no runs in design.json"; exit 1; }
	@test -s $(BENCH_DIR)/sram_x/runs.txt || { echo "bench-sram-x FAIL: no runs in design.json"; exit 1; }
	@failed=0; index=0; \
	while read -r words; do \
	    index=$$((index + 1)); log=$(BENCH_DIR)/sram_x/run$$index.log; \
	    $(call BENCH_SIM_RUN,$$log,fqv_slice_tb,tb/fqv_slice_tb.sv,$(addprefix -D ,$(BENCH_SRAM_DEFINES)) $$words); \
	    echo $$? > $$log.status; \
	    ( $(call BENCH_JUDGE,"$$words",$$log,$$log.status) ) || failed=$$((failed + 1)); \
	done < $(BENCH_DIR)/sram_x/runs.txt; \
	test $$failed -eq 0 || { echo "bench-sram-x FAIL: $$failed runs"; exit 1; }; \
	echo "bench-sram-x PASS"

# The bad input is a copy of the RTL whose SRAM wrappers clock the macros straight from clk, as
# before the clock gates, so the macros see idle edges and the read registers take X.
bench-sram-x-selftest:
	@rm -rf $(BENCH_DIR)/sram_x_selftest
	@mkdir -p $(BENCH_DIR)/sram_x_selftest
	@cp -r rtl $(BENCH_DIR)/sram_x_selftest/rtl
	@sed -i 's/\.clk     (macro_clk)/.clk     (clk)/' $(BENCH_DIR)/sram_x_selftest/rtl/fqv_sram_*.sv
	@for file in rtl/fqv_sram_*.sv; do \
	    ! cmp -s $$file $(BENCH_DIR)/sram_x_selftest/$$file || \
	        { echo "bench-sram-x-selftest FAIL: no gated macro clock in $$file"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) bench-sram-x BENCH_RTL=$(BENCH_DIR)/sram_x_selftest/rtl \
	    BENCH_DIR=$(BENCH_DIR)/sram_x_selftest > $(BENCH_DIR)/sram_x_selftest/run.log 2>&1; then \
	    echo "bench-sram-x-selftest FAIL: the macros without clock gates passed"; exit 1; \
	fi
	@grep -E 'PASS$$|FAIL, see' $(BENCH_DIR)/sram_x_selftest/run.log | sed 's/, see .*//'
	@echo "bench-sram-x-selftest PASS"
