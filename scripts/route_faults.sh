#!/usr/bin/env bash
# The route check on bad inputs (tests/cases/route_check): each case must make the check fail, on
# the rules that the case names and on no other. Inputs (environment): LAYOUT, the layout tool's
# command line; CONFIG, the configuration's name in signoff/pending; OTHER_CONFIG, another
# configuration for which signoff/pending lists no overflow; SDC_PREFIX; DEF_FILE, SPEF_FOLDER,
# DRC_REPORT and OVERFLOW as for scripts/check_route.tcl; LOG_DIR.

set -u
cases=tests/cases/route_check
failures=0

# run_case NAME EXPECTED(regular expression of the failing rules) VARIABLE=VALUE...
run_case() {
    local name=$1 expected=$2
    shift 2
    local log=$LOG_DIR/route_fault_$name.log
    env CONFIG="$CONFIG" MODE=func SDC_FILE="${SDC_PREFIX}_func.sdc" DEF_FILE="$DEF_FILE" \
        SPEF_FOLDER="$SPEF_FOLDER" DRC_REPORT="$DRC_REPORT" OVERFLOW="$OVERFLOW" "$@" \
        $LAYOUT scripts/check_route.tcl > "$log" 2>&1
    local status=$?
    local failed_rules
    failed_rules=$(awk '$1 == "FAIL" { print $2 }' "$log")
    local unexpected
    unexpected=$(grep -v -x -E "$expected" <<< "$failed_rules")
    if [[ $status -ne 0 && -n $failed_rules && -z $unexpected ]] && grep -q "^ROUTE CHECK FAIL" "$log"; then
        echo "PASS  route fault $name: the check fails on $(tr '\n' ' ' <<< "$failed_rules")"
    else
        echo "FAIL  route fault $name: exit $status, failing rules '$(tr '\n' ' ' <<< "$failed_rules")', expected only '$expected' ($log)"
        failures=$((failures + 1))
    fi
}

run_case overflow_above overflow OVERFLOW=$cases/overflow_2.txt
run_case overflow_other overflow OVERFLOW=$cases/overflow_1.txt CONFIG="$OTHER_CONFIG"
run_case overflow_row overflow PENDING_FILE=$cases/pending_old_row
run_case shift_setup 'setup/shift/.*' MODE=shift SDC_FILE=$cases/shift_tight.sdc BASE_SDC="${SDC_PREFIX}_shift.sdc"

if [[ $failures -ne 0 ]]; then
    echo "ROUTE FAULTS FAIL ($failures cases)"
    exit 1
fi
echo "ROUTE FAULTS PASS"
