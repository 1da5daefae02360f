#!/usr/bin/env bash
# make signoff: the sign-off command on the final layout, then the project's own checks of it.
# Every step runs, and the run passes only when each one exits 0; logs are kept in build/signoff-own/.

set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff-own
mkdir -p "$log_dir"
jobs=${NUM_CORES:-8}
show_passed_tail=1
source scripts/steps.sh

# sign-off command, with the IR feed points of this layout
# --record renews runs/signoff.csv with this run's figures, to be committed with the run
run_step signoff signoff run signoff/kse.toml --out build/signoff/full -j "$jobs" ${SIGNOFF_ARGS---record}

# own checks of the final layout
run_step route make route
run_step layout make check-layout
run_step clocks make check-clocks
run_step equivalence make equiv NUM_CORES="$jobs"
run_step scan-flush make scan-flush SCAN_STAGE=eco
run_step reset-xcheck make reset-xcheck
run_step trace-compare make trace-compare
run_step rsqrt make rsqrt-check

echo "signoff: $passed passed, $failed failed${failed_steps[*]:+ (${failed_steps[*]})}"
[[ $failed -eq 0 ]]
