# INPUTS
CHECKS_DIR      ?= build/checks
CHECKS_PLATFORM ?= build/platform
CHECKS_FINAL    ?= build/layout/9_final
CHECKS_GDS      ?= $(CHECKS_FINAL)/fqv_slice.gds
CHECKS_DEF      ?= $(CHECKS_FINAL)/fqv_slice.def
CHECKS_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECKS_TIMER ?= $(PNR) $(PNR_FLAGS)

CHECKS_TECH_LEF   := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECKS_CELL_LEFS  := $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_MACROS     := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
CHECKS_MACRO_LEFS := $(foreach macro,$(CHECKS_MACROS),$(CHECKS_PLATFORM)/lef/$(macro).lef)

# The kit's Python carries the klayout module.
CHECKS_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKS_PYTHON_NOTE := $(if $(PYTHON_EXE),,echo "PYTHON_EXE is unset, so python3 runs the GDS check";)

.PHONY: check-gds-layers check-gds-layers-selftest check-clock-tree check-clock-tree-selftest check-cells \
    check-cells-selftest spare-report spare-report-selftest

# GDS LAYERS
check-gds-layers:
	@$(CHECKS_PYTHON_NOTE) true
	$(CHECKS_PYTHON) scripts/check_gds_layers.py $(CHECKS_GDS) $(CHECKS_LAYER_MAP)

# One clean cell with M1 and M7 in a child cell, then copies with an M8 box in the child, a V7 via in the top,
# an M9 pin label, and a file that is no GDS. The layer numbers are typed in, so the cases do not lean on the map.
define CHECKS_GDS_CASES
import sys
import klayout.db as db
folder = sys.argv[1]
def write(name, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gds_case")
    leaf = layout.create_cell("gds_leaf")
    leaf.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 72))
    leaf.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 160, 2000))
    leaf.shapes(layout.layer(19, 2)).insert(db.Text("VDD", 100, 36))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(5000, 0)))
    for (layer, datatype, cell, shape) in extra:
        target = leaf if cell == "leaf" else top
        target.shapes(layout.layer(layer, datatype)).insert(shape)
    layout.write("%s/%s.gds" % (folder, name))
write("clean", [])
write("m8", [(80, 0, "leaf", db.Box(0, 0, 400, 400))])
write("v7", [(75, 0, "top", db.Box(0, 0, 80, 80))])
write("m9_label", [(90, 251, "top", db.Text("VSS", 0, 0))])
open("%s/broken.gds" % folder, "w").write("no stream here\n")
endef
export CHECKS_GDS_CASES

# $(call checks_expect,case,log,pattern) passes when the check failed and its log holds the pattern.
define checks_expect
	@if $(CHECKS_PYTHON) scripts/check_gds_layers.py $(CHECKS_DIR)/gds/$(1).gds $(CHECKS_LAYER_MAP) \
	        > $(CHECKS_DIR)/gds/$(1).log 2>&1; then \
	    cat $(CHECKS_DIR)/gds/$(1).log; echo "check-gds-layers passed $(1).gds"; exit 1; \
	elif grep -qE '$(2)' $(CHECKS_DIR)/gds/$(1).log; then \
	    grep -E '$(2)' $(CHECKS_DIR)/gds/$(1).log; echo "  $(1).gds failed, as it must"; \
	else \
	    cat $(CHECKS_DIR)/gds/$(1).log; echo "check-gds-layers failed on $(1).gds, but not on $(2)"; exit 1; \
	fi
endef

check-gds-layers-selftest:
	@$(CHECKS_PYTHON_NOTE) true
	@rm -rf $(CHECKS_DIR)/gds
	@mkdir -p $(CHECKS_DIR)/gds
	$(CHECKS_PYTHON) -c "$$CHECKS_GDS_CASES" $(CHECKS_DIR)/gds
	$(CHECKS_PYTHON) scripts/check_gds_layers.py $(CHECKS_DIR)/gds/clean.gds $(CHECKS_LAYER_MAP)
	$(call checks_expect,m8,^FAIL M8 .*: 2 shapes)
	$(call checks_expect,v7,^FAIL V7 .*: 1 shapes)
	$(call checks_expect,m9_label,^FAIL M9 .*: 1 shapes)
	$(call checks_expect,broken,cannot read)
	@echo "check-gds-layers-selftest PASS"

# CLOCK TREE
# One session for each corner and mode. With no SPEF the figures are estimates from placement, on clock wires
# of the layer that the clock-tree stage balances for.
CLOCK_TREE_DEF    ?= $(CHECKS_DEF)
CLOCK_TREE_SPEF   ?= $(CHECKS_FINAL)/fqv_slice.spef
CLOCK_TREE_DIR    ?= $(CHECKS_DIR)/clock_tree
CLOCK_TREE_CORNERS ?= SS TT FF
CLOCK_TREE_MODES  ?= func shift
CLOCK_TREE_WIRES  ?= M5
CLOCK_TREE_SLEW_LIMITS ?=               # corner and ps pairs, which may only tighten the script's table

clock_tree_libs = $(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(1)_nldm_*.lib*)) \
    $(foreach macro,$(CHECKS_MACROS),$(CHECKS_PLATFORM)/lib/NLDM/$(macro).lib)
clock_tree_sessions := $(foreach corner,$(CLOCK_TREE_CORNERS),$(foreach mode,$(CLOCK_TREE_MODES),$(corner)_$(mode)))

# A SPEF pattern with no file behind it fails the session, so estimates are taken only when the pattern is empty.
$(CLOCK_TREE_DIR)/%.rpt: checks-force
	@mkdir -p $(@D)
	@corner=$(firstword $(subst _, ,$*)); mode=$(lastword $(subst _, ,$*)); \
	spef=$(if $(CLOCK_TREE_SPEF),$(subst CORNER,$$corner,$(CLOCK_TREE_SPEF))); \
	TECH_LEF="$(CHECKS_TECH_LEF)" CELL_LEFS="$(CHECKS_CELL_LEFS)" MACRO_LEFS="$(CHECKS_MACRO_LEFS)" \
	LIB_FILES="$(call clock_tree_libs,$(firstword $(subst _, ,$*)))" RC_TCL=$(CHECKS_PLATFORM)/setRC.tcl \
	CLOCK_WIRE_LAYER=$(CLOCK_TREE_WIRES) CHECK_DEF=$(CLOCK_TREE_DEF) CHECK_SPEF=$$spef \
	CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc CHECK_SLEW_LIMITS="$(CLOCK_TREE_SLEW_LIMITS)" \
	$(CHECKS_TIMER) scripts/check_clock_tree.tcl > $@.log 2>&1; echo $$? > $(CLOCK_TREE_DIR)/$*.status
	@grep -E '^(PASS|FAIL|INFO|parasitics|clock tree|clk:|pclk:)' $@.log > $@ || true
	@grep -E '^(FAIL|clock tree)' $@ || { echo "clock tree FAIL $*: no verdict, see $@.log"; echo 1 > $(CLOCK_TREE_DIR)/$*.status; }

check-clock-tree: $(foreach session,$(clock_tree_sessions),$(CLOCK_TREE_DIR)/$(session).rpt)
	@failed=0; \
	for session in $(clock_tree_sessions); do \
	    status=$$(cat $(CLOCK_TREE_DIR)/$$session.status 2>/dev/null || echo missing); \
	    [ "$$status" = 0 ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then \
	    echo "check-clock-tree FAIL: $$failed of $(words $(clock_tree_sessions)) sessions, reports in $(CLOCK_TREE_DIR)"; exit 1; \
	fi; \
	echo "check-clock-tree PASS: $(words $(clock_tree_sessions)) sessions, reports in $(CLOCK_TREE_DIR)"

# The slew limit at SS is cut to 1 ps, so a check that judged TT alone would pass. The SS session must then fail
# on the clock pin slew of both clocks and on nothing else, and the TT session must still judge against its own
# 60 ps. A limit looser than the table's, or one for a corner that has none, must stop the session.
CLOCK_TREE_SELFTEST := $(CLOCK_TREE_DIR)/selftest

check-clock-tree-selftest:
	@rm -rf $(CLOCK_TREE_SELFTEST)
	@for case in tight:SS_func:'SS 1' tight:TT_func:'SS 1' loose:SS_func:'SS 90' unknown:SS_func:'SF 50'; do \
	    name=$${case%%:*}; rest=$${case#*:}; session=$${rest%%:*}; limits=$${rest#*:}; \
	    $(MAKE) --no-print-directory $(CLOCK_TREE_SELFTEST)/$$name/$$session.rpt CLOCK_TREE_DIR=$(CLOCK_TREE_SELFTEST)/$$name \
	        CLOCK_TREE_SLEW_LIMITS="$$limits" > /dev/null || exit 1; \
	done
	@cd $(CLOCK_TREE_SELFTEST) && \
	if [ "$$(cat tight/SS_func.status)" = 0 ]; then \
	    cat tight/SS_func.rpt; echo "check-clock-tree passed SS with a 1 ps slew limit"; exit 1; \
	fi; \
	grep -E '^FAIL clk_slew SS func: .*, limit 1$$' tight/SS_func.rpt && \
	grep -E '^FAIL pclk_slew SS func: .*, limit 1$$' tight/SS_func.rpt || \
	    { cat tight/SS_func.rpt; echo "check-clock-tree did not fail the clock pin slew at SS"; exit 1; }; \
	test "$$(grep -c '^FAIL ' tight/SS_func.rpt)" = 2 || \
	    { grep '^FAIL ' tight/SS_func.rpt; echo "check-clock-tree failed SS on more than the slew"; exit 1; }; \
	grep -E '^(PASS|FAIL) clk_slew TT func: .*, limit 60$$' tight/TT_func.rpt || \
	    { cat tight/TT_func.rpt; echo "check-clock-tree did not judge TT against 60 ps"; exit 1; }; \
	for case in loose:'would loosen the slew limit at SS' unknown:'names SF, a corner without a slew limit'; do \
	    name=$${case%%:*}; pattern=$${case#*:}; \
	    if [ "$$(cat $$name/SS_func.status)" = 0 ]; then \
	        cat $$name/SS_func.rpt; echo "check-clock-tree passed the $$name limits"; exit 1; \
	    elif grep -q "$$pattern" $$name/SS_func.rpt; then \
	        grep "$$pattern" $$name/SS_func.rpt; echo "  $$name limits failed, as they must"; \
	    else \
	        cat $$name/SS_func.rpt; echo "check-clock-tree failed the $$name limits, but not on $$pattern"; exit 1; \
	    fi; \
	done
	@echo "check-clock-tree-selftest PASS"

.PHONY: checks-force
checks-force:

# CELLS
CELLS_UTILIZATION ?= 0.56                 # the floorplan's bound after scan, taps and repair
CELLS_SLVT ?= 0.35

check-cells:
	python3 scripts/check_cells.py $(CHECKS_DEF) $(CHECKS_TECH_LEF) $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS) \
	    --utilization $(CELLS_UTILIZATION) --slvt $(CELLS_SLVT)

# A 60 x 60 um core with one macro, ten logic cells, three of them SLVT, and SLVT taps and fillers that must stay
# out of the share. The bad copy renames two more logic cells to SLVT (50%).
define CHECKS_CELLS_CASE
VERSION 5.8 ;
DESIGN cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 64320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1111 BY 222 STEP 54 270 ;
COMPONENTS 19 ;
    - u_macro fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 20500 2160 ) N ;
    - u_c AND2x2_ASAP7_75t_SL + PLACED ( 21000 2160 ) N ;
    - u_d AND2x2_ASAP7_75t_L + PLACED ( 21500 2160 ) N ;
    - u_e OR2x2_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
    - u_f INVx1_ASAP7_75t_R + PLACED ( 22500 2160 ) N ;
    - u_g INVx1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - u_q DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 27000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 30000 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 30000 2430 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 30000 2700 ) N ;
    - FILL_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 31000 2160 ) N ;
    - FILL_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 31000 2430 ) N ;
    - FILL_2 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 31000 2700 ) N ;
    - FILL_3 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 31000 2970 ) N ;
    - FILL_4 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 31000 3240 ) N ;
END COMPONENTS
END DESIGN
endef
export CHECKS_CELLS_CASE

CHECKS_CELLS_RUN = python3 scripts/check_cells.py $(1) $(CHECKS_TECH_LEF) $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)

check-cells-selftest:
	@rm -rf $(CHECKS_DIR)/cells
	@mkdir -p $(CHECKS_DIR)/cells
	@printf '%s\n' "$$CHECKS_CELLS_CASE" > $(CHECKS_DIR)/cells/clean.def
	@sed -e 's/u_d AND2x2_ASAP7_75t_L/u_d AND2x2_ASAP7_75t_SL/' -e 's/u_e OR2x2_ASAP7_75t_L/u_e OR2x2_ASAP7_75t_SL/' \
	    $(CHECKS_DIR)/cells/clean.def > $(CHECKS_DIR)/cells/slvt.def
	@sed -e 's/DO 1111 BY 222/DO 200 BY 40/' $(CHECKS_DIR)/cells/clean.def > $(CHECKS_DIR)/cells/full.def
	@sed -e '/^    - /d' -e 's/^COMPONENTS 19/COMPONENTS 0/' $(CHECKS_DIR)/cells/clean.def > $(CHECKS_DIR)/cells/empty.def
	@head -c 300 $(CHECKS_DIR)/cells/clean.def > $(CHECKS_DIR)/cells/cut.def
	$(call CHECKS_CELLS_RUN,$(CHECKS_DIR)/cells/clean.def)
	@for case in slvt:'^FAIL slvt' full:'^FAIL utilization' empty:'no standard cells' cut:'cells FAIL'; do \
	    name=$${case%%:*}; pattern=$${case#*:}; log=$(CHECKS_DIR)/cells/$$name.log; \
	    if $(call CHECKS_CELLS_RUN,$(CHECKS_DIR)/cells/$$name.def) > $$log 2>&1; then \
	        cat $$log; echo "check-cells passed $$name.def"; exit 1; \
	    elif grep -qE "$$pattern" $$log; then \
	        grep -E "$$pattern" $$log; echo "  $$name.def failed, as it must"; \
	    else \
	        cat $$log; echo "check-cells failed on $$name.def, but not on $$pattern"; exit 1; \
	    fi; \
	done
	@echo "check-cells-selftest PASS"

# SPARES
# The spare list and the chains come from the placement stage, which is the last one allowed to place a spare.
# A layout after a metal-only ECO is judged with the ECO's list of used spares, its edits (for the renamed
# registers) and its own chains file.
SPARE_MAX_DISTANCE ?= 45                  # um, from a control register to the nearest spare register of its clock
SPARE_PLACEMENT ?= build/layout/3_place
SPARE_CHAINS ?= $(SPARE_PLACEMENT)/fqv_slice.chains
SPARE_USED ?=                             # spares_used.tsv of an ECO
SPARE_EDITS ?=                            # edits.tsv of the same ECO
SPARE_DIR ?= $(CHECKS_DIR)/spares

SPARE_RUN = python3 scripts/spare_report.py $(1) $(SPARE_PLACEMENT)/spares.tsv $(SPARE_CHAINS) \
    --lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS) --max-distance $(SPARE_MAX_DISTANCE) \
    $(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_EDITS),--edits $(SPARE_EDITS))

spare-report:
	$(call SPARE_RUN,$(CHECKS_DEF)) --out $(SPARE_DIR)

# Bad copies of the placed DEF, list and chains must each fail, and the placed inputs must pass. The ECO cases
# are built from the placed inputs as well, so the self-test takes none of the ECO settings.
spare-report-selftest: override SPARE_CHAINS := $(SPARE_PLACEMENT)/fqv_slice.chains
spare-report-selftest: override SPARE_USED :=
spare-report-selftest: override SPARE_EDITS :=
spare-report-selftest:
	@rm -rf $(SPARE_DIR)_selftest
	$(call SPARE_RUN,$(SPARE_PLACEMENT)/fqv_slice.def) --selftest --out $(SPARE_DIR)_selftest
