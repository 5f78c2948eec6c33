# INPUTS
SIGNOFF_DIR ?= build/signoff/fqv_slice
DEF ?= $(SIGNOFF_DIR)/layout/final.def
BREAKDOWN_DIR ?= build/breakdown
BREAKDOWN_CONFIG ?= signoff/fqv_slice.toml
BREAKDOWN_LIMITS ?= signoff/fqv_slice.limits.toml
BREAKDOWN_RC ?= build/platform/setRC.tcl
BREAKDOWN_TECH_LEF ?= build/platform/lef/asap7_tech_1x_201209.lef
BREAKDOWN_LEFS ?= $(filter-out $(BREAKDOWN_TECH_LEF),$(wildcard $(dir $(BREAKDOWN_TECH_LEF))*.lef))
BREAKDOWN_SUPPLY ?= 0.63                  # SS corner

BREAKDOWN_POWER = python3 scripts/power_breakdown.py $(1) --limits $(2)
BREAKDOWN_IR = python3 scripts/ir_breakdown.py $(1) --def $(2) --config $(3) --rc $(4) --tech-lef $(5) \
    $(foreach lef,$(6),--lef $(lef)) --supply $(BREAKDOWN_SUPPLY)

.PHONY: power-breakdown ir-breakdown breakdown-selftest

# The tables go to the terminal and to a file, and the exit status stays the script's.
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@$(call BREAKDOWN_POWER,$(SIGNOFF_DIR),$(BREAKDOWN_LIMITS)) > $(BREAKDOWN_DIR)/power.rst; \
	status=$$?; cat $(BREAKDOWN_DIR)/power.rst; exit $$status

ir-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@$(call BREAKDOWN_IR,$(SIGNOFF_DIR),$(DEF),$(BREAKDOWN_CONFIG),$(BREAKDOWN_RC),$(BREAKDOWN_TECH_LEF),$(BREAKDOWN_LEFS)) \
	    > $(BREAKDOWN_DIR)/ir.rst; \
	status=$$?; cat $(BREAKDOWN_DIR)/ir.rst; exit $$status

# SELF-TEST
# Each rail of the clean case is one chain from its feed to one terminal. Every other case breaks one input.
BREAKDOWN_CASES := $(BREAKDOWN_DIR)/selftest
breakdown_ir_case = $(call BREAKDOWN_IR,$(BREAKDOWN_CASES)/$(1),$(BREAKDOWN_CASES)/$(1)/layout/final.def,\
    $(BREAKDOWN_CASES)/$(1)/signoff.toml,$(BREAKDOWN_CASES)/$(1)/rc.tcl,$(BREAKDOWN_CASES)/$(1)/tech.lef,\
    $(BREAKDOWN_CASES)/$(1)/cells.lef)
breakdown_power_case = $(call BREAKDOWN_POWER,$(BREAKDOWN_CASES)/$(1),$(BREAKDOWN_CASES)/$(1)/limits.toml)

BREAKDOWN_IR_BROKEN := \
    ir_cut:'VDD.current.csv ends inside a line' \
    ir_column:'VDD.current.csv:5: cannot read' \
    ir_number:'VSS.current.csv:2: cannot read' \
    ir_no_voltage:'cannot read .*VSS.voltage.csv' \
    ir_no_rail:'has no special net VDD' \
    ir_polygon:'POLYGON is not read' \
    ir_mismatch:'VDD: path drop .* differ by' \
    ir_no_feed:'no power.sources.VSS' \
    ir_pin_point:'u_ram/VDD average to .* but the voltage table has it' \
    ir_pin_layer:'no grid node lies on any of the 2 pin shapes of u_ram/VDD' \
    ir_no_pin:'ram_case .* has no pin shape of VDD' \
    ir_unplaced:'component u_ram is not placed'
BREAKDOWN_POWER_BROKEN := \
    power_no_total:'has no figures.power_mw' \
    power_column:'instances.tsv:10: cannot read' \
    power_cut:'instances.tsv ends inside a line' \
    power_no_macro:'has no .power. macro_mw' \
    power_off:'more than 0.5 %' \
    power_no_table:'cannot read .*instances.tsv'

# $(call breakdown_expect,kind,cases) runs every case of one script and wants a failure with its pattern.
define breakdown_expect
	@for case in $(2); do \
	    name=$${case%%:*}; pattern=$${case#*:}; log=$(BREAKDOWN_CASES)/$$name.log; \
	    if $(call breakdown_$(1)_case,$$name) > $$log 2>&1; then \
	        cat $$log; echo "$(1) breakdown passed $$name"; exit 1; \
	    elif grep -qE "$$pattern" $$log; then \
	        grep -E "$$pattern" $$log; echo "  $$name failed, as it must"; \
	    else \
	        cat $$log; echo "$(1) breakdown failed on $$name, but not on $$pattern"; exit 1; \
	    fi; \
	done
endef

breakdown-selftest:
	@rm -rf $(BREAKDOWN_CASES)
	python3 tests/cases/ir/make_cases.py $(BREAKDOWN_CASES)
	$(call breakdown_ir_case,clean) > $(BREAKDOWN_CASES)/clean_ir.log
	$(call breakdown_power_case,clean) > $(BREAKDOWN_CASES)/clean_power.log
	@grep -h 'PASS' $(BREAKDOWN_CASES)/clean_ir.log $(BREAKDOWN_CASES)/clean_power.log
	$(call breakdown_expect,ir,$(BREAKDOWN_IR_BROKEN))
	$(call breakdown_expect,power,$(BREAKDOWN_POWER_BROKEN))
	@echo "breakdown-selftest PASS"
