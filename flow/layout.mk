# INPUTS
LAYOUT_DIR     ?= build/layout
PLATFORM_DIR   ?= build/platform
LAYOUT_NETLIST ?= build/front/synth/fqv_slice.v
LAYOUT_SDC     ?= build/front/synth/fqv_slice.sdc
OPENROAD       ?= openroad
PYTHON_EXE     ?= python3                 # with the klayout module

LAYOUT_TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LAYOUT_CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_MACROS     := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
LAYOUT_MACRO_LEFS := $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_LIBS       := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
                     $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LAYOUT_FAST_LIBS  := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*)) \
                     $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LAYOUT_RCX        := $(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_RC         := $(PLATFORM_DIR)/setRC.tcl
LAYOUT_TRACKS     := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

LAYOUT_FLOW := flow
LAYOUT_ENV  = FLOW_DIR=$(LAYOUT_FLOW) TECH_LEF="$(LAYOUT_TECH_LEF)" CELL_LEFS="$(LAYOUT_CELL_LEFS)" \
    MACRO_LEFS="$(LAYOUT_MACRO_LEFS)" LIB_FILES="$(LAYOUT_LIBS)" FAST_LIB_FILES="$(LAYOUT_FAST_LIBS)" \
    RC_TCL="$(LAYOUT_RC)" RCX_RULES="$(LAYOUT_RCX)" OPENROAD="$(OPENROAD)" HOLD_REPAIR_ARGS="$(PNR_HOLD_ARGS)" \
    TRACKS_TCL="$(LAYOUT_TRACKS)" NETLIST="$(LAYOUT_NETLIST)" SDC_FILE="$(LAYOUT_SDC)"

# CONTENT SUMS
# A stage depends on the sums of its inputs, which are rewritten only when
# they differ, so a new time stamp alone reruns nothing.
layout_sum = $(patsubst %,$(LAYOUT_DIR)/sums/%.sha256,$(1))
layout_settings = $(patsubst %,$(LAYOUT_DIR)/sums/settings.%.sha256,$(1))

$(LAYOUT_DIR)/sums/%.sha256: % layout-force
	@mkdir -p $(@D)
	@sha256sum < $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One sum for each section of the settings, so a placement setting leaves
# the floorplan and the grid alone.
$(LAYOUT_DIR)/sums/settings.%.sha256: layout-force
	@mkdir -p $(@D)
	@awk -v section=$* '/^# [A-Z]+$$/ { current = $$2 } current == section' $(LAYOUT_FLOW)/settings.tcl > $@.text
	@test -s $@.text || { echo "no section $* in $(LAYOUT_FLOW)/settings.tcl"; exit 1; }
	@sha256sum < $@.text > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: layout-force
layout-force:

# $(call layout_stage,folder,script,previous database[,environment]) keeps no
# database from a failed run, so the next call tries again.
define layout_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(4) STAGE_DIR=$(LAYOUT_DIR)/$(1) PREVIOUS_DB=$(3) $(PNR) $(PNR_FLAGS) $(LAYOUT_FLOW)/$(2) \
	    > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 \
	    || { rm -f $(LAYOUT_DIR)/$(1)/fqv_slice.odb; tail -20 $(LAYOUT_DIR)/$(1)/$(1).log; \
	         echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1)/$(1).log"; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/$(1)/$(1).log
endef

LAYOUT_TIMING := $(LAYOUT_FLOW)/timing.tcl $(LAYOUT_SDC) $(LAYOUT_LIBS) $(LAYOUT_RC)

# STAGES
$(LAYOUT_DIR)/1_floorplan/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_FLOW)/pins.tcl $(LAYOUT_FLOW)/scan_swap.tcl \
        $(LAYOUT_NETLIST) $(LAYOUT_TIMING) $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS) $(LAYOUT_TRACKS)) \
    $(call layout_settings,GENERAL FLOORPLAN TAPS PINS)
	$(call layout_stage,1_floorplan,floorplan.tcl,)

$(LAYOUT_DIR)/2_pdn/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/pdn.tcl $(LAYOUT_FLOW)/feed_points.tcl $(LAYOUT_DIR)/1_floorplan/fqv_slice.odb) \
    $(call layout_settings,GENERAL POWER)
	$(call layout_stage,2_pdn,pdn.tcl,$(LAYOUT_DIR)/1_floorplan/fqv_slice.odb)

$(LAYOUT_DIR)/3_place/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/place.tcl $(LAYOUT_FLOW)/spares.tcl $(LAYOUT_FLOW)/scan_stitch.tcl $(LAYOUT_FLOW)/scan_tree.tcl \
        $(LAYOUT_TIMING) $(LAYOUT_DIR)/2_pdn/fqv_slice.odb) \
    $(call layout_settings,GENERAL TAPS PLACEMENT)
	$(call layout_stage,3_place,place.tcl,$(LAYOUT_DIR)/2_pdn/fqv_slice.odb)

$(LAYOUT_DIR)/5_cts/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/cts.tcl $(LAYOUT_FLOW)/scan_tree.tcl $(LAYOUT_TIMING) $(LAYOUT_DIR)/3_place/fqv_slice.odb) \
    $(call layout_settings,GENERAL TAPS CLOCKS)
	$(call layout_stage,5_cts,cts.tcl,$(LAYOUT_DIR)/3_place/fqv_slice.odb)

LAYOUT_EXTRACTION := $(LAYOUT_FLOW)/parasitics.tcl $(LAYOUT_FLOW)/extract.tcl $(LAYOUT_RCX)
LAYOUT_CORNERS := $(LAYOUT_FLOW)/libraries.tcl $(LAYOUT_FLOW)/open_routed.tcl $(LAYOUT_FAST_LIBS)

$(LAYOUT_DIR)/6_groute/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/groute.tcl $(LAYOUT_FLOW)/scan_tree.tcl $(LAYOUT_TIMING) $(LAYOUT_CORNERS) $(LAYOUT_DIR)/5_cts/fqv_slice.odb) \
    $(call layout_settings,GENERAL ROUTING)
	$(call layout_stage,6_groute,groute.tcl,$(LAYOUT_DIR)/5_cts/fqv_slice.odb)

$(LAYOUT_DIR)/7_route/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/route.tcl $(LAYOUT_TIMING) $(LAYOUT_CORNERS) $(LAYOUT_EXTRACTION) \
        $(LAYOUT_DIR)/6_groute/fqv_slice.odb) \
    $(call layout_settings,GENERAL ROUTING)
	$(call layout_stage,7_route,route.tcl,$(LAYOUT_DIR)/6_groute/fqv_slice.odb)

$(LAYOUT_DIR)/8_eco/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/eco.tcl $(LAYOUT_FLOW)/scan_tree.tcl $(LAYOUT_TIMING) $(LAYOUT_CORNERS) $(LAYOUT_EXTRACTION) \
        $(LAYOUT_DIR)/7_route/fqv_slice.odb) \
    $(call layout_settings,GENERAL ROUTING ECO)
	$(call layout_stage,8_eco,eco.tcl,$(LAYOUT_DIR)/7_route/fqv_slice.odb)

# The flow times the func mode. A second round repairs the hold paths that
# only the shift mode has, such as the reset pins into their synchronizers.
$(LAYOUT_DIR)/8_eco_shift/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/eco.tcl $(LAYOUT_FLOW)/scan_tree.tcl constraints/shift.sdc $(LAYOUT_TIMING) $(LAYOUT_CORNERS) \
        $(LAYOUT_EXTRACTION) $(LAYOUT_DIR)/8_eco/fqv_slice.odb) \
    $(call layout_settings,GENERAL ROUTING ECO)
	$(call layout_stage,8_eco_shift,eco.tcl,$(LAYOUT_DIR)/8_eco/fqv_slice.odb,SDC_FILE=constraints/shift.sdc)

# Cells with setup margin move to a higher threshold on the routed layout, in the func mode at SS.
$(LAYOUT_DIR)/8_vt/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/vt_swap.tcl $(LAYOUT_FLOW)/scan_tree.tcl $(LAYOUT_TIMING) $(LAYOUT_CORNERS) \
        $(LAYOUT_DIR)/8_eco_shift/fqv_slice.odb) \
    $(call layout_settings,GENERAL ECO)
	$(call layout_stage,8_vt,vt_swap.tcl,$(LAYOUT_DIR)/8_eco_shift/fqv_slice.odb)

$(LAYOUT_DIR)/9_final/fqv_slice.odb: \
    $(call layout_sum,$(LAYOUT_FLOW)/final.tcl $(LAYOUT_FLOW)/scan_tree.tcl $(LAYOUT_TIMING) $(LAYOUT_CORNERS) $(LAYOUT_EXTRACTION) \
        $(LAYOUT_DIR)/8_vt/fqv_slice.odb) \
    $(call layout_settings,GENERAL TAPS ROUTING)
	$(call layout_stage,9_final,final.tcl,$(LAYOUT_DIR)/8_vt/fqv_slice.odb)

# GDS
# The seven-layer map leaves M8, M9 and their vias out. The SRAMs have an
# abstract only, so their cells stay empty.
LAYOUT_GDS_INPUTS := scripts/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.map \
    $(wildcard $(PLATFORM_DIR)/gds/*.gds)

$(LAYOUT_DIR)/9_final/fqv_slice.gds: $(call layout_sum,$(LAYOUT_GDS_INPUTS) $(LAYOUT_DIR)/9_final/fqv_slice.odb)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(LAYOUT_DIR)/9_final/fqv_slice.def --top fqv_slice \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --map $(PLATFORM_DIR)/KLayout/asap7.map \
	    --lef $(abspath $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)) \
	    --gds $(wildcard $(PLATFORM_DIR)/gds/*.gds) --empty 'fakeram*' --out $@.new \
	    > $(LAYOUT_DIR)/9_final/stream.log 2>&1 || { tail -20 $(LAYOUT_DIR)/9_final/stream.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: floorplan pdn place cts route eco final gds
floorplan: $(LAYOUT_DIR)/1_floorplan/fqv_slice.odb
pdn: $(LAYOUT_DIR)/2_pdn/fqv_slice.odb
place: $(LAYOUT_DIR)/3_place/fqv_slice.odb
cts: $(LAYOUT_DIR)/5_cts/fqv_slice.odb
route: $(LAYOUT_DIR)/7_route/fqv_slice.odb
eco: $(LAYOUT_DIR)/8_vt/fqv_slice.odb
final: $(LAYOUT_DIR)/9_final/fqv_slice.odb
gds: $(LAYOUT_DIR)/9_final/fqv_slice.gds

# FEED POINTS FOR SIGN-OFF
$(LAYOUT_DIR)/2_pdn/power_sources.toml: $(call layout_sum,$(LAYOUT_FLOW)/feed_points.tcl $(LAYOUT_DIR)/2_pdn/fqv_slice.odb) \
    $(call layout_settings,POWER)
	tclsh $(LAYOUT_FLOW)/feed_points.tcl $(LAYOUT_DIR)/2_pdn/fqv_slice.def > $@

.PHONY: feed-points
feed-points: $(LAYOUT_DIR)/2_pdn/power_sources.toml
	@cat $<

# PICTURES
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui $(LAYOUT_FLOW)/image.tcl

$(LAYOUT_DIR)/fqv_slice.png: $(call layout_sum,$(LAYOUT_FLOW)/image.tcl $(LAYOUT_DIR)/3_place/fqv_slice.odb)
	$(LAYOUT_ENV) DEF_FILE=$(LAYOUT_DIR)/3_place/fqv_slice.def IMAGE_FILE=$@ $(LAYOUT_IMAGE) > $(LAYOUT_DIR)/image.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/image.log; rm -f $@; exit 1; }
	@test -s $@

$(LAYOUT_DIR)/fqv_slice_routed.png: $(call layout_sum,$(LAYOUT_FLOW)/image.tcl $(LAYOUT_DIR)/9_final/fqv_slice.odb)
	$(LAYOUT_ENV) DEF_FILE=$(LAYOUT_DIR)/9_final/fqv_slice.def IMAGE_FILE=$@ SHOW_ROUTING=1 $(LAYOUT_IMAGE) \
	    > $(LAYOUT_DIR)/9_final/image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/9_final/image.log; rm -f $@; exit 1; }
	@test -s $@

# The small picture of the final layout, with its units and without wires, opens the README.
$(LAYOUT_DIR)/fqv_slice_small.png: $(call layout_sum,$(LAYOUT_FLOW)/image.tcl $(LAYOUT_DIR)/9_final/fqv_slice.odb)
	$(LAYOUT_ENV) DEF_FILE=$(LAYOUT_DIR)/9_final/fqv_slice.def IMAGE_FILE=$@ IMAGE_WIDTH=900 $(LAYOUT_IMAGE) \
	    > $(LAYOUT_DIR)/9_final/image_small.log 2>&1 || { tail -20 $(LAYOUT_DIR)/9_final/image_small.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/fqv_slice_spares.png: $(call layout_sum,$(LAYOUT_FLOW)/image.tcl $(LAYOUT_DIR)/9_final/fqv_slice.odb)
	$(LAYOUT_ENV) DEF_FILE=$(LAYOUT_DIR)/9_final/fqv_slice.def SPARE_IMAGE=$@ $(LAYOUT_IMAGE) \
	    > $(LAYOUT_DIR)/9_final/image_spares.log 2>&1 || { tail -20 $(LAYOUT_DIR)/9_final/image_spares.log; rm -f $@; exit 1; }

.PHONY: layout-image
layout-image: $(LAYOUT_DIR)/fqv_slice.png $(LAYOUT_DIR)/fqv_slice_routed.png $(LAYOUT_DIR)/fqv_slice_small.png \
    $(LAYOUT_DIR)/fqv_slice_spares.png

# GLOBAL ROUTE
# Outside CI. The congestion picture shows the overflowing gcells over the placement.
$(LAYOUT_DIR)/6_groute/overflow.rpt: $(LAYOUT_FLOW)/overflow.tcl $(LAYOUT_DIR)/6_groute/fqv_slice.odb
	tclsh $(LAYOUT_FLOW)/overflow.tcl $(LAYOUT_DIR)/6_groute/congestion.rpt > $@ || { rm -f $@; exit 1; }

$(LAYOUT_DIR)/fqv_slice_congestion.png: $(call layout_sum,$(LAYOUT_FLOW)/image.tcl $(LAYOUT_DIR)/6_groute/fqv_slice.odb)
	$(LAYOUT_ENV) DEF_FILE=$(LAYOUT_DIR)/6_groute/fqv_slice.def CONGESTION_FILE=$(LAYOUT_DIR)/6_groute/congestion.rpt \
	    CONGESTION_IMAGE=$@ $(LAYOUT_IMAGE) > $(LAYOUT_DIR)/6_groute/image.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/6_groute/image.log; rm -f $@; exit 1; }
	@test -s $@

.PHONY: groute
groute: $(LAYOUT_DIR)/6_groute/overflow.rpt $(LAYOUT_DIR)/fqv_slice_congestion.png
	@cat $<

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(LAYOUT_DIR)/3_place/fqv_slice.odb
	$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/3_place/fqv_slice.def CHECK_DIR=$(LAYOUT_DIR) $(CHECK_FLOORPLAN)

# The check must fail on a placed DEF whose first macro is turned by 90 degrees, and on one whose die is wider.
check-floorplan-selftest: $(LAYOUT_DIR)/3_place/fqv_slice.odb
	@mkdir -p $(LAYOUT_DIR)/selftest
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && / fakeram/ { sub(/\) (N|FN) ;/, ") E ;"); done = 1 } { print }' \
	    $(LAYOUT_DIR)/3_place/fqv_slice.def > $(LAYOUT_DIR)/selftest/rotated.def
	@! cmp -s $(LAYOUT_DIR)/3_place/fqv_slice.def $(LAYOUT_DIR)/selftest/rotated.def
	@if $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/selftest/rotated.def CHECK_DIR=$(LAYOUT_DIR) $(CHECK_FLOORPLAN) \
	        > $(LAYOUT_DIR)/selftest/check.log 2>&1; then \
	    echo "check-floorplan passed a macro turned by 90 degrees"; exit 1; \
	elif grep -q "^FAIL macro_turn" $(LAYOUT_DIR)/selftest/check.log; then \
	    grep FAIL $(LAYOUT_DIR)/selftest/check.log; echo "check-floorplan failed on the rotated macro, as it must"; \
	else \
	    tail -5 $(LAYOUT_DIR)/selftest/check.log; echo "check-floorplan failed, but not on the rotated macro"; exit 1; \
	fi
	awk '/^DIEAREA/ { $$7 = $$7 + 540 } { print }' $(LAYOUT_DIR)/3_place/fqv_slice.def > $(LAYOUT_DIR)/selftest/wider.def
	@! cmp -s $(LAYOUT_DIR)/3_place/fqv_slice.def $(LAYOUT_DIR)/selftest/wider.def
	@if $(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/selftest/wider.def CHECK_DIR=$(LAYOUT_DIR) $(CHECK_FLOORPLAN) \
	        > $(LAYOUT_DIR)/selftest/outline.log 2>&1; then \
	    echo "check-floorplan passed a die 0.54 um wider than the frozen one"; exit 1; \
	elif grep -q "^FAIL outline" $(LAYOUT_DIR)/selftest/outline.log; then \
	    grep FAIL $(LAYOUT_DIR)/selftest/outline.log; echo "check-floorplan failed on the wider die, as it must"; \
	else \
	    tail -5 $(LAYOUT_DIR)/selftest/outline.log; echo "check-floorplan failed, but not on the outline"; exit 1; \
	fi

# HAND-OFF VIEWS
include $(LAYOUT_FLOW)/views.mk
