#!/usr/bin/env bash
# Runs every check of a landing in order and closes with one summary line.
# A step passes only when its command exits 0; its log is kept in build/ci/.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log_dir=build/ci
source scripts/steps.sh

# function: lock, design, the testbench and its coverage on the RTL, then mutants once it passes
run_step function signoff run signoff/kse.toml --only lock,design,bench,coverage --out build/signoff/ci-function -j "${NUM_CORES:-8}"
if [[ ! " ${failed_steps[*]-} " =~ " function " ]]; then
    run_step mutants signoff run signoff/kse.toml --only mutants --out build/signoff/ci-mutants -j "${NUM_CORES:-8}"
fi

# the same for ECO 1, on the patched copy of the checkout
run_step eco1-source make eco1-source
run_step eco1-function signoff run signoff/kse_eco1.toml --only lock,design,bench,coverage --out build/signoff/ci-eco1-function -j "${NUM_CORES:-8}"
run_step eco1-units make eco1-units
if [[ ! " ${failed_steps[*]-} " =~ " eco1-function " ]]; then
    run_step eco1-mutants signoff run signoff/kse_eco1.toml --only mutants --out build/signoff/ci-eco1-mutants -j "${NUM_CORES:-8}"
fi

# own tests of the model and the arithmetic units
run_step model python3 -m pytest -q tests/model
run_step rsqrt make rsqrt-check
run_step units make unit-check
run_step mutant-proofs make mutant-proofs

# synthesis of 1.1's RTL for both kits, its reset check and the SRAM latency; CI routes the
# 125 MHz grade in place of 1.1, whose unchanged layout make signoff shows
run_step synth make synth
run_step reset-xcheck make reset-xcheck
run_step synth-sky130 make synth-sky130
run_step sram-latency make sram-latency

# the 125 MHz grade, in the patched copy, at full size through detailed routing and the closing
# repairs, with the early sign-off on its placement and the project's own checks of its layout
run_step kse125-synth make kse125-synth
run_step kse125-reset-xcheck make kse125-reset-xcheck
run_step kse125-place make kse125-place
run_step kse125-scan-flush-place make kse125-scan-flush SCAN_STAGE=place
run_step kse125-early signoff run signoff/kse125.toml --early build/kse125/build/ihp/place/kse.def --out build/signoff/ci-kse125-early -j "${NUM_CORES:-8}"
run_step kse125-floorplan make kse125-check-floorplan
run_step kse125-eco make kse125-eco
run_step kse125-route make kse125-route
run_step kse125-route-faults make kse125-route-faults
run_step kse125-layout make kse125-check-layout
run_step kse125-clocks make kse125-check-clocks
run_step kse125-scan-flush make kse125-scan-flush SCAN_STAGE=eco
run_step kse125-trace-compare make kse125-trace-compare TRACE_RUNS=workload
run_step kse125-equivalence make kse125-equiv
# CI times no sign-off, so the standalone SDCs are compared with sign-off's slacks only in make handoff.
run_step kse125-gds make kse125-gds
run_step kse125-handoff make handoff-files HANDOFF_RELEASE=1.3

echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
