# equivalence proofs of the mutants that no test at the ports can catch
MUTANT_PROOFS_DIR := build/mutant_proofs

.PHONY: mutant-proofs
mutant-proofs:
	$(or $(PYTHON),python3) tests/mutant_proofs/run_proofs.py --out $(MUTANT_PROOFS_DIR) --jobs 2 --timeout 300
