# INPUTS
# The hand-off reads a finished layout and never rebuilds it: make gds makes
# one, and a release layout built elsewhere is named by LAYOUT_DIR. The
# constraints must be those that the layout was built with, which
# VIEWS_SDC_DIR names when they have changed since.
VIEWS_FINAL   ?= $(LAYOUT_DIR)/9_final
VIEWS_DB      ?= $(VIEWS_FINAL)/fqv_slice.odb
VIEWS_DEF     ?= $(VIEWS_FINAL)/fqv_slice.def
VIEWS_GDS     ?= $(VIEWS_FINAL)/fqv_slice.gds
VIEWS_CHAINS  ?= $(LAYOUT_DIR)/3_place/fqv_slice.chains
VIEWS_LOCKUPS ?= $(VIEWS_CHAINS:.chains=.lockups)
VIEWS_DIR     ?= build/views
VIEWS_SDC_DIR ?= constraints
VIEWS_SDC     ?= $(VIEWS_SDC_DIR)/func.sdc
VIEWS_PYTHON  ?= python3
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

views_libs = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_nldm_*.lib*)) \
             $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

VIEWS_ENV = FLOW_DIR=$(LAYOUT_FLOW) RC_TCL="$(LAYOUT_RC)" FINAL_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)

# CONTENT SUMS
# The sums stand in the views' folder, so the layout's folder is only read.
# The layout's own files get a rule of their own that names no layout stage,
# so asking for a view never starts the flow.
views_sum = $(patsubst %,$(VIEWS_DIR)/sums/%.sha256,$(1))
views_layout_sum = $(patsubst %,$(VIEWS_DIR)/sums/layout.%.sha256,$(1))
views_settings = $(patsubst %,$(VIEWS_DIR)/sums/settings.%.sha256,$(1))

$(VIEWS_DIR)/sums/%.sha256: % views-force
	@mkdir -p $(@D)
	@sha256sum < $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/sums/layout.%.sha256: views-force
	@test -f "$(VIEWS_$*)" || { echo "views: $(VIEWS_$*) is missing, so build the layout first (make gds)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum < $(VIEWS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/sums/settings.%.sha256: views-force
	@mkdir -p $(@D)
	@awk -v section=$* '/^# [A-Z]+$$/ { current = $$2 } current == section' $(LAYOUT_FLOW)/settings.tcl > $@.text
	@test -s $@.text || { echo "no section $* in $(LAYOUT_FLOW)/settings.tcl"; exit 1; }
	@sha256sum < $@.text > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: views-force
views-force:

# $(call views_session,view,log name,more environment) keeps no output of a
# failed run, so the next call tries again.
define views_session
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(2)"
	@start=$$(date +%s); \
	$(VIEWS_ENV) VIEW=$(1) $(3) $(PNR) $(PNR_FLAGS) $(LAYOUT_FLOW)/views.tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	    || { rm -f $@; tail -20 $(VIEWS_DIR)/logs/$(2).log; \
	         echo "views: $(2) failed, see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/logs/$(2).log
endef

VIEWS_SCRIPT := $(LAYOUT_FLOW)/views.tcl tools/tools.mk
VIEWS_TIMED := $(VIEWS_SCRIPT) $(LAYOUT_FLOW)/timing.tcl $(LAYOUT_RC)

# LAYOUT AND SCAN ORDER
# The GDS is the flow's own. The chain order comes from the placement stage,
# which stitches the chains, and later stages keep it.
$(VIEWS_DIR)/fqv_slice.gds: $(call views_layout_sum,GDS)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@.new
	mv $@.new $@

$(VIEWS_DIR)/fqv_slice.chains: $(call views_layout_sum,CHAINS) $(call views_layout_sum,LOCKUPS)
	@mkdir -p $(@D)
	cp $(VIEWS_LOCKUPS) $(VIEWS_DIR)/fqv_slice.lockups
	cp $(VIEWS_CHAINS) $@

# ABSTRACT
$(VIEWS_DIR)/fqv_slice.lef: $(call views_sum,$(VIEWS_SCRIPT)) $(call views_layout_sum,DB) $(call views_settings,GENERAL)
	$(call views_session,lef,lef,)

# NETLISTS
$(VIEWS_DIR)/fqv_slice.v $(VIEWS_DIR)/fqv_slice_lvs.v &: $(call views_sum,$(VIEWS_SCRIPT)) $(call views_layout_sum,DB) \
        $(call views_settings,GENERAL)
	$(call views_session,netlist,netlist,)

# PARASITICS
# The final stage's SPEF, which OpenROAD extracts from the final DEF as
# sign-off does, serves every corner, since the kit has one set of rules.
# The router's own extraction read lane 0's worst path 10.5 ps slower.
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fqv_slice_$(corner).spef)
VIEWS_FINAL_SPEF ?= $(VIEWS_FINAL)/fqv_slice.spef

$(VIEWS_SPEFS) &: $(call views_layout_sum,FINAL_SPEF)
	@test -s $(VIEWS_FINAL_SPEF) || { echo "views: no SPEF in $(VIEWS_FINAL_SPEF)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@for spef in $(VIEWS_SPEFS); do cp $(VIEWS_FINAL_SPEF) $$spef; done

# CONSTRAINTS
# Each mode's SDC as the router holds it at SS on the extracted wires, so
# the port budgets stand against named register clock pins and the top
# needs none of the project's procedures.
define views_sdc
$(VIEWS_DIR)/fqv_slice_$(1).sdc: $(call views_sum,$(VIEWS_TIMED) $(VIEWS_SDC_DIR)/$(1).sdc $(VIEWS_DIR)/fqv_slice_SS.spef \
        $(call views_libs,SS)) $(call views_layout_sum,DB) $(call views_settings,GENERAL)
	$$(call views_session,sdc,sdc_$(1),CORNER=SS MODE=$(1) SDC_FILE=$(VIEWS_SDC_DIR)/$(1).sdc \
	    SPEF_FILE=$(VIEWS_DIR)/fqv_slice_SS.spef LIB_FILES="$(call views_libs,SS)")
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/fqv_slice_$(mode).sdc)

# The timing models are written from a copy without set_driving_cell,
# because the timer counts the drivers, that of the clock port included,
# into every arc of the model, and the top would then read hold better than
# it is. The derates and the clocks are copied out to time the model.
$(VIEWS_DIR)/model/func.sdc: $(call views_sum,$(VIEWS_SDC))
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $(VIEWS_SDC) > $@.new
	@! grep -n set_driving_cell $@.new || { echo "set_driving_cell left in $@"; exit 1; }
	@mv $@.new $@

$(VIEWS_DIR)/model/ports.sdc: $(call views_sum,$(VIEWS_SDC))
	@mkdir -p $(@D)
	grep -E '^(create_clock|set_load) ' $(VIEWS_SDC) > $@.new
	@test $$(grep -c '^create_clock' $@.new) -eq 2 || { echo "$(VIEWS_SDC) does not create two clocks"; exit 1; }
	@mv $@.new $@

$(VIEWS_DIR)/model/derates.sdc: $(call views_sum,$(VIEWS_SDC))
	@mkdir -p $(@D)
	grep -E '^set_timing_derate -(early|late) -(cell|net)_delay [0-9.]+$$' $(VIEWS_SDC) > $@.new
	@test -s $@.new || { echo "$(VIEWS_SDC) sets no derate on every cell"; exit 1; }
	@mv $@.new $@

# PORT ARCS OF THE BLOCK
# Every port's arcs, on each edge at the port, of the block timed flat on its
# SPEF with the models' constraints, and again without the arcs between two
# outputs of one cell, which the model writer leaves out. The reset inputs
# are asynchronous and synchronized inside, so they are listed and not timed.
VIEWS_ASYNC_PORTS := rst_n presetn

define views_flat
$(VIEWS_DIR)/ports/flat_$(1).tsv $(VIEWS_DIR)/ports/flat_writer_$(1).tsv &: $(call views_sum,$(VIEWS_TIMED) \
        $(VIEWS_DIR)/model/func.sdc $(VIEWS_DIR)/fqv_slice_$(1).spef $(call views_libs,$(1))) \
        $(call views_layout_sum,DB) $(call views_settings,GENERAL)
	@mkdir -p $(VIEWS_DIR)/ports
	$$(call views_session,ports_flat,ports_flat_$(1),CORNER=$(1) SDC_FILE=$(VIEWS_DIR)/model/func.sdc \
	    SPEF_FILE=$(VIEWS_DIR)/fqv_slice_$(1).spef LIB_FILES="$(call views_libs,$(1))" \
	    ASYNC_PORTS="$(VIEWS_ASYNC_PORTS)" PORTS_FILE=$(VIEWS_DIR)/ports/flat_$(1).tsv \
	    WRITER_PORTS_FILE=$(VIEWS_DIR)/ports/flat_writer_$(1).tsv)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_flat,$(corner))))

# TIMING MODELS
# One session for each corner, each with that corner's libraries alone. The
# written model is then raised, arc by arc and edge by edge, by the time that
# the arcs it leaves out add to the block (ports/raised_CORNER.tsv).
define views_model
$(VIEWS_DIR)/model/fqv_slice_$(1).written.lib: $(call views_sum,$(VIEWS_TIMED) $(VIEWS_DIR)/model/func.sdc \
        $(VIEWS_DIR)/fqv_slice_$(1).spef $(call views_libs,$(1))) $(call views_layout_sum,DB) \
        $(call views_settings,GENERAL)
	$$(call views_session,liberty,liberty_$(1),CORNER=$(1) SDC_FILE=$(VIEWS_DIR)/model/func.sdc \
	    SPEF_FILE=$(VIEWS_DIR)/fqv_slice_$(1).spef LIB_FILES="$(call views_libs,$(1))" MODEL_FILE=$$@)

$(VIEWS_DIR)/fqv_slice_$(1).lib: $(call views_sum,$(VIEWS_SCRIPT) $(VIEWS_DIR)/model/fqv_slice_$(1).written.lib \
        $(VIEWS_DIR)/ports/flat_$(1).tsv $(VIEWS_DIR)/ports/flat_writer_$(1).tsv)
	$$(call views_session,raise,raise_$(1),MODEL_FILE=$(VIEWS_DIR)/model/fqv_slice_$(1).written.lib \
	    PORTS_FILE=$(VIEWS_DIR)/ports/flat_$(1).tsv WRITER_PORTS_FILE=$(VIEWS_DIR)/ports/flat_writer_$(1).tsv \
	    RAISES_FILE=$(VIEWS_DIR)/ports/raised_$(1).tsv LIBERTY_FILE=$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fqv_slice_$(corner).lib)

# MODELS AGAINST FLAT TIMING
# Every port's arc of a model, on each edge, against the block timed flat at
# the same corner with the same constraints. A model may be optimistic by the
# tolerance (ps) at most.
VIEWS_COMPARE_CORNERS := $(VIEWS_CORNERS)
VIEWS_MODEL_TOLERANCE ?= 1.0
# Arcs over the tolerance that are known and explained: corner, port, arc,
# the most optimism allowed and the reason, tab-separated.
VIEWS_MODEL_GAPS ?= flow/model_gaps.tsv
comma := ,

define views_compare
$(VIEWS_DIR)/ports/compare_$(1).rpt: $(call views_sum,$(VIEWS_SCRIPT) $(VIEWS_DIR)/fqv_slice_$(1).lib \
        $(VIEWS_DIR)/ports/flat_$(1).tsv $(VIEWS_DIR)/model/ports.sdc $(VIEWS_DIR)/model/derates.sdc $(VIEWS_MODEL_GAPS))
	$$(call views_session,ports_model,ports_model_$(1),CORNER=$(1) MODEL_GAPS=$(VIEWS_MODEL_GAPS) \
	    LIB_FILES=$(VIEWS_DIR)/fqv_slice_$(1).lib \
	    PORTS_FILE=$(VIEWS_DIR)/ports/flat_$(1).tsv MODEL_PORTS_FILE=$(VIEWS_DIR)/ports/model_$(1).tsv \
	    PORTS_SDC=$(VIEWS_DIR)/model/ports.sdc DERATES_SDC=$(VIEWS_DIR)/model/derates.sdc \
	    MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) COMPARE_FILE=$$@)
endef
$(foreach corner,$(VIEWS_COMPARE_CORNERS),$(eval $(call views_compare,$(corner))))

VIEWS_COMPARISONS := $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_DIR)/ports/compare_$(corner).rpt)

.PHONY: views-ports views-ports-selftest
views-ports: $(VIEWS_COMPARISONS)
	@for report in $^; do echo "== $$report"; sed -n '/^ports /,$$p' $$report; done

# The comparison must fail on the fast model judged against the slow block,
# on a listed gap whose arc meets the tolerance, and on a copy of the slow
# model that asks 5 ps less setup of a falling s_axis_tvalid, while its rising
# edge stays as it was.
# $(call views_ports_bad,name,gaps file,model,what it is,what the failure shows)
define views_ports_bad
	@if $(VIEWS_ENV) VIEW=ports_model CORNER=SS MODEL_GAPS=$(2) \
	        LIB_FILES=$(3) PORTS_FILE=$(VIEWS_DIR)/ports/flat_SS.tsv \
	        MODEL_PORTS_FILE=$(VIEWS_DIR)/selftest/model_$(1).tsv PORTS_SDC=$(VIEWS_DIR)/model/ports.sdc \
	        DERATES_SDC=$(VIEWS_DIR)/model/derates.sdc MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) \
	        COMPARE_FILE=$(VIEWS_DIR)/selftest/compare_$(1).rpt \
	        $(PNR) $(PNR_FLAGS) $(LAYOUT_FLOW)/views.tcl > $(VIEWS_DIR)/logs/ports_selftest_$(1).log 2>&1; then \
	    echo "views-ports passed $(4)"; exit 1; \
	elif grep -q "$(5)" $(VIEWS_DIR)/selftest/compare_$(1).rpt; then \
	    grep "^[0-9]* gaps over" $(VIEWS_DIR)/selftest/compare_$(1).rpt; \
	    echo "views-ports failed on $(4), as it must"; \
	else \
	    tail -5 $(VIEWS_DIR)/logs/ports_selftest_$(1).log; echo "views-ports failed, but not on $(4)"; exit 1; \
	fi
endef

views-ports-selftest: $(VIEWS_DIR)/fqv_slice_FF.lib $(VIEWS_DIR)/fqv_slice_SS.lib $(VIEWS_DIR)/ports/flat_SS.tsv \
        $(VIEWS_DIR)/model/ports.sdc $(VIEWS_DIR)/model/derates.sdc
	@mkdir -p $(VIEWS_DIR)/selftest $(VIEWS_DIR)/logs
	$(call views_ports_bad,FF_on_SS,$(VIEWS_MODEL_GAPS),$(VIEWS_DIR)/fqv_slice_FF.lib,the fast model against the slow block,GAP model optimistic)
	@{ cat $(VIEWS_MODEL_GAPS); printf 'SS\tverdict_valid\tlate_rise\t5.0\ta listed arc that meets the tolerance\n'; } \
	    > $(VIEWS_DIR)/selftest/gaps_stale.tsv
	$(call views_ports_bad,SS_stale,$(VIEWS_DIR)/selftest/gaps_stale.tsv,$(VIEWS_DIR)/fqv_slice_SS.lib,a listed gap that meets the tolerance,GAP listed$(comma) but within the tolerance)
	@awk '/^ *pin\("s_axis_tvalid"\)/ { port = 1 } port && /timing_type : setup_rising/ { setup = 1 } \
	     setup && /fall_constraint\(/ { table = 1; print; next } \
	     table { line = $$0; out = ""; \
	             while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
	                 out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 5); \
	                 line = substr(line, RSTART + RLENGTH) } \
	             $$0 = out line; if (/\)/) { table = 0; setup = 0; port = 0 } } \
	     { print }' $(VIEWS_DIR)/fqv_slice_SS.lib > $(VIEWS_DIR)/selftest/fqv_slice_SS_short.lib
	@! cmp -s $(VIEWS_DIR)/fqv_slice_SS.lib $(VIEWS_DIR)/selftest/fqv_slice_SS_short.lib \
	    || { echo "the short copy is no change of the model"; exit 1; }
	$(call views_ports_bad,SS_short,$(VIEWS_MODEL_GAPS),$(VIEWS_DIR)/selftest/fqv_slice_SS_short.lib,a model short on one edge,^s_axis_tvalid .* setup_fall .*GAP model optimistic)

# ABSTRACT CHECK
# Outline, pin edges and layers as the pin order places them, supply pins
# on the feed lattice, blockages on M1 to M7 with the pins open, and nothing
# above M7.
VIEWS_CHECK_ABSTRACT = $(VIEWS_PYTHON) scripts/check_abstract.py --def $(VIEWS_DEF) \
    --pins $(LAYOUT_FLOW)/pins.tcl --settings $(LAYOUT_FLOW)/settings.tcl

.PHONY: check-abstract check-abstract-selftest
check-abstract: $(VIEWS_DIR)/fqv_slice.lef
	$(VIEWS_CHECK_ABSTRACT) $<

# Bad copies of the abstract: an M8 blockage, s_axis_tvalid on the south
# edge, no M6 blockage, one VDD landing moved to a VSS site, the writer's own
# blockage that covers the pins, and a file cut short.
check-abstract-selftest: $(VIEWS_DIR)/fqv_slice.lef
	@rm -rf $(VIEWS_DIR)/selftest/abstract
	@mkdir -p $(VIEWS_DIR)/selftest/abstract
	@cd $(VIEWS_DIR)/selftest/abstract && \
	awk '{ print } /^  OBS/ { print "    LAYER M8 ;"; print "     RECT  0 0 10 10 ;" }' ../../fqv_slice.lef > m8.lef && \
	awk '/^  PIN s_axis_tvalid$$/ { inside = 1 } inside && /^ *RECT / { $$3 = 0; $$5 = 0.084 } \
	     /^  END s_axis_tvalid/ { inside = 0 } { print }' ../../fqv_slice.lef > edge.lef && \
	awk '/^    LAYER M6 ;/ && obs { skip = 1; next } skip && /^ *RECT / { next } { skip = 0 } /^  OBS/ { obs = 1 } { print }' \
	    ../../fqv_slice.lef > no_m6.lef && \
	awk '/^  PIN VDD$$/ { inside = 1 } inside && /^ *RECT / { $$2 += 40; $$4 += 40; inside = 0 } { print }' \
	    ../../fqv_slice.lef > rail.lef && \
	awk '/^    LAYER M5 ;/ && obs { print; print "     RECT  0 0 566.892 120.42 ;"; next } /^  OBS/ { obs = 1 } { print }' \
	    ../../fqv_slice.lef > covered.lef && \
	head -c 20000 ../../fqv_slice.lef > cut.lef
	@cd $(VIEWS_DIR)/selftest/abstract && for name in m8 edge no_m6 rail covered cut; do \
	    if cmp -s $$name.lef ../../fqv_slice.lef; then echo "$$name.lef is no change of the abstract"; exit 1; fi; \
	done
	$(VIEWS_CHECK_ABSTRACT) $(VIEWS_DIR)/fqv_slice.lef > $(VIEWS_DIR)/selftest/abstract/clean.log
	@for case in m8:'^FAIL layers' edge:'^FAIL pin s_axis_tvalid' no_m6:'^FAIL blockage M6' \
	        rail:'^FAIL supply' covered:'^FAIL blockage M5 covers' cut:'^FAIL (read|outline|pins)'; do \
	    name=$${case%%:*}; pattern=$${case#*:}; log=$(VIEWS_DIR)/selftest/abstract/$$name.log; \
	    if $(VIEWS_CHECK_ABSTRACT) $(VIEWS_DIR)/selftest/abstract/$$name.lef > $$log 2>&1; then \
	        cat $$log; echo "check-abstract passed $$name.lef"; exit 1; \
	    elif grep -qE "$$pattern" $$log; then \
	        grep -E "$$pattern" $$log | head -2; echo "  $$name.lef failed, as it must"; \
	    else \
	        cat $$log; echo "check-abstract failed on $$name.lef, but not on $$pattern"; exit 1; \
	    fi; \
	done
	@echo "check-abstract-selftest PASS"

# GDS LAYERS
.PHONY: views-gds-layers
views-gds-layers: $(VIEWS_DIR)/fqv_slice.gds
	$(MAKE) --no-print-directory check-gds-layers CHECKS_GDS=$<

.PHONY: views views-gds views-lef views-netlist views-spef views-sdc views-liberty views-chains
views: views-gds views-lef views-netlist views-spef views-sdc views-liberty views-chains \
    views-gds-layers check-abstract views-figures views-ports
views-gds: $(VIEWS_DIR)/fqv_slice.gds
views-lef: $(VIEWS_DIR)/fqv_slice.lef
views-netlist: $(VIEWS_DIR)/fqv_slice.v $(VIEWS_DIR)/fqv_slice_lvs.v
views-spef: $(VIEWS_SPEFS)
views-sdc: $(VIEWS_SDCS)
views-liberty: $(VIEWS_MODELS)
views-chains: $(VIEWS_DIR)/fqv_slice.chains

# FIGURES OF THE TIMING MODELS
# Clock to output of verdict_valid at the 5 fF load of the constraints, and
# the setup of s_axis_tvalid on its worse edge, both at zero slew. Each must
# fall from SS to TT to FF. A fast model with the slow figures would hide hold
# misses at the top. A figure that is not found fails too.
define VIEWS_FIGURES
function numbers(text, list) {
    sub(/^[^"]*"/, "", text)
    sub(/".*$/, "", text)
    return split(text, list, ",")
}
FNR == 1 { corner = FILENAME; sub(/.*_/, "", corner); sub(/\.lib$/, "", corner); corners[++corner_count] = corner }
/lu_table_template\(/ { template = $0; sub(/.*\(/, "", template); sub(/\).*/, "", template) }
/^ *index_2\(/ { loads_of[template] = $0 }
/^ *pin\(/ { pin = $0; gsub(/.*\("?|"?\).*/, "", pin) }
/^ *timing\(\)/ { kind = ""; early = 0 }
/timing_type :/ { kind = $3; sub(/;/, "", kind) }
/sdf_cond :/ { early = 1 }
/^ *(cell_rise|rise_constraint|fall_constraint)\(/ {
    table = $0
    sub(/.*\(/, "", table)
    sub(/\).*/, "", table)
    getline row
    count = numbers(row, values)
    if (pin == "s_axis_tvalid" && kind == "setup_rising") {
        if (!((corner, "setup s_axis_tvalid") in figure) || values[1] > figure[corner, "setup s_axis_tvalid"])
            figure[corner, "setup s_axis_tvalid"] = values[1]
    } else if (pin == "verdict_valid" && kind == "rising_edge") {
        numbers(loads_of[table], loads)
        for (k = 1; k < count - 1 && loads[k + 1] < load; k++) ;
        value = values[k] + (values[k + 1] - values[k]) * (load - loads[k]) / (loads[k + 1] - loads[k])
        figure[corner, (early ? "early" : "late") " clock to output verdict_valid"] = value
    }
}
END {
    # Setup is reported only: it counts the clock insertion at the input's
    # register, which shrinks with the corner too, so its order is not fixed.
    split("late clock to output verdict_valid|early clock to output verdict_valid|setup s_axis_tvalid", names, "|")
    failed = 0
    for (n = 1; n <= 3; n++) {
        line = sprintf("%-38s", names[n])
        for (c = 1; c <= corner_count; c++) {
            if (!((corners[c], names[n]) in figure)) {
                printf "FAIL %s not found in the %s model\n", names[n], corners[c]
                failed = 1
                continue
            }
            line = line sprintf(" %s %6.1f ps", corners[c], figure[corners[c], names[n]])
            if (n <= 2 && c > 1 && figure[corners[c], names[n]] >= figure[corners[c - 1], names[n]]) {
                printf "FAIL %s is no faster in %s than in %s\n", names[n], corners[c], corners[c - 1]
                failed = 1
            }
        }
        print line
    }
    exit failed
}
endef

.PHONY: views-figures views-figures-selftest
views-figures: $(VIEWS_MODELS)
	@mkdir -p $(VIEWS_DIR)/model
	$(file >$(VIEWS_DIR)/model/figures.awk,$(value VIEWS_FIGURES))
	awk -v load=5 -f $(VIEWS_DIR)/model/figures.awk $(VIEWS_MODELS)

# The check must fail on a fast model that is a copy of the slow one.
views-figures-selftest: $(VIEWS_MODELS)
	@mkdir -p $(VIEWS_DIR)/model $(VIEWS_DIR)/selftest
	$(file >$(VIEWS_DIR)/model/figures.awk,$(value VIEWS_FIGURES))
	cp $(VIEWS_DIR)/fqv_slice_SS.lib $(VIEWS_DIR)/selftest/fqv_slice_SS.lib
	cp $(VIEWS_DIR)/fqv_slice_TT.lib $(VIEWS_DIR)/selftest/fqv_slice_TT.lib
	cp $(VIEWS_DIR)/fqv_slice_SS.lib $(VIEWS_DIR)/selftest/fqv_slice_FF.lib
	@if awk -v load=5 -f $(VIEWS_DIR)/model/figures.awk $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/selftest/fqv_slice_$(corner).lib) \
	        > $(VIEWS_DIR)/selftest/figures.log 2>&1; then \
	    cat $(VIEWS_DIR)/selftest/figures.log; echo "views-figures passed a fast model copied from the slow one"; exit 1; \
	elif grep -q "^FAIL .* no faster in FF than in TT" $(VIEWS_DIR)/selftest/figures.log; then \
	    grep FAIL $(VIEWS_DIR)/selftest/figures.log; echo "views-figures failed on the copied model, as it must"; \
	else \
	    cat $(VIEWS_DIR)/selftest/figures.log; echo "views-figures failed, but not on the copied model"; exit 1; \
	fi

# PIN ORDER
# The tables that both neighbours follow, generated from the final DEF into
# the integration notes. The script fails on a pin that is missing or on
# another edge than the plan gives it.
PIN_ORDER_DOC ?= doc/pin_order.rst

.PHONY: pin-order pin-order-selftest
pin-order: $(call views_layout_sum,DEF)
	$(VIEWS_PYTHON) scripts/pin_order.py $(VIEWS_DEF) --out $(PIN_ORDER_DOC).new
	mv $(PIN_ORDER_DOC).new $(PIN_ORDER_DOC)

# The header and pins of the final DEF, then copies with s_axis_tvalid on the
# south edge, with apb_pready left out, and with clk unplaced.
pin-order-selftest: $(call views_layout_sum,DEF)
	@rm -rf $(VIEWS_DIR)/selftest/pins
	@mkdir -p $(VIEWS_DIR)/selftest/pins
	@awk '{ print } /^END PINS/ { print "END DESIGN"; exit }' $(VIEWS_DEF) > $(VIEWS_DIR)/selftest/pins/clean.def
	@awk '/^ *- s_axis_tvalid / { inside = 1 } inside && /FIXED|PLACED/ { $$5 = 42; inside = 0 } { print }' \
	    $(VIEWS_DIR)/selftest/pins/clean.def > $(VIEWS_DIR)/selftest/pins/edge.def
	@awk '/^ *- apb_pready / { skip = 1 } skip && / ;$$/ { skip = 0; next } !skip { print }' \
	    $(VIEWS_DIR)/selftest/pins/clean.def > $(VIEWS_DIR)/selftest/pins/missing.def
	@awk '/^ *- clk / { inside = 1 } inside && /FIXED|PLACED/ { sub(/\+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \) N/, ""); inside = 0 } \
	     { print }' $(VIEWS_DIR)/selftest/pins/clean.def > $(VIEWS_DIR)/selftest/pins/unplaced.def
	$(VIEWS_PYTHON) scripts/pin_order.py $(VIEWS_DIR)/selftest/pins/clean.def --out $(VIEWS_DIR)/selftest/pins/clean.rst
	@for case in edge:'^FAIL s_axis_tvalid is on the south edge' missing:'^FAIL apb_pready is missing' \
	        unplaced:'^FAIL clk is not placed'; do \
	    name=$${case%%:*}; pattern=$${case#*:}; log=$(VIEWS_DIR)/selftest/pins/$$name.log; \
	    if cmp -s $(VIEWS_DIR)/selftest/pins/$$name.def $(VIEWS_DIR)/selftest/pins/clean.def; then \
	        echo "$$name.def is no change of the DEF"; exit 1; \
	    fi; \
	    if $(VIEWS_PYTHON) scripts/pin_order.py $(VIEWS_DIR)/selftest/pins/$$name.def \
	            --out $(VIEWS_DIR)/selftest/pins/$$name.rst > $$log 2>&1; then \
	        cat $$log; echo "pin-order passed $$name.def"; exit 1; \
	    elif grep -qE "$$pattern" $$log; then \
	        grep -E "$$pattern" $$log; echo "  $$name.def failed, as it must"; \
	    else \
	        cat $$log; echo "pin-order failed on $$name.def, but not on $$pattern"; exit 1; \
	    fi; \
	done
	@echo "pin-order-selftest PASS"

# TIMING REPORT
# SS timing of both modes on the extracted wires, and hold at FF, one corner
# and mode in each session: a summary by path group and the worst paths of
# each group. The wires are those of the final stage, which OpenROAD extracts
# as sign-off does. The router's own extraction, which the hand-off SPEF
# holds, read the slack of lane 0's worst path 10.5 ps lower.
TIMING_DIR ?= $(VIEWS_DIR)/timing
TIMING_SESSIONS := SS_func SS_shift FF_func FF_shift
VIEWS_TIMING_SPEF ?= $(VIEWS_FINAL)/fqv_slice.spef

define timing_session
$(TIMING_DIR)/$(1)_$(2).rpt: $(call views_sum,$(LAYOUT_FLOW)/report_timing.tcl $(LAYOUT_FLOW)/open_final.tcl $(VIEWS_TIMED) $(VIEWS_SDC_DIR)/$(2).sdc \
        $(call views_libs,$(1))) $(call views_layout_sum,DB TIMING_SPEF) $(call views_settings,GENERAL)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $$(@D)
	@echo "timing: $(1) $(2)"
	@start=$$$$(date +%s); \
	FLOW_DIR=$(LAYOUT_FLOW) RC_TCL="$(LAYOUT_RC)" FINAL_DB=$(VIEWS_DB) CORNER=$(1) MODE=$(2) \
	    SDC_FILE=$(VIEWS_SDC_DIR)/$(2).sdc SPEF_FILE=$(VIEWS_TIMING_SPEF) LIB_FILES="$(call views_libs,$(1))" \
	    ASYNC_PORTS="$(VIEWS_ASYNC_PORTS)" REPORT_FILE=$$@ $(PNR) $(PNR_FLAGS) $(LAYOUT_FLOW)/report_timing.tcl > $(TIMING_DIR)/$(1)_$(2).log 2>&1 \
	    || { rm -f $$@; tail -20 $(TIMING_DIR)/$(1)_$(2).log; echo "timing: $(1) $(2) failed, see $(TIMING_DIR)/$(1)_$(2).log"; exit 1; }; \
	echo "elapsed $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TIMING_DIR)/$(1)_$(2).log
endef
$(foreach session,$(TIMING_SESSIONS),$(eval $(call timing_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

.PHONY: timing-report
timing-report: $(foreach session,$(TIMING_SESSIONS),$(TIMING_DIR)/$(session).rpt)
	@for session in $(TIMING_SESSIONS); do sed -n '/^SUMMARY/,/^$$/p' $(TIMING_DIR)/$$session.rpt; done

# PORT PATHS
# The worst path of every port at SS in func, taken apart into the port
# budget's reference pin, both clock arrivals, the common clock point, the
# reconvergence credit, OCV and the data path (runs/timing_ss.rst). The
# session stops where the parts do not sum to the path's slack.
$(TIMING_DIR)/port_paths_SS.txt: $(call views_sum,$(LAYOUT_FLOW)/port_paths.tcl $(LAYOUT_FLOW)/open_final.tcl $(VIEWS_TIMED) $(VIEWS_SDC_DIR)/func.sdc \
        $(call views_libs,SS)) $(call views_layout_sum,DB TIMING_SPEF) $(call views_settings,GENERAL)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(@D)
	FLOW_DIR=$(LAYOUT_FLOW) RC_TCL="$(LAYOUT_RC)" FINAL_DB=$(VIEWS_DB) CORNER=SS MODE=func \
	    SDC_FILE=$(VIEWS_SDC_DIR)/func.sdc SPEF_FILE=$(VIEWS_TIMING_SPEF) LIB_FILES="$(call views_libs,SS)" \
	    OUT_FILE=$@.new PATH_COUNT=6 $(PNR) $(PNR_FLAGS) $(LAYOUT_FLOW)/port_paths.tcl > $(TIMING_DIR)/port_paths_SS.log 2>&1 \
	    || { rm -f $@.new; tail -20 $(TIMING_DIR)/port_paths_SS.log; echo "port paths failed, see $(TIMING_DIR)/port_paths_SS.log"; exit 1; }
	@mv $@.new $@

.PHONY: port-paths
port-paths: $(TIMING_DIR)/port_paths_SS.txt
	@head -40 $<

# HAND-OFF
# The layout, then every view, its checks, the timing report and the pin
# order, in one call.
.PHONY: handoff
handoff:
	$(MAKE) gds
	$(MAKE) views timing-report pin-order
