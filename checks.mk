# Checks of a landing, as CI runs them

.PHONY: ci unit-check

ci:
	bash scripts/ci.sh

unit-check: ctl-check sim-fp sim-solver engine-check bench-unit gates-unit

# Sign-off of a clean checkout: every stage of 1.1 to GDS, the feed points of the IR-drop analysis
# from that layout, ECO 1 on it to GDS, the 125 MHz grade to GDS, then the sign-off command and the
# project's own checks of the three final layouts
.PHONY: signoff

signoff: gds
	$(MAKE) power-sources
	$(MAKE) eco1
	$(MAKE) kse125-gds kse125-design
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh
