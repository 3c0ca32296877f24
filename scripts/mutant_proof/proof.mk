# ----------------------------------------------------------------------------
# proof.mk
# Equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_PROOF_BUILD ?= build/mutant_proof
MUTANT_PROOF_ARGS  ?=

.PHONY: mutant-proof

mutant-proof:
	mkdir -p $(MUTANT_PROOF_BUILD)
	python3 scripts/mutant_proof/mutant_proof.py --build $(MUTANT_PROOF_BUILD) $(MUTANT_PROOF_ARGS)
