# UNIT BENCHES
# Each unit bench runs in the simulator against the whole RTL file list, so a unit sees the same sources as the top.
UNIT_BENCHES ?= $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_DIR     ?= build/unit
UNIT_CELLS   ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
UNIT_TIMEOUT ?= 300

.PHONY: unit
unit:
	@test -n "$(UNIT_BENCHES)" || { echo "unit FAIL: no bench in tb/unit"; exit 1; }
	@for file in $(UNIT_CELLS); do test -f "$$file" || { echo "unit FAIL: missing file $$file"; exit 1; }; done
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$bench.log; \
	  if timeout $(UNIT_TIMEOUT) poppy sim -f rtl/files.f $(sort $(wildcard tb/macros/*.v)) $(addprefix -v ,$(UNIT_CELLS)) \
	       tb/unit/$$bench.sv --top $$bench > $$log 2>&1 \
	     && tail -5 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$bench PASS"; \
	  else \
	    echo "$$bench FAIL, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "unit FAIL: $$failed benches"; exit 1; }; \
	echo "unit PASS"
