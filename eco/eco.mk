# STOP ON REJECT
# The frozen rtl, model, tb and tests stay as they are. eco-source copies them into ECO_SOURCE and
# applies the patch there, and eco-bench runs the patched bench on the patched RTL through the
# bench's own run and judge macros, from inside the copy so that the bench reads the copy's cases.
ECO_DIR     ?= build/eco
ECO_PATCH   := eco/stop_on_reject.patch
ECO_TREES   := rtl model tb tests
ECO_SOURCE  := $(ECO_DIR)/source
ECO_APPLIED := $(ECO_SOURCE)/applied
ECO_LOGS    := $(abspath $(ECO_DIR))/bench

.PHONY: eco-source eco-bench eco-bench-selftest FORCE

eco-source: $(ECO_APPLIED)

# The copy is made again on every call. The patch must apply with no fuzz and no offset, since the
# sources it was written against are frozen.
$(ECO_APPLIED): FORCE
	@mkdir -p $(ECO_DIR)
	@rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r $(ECO_TREES) $(ECO_SOURCE).new/
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new \
	    -i $(abspath $(ECO_PATCH)) > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco-source FAIL: $(ECO_PATCH) does not apply to the frozen sources"; exit 1; }
	@if grep -qiE 'offset|fuzz|reject|reversed|ignor|garbage|malformed|skip' $(ECO_DIR)/patch.log; then \
	    cat $(ECO_DIR)/patch.log; echo "eco-source FAIL: $(ECO_PATCH) applies only in part or with offsets"; exit 1; \
	fi
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)
	@sha256sum $(ECO_PATCH) > $@
	@echo "eco-source: $(ECO_PATCH) changes $$(grep -c '^patching file' $(ECO_DIR)/patch.log) files in $(ECO_SOURCE)"

# RUNS
# The directed tests of the change, the sign-off bench's runs from design.json, the crossing's unit
# bench and the model's unit tests. Paths inside the copy are relative to it.
ECO_TESTS := stop_registers stop_edge stop_accept stop_off stop_clear stop_core_reset stop_apb_reset \
    stop_meeting stop_mixed stop_mixed_random
ECO_WORDS_stop_mixed_random := +test=stop_mixed +ready=random +seed=3

ECO_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
ECO_RUN_INDICES := $(if $(ECO_RUN_COUNT),$(shell seq 1 $(ECO_RUN_COUNT)))
ECO_RUNS := $(ECO_TESTS) $(addprefix run,$(ECO_RUN_INDICES)) cdc_unit

$(ECO_LOGS)/%.status: BENCH_RTL = rtl
$(ECO_LOGS)/%.status: BENCH_MACROS = tb/macros/*.v

$(ECO_LOGS)/stop%.status: $(ECO_APPLIED)
	@mkdir -p $(dir $@)
	@words="$(or $(ECO_WORDS_stop$*),+test=stop$*)"; echo "$$words" > $(@:.status=.words); \
	( cd $(ECO_SOURCE) && $(call BENCH_SIM_RUN,$(@:.status=.log),fqv_slice_tb,tb/fqv_slice_tb.sv,$$words) ); \
	echo $$? > $@

$(ECO_LOGS)/run%.status: $(ECO_APPLIED)
	@mkdir -p $(dir $@)
	@words=$$(python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' \
	    $*) || { echo "no run $* in design.json" > $(@:.status=.log); echo 1 > $@; exit 0; }; \
	echo "$$words" > $(@:.status=.words); \
	( cd $(ECO_SOURCE) && $(call BENCH_SIM_RUN,$(@:.status=.log),fqv_slice_tb,tb/fqv_slice_tb.sv,$$words) ); \
	echo $$? > $@

$(ECO_LOGS)/cdc_unit.status: $(ECO_APPLIED)
	@mkdir -p $(dir $@)
	@echo "tb/unit/fqv_cdc_tb.sv" > $(@:.status=.words)
	@( cd $(ECO_SOURCE) && $(call BENCH_SIM_RUN,$(@:.status=.log),fqv_cdc_tb,-I tb/unit tb/unit/fqv_cdc_tb.sv,) ); \
	echo $$? > $@

$(ECO_DIR)/model.status: $(ECO_APPLIED)
	@python3 -m unittest discover -s $(ECO_SOURCE)/model > $(@:.status=.log) 2>&1; echo $$? > $@

eco-bench: $(addprefix $(ECO_LOGS)/,$(addsuffix .status,$(ECO_RUNS))) $(ECO_DIR)/model.status
	@test -n "$(ECO_RUN_INDICES)" || { echo "eco-bench FAIL: no runs in design.json"; exit 1; }
	@failed=0; \
	for run in $(ECO_RUNS); do \
	    log=$(ECO_LOGS)/$$run.log; words="$$(cat $(ECO_LOGS)/$$run.words 2>/dev/null)"; \
	    ( $(call BENCH_JUDGE,$$run $$words,$$log,$(ECO_LOGS)/$$run.status) ) || failed=$$((failed + 1)); \
	done; \
	grep -h '^meeting trial' $(ECO_LOGS)/stop_meeting.log 2>/dev/null; \
	if [ "$$(cat $(ECO_DIR)/model.status)" = 0 ] && grep -q '^OK' $(ECO_DIR)/model.log; then \
	    echo "model $$(grep -m1 '^Ran ' $(ECO_DIR)/model.log) PASS"; \
	else \
	    echo "model FAIL, see $(ECO_DIR)/model.log"; failed=$$((failed + 1)); \
	fi; \
	test $$failed -eq 0 || { echo "eco-bench FAIL: $$failed runs"; exit 1; }; \
	echo "eco-bench PASS"

# SELF-TEST
# Each directed test must fail on a bench verdict, not on a build error, when the patched bench runs
# against the frozen RTL. stop_off passes there, because the frozen RTL never stops, so it runs
# against a copy of the patched RTL that stops whatever STOP_ON_REJECT holds. Five more copies each
# break one rule of the change, and the test named with it must fail on that copy. Every copy
# holds the patched bench and cases beside its own rtl.
ECO_SELFTEST_DIR := $(abspath $(ECO_DIR))/selftest
ECO_SELFTEST := $(addprefix frozen:,stop_registers stop_edge stop_accept stop_clear stop_core_reset \
    stop_apb_reset stop_meeting stop_mixed) \
    any_reject:stop_off clear_wins:stop_meeting apb_reset_clears:stop_apb_reset \
    early_tready:stop_edge late_tready:stop_edge accept_stops:stop_accept

ECO_FILE_any_reject       := fqv_slice.sv
ECO_EDIT_any_reject       := s/ \& ~verdict_data\[31\] \& stop_on_reject);/ \& ~verdict_data[31]);/
ECO_FILE_clear_wins       := fqv_slice.sv
ECO_EDIT_clear_wins       := s/stopped_q <= (stopped_q \& ~control_write) | (\(.*\));/stopped_q <= (stopped_q | (\1)) \& ~control_write;/
ECO_FILE_apb_reset_clears := fqv_cdc.sv
ECO_EDIT_apb_reset_clears := s/assign control_write  = control_load;/assign control_write  = control_load | apb_in_reset_clk;/
ECO_FILE_early_tready     := fqv_slice.sv
ECO_EDIT_early_tready     := s/assign ingest_run = ingest_enable \& ~stopped_q;/assign ingest_run = ingest_enable \& ~stopped_q \& ~(verdict_valid \& verdict_ready \& ~verdict_data[31] \& stop_on_reject);/
ECO_FILE_late_tready      := fqv_slice.sv
ECO_EDIT_late_tready      := s/  assign ingest_run = ingest_enable \& ~stopped_q;/  logic stopped_late_q;\n  always_ff @(posedge clk) stopped_late_q <= stopped_q;\n  assign ingest_run = ingest_enable \& ~stopped_late_q;/
ECO_FILE_accept_stops     := fqv_slice.sv
ECO_EDIT_accept_stops     := s/ \& ~verdict_data\[31\] \& stop_on_reject);/ \& stop_on_reject);/

ECO_SELFTEST_COPIES := $(sort $(foreach item,$(ECO_SELFTEST),$(firstword $(subst :, ,$(item)))))

eco-bench-selftest: BENCH_RTL = rtl
eco-bench-selftest: BENCH_MACROS = tb/macros/*.v

eco-bench-selftest: $(ECO_APPLIED)
	@rm -rf $(ECO_SELFTEST_DIR)
	@$(foreach copy,$(ECO_SELFTEST_COPIES), \
	    mkdir -p $(ECO_SELFTEST_DIR)/$(copy) && cp -r $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO_SELFTEST_DIR)/$(copy)/ || exit 1;)
	@cp -r rtl $(ECO_SELFTEST_DIR)/frozen/rtl
	@$(foreach copy,$(filter-out frozen,$(ECO_SELFTEST_COPIES)), \
	    cp -r $(ECO_SOURCE)/rtl $(ECO_SELFTEST_DIR)/$(copy)/rtl && \
	    sed -i "$(ECO_EDIT_$(copy))" $(ECO_SELFTEST_DIR)/$(copy)/rtl/$(ECO_FILE_$(copy)) || exit 1; \
	    if cmp -s $(ECO_SOURCE)/rtl/$(ECO_FILE_$(copy)) $(ECO_SELFTEST_DIR)/$(copy)/rtl/$(ECO_FILE_$(copy)); then \
	        echo "eco-bench-selftest FAIL: the edit $(copy) matches nothing"; exit 1; \
	    fi;)
	@failed=0; \
	for item in $(ECO_SELFTEST); do \
	    copy=$${item%%:*}; test=$${item#*:}; log=$(ECO_SELFTEST_DIR)/$$copy.$$test.log; \
	    ( cd $(ECO_SELFTEST_DIR)/$$copy && $(call BENCH_SIM_RUN,$$log,fqv_slice_tb,tb/fqv_slice_tb.sv,+test=$$test) ); \
	    if grep -q '^BENCH PASS' $$log; then \
	        echo "$$test on $$copy: passed"; failed=$$((failed + 1)); \
	    elif grep -q '^BENCH FAIL' $$log; then \
	        echo "$$test on $$copy: caught, $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL cycle [0-9]* time [0-9]*: //')"; \
	    else \
	        echo "$$test on $$copy: no verdict from the bench, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0 || { echo "eco-bench-selftest FAIL: $$failed runs not caught"; exit 1; }; \
	echo "eco-bench-selftest PASS"
