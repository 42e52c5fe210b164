K4: the checks added for speed grade 2.0, seen to fail
======================================================

Each check that the grade added or changed was run once on an input that it must reject, on commit 7b1967c's build folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Spare report (``scripts/spare_report.tcl``, ``make grade-spare-report``)
     - release 1.1's final database, which has no spare cells, read with the grade's settings
     - exit 1: ``FAIL: no spare INVx2_ASAP7_75t_R`` and the same for the five other kinds, ``FAIL: no spare cells``
   * - Floorplan check with the grade's expected starting utilization (``expected_start_utilization`` 0.58)
     - release 1.0's placed database (54.02%), read with the grade's settings
     - exit 1: ``FAIL: starting utilization 54.02% is not 58.0%``
   * - Floorplan check's 54% target on the grade's netlist
     - run G2's placed database, before the grade's settings named its own target
     - ``FAIL: starting utilization 58.13% is not 54%``
   * - Sign-off's frozen check (sign-off's own; recorded because the grade's configuration added it)
     - run G2's final DEF, whose north and south pins followed columns of the grade's own
     - ``fail pins: 44 changes``

Not provoked: the spare report's tie and clock rules (a spare input off the tie net, a spare flop off the core root) were not given a bad database; the spares that the layout makes meet them.
