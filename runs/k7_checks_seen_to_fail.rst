K7: release 2.2's checks seen to fail
=====================================

Each check that release 2.2 added was run once on a bad input and failed, and passes on release 2.2's own inputs (run S18).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Slice comparison against release 2.1 (``make unit-compare-grade22-bad``)
     - A copy of release 2.2 with the naive fill rule of design review J2 (``grade22/naive_fill.patch``)
     - fail, 195,632 mismatches, the first in a tap used at cycle 1,297
   * - The same comparison
     - A copy whose gated cascade registers load the plain sum, as release 1.2's do
     - pass, as it must: the two are the same function. The equivalence checker proves that copy's slice equal to release 2.2's (exit 0), and finds a copy that drops the carry into the upper half when it is all ones different at ``cascade_out_i[20]`` (exit 1), so the proof can fail. The adder's structure and its delay are left to the sign-off's setup check.
   * - Coefficient register case at 0.8138 ns (``make grade22-cases``)
     - The naive copy
     - fail with 20 wrong outputs from output 61 on
   * - Pin table (``make grade22-pin-table``)
     - The committed table with ``clk_core`` moved one track (75.612 to 75.660 um), given as ``GRADE22_PIN_TABLE``
     - ``diff`` shows the line, exit 2
   * - Pin table writer (``scripts/pin_table.py``)
     - Release 1.1's DEF with its PINS count raised by one
     - ``FAIL: PINS says 235 pins, 234 found``, exit 1
   * - Abstract comparison (``make grade22-abstract-check``)
     - Attempt A2's real abstract, not a made one
     - ten pins differ, the first ``FAIL: pin clk_core differs`` (76.032 against 75.6 um), exit 1
   * - Floorplan check on release 2.2
     - Commit 1db5797's settings, with a stand-in word for the starting utilization (a real fault, run S18)
     - the check stopped with an error and failed, in S18 and in CI

The rounding case on release 2.2 (``round-case-2.2``) is the case of release 2.1, which run F1 saw fail on speed grade 2.0. The power split and the clock report's SRAM pin lines are release 1.2's, seen to fail in run K6.
