# MUTANT PROOFS
# Three mutants that the bench leaves alive are shown equal to the original with k-induction. The
# compare unit's mutant differs in verdict_data while verdict_valid is low, which the data run must
# find. The linear layer's proof rests on the engine check that no pass enters right after one.
PROOF_DIR     ?= build/proofs
PROOF_TIMEOUT ?= 3600
PROOF_RUNS    := compare_prove compare_data fold linear engine_pass

# name, folder, sby file, task, expected sby status
PROOF_compare_prove := compare compare.sby prove PASS
PROOF_compare_data  := compare compare.sby data FAIL
PROOF_fold          := fold fold.sby - PASS
PROOF_linear        := linear linear.sby - PASS
PROOF_engine_pass   := engine engine_pass.sby - PASS

.PHONY: mutant-proofs proof-sources

proof-sources:
	@rm -rf $(PROOF_DIR)
	@mkdir -p $(PROOF_DIR)
	@python3 tb/formal/prepare.py rtl $(PROOF_DIR)
	@cp tb/formal/compare_miter.sv tb/formal/compare.sby $(PROOF_DIR)/compare/
	@cp tb/formal/fold_miter.sv tb/formal/fold.sby $(PROOF_DIR)/fold/
	@cp tb/formal/linear_miter.sv tb/formal/linear.sby $(PROOF_DIR)/linear/
	@cp tb/formal/engine_pass_check.sv tb/formal/engine_pass.sby $(PROOF_DIR)/engine/

$(PROOF_DIR)/%.status: proof-sources
	@set -- $(PROOF_$*); \
	task=$$3; [ "$$task" = - ] && task=; \
	cd $(PROOF_DIR)/$$1 && timeout --kill-after=30 $(PROOF_TIMEOUT) sby -f $$2 $$task > ../$*.log 2>&1; \
	echo $$? > ../$*.status

# sby ends in 0 on PASS and 2 on FAIL. Anything else (an induction that does not close, a time-out,
# an error) fails the target.
PROOF_JUDGE = status=$$(cat $(PROOF_DIR)/$1.status 2>/dev/null); \
    if { [ $2 = PASS ] && [ "$$status" = 0 ]; } || { [ $2 = FAIL ] && [ "$$status" = 2 ]; }; then \
        echo "$1: $2 as expected"; \
    else \
        echo "$1: expected $2, sby exit $$status, see $(PROOF_DIR)/$1.log"; failed=$$((failed + 1)); \
    fi; \
    grep -h -E 'summary: (successful|counterexample|  failed)|DONE \(' $(PROOF_DIR)/$1.log | sed 's/^/   /';

mutant-proofs: $(addprefix $(PROOF_DIR)/,$(addsuffix .status,$(PROOF_RUNS)))
	@failed=0; \
	$(foreach run,$(PROOF_RUNS),$(call PROOF_JUDGE,$(run),$(lastword $(PROOF_$(run))))) \
	test $$failed -eq 0 || { echo "mutant-proofs FAIL: $$failed runs"; exit 1; }; \
	echo "mutant-proofs PASS"
