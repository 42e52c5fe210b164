#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
source scripts/steps.sh

# FUNCTION
step model make model
step cases make cases-check
step signoff_function make signoff-function
step reset_four_state make eco-bench-reset-x

# RELEASE 1.0 LAYOUT THROUGH GLOBAL PLACEMENT
step synth make synth
step floorplan make floorplan
step place make place
step equivalence make eq-placed
step scan_shift make scan-shift
step early make ci-early
step floorplan_check make check-floorplan

# RELEASE 1.1 SYNTHESIS
step eco_synth make eco-synth
step crossing_list make crossing-list

# SPEED GRADE 2.0: THE LOCKED BENCH ON THE GRADE'S RTL, AND ITS LAYOUT
# THROUGH GLOBAL PLACEMENT
step grade_function make grade-signoff-function
step grade_reset_four_state make grade-bench-reset-x
step grade_place make grade-place
step grade_floorplan_check make grade-check-floorplan
step grade_early make grade-ci-early
step grade_crossing_list make grade-crossing-list

# RELEASE 2.1: THE ROUNDING CASE ON EACH RELEASE, THE UNIT COMPARISONS AND
# THE LOCKED BENCH ON ITS RTL
step round_case make round-case
step unit_compare make unit-compare
step unit_compare_bad make unit-compare-bad
step grade21_function make grade21-signoff-function
step grade21_reset_four_state make grade21-bench-reset-x

# RELEASE 1.2: THE LOCKED BENCH ON ITS RTL, THE COEFFICIENT REGISTER CASE ON
# EACH RELEASE, THE SLICE COMPARISON, AND ITS LAYOUT THROUGH GLOBAL
# PLACEMENT
step lowpower_function make lowpower-signoff-function
step lowpower_reset_four_state make lowpower-bench-reset-x
step coef_case make coef-case
step unit_compare_coef make unit-compare-coef
step unit_compare_coef_bad make unit-compare-coef-bad
step lowpower_place make lowpower-place
step lowpower_floorplan_check make lowpower-check-floorplan
step lowpower_early make lowpower-ci-early

finish_steps
