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

# RELEASE 1.3: THE LOCKED BENCH WITH THE MEND'S TESTS ON ITS RTL, THE
# COEFFICIENT REGISTER CASE ON EACH RELEASE AND THE SLICE COMPARISON.
# Release 3.1 has the same RTL and bench patches.
step lowpower_function make lowpower-signoff-function
step lowpower_reset_four_state make lowpower-bench-reset-x
step coef_case make coef-case
step unit_compare_coef make unit-compare-coef
step unit_compare_coef_bad make unit-compare-coef-bad

# THE MEND: EACH OF ITS TESTS FAILS ON RELEASES 1.2 AND 4.0 AND PASSES ON
# RELEASES 1.3 AND 4.1
step mend_tests make mend-tests

# RELEASE 2.3: THE FOUR-STATE RESET RUN, RELEASE 2.2'S CASES AND SLICE
# COMPARISON WITH THEIR BAD COPIES, AND THE CROSSING TABLE, WHICH READS THE
# LAYOUT SETTINGS
step grade22_reset_four_state make grade22-bench-reset-x
step grade22_cases make grade22-cases
step unit_compare_grade22 make unit-compare-grade22
step unit_compare_grade22_bad make unit-compare-grade22-bad
step grade22_flow make grade22-flow
step grade22_crossing_list make grade22-crossing-list

# RELEASE 3.1: ITS LAYOUT THROUGH GLOBAL PLACEMENT IN THE COMPACT OUTLINE
step compact_place make compact-place
step compact_floorplan_check make compact-check-floorplan
step compact_early make compact-ci-early
step compact_pin_doc make compact-pin-doc-check

# RELEASE 4.1: THE NINE-SLICE CASES, THE LOCKED BENCH WITH ITS OWN PATCHES
# ON ITS RTL, AND ITS LAYOUT THROUGH GLOBAL PLACEMENT IN ITS OWN OUTLINE
step taps72_cases make taps72-cases-check
step taps72_function make taps72-signoff-function
step taps72_reset_four_state make taps72-bench-reset-x
step taps72_place make taps72-place
step taps72_floorplan_check make taps72-check-floorplan
step taps72_early make taps72-ci-early

# The bench on release 2.3's RTL and the layouts through placement of
# releases 1.3 and 2.3 are left to their release runs (make lowpower-signoff,
# make grade22-signoff). The superseded releases 2.0 and 2.1 are built at
# their own commits.

finish_steps
