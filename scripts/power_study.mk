# INPUTS
# The study reads a finished sign-off run and never builds one. A run made
# in another checkout is named by POWER_STUDY_BUILD, or file by file.
POWER_STUDY_DIR         ?= build/power_study
POWER_STUDY_BUILD       ?= build
POWER_STUDY_SIGNOFF     ?= $(POWER_STUDY_BUILD)/signoff/fqv_slice
POWER_STUDY_TABLE       ?= $(POWER_STUDY_SIGNOFF)/power/instances.tsv
POWER_STUDY_REPORT      ?= $(POWER_STUDY_SIGNOFF)/report.json
POWER_STUDY_CLOCKS      ?= $(POWER_STUDY_SIGNOFF)/power/clocks.log
POWER_STUDY_ACTIVITY    ?= $(POWER_STUDY_SIGNOFF)/activity/activity.tcl
POWER_STUDY_NETLIST     ?= $(POWER_STUDY_BUILD)/layout/9_final/fqv_slice.v
POWER_STUDY_SPEF        ?= $(POWER_STUDY_BUILD)/layout/9_final/fqv_slice.spef
POWER_STUDY_SYNTH       ?= $(POWER_STUDY_BUILD)/front/synth/fqv_slice.v
POWER_STUDY_SPARES_USED ?=                 # the used list of an ECO, where one took spares
POWER_STUDY_PLATFORM    ?= $(POWER_STUDY_BUILD)/platform
POWER_STUDY_SDC         ?= constraints/func.sdc
POWER_STUDY_LIMITS      ?= signoff/fqv_slice.limits.toml
POWER_STUDY_MACROS      ?= fakeram_256x128 fakeram7_256x32 fakeram7_64x256
OPENROAD                ?= openroad

POWER_STUDY_SESSION := $(POWER_STUDY_DIR)/session
POWER_STUDY_REGISTERS := $(POWER_STUDY_SESSION)/registers.tsv
# The SRAM views that sign-off's power run read (its power/macro*.lib) keep
# the workload's activity on the read data, which the platform's drop.
POWER_STUDY_MACRO_LIBS  ?= $(foreach macro,$(POWER_STUDY_MACROS),$(POWER_STUDY_PLATFORM)/lib/NLDM/$(macro).lib)
POWER_STUDY_LIBS = $(sort $(wildcard $(POWER_STUDY_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
    $(POWER_STUDY_MACRO_LIBS)

# $(call power_study_session,folder,activity)
power_study_session = STUDY_DIR=$(1) STUDY_ACTIVITY=$(2) \
    STUDY_NETLIST=$(POWER_STUDY_NETLIST) STUDY_SPEF=$(POWER_STUDY_SPEF) STUDY_SDC=$(POWER_STUDY_SDC) \
    STUDY_MACROS="$(POWER_STUDY_MACROS)" LIB_FILES="$(POWER_STUDY_LIBS)" \
    TECH_LEF=$(POWER_STUDY_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    CELL_LEFS="$(foreach vt,R L SL,$(POWER_STUDY_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
    MACRO_LEFS="$(foreach macro,$(POWER_STUDY_MACROS),$(POWER_STUDY_PLATFORM)/lef/$(macro).lef)" \
    $(OPENROAD) -no_init -exit flow/power_study.tcl > $(1)/session.log 2>&1

# $(call power_study_split,table,report,clocks,session registers,folder)
power_study_split = python3 scripts/power_study.py --table $(1) --report $(2) --clocks $(3) \
    --limits $(POWER_STUDY_LIMITS) --synthesis $(POWER_STUDY_SYNTH) --session $(4) \
    $(if $(strip $(POWER_STUDY_SPARES_USED)),--spares-used $(POWER_STUDY_SPARES_USED)) --out $(5)

.PHONY: power-study power-study-session power-study-selftest

# SESSION
# About 9 minutes with 4 threads, most of it the first power update.
$(POWER_STUDY_REGISTERS): flow/power_study.tcl flow/session.tcl $(POWER_STUDY_NETLIST) $(POWER_STUDY_SPEF) $(POWER_STUDY_ACTIVITY) \
        $(POWER_STUDY_SDC)
	@mkdir -p $(POWER_STUDY_SESSION)
	@rm -f $@
	@echo "power study: session into $(POWER_STUDY_SESSION)"
	@start=$$(date +%s); \
	$(call power_study_session,$(POWER_STUDY_SESSION),$(POWER_STUDY_ACTIVITY)) \
	    || { grep '^power study FAIL' $(POWER_STUDY_SESSION)/session.log || tail -20 $(POWER_STUDY_SESSION)/session.log; \
	         rm -f $@; echo "power study: session failed, see $(POWER_STUDY_SESSION)/session.log"; exit 1; }; \
	grep '^power study' $(POWER_STUDY_SESSION)/session.log; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(POWER_STUDY_SESSION)/session.log

power-study-session: $(POWER_STUDY_REGISTERS)

# SPLIT
# The summary goes to the terminal and to a file, and the exit status stays the script's.
power-study: $(POWER_STUDY_REGISTERS)
	@$(call power_study_split,$(POWER_STUDY_TABLE),$(POWER_STUDY_REPORT),$(POWER_STUDY_CLOCKS),$(POWER_STUDY_REGISTERS),$(POWER_STUDY_DIR)) \
	    > $(POWER_STUDY_DIR)/split.log; \
	status=$$?; cat $(POWER_STUDY_DIR)/split.log; exit $$status

# SELF-TEST
# The clean case is the recorded run itself. Each broken case replaces one
# input with a copy that has one fault, and must fail on its own message.
POWER_STUDY_CASES := $(POWER_STUDY_DIR)/selftest

POWER_STUDY_BROKEN := \
    number:'instances.tsv:1001: cannot read' \
    dropped:'power_mw: the classes give [^;]* more than 0.5 %' \
    unknown:'1 instances are unclassified, such as padding' \
    register:'1 registers of the table have no session figure' \
    cut:'registers.tsv ends inside a line' \
    group:'1 cells of sign-off.s clock group are not in the study.s'

# A case folder holds the inputs it breaks; the others are the recorded run's.
define power_study_case_inputs
	table=$(POWER_STUDY_TABLE); clocks=$(POWER_STUDY_CLOCKS); registers=$(POWER_STUDY_REGISTERS); \
	if [ -f $(1)/instances.tsv ]; then table=$(1)/instances.tsv; fi; \
	if [ -f $(1)/clocks.log ]; then clocks=$(1)/clocks.log; fi; \
	if [ -f $(1)/registers.tsv ]; then registers=$(1)/registers.tsv; fi
endef

power-study-selftest: $(POWER_STUDY_REGISTERS)
	@rm -rf $(POWER_STUDY_CASES)
	@mkdir -p $(POWER_STUDY_CASES)/clean
	@for case in $(POWER_STUDY_BROKEN); do mkdir -p $(POWER_STUDY_CASES)/$${case%%:*}; done
	@$(call power_study_split,$(POWER_STUDY_TABLE),$(POWER_STUDY_REPORT),$(POWER_STUDY_CLOCKS),$(POWER_STUDY_REGISTERS),$(POWER_STUDY_CASES)/clean) \
	    > $(POWER_STUDY_CASES)/clean.log || { tail -5 $(POWER_STUDY_CASES)/clean.log; echo "power study failed on the recorded run"; exit 1; }
	@grep '^power_study PASS' $(POWER_STUDY_CASES)/clean.log
	awk -F'\t' -v OFS='\t' 'NR == 1001 { $$3 = "0.1.2" } { print }' $(POWER_STUDY_TABLE) > $(POWER_STUDY_CASES)/number/instances.tsv
	grep -v '^rebuffer' $(POWER_STUDY_TABLE) > $(POWER_STUDY_CASES)/dropped/instances.tsv
	awk -F'\t' -v OFS='\t' '!done && $$1 ~ /^hold[0-9]/ { sub(/^hold/, "padding", $$1); done = 1 } { print }' \
	    $(POWER_STUDY_TABLE) > $(POWER_STUDY_CASES)/unknown/instances.tsv
	sed '$$d' $(POWER_STUDY_REGISTERS) > $(POWER_STUDY_CASES)/register/registers.tsv
	head -c -1 $(POWER_STUDY_REGISTERS) > $(POWER_STUDY_CASES)/cut/registers.tsv
	{ cat $(POWER_STUDY_CLOCKS); awk -F'\t' '$$1 ~ /^hold[0-9]/ { print "GROUP clock " $$1; exit }' $(POWER_STUDY_TABLE); } \
	    > $(POWER_STUDY_CASES)/group/clocks.log
	@for case in $(POWER_STUDY_BROKEN); do \
	    name=$${case%%:*}; pattern=$${case#*:}; log=$(POWER_STUDY_CASES)/$$name.log; \
	    $(call power_study_case_inputs,$(POWER_STUDY_CASES)/$$name); \
	    if $(call power_study_split,$$table,$(POWER_STUDY_REPORT),$$clocks,$$registers,$(POWER_STUDY_CASES)/$$name/out) \
	            > $$log 2>&1; then \
	        tail -3 $$log; echo "power study passed $$name"; exit 1; \
	    elif grep -qE "$$pattern" $$log; then \
	        grep -oE "$$pattern" $$log | head -1; echo "  $$name failed, as it must"; \
	    else \
	        tail -3 $$log; echo "power study failed on $$name, but not on $$pattern"; exit 1; \
	    fi; \
	done
	@grep -q '^padding' $(POWER_STUDY_CASES)/unknown/out/unclassified.tsv \
	    || { echo "power study: the unclassified instance is not listed"; exit 1; }
	@echo "  unknown lists its instance in unclassified.tsv"
	@mkdir -p $(POWER_STUDY_CASES)/session
	@if $(call power_study_session,$(POWER_STUDY_CASES)/session,$(POWER_STUDY_CASES)/session/absent.tcl); then \
	    echo "power study session passed without activity"; exit 1; \
	elif grep -q '^power study FAIL: cannot read .*absent.tcl' $(POWER_STUDY_CASES)/session/session.log; then \
	    grep '^power study FAIL' $(POWER_STUDY_CASES)/session/session.log; echo "  session failed, as it must"; \
	else \
	    tail -5 $(POWER_STUDY_CASES)/session/session.log; echo "power study session failed, but not on the activity"; exit 1; \
	fi
	@rm -f $(POWER_STUDY_CASES)/*/instances.tsv $(POWER_STUDY_CASES)/*/out/instance_classes.tsv
	@echo "power-study-selftest PASS"
