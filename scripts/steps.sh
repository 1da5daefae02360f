# Step runner shared by ci.sh and signoff.sh. A step passes only when its command exits 0; its
# log is kept in $log_dir, and the caller reads passed, failed and failed_steps at the end.

passed=0
failed=0
failed_steps=()

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
        [[ ${show_passed_tail:-0} -eq 0 ]] || tail -6 "$log_dir/$name.log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

# A step run in the background: start_step NAME COMMAND... starts it, finish_step NAME waits for
# it and counts it as run_step does.
declare -A step_pids step_starts
start_step() {
    local name=$1
    shift
    echo "== $name (in the background): $*"
    step_starts[$name]=$SECONDS
    "$@" > "$log_dir/$name.log" 2>&1 &
    step_pids[$name]=$!
}

finish_step() {
    local name=$1
    if wait "${step_pids[$name]}"; then
        passed=$((passed + 1))
        echo "== $name: pass ($((SECONDS - ${step_starts[$name]})) s)"
        [[ ${show_passed_tail:-0} -eq 0 ]] || tail -6 "$log_dir/$name.log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "== $name: FAIL ($((SECONDS - ${step_starts[$name]})) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}
