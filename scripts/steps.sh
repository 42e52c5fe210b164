# STEP RUNNER
# A failing step does not stop the ones after it, so that one run shows
# every failure. Each step's output goes to LOG_DIR/NAME.log.

passed=0
failed=0
failures=()
mkdir -p "$LOG_DIR"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
        tail -n 30 "$LOG_DIR/$name.log"
    fi
}

finish_steps() {
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
