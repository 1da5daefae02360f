# Unit tests of the FP32 units and the solver on the simulator (Poppy).
#
#   make -f tools/sim_solver.mk sim-fp       adder, multiplier, integer conversion against model vectors
#   make -f tools/sim_solver.mk sim-solver   one solve and one pivot abort against the case files

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -e -c

SOLVER_BUILD ?= build/solver
FP_VECTORS ?= 200000
FP_SEED ?= 7
SIMULATE = poppy sim

FP_FILES := rtl/kse_fp_add.sv rtl/kse_fp_mul.sv rtl/kse_fp_from_int.sv tests/unit/fp/fp_tb.sv

.PHONY: sim-fp sim-solver

sim-fp:
	@mkdir -p $(SOLVER_BUILD)
	@for op in add mul i2f; do \
	  python3 -m model.fp32 vectors --op $$op --n $(FP_VECTORS) --seed $(FP_SEED) > $(SOLVER_BUILD)/$$op.vec; \
	  $(SIMULATE) $(FP_FILES) --top fp_tb +op=$$op +vectors=$(SOLVER_BUILD)/$$op.vec | tee $(SOLVER_BUILD)/fp_$$op.log | grep -E "vectors|MISMATCH"; \
	  grep -q "FP TEST PASS" $(SOLVER_BUILD)/fp_$$op.log; \
	done
