#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/taps72_steps
source scripts/steps.sh

# RELEASES 1.0 AND 1.1
# Release 1.1's final DEF is the start of the frozen pin-order check.
step base_layout make finish
step base_check make eco-base-check
step release_1_1_layout make eco-layout

# RELEASE 4.1
step mend_tests make mend-tests
step cases make taps72-cases-check
step synthesis make taps72-synth
step synthesis_equivalence make taps72-eq-synth
step layout make taps72-layout
step crossing_list make taps72-crossing-list
step equivalence make taps72-eq

# OWN CHECKS
step floorplan_check make taps72-check-floorplan
step clock_report make taps72-clock-report
step vt_mix make taps72-vt-mix
step reset_four_state make taps72-bench-reset-x
step bench_saturate make taps72-bench-saturate
step scan_shift_final make taps72-scan-shift
step spare_report make taps72-spare-report
step layout_pictures make taps72-pictures
step pin_table make taps72-pin-table
step pin_doc make taps72-pin-doc-check
step views make taps72-views
step abstract_check make taps72-abstract-check
step chip_check make taps72-chip-check
step area_by_kind make taps72-area

# SIGN-OFF
step signoff signoff run signoff/myna_gbf_taps72.toml ${SIGNOFF_ARGS:-}

# An open verdict exits 0 too, so the verdict line is checked on its own
step signoff_verdict grep -q '^SIGNOFF PASS' build/taps72_steps/signoff.log

# Power by group and worst paths, on the sign-off's own results, so after it
step power_split make power-split-4.0
step checks_bad make taps72-checks-bad
step worst_paths make taps72-worst-paths

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/taps72_steps/signoff.log
finish_steps
