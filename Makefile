include tools/tools.mk
-include tools/xcheck.mk
-include tools/unit.mk
-include tools/scan.mk
-include tools/bench.mk
-include tools/activity.mk
-include tb/formal/formal.mk
-include eco/eco.mk
-include eco/base.mk

TOP := fqv_slice
BUILD := build
PLATFORM_DIR := $(BUILD)/platform
KIT_DIR := $(FLOW_HOME)/platforms/asap7
FRONT := $(BUILD)/front
STAMPS := $(FRONT)/stamps

# rtl/files.f gives the order in which the sources are read.
RTL_FILES := $(strip $(file < rtl/files.f))
SDC_FUNC := constraints/func.sdc

SYNTH_DIR := $(FRONT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(BUILD)/layout/3_place/$(TOP).v
EQUIV_DIR := $(FRONT)/equiv

.PHONY: all platform synth equiv signoff-early ci-flow ci clean FORCE
.DELETE_ON_ERROR:

all: synth

# CONTENT STAMPS
# $(call stamp,STAMP,INPUTS) rewrites STAMP only when an input's content changes, so rules that depend on a stamp
# run again on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# LAYOUT
# The floorplan to global route stages live in their own make include.
-include flow/layout.mk

# The project's own checks of the layout.
include scripts/checks.mk
include scripts/breakdown.mk
include flow/study.mk
include flow/cell_study.mk
include scripts/power_study.mk
include scripts/clock_idle.mk

ifneq ($(wildcard flow/layout.mk),)
EQUIV_NETLIST ?= $(PLACED_NETLIST)

# The placement stage writes its netlist beside its database.
$(PLACED_NETLIST): $(BUILD)/layout/3_place/$(TOP).odb
else
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
endif

# PLATFORM
# The stack script keeps its own content hashes and leaves build/platform alone when nothing changed.
platform: $(STAMPS)/platform.checked

$(PLATFORM_DIR)/stack.sha256: FORCE
	tclsh flow/stack/build_stack.tcl $(KIT_DIR) $(PLATFORM_DIR)

$(STAMPS)/platform.inputs: $(PLATFORM_DIR)/stack.sha256 FORCE
	$(call stamp,$@,flow/stack/check_stack.tcl $(PLATFORM_DIR)/stack.sha256)

$(STAMPS)/platform.checked: $(STAMPS)/platform.inputs
	tclsh flow/stack/check_stack.tcl $(PLATFORM_DIR) > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.inputs: FORCE | $(STAMPS)/platform.checked
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(PLATFORM_DIR)/stack.sha256)

# Synthesis writes its constraints beside the netlist.
$(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_NETLIST) ;

$(SYNTH_NETLIST): $(STAMPS)/synth.inputs
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(call SYNTH_RUN,$(SYNTH_DIR)/files.txt,$(SDC_FUNC),$(PLATFORM_DIR),$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/cell_counts.txt

# EQUIVALENCE
# The netlist of the flow through global placement, scan stitched, against the RTL.
equiv: $(EQUIV_DIR)/equivalent

$(STAMPS)/equiv.inputs: FORCE | $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	$(call stamp,$@,$(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.tcl tools/tools.mk)

$(EQUIV_DIR)/equivalent: $(STAMPS)/equiv.inputs
	rm -f $@
	$(call EQUIV_RUN,$(EQUIV_NETLIST),$(SYNTH_DIR)/files.txt,$(SYNTH_DIR)/stages,$(PLATFORM_DIR),$(EQUIV_DIR)) \
		> $(EQUIV_DIR).log 2>&1 || { tail -20 $(EQUIV_DIR).log; rm -f $@; exit 1; }
	cat $@

# EARLY SIGN-OFF
# The early run on the placed DEF must end in SIGNOFF PARTIAL with no check failed.
EARLY_DIR := $(BUILD)/signoff/early
EARLY_DEF := $(BUILD)/layout/3_place/$(TOP).def

signoff-early: $(BUILD)/layout/3_place/$(TOP).odb
	@mkdir -p $(dir $(EARLY_DIR))
	@status=0; \
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(EARLY_DIR) -j 4 > $(EARLY_DIR).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' $(EARLY_DIR).log; \
	if [ $$status -ne 0 ]; then \
	    echo "early sign-off: exit $$status, see $(EARLY_DIR).log"; exit 1; \
	elif grep -qE '^(FAIL|ERROR) ' $(EARLY_DIR).log; then \
	    echo "early sign-off: a check failed, see $(EARLY_DIR).log"; exit 1; \
	elif ! tail -n 1 $(EARLY_DIR).log | grep -q '^SIGNOFF PARTIAL '; then \
	    echo "early sign-off: the run did not end in SIGNOFF PARTIAL, see $(EARLY_DIR).log"; exit 1; \
	fi

# CI FLOW
# Every stage runs from nothing, through the routed GDS. Only the platform stays, and the stack script
# rebuilds it when its content hash changes.
ci-flow:
	rm -rf $(FRONT) $(BUILD)/layout $(EARLY_DIR) $(EARLY_DIR).log
	$(MAKE) platform
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) equiv
	$(MAKE) signoff-early
	$(MAKE) gds

# LANDING CHECKS
# .ci/run calls this target; scripts/run_ci.sh runs every check and prints the count.
ci:
	bash scripts/run_ci.sh

# CLEAN
clean::
	rm -rf $(FRONT) $(PLATFORM_DIR) $(PLATFORM_DIR).new $(PLATFORM_DIR).old

# SIGN-OFF
# The layout is built from the sources, the sign-off command judges it, and the project's own checks run on it.
# A miss of an own check passes only while its key (gds_layers, slvt, utilization, skew, spares, scan_shift, and
# stop_gates for the directed stop-on-reject tests on the final netlist) stands in signoff/pending, and the verdict
# must be PASS or OPEN. The sums of this layout for a later metal-only ECO are written by make eco-base-sums.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv
SIGNOFF_JOBS ?= 8
SIGNOFF_LOG := $(BUILD)/signoff/own_checks.log
FINAL_DIR := $(BUILD)/layout/9_final
OWN_CHECK_COUNT := 7

# $(call own_checks,TAG,FINAL,CHECKS,SCAN,CHAINS,SPARE_WORDS,MORE) runs every own check on one layout, and the
# further shell words in MORE, which may call own.
define own_checks
	@own() { key=$$1; shift; log=$(BUILD)/signoff/$(1)_$$key.log; \
	    if "$$@" > $$log 2>&1; then echo "own $(1) $$key PASS" | tee -a $(SIGNOFF_LOG).$(1); \
	    elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then echo "own $(1) $$key OPEN (listed)" | tee -a $(SIGNOFF_LOG).$(1); \
	    else echo "own $(1) $$key FAIL, see $$log" | tee -a $(SIGNOFF_LOG).$(1); fi; }; \
	rm -f $(SIGNOFF_LOG).$(1); \
	own gds_layers $(MAKE) --no-print-directory check-gds-layers CHECKS_FINAL=$(2) CHECKS_DIR=$(3); \
	$(MAKE) --no-print-directory check-cells CHECKS_FINAL=$(2) CHECKS_DIR=$(3) > $(BUILD)/signoff/$(1)_cells.log 2>&1; \
	own slvt grep -q '^PASS slvt' $(BUILD)/signoff/$(1)_cells.log; \
	own utilization grep -q '^PASS utilization' $(BUILD)/signoff/$(1)_cells.log; \
	own skew $(MAKE) --no-print-directory -j 2 check-clock-tree CHECKS_FINAL=$(2) CHECKS_DIR=$(3); \
	own spares $(MAKE) --no-print-directory spare-report CHECKS_FINAL=$(2) CHECKS_DIR=$(3) $(6); \
	own scan_shift $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(2)/$(TOP).v SCAN_CHAINS=$(5) SCAN_DIR=$(4)$(7)
endef

.PHONY: signoff signoff-layout signoff-own
signoff-layout:
	$(MAKE) platform
	$(MAKE) gds
	$(MAKE) eco-base-check-selftest

signoff-own:
	$(call own_checks,final,$(FINAL_DIR),$(BUILD)/checks,$(BUILD)/scan_final,$(BUILD)/layout/3_place/$(TOP).chains,,\
	    ; own stop_gates $(MAKE) --no-print-directory stop-bench-gates STOP_GATE_NETLIST=$(FINAL_DIR)/$(TOP).v)

signoff: signoff-layout
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_LOG) $(SIGNOFF_OUT).status
	@signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT).status
	@grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF) ' $(SIGNOFF_OUT).log
	@echo "sign-off command exit $$(cat $(SIGNOFF_OUT).status)" >> $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory signoff-own
	@cat $(SIGNOFF_LOG).final >> $(SIGNOFF_LOG)
	@test "$$(grep -c '^own ' $(SIGNOFF_LOG))" = $(OWN_CHECK_COUNT) || { echo "signoff: own checks missing from $(SIGNOFF_LOG)"; exit 1; }
	@if grep -q 'FAIL' $(SIGNOFF_LOG); then echo "signoff: an own check failed"; exit 1; fi
	@tail -n 1 $(SIGNOFF_OUT).log | grep -qE '^SIGNOFF (PASS|OPEN)' || \
	    { tail -n 1 $(SIGNOFF_OUT).log; echo "signoff: the sign-off command did not end in PASS or OPEN"; exit 1; }
	@echo "$(TOP): $$(tail -n 1 $(SIGNOFF_OUT).log)"
