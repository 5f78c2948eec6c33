# WORKLOAD ACTIVITY
# Toggle counts of every net of the slice, arrays included, over the bench's workload. The run starts in
# ACTIVITY_SOURCE, a tree with rtl, tb and tests such as the one eco-source makes, because the bench reads
# its cases from tests/cases below the folder it runs in.
ACTIVITY_SOURCE  ?= .
ACTIVITY_DIR     ?= build/activity
ACTIVITY_WORDS   ?= +test=workload
ACTIVITY_SCOPE   ?= fqv_slice_tb.dut
ACTIVITY_THREADS ?= 4
ACTIVITY_TIMEOUT ?= 1800

ACTIVITY_SAIF    := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_LOG     := $(ACTIVITY_DIR)/workload.log
ACTIVITY_RECORD  := $(ACTIVITY_DIR)/run.txt
ACTIVITY_INPUTS  := $(wildcard $(addprefix $(ACTIVITY_SOURCE)/,rtl/*.sv rtl/files.f tb/*.sv tb/macros/*.v tests/cases/*.hex))

.PHONY: activity

activity: $(ACTIVITY_SAIF)

# The simulator's own activity writer takes the counts; +vcd_arrays makes it count the unpacked arrays too,
# which hold the engine's context state. The counts cover the whole run, reset included.
$(ACTIVITY_SAIF): BENCH_RTL = rtl
$(ACTIVITY_SAIF): BENCH_MACROS = tb/macros/*.v
$(ACTIVITY_SAIF): BENCH_THREADS = $(ACTIVITY_THREADS)
$(ACTIVITY_SAIF): BENCH_TIMEOUT = $(ACTIVITY_TIMEOUT)
$(ACTIVITY_SAIF): $(ACTIVITY_INPUTS)
	@test -f $(ACTIVITY_SOURCE)/rtl/files.f -a -f $(ACTIVITY_SOURCE)/tb/fqv_slice_tb.sv || \
	    { echo "activity FAIL: $(ACTIVITY_SOURCE) holds no rtl/files.f or tb/fqv_slice_tb.sv"; exit 1; }
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $@ $@.new
	@start=$$(date +%s); \
	( cd $(ACTIVITY_SOURCE) && $(call BENCH_SIM_RUN,$(abspath $(ACTIVITY_LOG)),fqv_slice_tb,tb/fqv_slice_tb.sv,\
	    $(ACTIVITY_WORDS) --activity $(abspath $@.new) --activity-scope $(ACTIVITY_SCOPE) +vcd_arrays) ); \
	echo $$? > $(ACTIVITY_DIR)/workload.status; \
	{ echo "source: $(abspath $(ACTIVITY_SOURCE))"; \
	  test -f $(ACTIVITY_SOURCE)/applied && echo "patch: $$(cat $(ACTIVITY_SOURCE)/applied)"; \
	  echo "words: $(ACTIVITY_WORDS)"; \
	  echo "simulator: $$($(BENCH_SIM) --version), --threads $(ACTIVITY_THREADS)"; \
	  echo "scope: $(ACTIVITY_SCOPE), arrays counted"; \
	  echo "run time: $$(( $$(date +%s) - start )) s"; } > $(ACTIVITY_RECORD)
	@$(call BENCH_JUDGE,workload activity,$(ACTIVITY_LOG),$(ACTIVITY_DIR)/workload.status)
	@test -s $@.new || { echo "activity FAIL: the run wrote no activity"; exit 1; }
	@mv $@.new $@
	@cat $(ACTIVITY_RECORD)
