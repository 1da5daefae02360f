# Equivalence proofs of the surviving mutants (SymbiYosys), each with a control that must fail

FORMAL := $(BUILD)/formal

.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/formal/mutate.py --out $(FORMAL)/mutants > /dev/null
	python3 tests/formal/run_proofs.py --build $(FORMAL)
