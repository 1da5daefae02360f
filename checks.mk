# Checks of a landing, as CI runs them

.PHONY: ci unit-check

ci:
	bash scripts/ci.sh

unit-check: ctl-check sim-fp sim-solver engine-check bench-unit gates-unit
