#!/usr/bin/env bash
# make signoff: the sign-off command on each final layout, the 125 MHz grade (release 1.3), ECO 1
# (release 1.2) and release 1.1 whose layout the ECO starts from, each followed by the project's own
# checks of it. Every step runs, and the run passes only when each one exits 0; logs are kept in
# build/signoff-own/.

set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff-own
mkdir -p "$log_dir"
jobs=${NUM_CORES:-8}
show_passed_tail=1
source scripts/steps.sh

# One sign-off run at a time: two side by side ran out of memory on 48 GB (full-7), and the
# gate-level simulations beside them ran past their time-out.
# --record renews each configuration's rows of runs/signoff.csv with this run's figures, to be
# committed with the run.
run_step kse125-signoff signoff run signoff/kse125.toml --out build/signoff/kse125 -j "$jobs" ${SIGNOFF_ARGS---record}

# Own checks of the 125 MHz grade, in the patched copy, and its slot against 1.2's hand-off LEF
run_step kse125-route make kse125-route
run_step kse125-layout make kse125-check-layout
run_step kse125-clocks make kse125-check-clocks
run_step kse125-slot make slot-check
run_step kse125-equivalence make kse125-equiv NUM_CORES="$jobs"
run_step kse125-scan-flush make kse125-scan-flush SCAN_STAGE=eco
run_step kse125-reset-xcheck make kse125-reset-xcheck
run_step kse125-trace-compare make kse125-trace-compare

# With SIGNOFF_RELEASE=kse125 the grade's release run follows, against the rows just recorded, so
# that it never runs beside another sign-off
if [[ "${SIGNOFF_RELEASE:-}" == kse125 ]]; then
    run_step kse125-release signoff run signoff/kse125.toml --release --out build/signoff/kse125-release -j "$jobs"
fi

run_step eco1-signoff signoff run signoff/kse_eco1.toml --out build/signoff/eco1 -j "$jobs" ${SIGNOFF_ARGS---record}

# Own checks of ECO 1, in its patched copy
run_step eco1-route make eco1-route
run_step eco1-layout make eco1-check-layout
run_step eco1-clocks make eco1-check-clocks
run_step eco1-equivalence make eco1-equiv NUM_CORES="$jobs"
run_step eco1-scan-flush make eco1-scan-flush SCAN_STAGE=eco
run_step eco1-reset-xcheck make eco1-reset-xcheck
run_step eco1-trace-compare make eco1-trace-compare

# Release 1.1, rebuilt from the same checkout
run_step signoff signoff run signoff/kse.toml --out build/signoff/full -j "$jobs" ${SIGNOFF_ARGS---record}
run_step route make route
run_step layout make check-layout
run_step clocks make check-clocks
run_step equivalence make equiv NUM_CORES="$jobs"
run_step scan-flush make scan-flush SCAN_STAGE=eco
run_step reset-xcheck make reset-xcheck
run_step trace-compare make trace-compare
run_step rsqrt make rsqrt-check

# Both runs renew runs/signoff.csv; each must have left its rows there.
if [[ -z "${SIGNOFF_ARGS+set}" ]]; then
    run_step record-rows bash -c 'grep -q "^kse," runs/signoff.csv && grep -q "^kse_eco1," runs/signoff.csv && grep -q "^kse125," runs/signoff.csv'
fi

echo "signoff: $passed passed, $failed failed${failed_steps[*]:+ (${failed_steps[*]})}"
[[ $failed -eq 0 ]]
