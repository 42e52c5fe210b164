#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/grade21_steps
source scripts/steps.sh

# RELEASES 1.0 AND 1.1
step base_layout make finish
step base_check make eco-base-check
step release_1_1_layout make eco-layout

# SPEED GRADE 2.0, THE START OF THE ECO
step grade_layout make grade-layout
step grade_base_check make grade21-base-check

# RELEASE 2.1
step synthesis make grade21-synth
step eco_layout make grade21-layout
step equivalence make grade21-eq
step round_case make round-case
step unit_compare make unit-compare

# OWN CHECKS
step floorplan_check make grade21-check-floorplan
step clock_report make grade21-clock-report
step vt_mix make grade21-vt-mix
step reset_four_state make grade21-bench-reset-x
step bench_saturate make grade21-bench-saturate
step scan_shift_final make grade21-scan-shift
step spare_report make grade21-spare-report
step layout_pictures make grade21-pictures
step views make grade21-views
step abstract_check make grade21-abstract-check
step chip_check make grade21-chip-check

# SIGN-OFF
step signoff signoff run signoff/myna_gbf_grade21.toml ${SIGNOFF_ARGS:-}

# An open verdict exits 0 too, so the verdict line is checked on its own
step signoff_verdict grep -q '^SIGNOFF PASS' build/grade21_steps/signoff.log

# Worst paths on the sign-off's own parasitics, so after it
step worst_paths make grade21-worst-paths

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/grade21_steps/signoff.log
finish_steps
