K6: release 1.2's checks seen to fail
=====================================

Each check that release 1.2 added was run once on a bad input and failed, and passes on release 1.2's own inputs (run S15).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Power split (``scripts/power_split.py``)
     - A copy of the sign-off run with one history SRAM row of ``power/instances.tsv`` cut to four fields (``make lowpower-checks-bad``)
     - ``FAIL: .../power/instances.tsv:175208: cannot read: u_hist_a.u_ram fakeregfile_128x64 ...``, exit 1. Tried once each by hand as well: no ``report.json``, ``activity.tcl`` cut before its annotation loop, a bad number in ``activity.tcl``, a broken ``GROUP`` line in ``clocks.log``, and ``power_mw`` edited to 80.0 (the groups then add up to 76.573 against 80.000); every one failed.
   * - Abstract comparison (``scripts/lef_compare.py``)
     - Release 1.2's LEF with its first pin moved one track (0.216 um), and with the semicolon of its SIZE line removed (``make lowpower-checks-bad``)
     - ``FAIL: pin clk_core differs`` (shapes at 75.816 against 75.6), and ``FAIL: .../size_unparsed.lef:12: unparsed SIZE``, both exit 1
   * - Coefficient register case (``make coef-case``)
     - A copy of release 1.2 with the naive fill rule (``lowpower/naive_fill.patch``)
     - fail with 20 wrong outputs from output 61 on
   * - Slice comparison (``make unit-compare-coef-bad``)
     - The same naive copy
     - 70,163 mismatches in 1,556,151 taps used
   * - Floorplan check, the macro orientation rule on a new layout
     - Attempt L3 (a real layout, not a made one)
     - ``FAIL: g_slice\[1\].u_slice.u_coef_ram.u_ram (MY) has its pins east but most of its logic on the other side`` (40 cells west, 36 east)

The bad-input script fails, in turn, if any of its checks passes a bad input. The clock report's new line (the SRAM clock pins among each tree's sinks) only reports, and its pass or fail rules are release 1.1's, so it was not made to fail again.
