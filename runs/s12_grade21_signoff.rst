S12: sign-off of release 2.1
============================

``make grade21-signoff SIGNOFF_ARGS=--record`` at commit cfb6bc6 (documents uncommitted), in the build folder of runs S10 and E3, so the layouts of releases 1.0, 1.1 and 2.0 were found current and held to their release runs by the base checks: release 1.0's final DEF to S6's, and the grade's sources to commit 4a9f088 and its final DEF to S10's (sha256 4dc0ad52...). Every one of the 24 steps passed, and the sign-off with ``signoff/myna_gbf_grade21.toml`` (name ``myna_gbf-grade21``) gave SIGNOFF PASS with 30 checks. The figures were written to ``runs/signoff.csv`` under that name, so the record check was not compared in this run. The ECO's final DEF has sha256 0464072d19415c21...; the report lines of ``grade21/metal_eco.tcl`` were mended after this run (commit after cfb6bc6), and the stage run again gave the same DEF.

Steps
-----

::

   === base_layout: PASS (6 s)
   === base_check: PASS (2 s)
   === release_1_1_layout: PASS (9 s)
   === grade_layout: PASS (9 s)
   === grade_base_check: PASS (9 s)
   === synthesis: PASS (1 s)
   === eco_layout: PASS (9 s)
   === equivalence: PASS (11 s)
   === round_case: PASS (5 s)
   === unit_compare: PASS (2 s)
   === floorplan_check: PASS (4 s)
   === clock_report: PASS (13 s)
   === vt_mix: PASS (2 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (222 s)
   === scan_shift_final: PASS (6 s)
   === spare_report: PASS (1 s)
   === layout_pictures: PASS (5 s)
   === views: PASS (35 s)
   === abstract_check: PASS (12 s)
   === chip_check: PASS (10 s)
   === signoff: PASS (604 s)
   === signoff_verdict: PASS (0 s)
   === worst_paths: PASS (314 s)
   24 passed, 0 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  crossings    4 of 4 items passed, 103 s
   PASS  bench        15 of 15 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 123 s
   PASS  slack        42 of 42 items passed, 133 s
   PASS  macros       19 of 19 items passed, 144 s
   PASS  corners      11 of 11 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  frozen       4 of 4 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 336 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 336 s
   PASS  sdc          23 of 23 items passed, 336 s
   PASS  gatesim      22 of 22 items passed, 383 s
   PASS  drc          3 of 3 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 440 s
   PASS  power        3 of 3 items passed, 451 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 589 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 8 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS myna_gbf-grade21: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against the grade's final DEF: ``base_layers``, ``pins``, ``pin_order`` and ``outline`` with 0 changes each; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13. The bench ran all eleven runs of 2.1's list, ``round_shift`` in the averager run, on the RTL, and the gate runs passed every run on the synthesized and the final netlist from three random starts and from all ones. Equivalence proved 7,101 registers' next states and all 74 outputs equal to 2.1's synthesis. Lines were 100% covered (1,020 of 1,020), branches 99.8% (411 of 412), and the mutant draws caught 28 of 30 and 18 of 20 in control logic, with the four survivors of the grade (tb/README.rst, Surviving mutants).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade 2.0 (S10)
     - Release 2.1 (S12)
   * - Setup at SS
     - +7.396 ps
     - +7.396 ps
   * - Hold at FF
     - +9.85 ps
     - +9.85 ps
   * - Power at TT, workload
     - 84.045 mW
     - 84.045 mW
   * - Static drop
     - 2.52%
     - 2.52%
   * - Synthesized cells
     - 35,136
     - 35,013 (2.1's own synthesis, which the layout does not use)
   * - Placed cells, cell area
     - 42,832, 6,447.4 um2
     - the same
   * - Wire length
     - 228,755 um
     - 228,823 um
   * - cycles_per_sample, latency, regeneration
     - 9.155, 26, 329
     - 9.155, 26, 329

The project's own checks in the same run: the clock reports at SS and FF in both modes equal the grade's to the line (clk_core skew 18.0 ps at FF, core to divided at most 40.1 ps, insertion 263.9 and 278.4 ps at SS), the Vt mix is the grade's (SLVT 12.7%, 588 spare cells), the scan shift passed through all eight chains of the final netlist with 0 errors, the abstract LEF equals 2.0's byte for byte (it also equals release 1.1's), and the chip-side check passed at SS and FF. The worst-path table (``make grade21-worst-paths``) differs from S10's only in two hold rows of the sample inputs, by 0.04 ps of capture latency.
