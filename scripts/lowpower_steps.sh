#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/lowpower_steps
source scripts/steps.sh

# RELEASES 1.0 AND 1.1
# Release 1.1's final DEF is the start of the frozen check, and its
# abstract the one that release 1.3's must equal.
step base_layout make finish
step base_check make eco-base-check
step release_1_1_layout make eco-layout
step release_1_1_views make views

# RELEASE 1.3
step mend_tests make mend-tests
step synthesis make lowpower-synth
step layout make lowpower-layout
step crossing_list make lowpower-crossing-list
step equivalence make lowpower-eq
step coef_case make coef-case
step unit_compare make unit-compare-coef

# OWN CHECKS
step floorplan_check make lowpower-check-floorplan
step clock_report make lowpower-clock-report
step vt_mix make lowpower-vt-mix
step reset_four_state make lowpower-bench-reset-x
step bench_saturate make lowpower-bench-saturate
step scan_shift_final make lowpower-scan-shift
step spare_report make lowpower-spare-report
step layout_pictures make lowpower-pictures
step views make lowpower-views
step abstract_check make lowpower-abstract-check
step chip_check make lowpower-chip-check

# SIGN-OFF
step signoff signoff run signoff/myna_gbf_lowpower.toml ${SIGNOFF_ARGS:-}

# An open verdict exits 0 too, so the verdict line is checked on its own
step signoff_verdict grep -q '^SIGNOFF PASS' build/lowpower_steps/signoff.log

# Power by group and worst paths on the sign-off's own results, so after it
step power_split make power-split-1.2
step checks_bad make lowpower-checks-bad
step worst_paths make lowpower-worst-paths

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/lowpower_steps/signoff.log
finish_steps
