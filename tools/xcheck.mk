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

# FOUR-STATE RESET CHECK ON THE NETLIST
# The RTL run is optimistic: an if on an unknown reset takes its else branch, so a register that lost
# its reset can still come out known (the skid buffer's ready_q does). The synthesized netlist runs
# through the kit's cell models, where a select on an unknown reset stays unknown.
XCHECK_NETLIST       ?= $(SYNTH_NETLIST)
XCHECK_NETLIST_DIR   ?= $(XCHECK_DIR)/netlist
XCHECK_NETLIST_LOG    = $(XCHECK_NETLIST_DIR)/xcheck.log
XCHECK_NETLIST_RVT    = $(XCHECK_NETLIST_DIR)/fqv_slice_rvt.v
XCHECK_NETLIST_TIMEOUT ?= 300
XCHECK_GATE_CELLS    ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# The kit ships RVT cell models only, and LVT and SLVT cells have the same function.
XCHECK_VT_MAP = sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /'

.PHONY: xcheck-netlist xcheck-netlist-selftest
xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_NETLIST_DIR)
	@rm -f $(XCHECK_NETLIST_LOG) $(XCHECK_NETLIST_RVT)
	@test -n "$(XCHECK_MACROS)" || { echo "xcheck-netlist FAIL: no macro models in tb/macros"; exit 1; }
	@for file in $(XCHECK_NETLIST) $(XCHECK_BENCH) $(XCHECK_GATE_CELLS) $(XCHECK_MACROS); do \
	    test -f "$$file" || { echo "xcheck-netlist FAIL: missing file $$file"; exit 1; }; \
	done
	@$(XCHECK_VT_MAP) $(XCHECK_NETLIST) > $(XCHECK_NETLIST_RVT) || { echo "xcheck-netlist FAIL: cannot map the netlist"; exit 1; }
	@if grep -qE '_ASAP7_75t_(L|SL)\b' $(XCHECK_NETLIST_RVT); then \
	    echo "xcheck-netlist FAIL: LVT or SLVT cells left after the name map"; exit 1; \
	fi
	@status=0; \
	timeout --kill-after=10 $(XCHECK_NETLIST_TIMEOUT) $(XCHECK_SIM) $(XCHECK_FLAGS) \
	    $(XCHECK_BENCH) $(XCHECK_NETLIST_RVT) $(XCHECK_MACROS) $(addprefix -v ,$(XCHECK_GATE_CELLS)) \
	    > $(XCHECK_NETLIST_LOG) 2>&1 || status=$$?; \
	grep -E '^(XCHECK FAIL|checked|ERROR|FATAL)|: error:' $(XCHECK_NETLIST_LOG) | head -30; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "xcheck-netlist FAIL: time-out after $(XCHECK_NETLIST_TIMEOUT) s, see $(XCHECK_NETLIST_LOG)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	    echo "xcheck-netlist FAIL: simulator exit $$status, see $(XCHECK_NETLIST_LOG)"; exit 1; \
	elif grep -q 'XCHECK FAIL' $(XCHECK_NETLIST_LOG) || ! grep -qx 'XCHECK PASS' $(XCHECK_NETLIST_LOG); then \
	    echo "xcheck-netlist FAIL: no PASS line, see $(XCHECK_NETLIST_LOG)"; exit 1; \
	fi; \
	echo "xcheck-netlist PASS: $(XCHECK_NETLIST)"

# The bad input is a copy of the RTL whose skid buffer leaves ready_q out of its reset, synthesized
# into the self-test folder. The RTL check on that copy is run too and its verdict printed, since it
# is expected to pass; the netlist check must fail on s_axis_tready.
XCHECK_SELFTEST_DIR ?= $(XCHECK_DIR)/selftest
XCHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

xcheck-netlist-selftest:
	@rm -rf $(XCHECK_SELFTEST_DIR)
	@mkdir -p $(XCHECK_SELFTEST_DIR)
	@cp -r rtl $(XCHECK_SELFTEST_DIR)/rtl
	@sed -i '/if (rst) begin/,/end else begin/{/ready_q *<= 1.b0;/d}' $(XCHECK_SELFTEST_DIR)/rtl/fqv_ingest_skid.sv
	@! cmp -s rtl/fqv_ingest_skid.sv $(XCHECK_SELFTEST_DIR)/rtl/fqv_ingest_skid.sv || \
	    { echo "xcheck-netlist-selftest FAIL: the reset of ready_q was not found"; exit 1; }
	@sed 's|^rtl/|$(XCHECK_SELFTEST_DIR)/rtl/|' rtl/files.f > $(XCHECK_SELFTEST_DIR)/files.f
	@$(call SYNTH_RUN,$(XCHECK_SELFTEST_DIR)/files.f,$(SDC_FUNC),$(PLATFORM_DIR),$(XCHECK_SELFTEST_DIR)/synth) \
	    > $(XCHECK_SELFTEST_DIR)/synth.log 2>&1 || \
	    { tail -5 $(XCHECK_SELFTEST_DIR)/synth.log; echo "xcheck-netlist-selftest FAIL: synthesis of the copy"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(XCHECK_MAKEFILE) xcheck XCHECK_DIR=$(XCHECK_SELFTEST_DIR)/rtl_check \
	    XCHECK_FILELIST=$(XCHECK_SELFTEST_DIR)/files.f > $(XCHECK_SELFTEST_DIR)/rtl_check.log 2>&1; then \
	    echo "RTL check on the copy: PASS"; else echo "RTL check on the copy: FAIL"; fi
	@if $(MAKE) --no-print-directory -f $(XCHECK_MAKEFILE) xcheck-netlist \
	    XCHECK_NETLIST=$(XCHECK_SELFTEST_DIR)/synth/fqv_slice.v XCHECK_NETLIST_DIR=$(XCHECK_SELFTEST_DIR)/netlist \
	    > $(XCHECK_SELFTEST_DIR)/netlist_check.log 2>&1; then \
	    echo "xcheck-netlist-selftest FAIL: the netlist without the reset of ready_q passed"; exit 1; \
	fi
	@grep -m 3 '^XCHECK FAIL' $(XCHECK_SELFTEST_DIR)/netlist_check.log
	@grep -q '^XCHECK FAIL.*s_axis_tready' $(XCHECK_SELFTEST_DIR)/netlist_check.log || \
	    { echo "xcheck-netlist-selftest FAIL: the netlist check failed, but not on s_axis_tready"; exit 1; }
	@echo "xcheck-netlist-selftest PASS"
