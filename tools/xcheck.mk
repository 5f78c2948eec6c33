# FOUR-STATE RESET CHECK
XCHECK_DIR      ?= build/xcheck
XCHECK_FILELIST ?= rtl/files.f
XCHECK_BENCH    ?= tb/fqv_slice_xcheck_tb.sv
XCHECK_MACROS   ?= $(sort $(wildcard tb/macros/*.v))
XCHECK_CELLS    ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
XCHECK_TIMEOUT  ?= 60
XCHECK_THREADS  ?= 2
XCHECK_LOG       = $(XCHECK_DIR)/xcheck.log

# Registers must start at X, so the simulator keeps its default start state
# and never gets --x-initial or --two-state. The run has no delays, so the
# specify block of the clock-gate cell model is turned off.
XCHECK_SIM   ?= poppy
XCHECK_FLAGS  = sim --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
    --timescale 1ps/1ps -nospecify --top fqv_slice_xcheck_tb

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_LOG)
	@test -n "$(XCHECK_MACROS)" || { echo "xcheck FAIL: no macro models in tb/macros"; exit 1; }
	@for file in $(XCHECK_FILELIST) $(XCHECK_BENCH) $(XCHECK_CELLS) $(XCHECK_MACROS); do \
	    test -f "$$file" || { echo "xcheck FAIL: missing file $$file"; exit 1; }; \
	done
	@status=0; \
	timeout --kill-after=10 $(XCHECK_TIMEOUT) $(XCHECK_SIM) $(XCHECK_FLAGS) \
	    $(XCHECK_BENCH) -f $(XCHECK_FILELIST) $(XCHECK_MACROS) $(addprefix -v ,$(XCHECK_CELLS)) \
	    > $(XCHECK_LOG) 2>&1 || status=$$?; \
	grep -E '^(XCHECK FAIL|checked|ERROR|FATAL)|: error:' $(XCHECK_LOG) | head -30; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "xcheck FAIL: time-out after $(XCHECK_TIMEOUT) s, see $(XCHECK_LOG)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	    echo "xcheck FAIL: simulator exit $$status, see $(XCHECK_LOG)"; exit 1; \
	elif grep -q 'XCHECK FAIL' $(XCHECK_LOG) || ! grep -qx 'XCHECK PASS' $(XCHECK_LOG); then \
	    echo "xcheck FAIL: no PASS line, see $(XCHECK_LOG)"; exit 1; \
	fi; \
	echo "xcheck PASS"
