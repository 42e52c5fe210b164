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

# RELEASE 2.1: THE ROUNDING CASE ON EACH RELEASE AND THE UNIT COMPARISONS
step round_case make round-case
step unit_compare make unit-compare
step unit_compare_bad make unit-compare-bad

# RELEASE 1.2: THE LOCKED BENCH ON ITS RTL, THE COEFFICIENT REGISTER CASE ON
# EACH RELEASE AND THE SLICE COMPARISON. Release 3.0 has the same RTL and
# bench patch.
step lowpower_function make lowpower-signoff-function
step lowpower_reset_four_state make lowpower-bench-reset-x
step coef_case make coef-case
step unit_compare_coef make unit-compare-coef
step unit_compare_coef_bad make unit-compare-coef-bad

# RELEASE 2.2: THE LOCKED BENCH WITH BOTH CASES ON ITS RTL, THE CASES AND
# THE SLICE COMPARISON WITH THEIR BAD COPIES, AND ITS LAYOUT THROUGH GLOBAL
# PLACEMENT
step grade22_function make grade22-signoff-function
step grade22_reset_four_state make grade22-bench-reset-x
step grade22_cases make grade22-cases
step unit_compare_grade22 make unit-compare-grade22
step unit_compare_grade22_bad make unit-compare-grade22-bad
step grade22_place make grade22-place
step grade22_floorplan_check make grade22-check-floorplan
step grade22_early make grade22-ci-early
step grade22_crossing_list make grade22-crossing-list

# RELEASE 3.0: ITS LAYOUT THROUGH GLOBAL PLACEMENT IN THE COMPACT OUTLINE
step compact_place make compact-place
step compact_floorplan_check make compact-check-floorplan
step compact_early make compact-ci-early
step compact_pin_doc make compact-pin-doc-check

# The bench on speed grade 2.0's and release 2.1's RTL, the grade's layout
# through placement and release 1.2's layout through placement are left to
# their release runs (make grade-signoff, make grade21-signoff, make
# lowpower-signoff), because later releases only read their patches and
# change none of their inputs.

finish_steps
