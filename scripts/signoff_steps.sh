#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff_steps
source scripts/steps.sh

# RELEASE 1.0 LAYOUT
step layout make finish
step base_check make eco-base-check

# RELEASE 1.1 ECO
step eco_layout make eco-layout
step crossing_list make crossing-list
step eco_equivalence make eco-eq

# OWN CHECKS
step floorplan_check make check-floorplan
step clock_report make clock-report
step vt_mix make vt-mix
step reset_four_state make eco-bench-reset-x
step bench_saturate make eco-bench-saturate
step scan_shift_final make scan-shift SCAN_DIR=build/scan/final SCAN_NETLIST=build/eco/6_final.v SCAN_DEF=build/eco/6_final.def
step layout_picture make layout-routed
step layout_floorplan make layout-floorplan
step views make views views-check
step chip_check make chip-check

# SIGN-OFF
step signoff signoff run signoff/myna_gbf_eco.toml ${SIGNOFF_ARGS:-}

# An open verdict exits 0 too, so the verdict line is checked on its own
step signoff_verdict grep -q '^SIGNOFF PASS' build/signoff_steps/signoff.log

# Worst paths on the sign-off's own parasitics, so after it
step worst_paths make worst-paths

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/signoff_steps/signoff.log
finish_steps
