#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/grade_steps
source scripts/steps.sh

# RELEASE 1.1 LAYOUT, THE START OF THE DROP-IN CHECK
step base_layout make finish
step base_check make eco-base-check
step release_1_1_layout make eco-layout

# GRADE LAYOUT
step grade_layout make grade-layout
step crossing_list make grade-crossing-list
step equivalence make grade-eq

# OWN CHECKS
step floorplan_check make grade-check-floorplan
step clock_report make grade-clock-report
step vt_mix make grade-vt-mix
step reset_four_state make grade-bench-reset-x
step bench_saturate make grade-bench-saturate
step scan_shift_final make grade-scan-shift
step spare_report make grade-spare-report
step layout_pictures make grade-pictures
step views make grade-views
step chip_check make grade-chip-check

# SIGN-OFF
step signoff signoff run signoff/myna_gbf_grade.toml ${SIGNOFF_ARGS:-}

# An open verdict exits 0 too, so the verdict line is checked on its own
step signoff_verdict grep -q '^SIGNOFF PASS' build/grade_steps/signoff.log

# Worst paths on the sign-off's own parasitics, so after it
step worst_paths make grade-worst-paths

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/grade_steps/signoff.log
finish_steps
