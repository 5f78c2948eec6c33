# UNIT BENCHES
# Each unit bench runs in the simulator against the whole RTL file list, so a unit sees the same sources as the top.
# The file list of UNIT_RTL is rewritten to that folder, so a copy of the RTL runs the same way.
UNIT_BENCHES ?= $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_DIR     ?= build/unit
UNIT_RTL     ?= rtl
UNIT_MACROS  ?= $(sort $(wildcard tb/macros/*.v))
UNIT_DEFINES ?=
UNIT_CELLS   ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
UNIT_THREADS ?= 2
UNIT_TIMEOUT ?= 300

# WRITE AFTER READ
# Directed runs, bench:test, each with +test=test, which the bench names in a TEST line. Every one
# writes a macro in each cycle after a read up to the read word's last use.
UNIT_TESTS ?= fqv_query_slot_tb:write_after_read fqv_chain_scheduler_tb:digest_write \
    fqv_compare_tb:root_write fqv_fold_tb:challenge_write fqv_ingest_ring_tb:write_after_read
UNIT_RUNS  ?= $(UNIT_BENCHES) $(UNIT_TESTS)

.PHONY: unit
unit:
	@test -n "$(UNIT_RUNS)" || { echo "unit FAIL: no bench in tb/unit"; exit 1; }
	@for file in $(UNIT_RTL)/files.f $(UNIT_MACROS) $(UNIT_CELLS); do test -f "$$file" || { echo "unit FAIL: missing file $$file"; exit 1; }; done
	@for run in $(UNIT_TESTS); do test -f "tb/unit/$${run%%:*}.sv" || { echo "unit FAIL: no bench for $$run"; exit 1; }; done
	@mkdir -p $(UNIT_DIR)
	@sed 's|^rtl/|$(UNIT_RTL)/|' $(UNIT_RTL)/files.f > $(UNIT_DIR)/files.f
	@failed=0; \
	for run in $(UNIT_RUNS); do \
	  bench=$${run%%:*}; plusarg=; name=$$bench; \
	  case $$run in *:*) plusarg="+test=$${run#*:}"; name="$$bench.$${run#*:}";; esac; \
	  log=$(UNIT_DIR)/$$name.log; start=$$(date +%s); \
	  if timeout --kill-after=10 $(UNIT_TIMEOUT) poppy sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
	       -f $(UNIT_DIR)/files.f $(UNIT_MACROS) $(addprefix -D ,$(UNIT_DEFINES)) $(addprefix -v ,$(UNIT_CELLS)) \
	       -I tb/unit tb/unit/$$bench.sv --top $$bench $$plusarg > $$log 2>&1 \
	     && tail -5 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $$log \
	     && { test -z "$$plusarg" || grep -qx "TEST $${run#*:}" $$log; }; then \
	    echo "$$name PASS ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "$$name FAIL ($$(( $$(date +%s) - start )) s), see $$log"; \
	    grep -m 3 -E 'MISMATCH|BENCH FAIL|[Ee]rror' $$log | sed 's/^/    /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "unit FAIL: $$failed runs"; exit 1; }; \
	echo "unit PASS"

# SELF-TEST
# Each bad input is a copy of the RTL in UNIT_RTL in which one unit takes its read data straight from
# the macro instead of from its read register, so that it relies on the macro output holding after the
# read. The directed run of that macro must fail on its copy with the SRAM model as it stands, in at
# least one of its timed trials. Three more copies carry a mutant that the slice's bench cannot see:
# the digest and challenge read gates held open, which loads every cycle as release 1.0 did, and the
# descriptor ring's write enable stuck at 1 (mutant 22 of sign-off's draw), whose write at a bind
# overwrites only the entry just read.
UNIT_MAKEFILE     := $(lastword $(MAKEFILE_LIST))
UNIT_SELFTEST_DIR ?= $(UNIT_DIR)/selftest
UNIT_MUTANTS      := slot ring roots digest challenge digest_gate challenge_gate ring_write

slot_FILE      := fqv_query_slot.sv
slot_EDIT      := s/read_fresh_q ? read_data_q : chain_in_data;/read_fresh_q ? sram_rdata : chain_in_data;/
slot_RUN       := fqv_query_slot_tb:write_after_read
ring_FILE      := fqv_ingest_ring.sv
ring_EDIT      := s/= read_data_q\[23:20\];/= ring_rdata[23:20];/; s/= read_data_q\[19:0\];/= ring_rdata[19:0];/
ring_RUN       := fqv_ingest_ring_tb:write_after_read
roots_FILE     := fqv_compare.sv
roots_EDIT     := s/assign root_match = stored_mark_q & (stored_root_q == root_check_digest);/logic [7:0][30:0] direct_root; \
    always_comb for (int word = 0; word < 8; word++) direct_root[word] = roots_rdata[32*word +: 31]; \
    assign root_match = roots_rdata[255] \& (direct_root == root_check_digest);/
roots_RUN      := fqv_compare_tb:root_write
digest_FILE    := fqv_chain_scheduler.sv
digest_EDIT    := s/assign digest_selected = digest_q\[op_side\];/for (genvar word = 0; word < 8; word++) begin : g_direct \
    assign digest_selected[word] = bank_rdata[op_side][32*word +: 31]; end/
digest_RUN     := fqv_chain_scheduler_tb:digest_write
challenge_FILE := fqv_fold.sv
challenge_EDIT := s/issue_b   = chal_word_q\[beta_word\];/issue_b   = chal_rdata[32*beta_word +: 31];/
challenge_RUN  := fqv_fold_tb:challenge_write
digest_gate_FILE    := fqv_chain_scheduler.sv
digest_gate_EDIT    := s/\.enable    (bank_read_sampled_q\[side\]),/.enable    (1),/
digest_gate_RUN     := fqv_chain_scheduler_tb:digest_write
challenge_gate_FILE := fqv_fold.sv
challenge_gate_EDIT := s/\.enable    (chal_stage_q\[1\]),/.enable    (1),/
challenge_gate_RUN  := fqv_fold_tb:challenge_write
ring_write_FILE     := fqv_ingest_ring.sv
ring_write_EDIT     := s/ring_we_q     <= push_valid;/ring_we_q     <= 1;/
ring_write_RUN      := fqv_ingest_ring_tb:write_after_read

# $(call UNIT_MUTANT_RUN,mutant)
UNIT_MUTANT_RUN = dir=$(UNIT_SELFTEST_DIR)/$1; rm -rf $$dir; mkdir -p $$dir; cp -r $(UNIT_RTL) $$dir/rtl; \
    sed -i '$($1_EDIT)' $$dir/rtl/$($1_FILE); \
    if cmp -s $(UNIT_RTL)/$($1_FILE) $$dir/rtl/$($1_FILE); then \
        echo "unit-selftest FAIL: the change $1 matches nothing in $($1_FILE)"; exit 1; \
    fi; \
    if $(MAKE) --no-print-directory -f $(UNIT_MAKEFILE) unit UNIT_RTL=$$dir/rtl UNIT_DIR=$$dir UNIT_BENCHES= \
        UNIT_TESTS=$($1_RUN) > $$dir/run.log 2>&1; then \
        echo "$1: $($1_RUN) passed"; failed=$$((failed + 1)); \
    elif grep -q '^TRIAL FAIL' $$dir/$(subst :,.,$($1_RUN)).log; then \
        echo "$1: $($1_RUN) failed, $$(grep -c '^TRIAL FAIL' $$dir/$(subst :,.,$($1_RUN)).log) trials"; \
    else \
        echo "$1: $($1_RUN) did not run, see $$dir/run.log"; failed=$$((failed + 1)); \
    fi;

.PHONY: unit-selftest
unit-selftest:
	@failed=0; \
	$(foreach mutant,$(UNIT_MUTANTS),$(call UNIT_MUTANT_RUN,$(mutant))) \
	test $$failed -eq 0 || { echo "unit-selftest FAIL: $$failed copies not caught"; exit 1; }; \
	echo "unit-selftest PASS"
