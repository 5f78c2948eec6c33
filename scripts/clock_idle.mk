# CLOCK EDGES THAT KEEP A REGISTER'S VALUE
# Every always_ff register of the RTL in ACTIVITY_SOURCE, its clock traced to clk, pclk or a clock gate, and
# the edges of the workload at which it keeps its value, from the activity of tools/activity.mk. The
# synthesized netlist only gives the flop count per unit beside the RTL's bit count; set it empty to leave
# that table out.
CLOCK_IDLE_DIR     ?= build/clock_idle
CLOCK_IDLE_NETLIST ?= build/front/synth/fqv_slice.v
CLOCK_IDLE_REPORT  := $(CLOCK_IDLE_DIR)/report.rst
CLOCK_IDLE_TSV     := $(CLOCK_IDLE_DIR)/registers.tsv
CLOCK_IDLE_CASES   := $(CLOCK_IDLE_DIR)/selftest

# $(call CLOCK_IDLE_RUN,rtl folder,activity,log)
CLOCK_IDLE_RUN = python3 scripts/clock_idle.py --rtl $(1) --activity $(2) --log $(3) \
    --scope $(subst .,/,$(ACTIVITY_SCOPE)) --benches $(ACTIVITY_SOURCE)/tb/unit --benches $(ACTIVITY_SOURCE)/tb

.PHONY: clock-idle clock-idle-selftest

clock-idle: $(ACTIVITY_SAIF)
	@mkdir -p $(CLOCK_IDLE_DIR)
	@$(call CLOCK_IDLE_RUN,$(ACTIVITY_SOURCE)/rtl,$(ACTIVITY_SAIF),$(ACTIVITY_LOG)) --record $(ACTIVITY_RECORD) \
	    $(if $(CLOCK_IDLE_NETLIST),--netlist $(CLOCK_IDLE_NETLIST)) --tsv $(CLOCK_IDLE_TSV) > $(CLOCK_IDLE_REPORT); \
	status=$$?; cat $(CLOCK_IDLE_REPORT); exit $$status

# SELF-TEST
# The clean case is the workload itself. Each other case breaks one input: the dump, the bench log or a copy
# of the RTL, and the analysis must fail on it with the given message.
CLOCK_IDLE_BROKEN := \
    no_clock:'the dump has no net .*g_context\[3\]/u_bank/gated_clk, the clock of state' \
    unread_line:'activity.saif:12: cannot read' \
    cut:'activity.saif ends inside a block' \
    no_register:'the dump has no net of the register .*/u_slot0/write_data_q' \
    over_edges:'write_data_q\[0\] changes 999999 times on' \
    extra_scope:'u_slot0/u_spare matches no instance or generate block of fqv_query_slot' \
    no_instance:'instance .*/u_slot3 of fqv_query_slot is missing from the dump' \
    rtl_event:'always_ff on .posedge clk or posedge rst. is not read' \
    rtl_clock:'clock write_take of .*/u_slot0 is neither a clock port nor a clock gate output' \
    failed_run:'the bench run did not pass' \
    short_log:'clk edges against the log.s 1000 cycles'

# The edits work on the dump's own lines, whose brackets are escaped.
clock_idle_case = case $(1) in \
    no_clock) sed '/^(INSTANCE g_context\\\[3\\\]$$/,/^(INSTANCE u_gate$$/{/^(gated_clk /d;}' $(ACTIVITY_SAIF) > $(2)/activity.saif;; \
    unread_line) sed '12s/(TC /(TQ /' $(ACTIVITY_SAIF) > $(2)/activity.saif;; \
    cut) head -n 300000 $(ACTIVITY_SAIF) > $(2)/activity.saif;; \
    no_register) sed '/^(INSTANCE u_slot0$$/,/^(INSTANCE u_slot1$$/{/^(write_data_q\\\[/d;}' $(ACTIVITY_SAIF) > $(2)/activity.saif;; \
    over_edges) sed '0,/^(write_data_q\\\[0\\\] /{/^(write_data_q\\\[0\\\] /s/(TC [0-9]*)/(TC 999999)/;}' \
        $(ACTIVITY_SAIF) > $(2)/activity.saif;; \
    extra_scope) awk '{ print } /^\(INSTANCE u_slot0$$/ { print "(INSTANCE u_spare"; print ")" }' \
        $(ACTIVITY_SAIF) > $(2)/activity.saif;; \
    no_instance) awk '/^\(INSTANCE u_slot3$$/ { skip = 1; depth = 0 } \
        skip { if ($$0 ~ /^\(INSTANCE / || $$0 == "(NET") depth++; else if ($$0 == ")") depth--; if (depth == 0) skip = 0; next } \
        { print }' $(ACTIVITY_SAIF) > $(2)/activity.saif;; \
    rtl_event) cp -r $(ACTIVITY_SOURCE)/rtl $(2)/rtl && \
        sed -i 's/always_ff @(posedge clk) begin/always_ff @(posedge clk or posedge rst) begin/' $(2)/rtl/fqv_query_slot.sv;; \
    rtl_clock) cp -r $(ACTIVITY_SOURCE)/rtl $(2)/rtl && \
        sed -i 's/always_ff @(posedge read_gated_clk)/always_ff @(posedge write_take)/' $(2)/rtl/fqv_query_slot.sv;; \
    failed_run) sed 's/^BENCH PASS/BENCH FAIL: planted/' $(ACTIVITY_LOG) > $(2)/workload.log;; \
    short_log) sed 's/^summary: [0-9]* clk cycles/summary: 1000 clk cycles/' $(ACTIVITY_LOG) > $(2)/workload.log;; \
    esac

clock-idle-selftest: $(ACTIVITY_SAIF)
	@rm -rf $(CLOCK_IDLE_CASES)
	@mkdir -p $(CLOCK_IDLE_CASES)
	@$(call CLOCK_IDLE_RUN,$(ACTIVITY_SOURCE)/rtl,$(ACTIVITY_SAIF),$(ACTIVITY_LOG)) > $(CLOCK_IDLE_CASES)/clean.log 2>&1 \
	    || { tail -5 $(CLOCK_IDLE_CASES)/clean.log; echo "clock-idle-selftest FAIL: the clean case failed"; exit 1; }
	@grep '^clock-idle:' $(CLOCK_IDLE_CASES)/clean.log | sed 's/^/clean case: /'
	@failed=0; \
	for case in $(CLOCK_IDLE_BROKEN); do \
	    name=$${case%%:*}; pattern=$${case#*:}; dir=$(CLOCK_IDLE_CASES)/$$name; mkdir -p $$dir; \
	    $(call clock_idle_case,$$name,$$dir); \
	    rtl=$(ACTIVITY_SOURCE)/rtl; saif=$(ACTIVITY_SAIF); log=$(ACTIVITY_LOG); changed=; \
	    if [ -d $$dir/rtl ]; then rtl=$$dir/rtl; diff -rq $(ACTIVITY_SOURCE)/rtl $$rtl > /dev/null || changed=1; fi; \
	    if [ -f $$dir/activity.saif ]; then saif=$$dir/activity.saif; cmp -s $(ACTIVITY_SAIF) $$saif || changed=1; fi; \
	    if [ -f $$dir/workload.log ]; then log=$$dir/workload.log; cmp -s $(ACTIVITY_LOG) $$log || changed=1; fi; \
	    if [ -z "$$changed" ]; then \
	        echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); \
	    elif $(call CLOCK_IDLE_RUN,$$rtl,$$saif,$$log) > $$dir/run.log 2>&1; then \
	        echo "$$name: the analysis passed"; failed=$$((failed + 1)); \
	    elif grep -qE "$$pattern" $$dir/run.log; then \
	        echo "$$name failed, as it must: $$(grep -m1 -E "$$pattern" $$dir/run.log)"; \
	    else \
	        tail -3 $$dir/run.log; echo "$$name failed, but not on $$pattern"; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$dir/activity.saif; \
	done; \
	test $$failed -eq 0 || { echo "clock-idle-selftest FAIL: $$failed cases"; exit 1; }; \
	echo "clock-idle-selftest PASS"
