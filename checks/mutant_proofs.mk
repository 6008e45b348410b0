# Mutant proofs

MUTANT_PROOF_DIR ?= build/checks/mutant_proofs
MUTANT_PROOFS := path_seq_close path_seq_close_control

.PHONY: mutant-proofs

# Prove each named mutant equal to the RTL, and see each control mutation found
mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	  echo "mutant-proofs: $$proof"; \
	  PROOF=$$proof PROOF_DIR=$(MUTANT_PROOF_DIR) yosys -q -l $(MUTANT_PROOF_DIR)/$$proof.log \
	    -c checks/mutant_proofs/prove.tcl || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: FAIL:$$failed"; exit 1; fi; \
	echo "mutant-proofs: all passed"
