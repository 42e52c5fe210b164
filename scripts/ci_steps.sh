#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# FUNCTION
step model make model
step cases make cases-check
step signoff_function make signoff-function
step reset_four_state make bench-reset-x

# LAYOUT THROUGH GLOBAL PLACEMENT
step synth make synth
step floorplan make floorplan
step place make place
step equivalence make eq-placed
step scan_shift make scan-shift
step early make ci-early
step floorplan_check make check-floorplan

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
