K4: the checks added for speed grade 2.0, seen to fail
======================================================

Each check that the grade added or changed was run once on an input that it must reject, in the build folder of run S9.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Spare report (``scripts/spare_report.tcl``, ``make grade-spare-report``)
     - release 1.1's final database, which has no spare cells, read with the grade's settings
     - exit 1: ``FAIL: no spare INVx2_ASAP7_75t_R`` and the same for the five other kinds, ``FAIL: no spare cells``
   * - Spare report, tie and clock rules
     - the grade's final database with three faults of ``scripts/make_bad_layout.tcl`` (``BAD_LAYOUT=spares``): ``spare_000_nand2/A`` and ``spare_001_dffhqn/CLK`` left open, ``spare_003_inv/A`` moved to ``scan_en``
     - exit 1: ``spare_000_nand2/A is not connected``, ``spare_001_dffhqn/CLK is not connected``, ``spare_003_inv/A is not tied low``, ``1 of 98 spare flops are not clocked from the core root``
   * - Floorplan check with the grade's expected starting utilization (``expected_start_utilization`` 0.58)
     - release 1.0's placed database (54.02%), read with the grade's settings
     - exit 1: ``FAIL: starting utilization 54.02% is not 58.0%``
   * - Floorplan check's 54% target on the grade's netlist
     - run G2's placed database, before the grade's settings named its own target
     - ``FAIL: starting utilization 58.13% is not 54%``
   * - Sign-off's frozen check (sign-off's own; recorded because the grade's configuration added it)
     - run G2's final DEF, whose north and south pins followed columns of the grade's own
     - ``fail pins: 44 changes``

The bad spare database is made by ``BAD_LAYOUT=spares BAD_SOURCE_DB=build/grade/pnr/6_final.odb BAD_CHAIN_LIST=/dev/null BAD_DIR=DIR FLOW_DIR=build/grade/flow`` and the layout tool on ``scripts/make_bad_layout.tcl``, then read by ``scripts/spare_report.tcl`` with ``SPARE_REPORT_DB`` set to it (commit after abd6a9a). ``scripts/make_bad_inputs.sh`` does not run this case, since it works on release 1.0's layout, which has no spares.
