# INPUTS
# The study reads a finished layout and never builds one. A release layout
# built elsewhere is named by STUDY_LAYOUT, or file by file.
STUDY_DIR      ?= build/clock_study
STUDY_LAYOUT   ?= build/layout
STUDY_DEF      ?= $(STUDY_LAYOUT)/9_final/fqv_slice.def
STUDY_SPEF     ?= $(STUDY_LAYOUT)/9_final/fqv_slice.spef
STUDY_CTS_LOG  ?= $(STUDY_LAYOUT)/5_cts/5_cts.log
STUDY_STAGES   ?= 5_cts 6_groute 7_route 8_eco 8_eco_shift 8_vt   # whose DEFs split the hold buffers by stage
STUDY_PLATFORM ?= build/platform
STUDY_SDC      ?= constraints/func.sdc
STUDY_PATHS    ?= 100
STUDY_SLACK_WINDOW ?= 50
OPENROAD       ?= openroad

STUDY_MACROS = $(LAYOUT_MACROS)
study_libs = $(sort $(wildcard $(STUDY_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(1)_nldm_*.lib*)) \
    $(foreach macro,$(STUDY_MACROS),$(STUDY_PLATFORM)/lib/NLDM/$(macro).lib)

STUDY_ENV = FLOW_DIR=flow STUDY_DEF=$(STUDY_DEF) STUDY_SPEF=$(STUDY_SPEF) \
    STUDY_CTS_LOG=$(STUDY_CTS_LOG) STUDY_PATHS=$(STUDY_PATHS) STUDY_SLACK_WINDOW=$(STUDY_SLACK_WINDOW) \
    STUDY_STAGE_DEFS="$(foreach stage,$(STUDY_STAGES),$(stage)=$(STUDY_LAYOUT)/$(stage)/fqv_slice.def)" \
    TECH_LEF=$(STUDY_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    CELL_LEFS="$(foreach vt,R L SL,$(STUDY_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
    MACRO_LEFS="$(foreach macro,$(STUDY_MACROS),$(STUDY_PLATFORM)/lef/$(macro).lef)" \
    SDC_FILE=$(STUDY_SDC) RC_TCL=$(STUDY_PLATFORM)/setRC.tcl

# $(call study_run,corner,folder,more environment)
study_run = $(STUDY_ENV) STUDY_DIR=$(2) STUDY_CORNER=$(1) LIB_FILES="$(call study_libs,$(1))" $(3) \
    $(OPENROAD) -no_init -exit flow/clock_study.tcl > $(2)/logs/$(1).log 2>&1

# $(call study_session,corner,folder) prints the script's own failure, or
# the log's tail where it gave none.
define study_session
	@mkdir -p $(2)/logs
	@echo "clock study: $(1) into $(2)"
	@start=$$(date +%s); \
	$(call study_run,$(1),$(2),) \
	    || { grep '^clock study FAIL' $(2)/logs/$(1).log || tail -20 $(2)/logs/$(1).log; \
	         echo "clock study: $(1) failed, see $(2)/logs/$(1).log"; exit 1; }; \
	grep '^clock study $(1):' $(2)/logs/$(1).log; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/$(1).log
endef

# SESSIONS
# SS gives the tree, setup, the hold buffers and the counts; FF gives hold.
.PHONY: clock-study clock-study-SS clock-study-FF clock-study-selftest
clock-study-SS:
	$(call study_session,SS,$(STUDY_DIR))

clock-study-FF:
	$(call study_session,FF,$(STUDY_DIR))

clock-study: clock-study-SS clock-study-FF
	@sed -n '/^SUMMARY/,/^$$/p' $(STUDY_DIR)/paths_setup_SS.txt $(STUDY_DIR)/paths_hold_FF.txt
	@grep -E '^(latest|[0-9]+ within)' $(STUDY_DIR)/tree_SS.txt $(STUDY_DIR)/hold_buffers_SS.txt

# SELF-TEST
# The study must stop on a stage log with a late head line it cannot read,
# and on a DEF whose trunk root has another name. Both fail before the
# parasitics are read, so the test takes about a minute.
STUDY_SELFTEST := $(STUDY_DIR)/selftest

# $(call study_bad,case,environment,pattern)
define study_bad
	@mkdir -p $(STUDY_SELFTEST)/$(1)/logs
	@if $(call study_run,SS,$(STUDY_SELFTEST)/$(1),STUDY_STAGE_DEFS= $(2)); then \
	    tail -5 $(STUDY_SELFTEST)/$(1)/logs/SS.log; echo "clock study passed $(1)"; exit 1; \
	elif grep -q '$(3)' $(STUDY_SELFTEST)/$(1)/logs/SS.log; then \
	    grep '^clock study FAIL' $(STUDY_SELFTEST)/$(1)/logs/SS.log; echo "  $(1) failed, as it must"; \
	else \
	    tail -5 $(STUDY_SELFTEST)/$(1)/logs/SS.log; echo "clock study failed on $(1), but not on $(3)"; exit 1; \
	fi
endef

clock-study-selftest:
	@rm -rf $(STUDY_SELFTEST)
	@mkdir -p $(STUDY_SELFTEST)
	@test -s $(STUDY_CTS_LOG) && test -s $(STUDY_DEF) || { echo "clock study: no layout at $(STUDY_LAYOUT)"; exit 1; }
	sed -E '0,/^cts: late head /s/^(cts: late head \S+) at ([0-9.]+) ps$$/\1 at \2/' $(STUDY_CTS_LOG) \
	    > $(STUDY_SELFTEST)/cut_line.log
	@! cmp -s $(STUDY_CTS_LOG) $(STUDY_SELFTEST)/cut_line.log
	$(call study_bad,cut_line,STUDY_CTS_LOG=$(STUDY_SELFTEST)/cut_line.log,unparsed line)
	sed 's/clk_trunk_root/clk_spine_root/g' $(STUDY_DEF) > $(STUDY_SELFTEST)/no_root.def
	@! grep -q clk_trunk_root $(STUDY_SELFTEST)/no_root.def
	$(call study_bad,no_root,STUDY_DEF=$(STUDY_SELFTEST)/no_root.def,0 cells match the trunk root pattern)
	@rm -f $(STUDY_SELFTEST)/no_root.def
	@echo "clock-study-selftest PASS"
