S19: release run of release 2.2
===============================

``make grade22-signoff`` in a clean clone of commit 01f8654, the release commit, with ``build/`` an empty folder, at 04:04 UTC, beside run S20 and CI. It took 3,576 s. Every one of the 29 steps passed, and the sign-off gave SIGNOFF PASS with 31 applicable checks, the record check against release 2.2's rows of ``runs/signoff.csv`` (written by run S18) included.

The steps rebuilt every release that release 2.2 rests on or is compared with, and each final DEF equals its record:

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
   * - Speed grade 2.0
     - 4dc0ad528e2dea08...
     - run S10
   * - Release 2.1
     - 0464072d19415c21...
     - run S13
   * - Release 2.2
     - 256acb7293051c08...
     - run S18 (attempt A3)

The figures equal S18's: setup +6.16 ps at SS, hold +10.15 ps at FF, 46.993 mW, 37,560 synthesized cells, 7,226.1 um2 of cells, 26 cycles of latency, 9.155 cycles a sample, 329 regeneration cycles. The floorplan check passed, as it did in S18 after commit 4508c7b.

Steps
-----

::

   === base_layout: PASS (123 s)
   === base_check: PASS (2 s)
   === release_1_1_layout: PASS (60 s)
   === release_1_1_views: PASS (31 s)
   === grade_layout: PASS (162 s)
   === grade_base_check: PASS (10 s)
   === release_2_1_power: PASS (342 s)
   === synthesis: PASS (38 s)
   === layout: PASS (236 s)
   === crossing_list: PASS (6 s)
   === equivalence: PASS (20 s)
   === cases: PASS (8 s)
   === unit_compare: PASS (30 s)
   === unit_compare_bad: PASS (102 s)
   === floorplan_check: PASS (8 s)
   === clock_report: PASS (36 s)
   === vt_mix: PASS (7 s)
   === reset_four_state: PASS (3 s)
   === bench_saturate: PASS (647 s)
   === scan_shift_final: PASS (7 s)
   === spare_report: PASS (3 s)
   === layout_pictures: PASS (17 s)
   === views: PASS (53 s)
   === abstract_check: PASS (14 s)
   === chip_check: PASS (16 s)
   === signoff: PASS (1118 s)
   === signoff_verdict: PASS (0 s)
   === power_split: PASS (2 s)
   === worst_paths: PASS (474 s)
   29 passed, 0 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  bench        15 of 15 items passed, 205 s
   PASS  crossings    4 of 4 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  macros       19 of 19 items passed, 288 s
   PASS  frozen       3 of 3 items passed, 291 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   13 of 13 items passed, 340 s
   PASS  corners      11 of 11 items passed, 344 s
   PASS  slack        42 of 42 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  routing      6 of 6 items passed, 528 s
   PASS  power        3 of 3 items passed, 772 s
   PASS  gatesim      22 of 22 items passed, 772 s
   PASS  drc          3 of 3 items passed, 782 s
   PASS  exceptions   3 of 3 items passed, 809 s
   PASS  constrained  19 of 19 items passed, 810 s
   PASS  clocks       16 of 16 items passed, 810 s
   PASS  sdc          23 of 23 items passed, 810 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 862 s
   PASS  rtl          7 of 7 items passed, 1096 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 12 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_sample=9.155 bench_latency_cycles=26 bench_regen_cycles=329 synth_cells=37560 die_area_um2=15449 core_area_um2=14371 cell_area_um2=7226.1 wire_length_um=2.5748e+05 power_mw=46.993 period_ns=0.8138 setup_slack_ns=0.006156 hold_slack_ns=0.010149 timed_endpoints=34235 exceptions=11 excepted_endpoints=24 max_delays_ns=0.8138
   SIGNOFF PASS myna_gbf-grade22: 31 passed; not applicable: antenna, rebuilt, levels
