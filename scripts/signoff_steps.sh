#!/usr/bin/env bash
# Rebuilds the design to GDS, runs the project's own checks on it, then the sign-off command.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff_steps

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"build/signoff_steps/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of build/signoff_steps/$name.log:"
        tail -n 30 "build/signoff_steps/$name.log"
    fi
}

# LAYOUT TO GDS
step layout make finish

# OWN CHECKS
step floorplan_check make check-floorplan
step clock_report make clock-report
step vt_mix make vt-mix
step reset_four_state make bench-reset-x
step scan_shift_final make scan-shift SCAN_DIR=build/scan/final SCAN_NETLIST=build/pnr/6_final.v SCAN_DEF=build/pnr/6_final.def
step layout_picture make layout-routed
step views make views views-check

# SIGN-OFF
step signoff signoff run signoff/myna_gbf.toml ${SIGNOFF_ARGS:-}

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/signoff_steps/signoff.log
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
