S11: release 1.1 signed off again beside the grade
==================================================

``make signoff`` in the clone of run S10 (commit 4a9f088), right after S10, so its release 1.0 and release 1.1 layout steps found S10's builds current; those were made from an empty build folder in S10. The ECO's final DEF equals S8's (sha256 34b163fb...), and the sign-off with ``signoff/myna_gbf_eco.toml`` gave SIGNOFF PASS with 31 checks, the record check against release 1.1's rows of ``runs/signoff.csv`` (name ``myna_gbf``, 18 of 18) among them, so the grade's rows beside them change nothing for release 1.1. All 18 steps passed, in about 22 minutes.

Steps
-----

::

   === layout: PASS (2 s)
   === base_check: PASS (2 s)
   === eco_layout: PASS (5 s)
   === crossing_list: PASS (2 s)
   === eco_equivalence: PASS (202 s)
   === floorplan_check: PASS (2 s)
   === clock_report: PASS (12 s)
   === vt_mix: PASS (3 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (204 s)
   === scan_shift_final: PASS (4 s)
   === layout_picture: PASS (6 s)
   === layout_floorplan: PASS (7 s)
   === views: PASS (30 s)
   === chip_check: PASS (4 s)
   === signoff: PASS (581 s)
   === signoff_verdict: PASS (0 s)
   === worst_paths: PASS (275 s)
   18 passed, 0 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  crossings    4 of 4 items passed, 95 s
   PASS  bench        15 of 15 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 104 s
   PASS  slack        42 of 42 items passed, 108 s
   PASS  frozen       6 of 6 items passed, 113 s
   PASS  corners      11 of 11 items passed, 119 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  macros       19 of 19 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  routing      6 of 6 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 280 s
   PASS  exceptions   3 of 3 items passed, 280 s
   PASS  constrained  19 of 19 items passed, 280 s
   PASS  sdc          23 of 23 items passed, 280 s
   PASS  gatesim      22 of 22 items passed, 314 s
   PASS  drc          3 of 3 items passed, 322 s
   PASS  power        3 of 3 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 363 s
   PASS  ir           2 of 2 items passed, 404 s
   PASS  rtl          7 of 7 items passed, 569 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 7 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_sample=9.155 bench_latency_cycles=25 bench_regen_cycles=329 synth_cells=31428 die_area_um2=15449 core_area_um2=14371 cell_area_um2=5724.7 wire_length_um=2.0347e+05 power_mw=76.573 period_ns=0.88889 setup_slack_ns=0.02973 hold_slack_ns=0.012255 timed_endpoints=24774 exceptions=11 excepted_endpoints=24 max_delays_ns=0.8889
   SIGNOFF PASS myna_gbf: 31 passed; not applicable: antenna, rebuilt, levels
