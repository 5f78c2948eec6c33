# SCAN SHIFT SIMULATION
SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SCAN_DIR      ?= build/scan
SCAN_NETLIST  ?= build/layout/3_place/fqv_slice.v
SCAN_CHAINS   ?= build/layout/3_place/fqv_slice.chains
SCAN_LOCKUPS  ?= $(SCAN_CHAINS:.chains=.lockups)
SCAN_BENCH    ?= tb/fqv_scan_shift_tb.sv
SCAN_MACROS   ?= $(sort $(wildcard tb/macros/*.v))
SCAN_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS    ?= $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_TIMEOUT  ?= 1500
SCAN_THREADS  ?= 4
SCAN_LOG       = $(SCAN_DIR)/scan_shift.log
SCAN_RVT       = $(SCAN_DIR)/fqv_slice_rvt.v

# The kit ships RVT cell models only. LVT and SLVT cells have the same
# function, so a copy of the netlist under SCAN_DIR takes the RVT names.
SCAN_VT_MAP = sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /'

# The run has no delays, so the specify blocks of the cell models are turned
# off. Registers start at X and the bench compares with !==, so a bit that
# never got through a chain fails.
SCAN_SIM   ?= poppy
SCAN_FLAGS  = sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
    --timescale 1ps/1ps -nospecify --top fqv_scan_shift_tb +incdir+$(SCAN_DIR)

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_LOG) $(SCAN_RVT) $(SCAN_DIR)/fqv_scan_chains.svh
	@test -n "$(SCAN_MACROS)" || { echo "scan shift FAIL: no macro models in tb/macros"; exit 1; }
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(SCAN_CELLS) $(SCAN_MACROS); do \
	    test -f "$$file" || { echo "scan shift FAIL: missing file $$file"; exit 1; }; \
	done
	@python3 scripts/scan_chains.py $(SCAN_CHAINS) $(SCAN_DIR)/fqv_scan_chains.svh \
	    $(if $(SCAN_LOCKUPS),--lockups $(SCAN_LOCKUPS) --netlist $(SCAN_NETLIST)) || \
	    { echo "scan shift FAIL: the chain list cannot be read"; exit 1; }
	@$(SCAN_VT_MAP) $(SCAN_NETLIST) > $(SCAN_RVT) || { echo "scan shift FAIL: cannot map the netlist"; exit 1; }
	@if grep -qE '_ASAP7_75t_(L|SL)\b' $(SCAN_RVT); then \
	    echo "scan shift FAIL: LVT or SLVT cells left after the name map"; exit 1; \
	fi
	@status=0; \
	timeout --kill-after=10 $(SCAN_TIMEOUT) $(SCAN_SIM) $(SCAN_FLAGS) \
	    $(SCAN_BENCH) $(SCAN_RVT) $(SCAN_MACROS) $(addprefix -v ,$(SCAN_CELLS)) \
	    > $(SCAN_LOG) 2>&1 || status=$$?; \
	grep -E '^(SCAN SHIFT|chain |ERROR|FATAL)|: error:' $(SCAN_LOG) | head -60; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "scan shift FAIL: time-out after $(SCAN_TIMEOUT) s, see $(SCAN_LOG)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	    echo "scan shift FAIL: simulator exit $$status, see $(SCAN_LOG)"; exit 1; \
	elif grep -q 'SCAN SHIFT FAIL' $(SCAN_LOG) || ! grep -qx 'SCAN SHIFT PASS' $(SCAN_LOG); then \
	    echo "scan shift FAIL: no PASS line, see $(SCAN_LOG)"; exit 1; \
	fi; \
	echo "scan shift PASS"

# The bad input drops the last flop of chain 3 from a copy of the chain list,
# so the bench expects that chain one cycle short and with the other parity.
scan-shift-selftest:
	@mkdir -p $(SCAN_DIR)/selftest
	@test -f $(SCAN_CHAINS) || { echo "scan shift selftest FAIL: missing file $(SCAN_CHAINS)"; exit 1; }
	@last=$$(awk -F'\t' '$$1 == "3" && $$5 + 0 >= top { top = $$5 + 0; line = $$0 } END { print line }' $(SCAN_CHAINS)); \
	test -n "$$last" || { echo "scan shift selftest FAIL: chain 3 not found"; exit 1; }; \
	grep -vxF "$$last" $(SCAN_CHAINS) > $(SCAN_DIR)/selftest/short.chains
	@! cmp -s $(SCAN_CHAINS) $(SCAN_DIR)/selftest/short.chains
	@if $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-shift SCAN_DIR=$(SCAN_DIR)/selftest \
	    SCAN_CHAINS=$(SCAN_DIR)/selftest/short.chains SCAN_LOCKUPS= > $(SCAN_DIR)/selftest/run.log 2>&1; then \
	    echo "scan shift selftest FAIL: a short chain 3 passed"; exit 1; \
	fi
	@grep -E '^scan shift FAIL|^chain 3 ' $(SCAN_DIR)/selftest/run.log
	@grep -qE '^chain 3 clk length [0-9]+ inverts [01] checked [0-9]+ mismatches [1-9]' $(SCAN_DIR)/selftest/run.log || \
	    { echo "scan shift selftest FAIL: the run failed, but not on chain 3"; exit 1; }
	@echo "scan shift selftest PASS"
