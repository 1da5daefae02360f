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
