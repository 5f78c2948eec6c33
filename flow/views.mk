# INPUTS
VIEWS_DB      ?= $(LAYOUT_DIR)/9_final/fqv_slice.odb
VIEWS_DIR     ?= build/views
VIEWS_SDC     ?= constraints/func.sdc
VIEWS_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_CORNERS := SS TT FF

# Extra options of the extraction, empty for the final database. An
# unrouted trial database needs the option that keeps the result despite
# open nets, and its SPEF then holds pin loads only.
VIEWS_EXTRACT_ARGS ?=

views_libs = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_nldm_*.lib*)) \
             $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

VIEWS_ENV = FLOW_DIR=$(LAYOUT_FLOW) RC_TCL="$(LAYOUT_RC)" FINAL_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)

# CONTENT SUMS
# The layout's sums serve the views too.
views_sum = $(call layout_sum,$(1))
views_settings = $(call layout_settings,$(1))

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

# ABSTRACT
$(VIEWS_DIR)/fqv_slice.lef: $(call views_sum,$(VIEWS_SCRIPT) $(VIEWS_DB)) $(call views_settings,GENERAL)
	$(call views_session,lef,lef,)

# NETLISTS
$(VIEWS_DIR)/fqv_slice.v $(VIEWS_DIR)/fqv_slice_lvs.v &: $(call views_sum,$(VIEWS_SCRIPT) $(VIEWS_DB)) $(call views_settings,GENERAL)
	$(call views_session,netlist,netlist,)

# PARASITICS
# One extraction writes the SPEF of every corner, since the kit has one set
# of rules.
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fqv_slice_$(corner).spef)

$(VIEWS_SPEFS) &: $(call views_sum,$(VIEWS_SCRIPT) $(VIEWS_DB) $(VIEWS_RULES)) $(call views_settings,GENERAL)
	$(call views_session,spef,spef,RCX_RULES=$(VIEWS_RULES) CORNERS="$(VIEWS_CORNERS)" \
	    EXTRACT_ARGS="$(VIEWS_EXTRACT_ARGS)")

# CONSTRAINTS
# The SDC that the router holds, written at SS with the extracted wires,
# and a copy of the source constraints.
$(VIEWS_DIR)/fqv_slice.sdc: $(call views_sum,$(VIEWS_SCRIPT) $(LAYOUT_FLOW)/timing.tcl $(VIEWS_DB) \
        $(VIEWS_SDC) $(VIEWS_DIR)/fqv_slice_SS.spef $(call views_libs,SS)) $(call views_settings,GENERAL)
	$(call views_session,sdc,sdc,CORNER=SS SDC_FILE=$(VIEWS_SDC) SPEF_FILE=$(VIEWS_DIR)/fqv_slice_SS.spef \
	    LIB_FILES="$(call views_libs,SS)")

$(VIEWS_DIR)/fqv_slice_func.sdc: $(call views_sum,$(VIEWS_SDC))
	cp $(VIEWS_SDC) $@

# The timing models are written from a copy without set_driving_cell,
# because the timer counts the input drivers into every arc of the model,
# and the top would then read hold better than it is.
$(VIEWS_DIR)/model/func.sdc: $(call views_sum,$(VIEWS_SDC))
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $(VIEWS_SDC) > $@.new
	@! grep -n set_driving_cell $@.new || { echo "set_driving_cell left in $@"; exit 1; }
	@mv $@.new $@

# TIMING MODELS
# One session for each corner, each with that corner's libraries alone.
define views_model
$(VIEWS_DIR)/fqv_slice_$(1).lib: $(call views_sum,$(VIEWS_SCRIPT) $(LAYOUT_FLOW)/timing.tcl $(VIEWS_DB) \
        $(VIEWS_DIR)/model/func.sdc $(VIEWS_DIR)/fqv_slice_$(1).spef $(call views_libs,$(1))) \
        $(call views_settings,GENERAL)
	$$(call views_session,liberty,liberty_$(1),CORNER=$(1) SDC_FILE=$(VIEWS_DIR)/model/func.sdc \
	    SPEF_FILE=$(VIEWS_DIR)/fqv_slice_$(1).spef LIB_FILES="$(call views_libs,$(1))")
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fqv_slice_$(corner).lib)

.PHONY: views views-lef views-netlist views-spef views-sdc views-liberty
views: views-lef views-netlist views-spef views-sdc views-liberty views-figures
views-lef: $(VIEWS_DIR)/fqv_slice.lef
views-netlist: $(VIEWS_DIR)/fqv_slice.v $(VIEWS_DIR)/fqv_slice_lvs.v
views-spef: $(VIEWS_SPEFS)
views-sdc: $(VIEWS_DIR)/fqv_slice.sdc $(VIEWS_DIR)/fqv_slice_func.sdc
views-liberty: $(VIEWS_MODELS)

# FIGURES OF THE TIMING MODELS
# Clock to output of verdict_valid at the 5 fF load of the constraints, and
# the setup of s_axis_tvalid, both at zero slew. Each must fall from SS to
# TT to FF. A fast model with the slow figures would hide hold misses at the
# top. A figure that is not found fails too.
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
/^ *(cell_rise|rise_constraint)\(/ {
    table = $0
    sub(/.*\(/, "", table)
    sub(/\).*/, "", table)
    getline row
    count = numbers(row, values)
    if (pin == "s_axis_tvalid" && kind == "setup_rising") {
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
	$(file >$(VIEWS_DIR)/model/figures.awk,$(value VIEWS_FIGURES))
	awk -v load=5 -f $(VIEWS_DIR)/model/figures.awk $(VIEWS_MODELS)

# The check must fail on a fast model that is a copy of the slow one.
views-figures-selftest: $(VIEWS_MODELS)
	$(file >$(VIEWS_DIR)/model/figures.awk,$(value VIEWS_FIGURES))
	@mkdir -p $(VIEWS_DIR)/selftest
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
