# Step helpers shared by scripts/ci.sh and scripts/signoff.sh: each step runs a command, counts it as
# passed or failed and goes on; steps_summary prints the counts and fails if any step failed.
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

steps_summary() {
    echo
    [ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
