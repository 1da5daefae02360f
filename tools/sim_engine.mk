# Engine unit tests in Verilator (through poppy) and in poppy's own simulator.
# Works included from the root Makefile or alone: make -f tools/sim_engine.mk engine-check

ENGINE_BUILD ?= build/engine
ENGINE_LANES ?= 12 14 8 4
ENGINE_SOURCES = -f tests/unit/engine/engine.f

ENGINE_VERILATE = poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -j 4 --x-assign unique --x-initial unique

# plain run, output stalls that the output absorbs, and stalls long enough to stop the lanes
ENGINE_RUNS = plain stall heavy

ENGINE_ARGS_plain =
ENGINE_ARGS_stall = +stall=60 +gap=10
ENGINE_ARGS_heavy = +stall=90 +gap=20

.PHONY: engine-check engine-verilator engine-poppy engine-round

engine-check: engine-verilator engine-poppy engine-round

engine-verilator: $(foreach lanes,$(ENGINE_LANES),$(addprefix engine-verilator-$(lanes)-,$(ENGINE_RUNS)))

engine-poppy: engine-poppy-8

$(ENGINE_BUILD)/case%/counts.hex: tests/unit/engine/gen_engine_case.py
	python3 tests/unit/engine/gen_engine_case.py --lanes $* --out $(ENGINE_BUILD)/case$*

$(ENGINE_BUILD)/obj%/Vengine_tb: tests/unit/engine/engine.f $(shell grep -v '^-' tests/unit/engine/engine.f)
	$(ENGINE_VERILATE) --top-module engine_tb -GLANES=$* -Mdir $(ENGINE_BUILD)/obj$* $(ENGINE_SOURCES) \
		> $(ENGINE_BUILD)/verilate$*.log 2>&1 || { tail -30 $(ENGINE_BUILD)/verilate$*.log; exit 1; }

engine-verilator-%: LANES_RUN = $(word 1,$(subst -, ,$*))
engine-verilator-%: RUN = $(word 2,$(subst -, ,$*))
engine-verilator-%:
	@mkdir -p $(ENGINE_BUILD)
	$(MAKE) -f tools/sim_engine.mk --no-print-directory $(ENGINE_BUILD)/case$(LANES_RUN)/counts.hex $(ENGINE_BUILD)/obj$(LANES_RUN)/Vengine_tb
	$(ENGINE_BUILD)/obj$(LANES_RUN)/Vengine_tb +verilator+rand+reset+2 +case=$(ENGINE_BUILD)/case$(LANES_RUN) $(ENGINE_ARGS_$(RUN)) \
		> $(ENGINE_BUILD)/$*.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)" $(ENGINE_BUILD)/$*.log | head -5; grep -q "^PASS engine_tb" $(ENGINE_BUILD)/$*.log && test $$status -eq 0

engine-poppy-%:
	@mkdir -p $(ENGINE_BUILD)
	$(MAKE) -f tools/sim_engine.mk --no-print-directory $(ENGINE_BUILD)/case$*/counts.hex
	poppy sim -DFUNCTIONAL --top engine_tb -GLANES=$* $(ENGINE_SOURCES) +case=$(ENGINE_BUILD)/case$* \
		> $(ENGINE_BUILD)/poppy$*.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)" $(ENGINE_BUILD)/poppy$*.log | head -5; grep -q "^PASS engine_tb" $(ENGINE_BUILD)/poppy$*.log && test $$status -eq 0

# pair-end rounding against the formula, every shift
engine-round:
	@mkdir -p $(ENGINE_BUILD)
	poppy sim --top round_tb rtl/kse_lane_round.sv tests/unit/engine/round_tb.sv \
		> $(ENGINE_BUILD)/round.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)" $(ENGINE_BUILD)/round.log | head -5; grep -q "^PASS round_tb" $(ENGINE_BUILD)/round.log && test $$status -eq 0
