S22: release run of release 3.0
===============================

``make compact-signoff`` in a clean clone of commit 511b967, the release commit, with ``build/`` an empty folder, from 07:42 to 08:20 UTC, beside the first runs of S23. Its steps took 2,306 s. Every one of the 29 steps passed, and the sign-off gave SIGNOFF PASS with 31 applicable checks, the record check against release 3.0's rows of ``runs/signoff.csv`` (written by run S21) included, with 18 of 18 items.

The steps rebuilt the releases that release 3.0 rests on or is compared with, and each final DEF equals its record:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF, sha256
     - Equal to
   * - Release 1.0
     - 46b11ea8c1e59265...
     - run S6
   * - Release 1.1
     - 34b163fb2026d3b0...
     - run S8
   * - Release 3.0
     - 31ba9a9dfbbc4d7f...
     - run S21 (attempt V1)

The figures equal S21's: setup +38.94 ps at SS, hold +9.22 ps at FF, 43.659 mW, static drop 0.897%, 32,172 synthesized cells, 6,441.1 um2 of cells, a die of 13,489.9 um2, 224,728 um of wire, 25 cycles of latency, 9.155 cycles a sample and 329 regeneration cycles. The pin table written from the layout equals ``compact/pins.tcl``, the pin table by edge equals ``doc/compact_pins.rst``, the abstract has the die and the 232 pins of the table, and all seven bad inputs failed as they must.

Steps
-----

::

   === base_layout: PASS (129 s)
   === base_check: PASS (2 s)
   === release_1_1_layout: PASS (56 s)
   === synthesis: PASS (17 s)
   === synthesis_equivalence: PASS (8 s)
   === layout: PASS (110 s)
   === crossing_list: PASS (2 s)
   === equivalence: PASS (8 s)
   === coef_case: PASS (5 s)
   === unit_compare: PASS (9 s)
   === floorplan_check: PASS (5 s)
   === clock_report: PASS (14 s)
   === vt_mix: PASS (3 s)
   === reset_four_state: PASS (2 s)
   === bench_saturate: PASS (475 s)
   === scan_shift_final: PASS (6 s)
   === spare_report: PASS (3 s)
   === layout_pictures: PASS (11 s)
   === pin_table: PASS (9 s)
   === pin_doc: PASS (1 s)
   === views: PASS (29 s)
   === abstract_check: PASS (6 s)
   === chip_check: PASS (8 s)
   === area_by_kind: PASS (2 s)
   === signoff: PASS (974 s)
   === signoff_verdict: PASS (0 s)
   === power_split: PASS (2 s)
   === checks_bad: PASS (34 s)
   === worst_paths: PASS (376 s)
