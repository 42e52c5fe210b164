#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/compact_steps
source scripts/steps.sh

# RELEASES 1.0 AND 1.1
# Release 1.1's final DEF is the start of the frozen pin-order check.
step base_layout make finish
step base_check make eco-base-check
step release_1_1_layout make eco-layout

# RELEASE 3.0
step synthesis make compact-synth
step synthesis_equivalence make compact-eq-synth
step layout make compact-layout
step crossing_list make compact-crossing-list
step equivalence make compact-eq
step coef_case make coef-case
step unit_compare make unit-compare-coef

# OWN CHECKS
step floorplan_check make compact-check-floorplan
step clock_report make compact-clock-report
step vt_mix make compact-vt-mix
step reset_four_state make compact-bench-reset-x
step bench_saturate make compact-bench-saturate
step scan_shift_final make compact-scan-shift
step spare_report make compact-spare-report
step layout_pictures make compact-pictures
step pin_table make compact-pin-table
step pin_doc make compact-pin-doc-check
step views make compact-views
step abstract_check make compact-abstract-check
step chip_check make compact-chip-check
step area_by_kind make compact-area

# SIGN-OFF
step signoff signoff run signoff/myna_gbf_compact.toml ${SIGNOFF_ARGS:-}

# An open verdict exits 0 too, so the verdict line is checked on its own
step signoff_verdict grep -q '^SIGNOFF PASS' build/compact_steps/signoff.log

# Power by group and worst paths on the sign-off's own results, so after it
step power_split make power-split-3.0
step checks_bad make compact-checks-bad
step worst_paths make compact-worst-paths

grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF' build/compact_steps/signoff.log
finish_steps
