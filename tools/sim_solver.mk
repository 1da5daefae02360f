# Unit tests of the FP32 units and the solver on the simulator (Poppy).
#
#   make -f tools/sim_solver.mk sim-fp       adder, multiplier, integer conversion against model vectors,
#                                            and sums and products of short significands
#   make -f tools/sim_solver.mk sim-solver   solves and pivot aborts against the case files, then
#                                            against a case with flushed, infinite and NaN words

SHELL := /bin/bash

SOLVER_BUILD ?= build/solver
FP_VECTORS ?= 200000
FP_SHORT_VECTORS ?= 50000
FP_SEED ?= 7
SIMULATE = poppy sim

FP_FILES := rtl/kse_fp_add.sv rtl/kse_fp_mul.sv rtl/kse_fp_from_int.sv tests/unit/fp/fp_tb.sv

.PHONY: sim-fp sim-solver

sim-fp:
	@mkdir -p $(SOLVER_BUILD)
	@for op in add mul i2f; do \
	  python3 -m model.fp32 vectors --op $$op --n $(FP_VECTORS) --seed $(FP_SEED) > $(SOLVER_BUILD)/$$op.vec; \
	  if [ $$op != i2f ]; then python3 tests/unit/fp/short_vectors.py $$op $(FP_SHORT_VECTORS) $(FP_SEED) >> $(SOLVER_BUILD)/$$op.vec; fi; \
	  $(SIMULATE) $(FP_FILES) --top fp_tb +op=$$op +vectors=$(SOLVER_BUILD)/$$op.vec | tee $(SOLVER_BUILD)/fp_$$op.log | grep -E "vectors|MISMATCH"; \
	  grep -q "FP TEST PASS" $(SOLVER_BUILD)/fp_$$op.log || exit 1; \
	done

# The case files come from the model's case generator; without them in the tree
# they are generated into the build folder.
SOLVER_CASES ?= $(if $(wildcard tests/cases/solver/store.hex),tests/cases/solver,$(SOLVER_BUILD)/cases/solver)

$(SOLVER_BUILD)/cases/solver/store.hex:
	python3 -m model.gen_cases --out $(SOLVER_BUILD)/cases --only solver

sim-solver: $(SOLVER_CASES)/store.hex
	@mkdir -p $(SOLVER_BUILD)
	$(SIMULATE) -f tests/unit/solver/solver.f --top solver_tb +cases=$(SOLVER_CASES) | tee $(SOLVER_BUILD)/solver.log | grep -vE "^poppy: warning|second writer"
	@grep -q "SOLVER TEST PASS" $(SOLVER_BUILD)/solver.log
	python3 tests/unit/solver/special_case.py $(SOLVER_BUILD)/special 3 --infinite
	$(SIMULATE) -f tests/unit/solver/solver.f --top solver_tb +cases=$(SOLVER_BUILD)/special | tee $(SOLVER_BUILD)/special.log | grep -vE "^poppy: warning|second writer"
	@grep -q "SOLVER TEST PASS" $(SOLVER_BUILD)/special.log
