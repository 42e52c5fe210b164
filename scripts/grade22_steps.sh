#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/grade22_steps
source scripts/steps.sh

# RELEASES 1.0 AND 1.1
# Release 1.1's final DEF is the start of the frozen check, and its
# abstract the one that release 2.3's must equal.
step base_layout make finish
step base_check make eco-base-check
step release_1_1_layout make eco-layout
step release_1_1_views make views

# RELEASE 2.3
step synthesis make grade22-synth
step layout make grade22-layout
step crossing_list make grade22-crossing-list
step equivalence make grade22-eq
step cases make grade22-cases
step unit_compare make unit-compare-grade22
step unit_compare_bad make unit-compare-grade22-bad

# OWN CHECKS
step floorplan_check make grade22-check-floorplan
step clock_report make grade22-clock-report
step vt_mix make grade22-vt-mix
step reset_four_state make grade22-bench-reset-x
step bench_saturate make grade22-bench-saturate
step scan_shift_final make grade22-scan-shift
step spare_report make grade22-spare-report
step layout_pictures make grade22-pictures
step views make grade22-views
step abstract_check make grade22-abstract-check
step chip_check make grade22-chip-check

# SIGN-OFF
step signoff signoff run signoff/myna_gbf_grade22.toml ${SIGNOFF_ARGS:-}

# An open verdict exits 0 too, so the verdict line is checked on its own
step signoff_verdict grep -q '^SIGNOFF PASS' build/grade22_steps/signoff.log

# Power by group and worst paths on the sign-off's own results, so after it
step power_split make power-split-2.2
step worst_paths make grade22-worst-paths

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/grade22_steps/signoff.log
finish_steps
