S7: sign-off of release 1.1
===========================

``make signoff SIGNOFF_ARGS=--record`` at commit 2fce5bb. The release 1.0 layout and the ECO had been built by the runs of E2 in the same build folder, so the layout steps found them current. The base check held the 1.0 sources to commit ac48026 and the 1.0 final DEF to the release run's. Every one of the 18 steps passed, and the sign-off with ``signoff/myna_gbf_eco.toml`` gave SIGNOFF PASS. The figures were written to ``runs/signoff.csv``, so the record check was not compared in this run. The run took 22 minutes.

Steps
-----

::

   === layout: PASS (7 s)
   === base_check: PASS (3 s)
   === eco_layout: PASS (17 s)
   === crossing_list: PASS (2 s)
   === eco_equivalence: PASS (314 s)
   === floorplan_check: PASS (1 s)
   === clock_report: PASS (18 s)
   === vt_mix: PASS (3 s)
   === reset_four_state: PASS (2 s)
   === bench_saturate: PASS (244 s)
   === scan_shift_final: PASS (4 s)
   === layout_picture: PASS (7 s)
   === layout_floorplan: PASS (7 s)
   === views: PASS (7 s)
   === chip_check: PASS (3 s)
   === signoff: PASS (668 s)
   === signoff_verdict: PASS (0 s)
   === worst_paths: PASS (8 s)
   18 passed, 0 failed

Sign-off
--------

::

   PASS  frozen       6 of 6 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  gatesim      22 of 22 items passed, 369 s
   PASS  rtl          7 of 7 items passed, 648 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 423 s
   PASS  faults       2 of 2 items passed, 11 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS myna_gbf: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check compared the ECO's final DEF with the 1.0 final DEF: ports, pins, pin order, outline and placement have 0 changes, the 16 removed cells being those that ``[frozen] except`` names, and no except name matches nothing. Its figures are cells_added 206, cells_removed 16, cells_resized 0, cells_moved 0 and nets_rerouted 357. Equivalence was judged against the new synthesis (``build/eco/synth``). The mutant check drew from the patched RTL and left the same three survivors as release 1.0 (``tb/README.rst``).

Clock report
------------

::

   clock tree report: corner slow, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4442     254.7     277.2     22.5     80.0
   clk_div2     1552     260.7     278.8     18.1     80.0
   clk_div4      275     240.7     255.8     15.1     80.0
   clk_div2   worst skew to clk_core 24.1 ps (limit 80.0), middle +3.8 ps from clk_core
   clk_div4   worst skew to clk_core 36.5 ps (limit 80.0), middle -17.7 ps from clk_core
   clk_core   insertion 277.2 ps (limit 350.0)

   corner slow, mode shift: clk_div4 worst skew to clk_core 44.7 ps
   corner fast, mode func:  clk_core 18.1 ps, clk_div2 to clk_core 33.4 ps, insertion 157.7 / 173.0 / 157.6 ps
   corner fast, mode shift: clk_div2 to clk_core 27.9 ps

The last clk_core sink at SS is ``st_parity[0]``, one of the new registers, which hangs on the leaf net of a neighbour.

Figures against S6
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (release 1.0)
     - S7 (release 1.1)
     - Reason for the change
   * - Setup slack, SS
     - +29.7 ps
     - +29.7 ps
     - the worst path is the same slice path, which the ECO does not reach
   * - Hold slack, FF
     - +13.2 ps
     - +12.3 ps
     - the worst hold path is a 1.0 scan path in the coefficient bank (``write_word[3]`` to ``hold_setting[1]/SI``). Its capture clock leaf now also drives nine of the new registers, so the capture clock comes later (skew +25.4 ps). The ECO repairs hold below 5 ps only, so that it leaves the start's paths alone
   * - Skew within a domain, worst
     - 18.6 ps (clk_core, FF); clk_core at SS 17.7 ps
     - 22.5 ps (clk_core, SS)
     - 29 new sinks on existing leaf nets, the last one 6 ps later than the 1.0 tree's last sink
   * - Skew clk_core to divided
     - 38.9 ps
     - 44.7 ps (clk_div4, SS, shift)
     - as above
   * - Insertion clk_core, SS
     - 271.2 ps
     - 277.2 ps
     - as above
   * - Static drop VDD, VSS
     - 2.33%, 2.37%
     - 2.33%, 2.37%
     - the worst point is the same coefficient SRAM; 190 more cells draw little
   * - Power, TT, workload
     - 76.5 mW
     - 76.6 mW
     - the new registers and their clock load
   * - Cells placed (no taps, no fill)
     - 36,961
     - 37,151
     - 206 added, 16 removed
   * - Synthesized cells
     - 31,224
     - 31,428
     - the 1.1 synthesis, with 29 more registers and their enables
   * - Cell area
     - 5,700 um2
     - 5,725 um2
     - as above
   * - Wire length
     - 202,098 um
     - 203,468 um
     - the status copies sit by the coefficient bank, and their wires reach the register block in the east
   * - Regeneration, clk_div2 cycles
     - 328
     - 329
     - the regenerator sees the shadow bank complete through the status copy, up to a clk_div2 cycle later
   * - SLVT share
     - 7.8%
     - 7.8%
     - 
   * - die_area_um2
     - 15,449 (goal 15,450)
     - 15,449
     - outline kept, as the frozen check shows

What was not rerun
------------------

The layout steps found the 1.0 layout and the ECO current, so this run rebuilt neither. The release run from a clean checkout rebuilds both.
