# INPUTS
# The study reads a finished layout and never builds one. STUDY_LAYOUT
# holds the stage folders; the final DEF, its parasitics and its chains
# may lie elsewhere, as an ECO's do.
STUDY_LAYOUT       ?= build/layout
STUDY_PLATFORM     ?= build/platform
OPENROAD           ?= openroad
CELL_STUDY_DIR     ?= build/cell_study
CELL_STUDY_FINAL   ?= $(STUDY_LAYOUT)/9_final
CELL_STUDY_DEF     ?= $(CELL_STUDY_FINAL)/fqv_slice.def
CELL_STUDY_SPEF    ?= $(CELL_STUDY_FINAL)/fqv_slice.spef
CELL_STUDY_CHAINS  ?= $(STUDY_LAYOUT)/3_place/fqv_slice.chains
CELL_STUDY_SYNTH   ?= build/front/synth/fqv_slice.v
CELL_STUDY_POWER   ?= build/signoff/fqv_slice/power/instances.tsv
CELL_STUDY_LABEL   ?= $(CELL_STUDY_DEF)
CELL_STUDY_STAGES  ?= 1_floorplan 2_pdn 3_place 5_cts 6_groute 7_route 8_eco 8_eco_shift 9_final
CELL_STUDY_SDC_DIR ?= constraints
CELL_STUDY_SETTINGS ?= flow/settings.tcl
CELL_STUDY_MACROS  ?= $(or $(LAYOUT_MACROS),fakeram_256x128 fakeram7_256x32 fakeram7_64x256)

# The first session is the reference that the classes and the estimate take.
CELL_STUDY_SESSIONS := FF_func FF_shift SS_func

cell_study_libs = $(sort $(wildcard $(STUDY_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(1)_nldm_*.lib*)) \
    $(foreach macro,$(CELL_STUDY_MACROS),$(STUDY_PLATFORM)/lib/NLDM/$(macro).lib)

CELL_STUDY_TECH_LEF = $(STUDY_PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_STUDY_CELL_LEFS = $(foreach vt,R L SL,$(STUDY_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_STUDY_MACRO_LEFS = $(foreach macro,$(CELL_STUDY_MACROS),$(STUDY_PLATFORM)/lef/$(macro).lef)

# $(call cell_origin,command,folder,def,more arguments)
cell_origin = python3 scripts/cell_origin.py $(1) --def $(3) --label "$(CELL_STUDY_LABEL)" --out $(2) \
    $(foreach lef,$(CELL_STUDY_TECH_LEF) $(CELL_STUDY_CELL_LEFS) $(CELL_STUDY_MACRO_LEFS),--lef $(lef)) \
    $(foreach stage,$(CELL_STUDY_STAGES),--stage $(stage)=$(STUDY_LAYOUT)/$(stage)/fqv_slice.def) \
    --synthesis $(CELL_STUDY_SYNTH) --chains $(CELL_STUDY_CHAINS) \
    $(if $(wildcard $(CELL_STUDY_POWER)),--power $(CELL_STUDY_POWER)) $(4)

# $(call cell_session,corner_mode) runs one timing session on the chains' endpoints.
define cell_session
	@mkdir -p $(CELL_STUDY_DIR)/logs
	@echo "cell study: $(1) into $(CELL_STUDY_DIR)"
	@start=$$(date +%s); \
	FLOW_DIR=flow STUDY_DEF=$(CELL_STUDY_DEF) STUDY_SPEF=$(CELL_STUDY_SPEF) \
	    TECH_LEF=$(CELL_STUDY_TECH_LEF) CELL_LEFS="$(CELL_STUDY_CELL_LEFS)" MACRO_LEFS="$(CELL_STUDY_MACRO_LEFS)" \
	    SDC_FILE=$(CELL_STUDY_SDC_DIR)/$(word 2,$(subst _, ,$(1))).sdc RC_TCL=$(STUDY_PLATFORM)/setRC.tcl \
	    LIB_FILES="$(call cell_study_libs,$(word 1,$(subst _, ,$(1))))" \
	    CELL_STUDY_LABEL=$(1) CELL_STUDY_MODE=$(word 2,$(subst _, ,$(1))) CELL_STUDY_DIR=$(CELL_STUDY_DIR) \
	    CELL_STUDY_ENDPOINTS=$(CELL_STUDY_DIR)/hold_endpoints.tsv \
	    $(OPENROAD) -no_init -exit flow/cell_study.tcl > $(CELL_STUDY_DIR)/logs/$(1).log 2>&1 \
	    || { grep '^cell study FAIL' $(CELL_STUDY_DIR)/logs/$(1).log || tail -20 $(CELL_STUDY_DIR)/logs/$(1).log; \
	         echo "cell study: $(1) failed, see $(CELL_STUDY_DIR)/logs/$(1).log"; exit 1; }; \
	grep '^cell study $(1):' $(CELL_STUDY_DIR)/logs/$(1).log; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(CELL_STUDY_DIR)/logs/$(1).log
endef

# TARGETS
.PHONY: cell-study cell-study-cells cell-study-report cell-study-selftest $(addprefix cell-study-,$(CELL_STUDY_SESSIONS))
cell-study-cells:
	@mkdir -p $(CELL_STUDY_DIR)
	$(call cell_origin,cells,$(CELL_STUDY_DIR),$(CELL_STUDY_DEF))

# A session alone times the endpoints that the last cell-study-cells wrote.
$(addprefix cell-study-,$(CELL_STUDY_SESSIONS)): cell-study-%:
	@test -s $(CELL_STUDY_DIR)/hold_endpoints.tsv || { echo "cell study: run cell-study-cells first"; exit 1; }
	$(call cell_session,$*)

# The report reads the sessions' tables; cell-study-report alone redoes it
# from the tables that the last sessions left.
define cell_study_report
	$(call cell_origin,holds,$(CELL_STUDY_DIR),$(CELL_STUDY_DEF),--sdc $(CELL_STUDY_SDC_DIR)/func.sdc \
	    --settings $(CELL_STUDY_SETTINGS) \
	    $(foreach session,$(CELL_STUDY_SESSIONS),--timing $(session)=$(CELL_STUDY_DIR)/hold_paths_$(session).tsv) \
	    $(foreach session,$(filter-out FF_shift,$(CELL_STUDY_SESSIONS)),--clocks $(session)=$(CELL_STUDY_DIR)/sram_clocks_$(session).tsv))
	@cat $(CELL_STUDY_DIR)/cells_summary.txt $(CELL_STUDY_DIR)/hold_summary.txt
endef

# One session at a time, since each takes the study's four threads.
cell-study: cell-study-cells
	$(call cell_session,FF_func)
	$(call cell_session,FF_shift)
	$(call cell_session,SS_func)
	$(cell_study_report)

cell-study-report:
	$(cell_study_report)

# SELF-TEST
# A copy of the final DEF with one repair buffer under a name that no rule
# knows must fail the classification and name the cell. The buffer also
# moves, or the study would take it for a cell renamed in place.
CELL_STUDY_SELFTEST := $(CELL_STUDY_DIR)/selftest

cell-study-selftest:
	@rm -rf $(CELL_STUDY_SELFTEST)
	@mkdir -p $(CELL_STUDY_SELFTEST)
	@test -s $(CELL_STUDY_DEF) || { echo "cell study: no DEF at $(CELL_STUDY_DEF)"; exit 1; }
	sed -E -e 's/ rebuffer1 / stray1 /g' -e '/^ *- stray1 /s/PLACED \( ([0-9]+) /PLACED ( 1\1 /' \
	    $(CELL_STUDY_DEF) > $(CELL_STUDY_SELFTEST)/stray.def
	@grep -q ' stray1 ' $(CELL_STUDY_SELFTEST)/stray.def || { echo "cell study: the self-test found no rebuffer1 to rename"; exit 1; }
	@if $(call cell_origin,cells,$(CELL_STUDY_SELFTEST),$(CELL_STUDY_SELFTEST)/stray.def) > $(CELL_STUDY_SELFTEST)/stray.log 2>&1; then \
	    cat $(CELL_STUDY_SELFTEST)/stray.log; echo "cell study passed a cell of unknown name"; exit 1; \
	elif grep -q '^cell origin FAIL: 1 cells .* fit no class, such as stray1' $(CELL_STUDY_SELFTEST)/stray.log; then \
	    grep FAIL $(CELL_STUDY_SELFTEST)/stray.log; echo "  stray name failed, as it must"; \
	else \
	    tail -5 $(CELL_STUDY_SELFTEST)/stray.log; echo "cell study failed, but not on the stray name"; exit 1; \
	fi
	@rm -f $(CELL_STUDY_SELFTEST)/stray.def
	@echo "cell-study-selftest PASS"
