S6: release run of release 1.0
==============================

``make signoff`` on a clean checkout of commit ac48026 (release 1.0), with an empty build folder. Every one of the 14 steps passed, and the sign-off gave SIGNOFF PASS with the record check held to the figures of run S5. The layout is the same as S5's to the byte (``6_final.def``), so every figure below equals S5's. The run took 22 minutes.

Steps
-----

.. code-block:: text

   === layout: PASS (129 s)
   === floorplan_check: PASS (2 s)
   === clock_report: PASS (16 s)
   === vt_mix: PASS (3 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (229 s)
   === scan_shift_final: PASS (5 s)
   === layout_picture: PASS (8 s)
   === layout_floorplan: PASS (8 s)
   === views: PASS (40 s)
   === chip_check: PASS (4 s)
   === signoff: PASS (741 s)
   === signoff_verdict: PASS (0 s)
   === worst_paths: PASS (7 s)
   14 passed, 0 failed

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  crossings    4 of 4 items passed, 94 s
   PASS  bench        14 of 14 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  macros       19 of 19 items passed, 119 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  routing      6 of 6 items passed, 215 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  constrained  19 of 19 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 345 s
   PASS  sdc          23 of 23 items passed, 346 s
   PASS  gatesim      20 of 20 items passed, 346 s
   PASS  drc          3 of 3 items passed, 370 s
   PASS  power        3 of 3 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 403 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  rtl          7 of 7 items passed, 725 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS myna_gbf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. code-block:: text

   figures: bench_cycles_per_sample=9.155 bench_latency_cycles=25 bench_regen_cycles=328 synth_cells=31224
   die_area_um2=15449 core_area_um2=14371 cell_area_um2=5700.5 wire_length_um=2.021e+05 power_mw=76.498
   period_ns=0.88889 setup_slack_ns=0.02973 hold_slack_ns=0.013196 timed_endpoints=24687 exceptions=11

Outline goal
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``die_area_um2``
     - at most 15,450
     - 15,449 (152.172 x 101.520 um)

The die is the frozen outline, and 1 um2 of the goal is left.

Clock report
------------

The project's clock report (``make clock-report``) on the final parasitics, one session a corner and mode. Skew limits are the specification's 80 ps, insertion limits 350 ps (clk_core) and 420 ps (divided clocks). In shift mode the trees start at ``scan_clk`` and insertion is not judged.

SS, func:

.. code-block:: text

   clock tree report: corner slow, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4413     253.5     271.2     17.7     80.0
   clk_div2     1552     260.2     278.6     18.4     80.0
   clk_div4      275     240.6     255.8     15.2     80.0
   clk_div2   worst skew to clk_core 25.2 ps (limit 80.0), middle +7.1 ps from clk_core
   clk_div4   worst skew to clk_core 30.6 ps (limit 80.0), middle -14.1 ps from clk_core
   clk_core   insertion 271.2 ps (limit 350.0)
   clk_div2   insertion 278.6 ps (limit 420.0)
   clk_div4   insertion 255.8 ps (limit 420.0)
   clock tree report: passed

SS, shift:

.. code-block:: text

   clock tree report: corner slow, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4413     251.5     269.2     17.7     80.0
   clk_div2     1552     250.5     269.0     18.4     80.0
   clk_div4      275     230.4     245.6     15.2     80.0
   clk_div2   worst skew to clk_core 18.7 ps (limit 80.0), middle -0.6 ps from clk_core
   clk_div4   worst skew to clk_core 38.9 ps (limit 80.0), middle -22.4 ps from clk_core
   clk_core   insertion from scan_clk 269.2 ps (not judged)
   clk_div2   insertion from scan_clk 269.0 ps (not judged)
   clk_div4   insertion from scan_clk 245.6 ps (not judged)
   clock tree report: passed

FF, func:

.. code-block:: text

   clock tree report: corner fast, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4413     139.1     157.7     18.6     80.0
   clk_div2     1552     157.5     172.9     15.4     80.0
   clk_div4      275     147.4     157.6     10.2     80.0
   clk_div2   worst skew to clk_core 33.9 ps (limit 80.0), middle +16.8 ps from clk_core
   clk_div4   worst skew to clk_core 18.5 ps (limit 80.0), middle +4.1 ps from clk_core
   clk_core   insertion 157.7 ps (limit 350.0)
   clk_div2   insertion 172.9 ps (limit 420.0)
   clk_div4   insertion 157.6 ps (limit 420.0)
   clock tree report: passed

FF, shift:

.. code-block:: text

   clock tree report: corner fast, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4413     137.5     156.1     18.6     80.0
   clk_div2     1552     150.3     165.7     15.4     80.0
   clk_div4      275     140.2     150.4     10.2     80.0
   clk_div2   worst skew to clk_core 28.3 ps (limit 80.0), middle +11.3 ps from clk_core
   clk_div4   worst skew to clk_core 15.9 ps (limit 80.0), middle -1.5 ps from clk_core
   clk_core   insertion from scan_clk 156.1 ps (not judged)
   clk_div2   insertion from scan_clk 165.7 ps (not judged)
   clk_div4   insertion from scan_clk 150.4 ps (not judged)
   clock tree report: passed

Worst paths
-----------

``make worst-paths`` on the final layout and the sign-off's own parasitics: the worst setup path at SS of every clock pair and interface, and the worst hold paths at FF, in both modes. A path is limited by the largest of its logic (cells and their delay sum), an SRAM access, its wire and the skew left against it. All nine clock pairs have paths in both directions. The three reset ports have a max-delay bound and no hold check.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Group
     - Start
     - End
     - Slack (ps)
     - Limited by
     - Cells, wire, skew (ps)
   * - func, setup SS
     - clk_core to clk_core
     - ``g_slice[5].u_slice.operand[3]``
     - ``g_slice[5].u_slice.partial_low[26]/D``
     - 26.71
     - logic depth
     - 19 cells 802.8, wire 3.2, skew -45.6
   * - func, setup SS
     - clk_core to clk_div2
     - ``u_coef_bank.wr_full``
     - ``u_regen.regen_running/D``
     - 282.01
     - logic depth
     - 11 cells 527.9, wire 5.4, skew -34.3
   * - func, setup SS
     - clk_div2 to clk_core
     - ``u_regen.div2_in_reset``
     - ``u_coef_bank.skip_count[4]/D``
     - 189.67
     - logic depth
     - 14 cells 597.7, wire 22.9, skew -42.6
   * - func, setup SS
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle``
     - ``u_leak_avg.hi[2]/D``
     - 342.37
     - logic depth
     - 7 cells 399.6, wire 5.9, skew -39.9
   * - func, setup SS
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle``
     - ``u_coef_bank.period_pending/D``
     - 511.30
     - logic depth
     - 5 cells 251.2, wire 0.6, skew -24.6
   * - func, setup SS
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_regen_enable``
     - ``u_leak_avg.run_peak_lower[8]/D``
     - 1179.86
     - logic depth
     - 8 cells 434.0, wire 25.0, skew -60.2
   * - func, setup SS
     - clk_div4 to clk_div2
     - ``u_leak_avg.peak_lower[1]``
     - ``u_regen.level[0]/D``
     - 243.23
     - logic depth
     - 26 cells 1403.5, wire 8.3, skew -21.6
   * - func, setup SS
     - clk_div2 to clk_div2
     - ``u_regen.s1_shape[2]``
     - ``u_regen.product[1][27]/D``
     - 181.71
     - logic depth
     - 41 cells 1480.6, wire 22.7, skew -41.5
   * - func, setup SS
     - clk_div4 to clk_div4
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.run_peak_lower[8]/D``
     - 893.85
     - logic depth
     - 61 cells 2283.0, SRAM 239.8, wire 26.3, skew -29.1
   * - func, setup SS
     - sample inputs
     - ``smp_in_data[11]``
     - ``u_smp_in.sample_data[11]/D``
     - 72.87
     - logic depth
     - 5 cells 145.5, wire 0.5
   * - func, setup SS
     - sample outputs
     - ``u_fir_out.smp_out_valid``
     - ``smp_out_valid``
     - 90.01
     - logic depth
     - 3 cells 166.9, wire 1.5, skew -42.1
   * - func, setup SS
     - slot and phase inputs
     - ``slot_dl``
     - ``u_coef_bank.slot_dl_q/D``
     - 149.76
     - logic depth
     - 4 cells 150.7, wire 27.6
   * - func, setup SS
     - leakage inputs
     - ``leak_valid``
     - ``u_leak_avg.report_valid/D``
     - 1666.48
     - logic depth
     - 5 cells 136.8, wire 1.3
   * - func, setup SS
     - AXI4-Lite inputs
     - ``s_axi_arvalid``
     - ``u_axi_regs.state[1]/D``
     - 663.39
     - logic depth
     - 7 cells 282.1, wire 0.9
   * - func, setup SS
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_rdata[31]``
     - ``s_axi_rdata[31]``
     - 812.11
     - logic depth
     - 3 cells 207.1, wire 1.5, skew -29.5
   * - func, setup SS
     - rst_core_n
     - ``rst_core_n``
     - ``u_rst_div4.u_sync_arst.stage2/RESETN``
     - 821.45
     - logic depth
     - 2 cells 85.4, wire 9.9
   * - func, setup SS
     - rst_div2_n
     - ``rst_div2_n``
     - ``u_rst_div2.g_lone.u_sync_srst.stage1/D``
     - 699.09
     - logic depth
     - 5 cells 160.6, wire 1.9
   * - func, setup SS
     - rst_div4_n
     - ``rst_div4_n``
     - ``u_rst_div4.g_lone.u_sync_srst.stage1/D``
     - 735.34
     - logic depth
     - 4 cells 120.5, wire 3.4
   * - shift, setup SS
     - scan_clk to scan_clk
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.peak_lower[2]/D``
     - 7382.07
     - logic depth
     - 60 cells 2244.6, SRAM 239.8, wire 23.6, skew -27.7
   * - shift, setup SS
     - inputs on scan_clk
     - ``s_axi_awaddr[4]``
     - ``u_axi_regs.address[2]/D``
     - 4642.64
     - logic depth
     - 5 cells 203.3, wire 2.3
   * - shift, setup SS
     - outputs on scan_clk
     - ``u_leak_avg.peak_lower[8]``
     - ``scan_out[6]``
     - 4589.20
     - logic depth
     - 5 cells 301.2, wire 7.6, skew -25.6
   * - func, hold FF
     - clk_core to clk_core
     - ``u_fir_out.smp_out_data[31]``
     - ``u_fir_out.round_i[15]/SI``
     - 13.20
     - clock skew
     - 1 cells 33.1, wire 0.5, skew +20.7
   * - func, hold FF
     - clk_core to clk_div2
     - ``u_clk_gen.st_phase_error``
     - ``u_axi_regs.phase_error_q/D``
     - 13.33
     - clock skew
     - 2 cells 55.9, wire 0.3, skew +37.1
   * - func, hold FF
     - clk_div2 to clk_core
     - ``u_regen.wr_tap[1]``
     - ``u_coef_bank.hold_tap[1]/D``
     - 43.12
     - logic depth
     - 3 cells 57.5, wire 0.1, skew +5.4
   * - func, hold FF
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle``
     - ``u_leak_avg.slot_seen/D``
     - 29.96
     - clock skew
     - 3 cells 72.7, wire 0.2, skew +28.7
   * - func, hold FF
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle``
     - ``u_coef_bank.trigger_seen/D``
     - 49.70
     - logic depth
     - 3 cells 76.6, wire 0.4, skew +12.4
   * - func, hold FF
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_hi[5]``
     - ``u_leak_avg.hi[5]/D``
     - 45.59
     - logic depth
     - 4 cells 73.8, wire 0.4, skew +12.5
   * - func, hold FF
     - clk_div4 to clk_div2
     - ``u_leak_avg.drop_count[8]``
     - ``u_axi_regs.drop_count_q[8]/D``
     - 20.69
     - clock skew
     - 2 cells 53.5, wire 0.2, skew +30.4
   * - func, hold FF
     - clk_div2 to clk_div2
     - ``u_regen.s2_group[1]``
     - ``u_regen.sum[2][30]/SI``
     - 15.69
     - logic depth
     - 1 cells 36.1, wire 0.1, skew +26.6
   * - func, hold FF
     - clk_div4 to clk_div4
     - ``u_leak_avg.report_valid``
     - ``u_leak_avg.s1_power[16]/SI``
     - 16.12
     - clock skew
     - 1 cells 39.7, wire 0.2, skew +25.6
   * - func, hold FF
     - sample inputs
     - ``smp_in_data[5]``
     - ``u_smp_in.sample_data[5]/D``
     - 22.38
     - logic depth
     - 4 cells 52.7, wire 0.4
   * - func, hold FF
     - sample outputs
     - ``u_fir_out.smp_out_data[8]``
     - ``smp_out_data[8]``
     - 36.28
     - clock skew
     - 3 cells 56.5, wire 1.3, skew +23.2
   * - func, hold FF
     - slot and phase inputs
     - ``div_sync``
     - ``u_clk_gen.div_sync_q/D``
     - 24.74
     - logic depth
     - 3 cells 49.4, wire 0.2
   * - func, hold FF
     - leakage inputs
     - ``leak_power[9]``
     - ``u_leak_avg.report_power[9]/D``
     - 17.21
     - logic depth
     - 4 cells 47.7, wire 0.5
   * - func, hold FF
     - AXI4-Lite inputs
     - ``s_axi_wdata[30]``
     - ``u_axi_regs.wdata[30]/D``
     - 40.67
     - logic depth
     - 5 cells 64.0, wire 0.4
   * - func, hold FF
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_rvalid``
     - ``s_axi_rvalid``
     - 46.72
     - clock skew
     - 3 cells 71.1, wire 1.3, skew +34.0
   * - func, hold FF
     - rst_core_n
     - none
     - none
     - none
     - no paths
     - 
   * - func, hold FF
     - rst_div2_n
     - none
     - none
     - none
     - no paths
     - 
   * - func, hold FF
     - rst_div4_n
     - none
     - none
     - none
     - no paths
     - 
   * - shift, hold FF
     - scan_clk to scan_clk
     - ``u_fir_out.smp_out_data[31]``
     - ``u_fir_out.round_i[15]/SI``
     - 13.20
     - clock skew
     - 1 cells 33.1, wire 0.5, skew +20.0
   * - shift, hold FF
     - inputs on scan_clk
     - ``scan_in[6]``
     - ``u_rst_div4.g_lone.u_sync_srst.stage2/D``
     - 12.62
     - logic depth
     - 3 cells 45.3, wire 5.4
   * - shift, hold FF
     - outputs on scan_clk
     - ``u_fir_out.smp_out_data[8]``
     - ``smp_out_data[8]``
     - 39.91
     - clock skew
     - 3 cells 56.5, wire 1.3, skew +18.8


What limits the block:

- Setup binds in the MAC slices at SS: 19 cells of the multiplier's adder tree between ``operand`` and ``partial_low`` take 803 ps of the 889 ps period, with 3 ps of wire. Every worst path is limited by logic depth, and no worst path has more than 28 ps of wire.
- The sample inputs come next, at +73 ps after the specification's 580 ps outside the block.
- The 240 ps SRAM read appears only on clk_div4 paths, which have a 3.6 ns period.
- Hold at FF binds on single-flop paths (a scan stitch or a flop to flop) where the capture clock arrives 20 to 37 ps after the launch. Between clk_core and the divided clocks the divided trees arrive later, because they include the divider flop.
- This table's worst setup slack is 26.7 ps, 3.0 ps below the sign-off's 29.7 ps, and its worst hold slack in shift mode 12.6 ps against 13.2 ps. Its port paths count from the reference pin that the flow's timer picks for the port budgets, which can differ from the sign-off's.

Figures against run S2
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 and S3
     - S6
     - Why it moved
   * - Setup slack, SS
     - +36.0 ps
     - +29.7 ps
     - new synthesis and layout after the RTL change and the hold and grid changes (run S4)
   * - Hold slack, FF
     - +7.5 ps
     - +13.2 ps
     - hold repaired to 16 ps at global route (run S4c)
   * - Synthesized cells
     - 31,085
     - 31,224
     - the RTL change (one flop and its logic)
   * - Cell area after layout
     - 5,684 um2
     - 5,700 um2
     - the RTL change and 1,051 hold buffers
   * - Static drop, worst rail
     - 2.39%
     - 2.37% (VSS)
     - macro grid halo off the rails (run S4)
   * - Skew, clk_core to divided, worst
     - 54.1 ps
     - 38.9 ps (clk_div4, SS, shift)
     - new trees
   * - Insertion at SS, clk_core / divided
     - 243 / 281 ps
     - 271 / 279 ps
     - new trees
   * - SLVT share
     - 6.3%
     - 7.8%
     - new repair
   * - Power, TT, workload
     - 76.5 mW
     - 76.5 mW
     -
   * - Throughput, latency, regeneration
     - 9.155, 25, 328
     - 9.155, 25, 328
     -

Not run or not judged
---------------------

- The DRC deck ran on 36 of the die's 176 windows, and 23,195 markers in 15 rules that stock blocks also break were not judged.
- The SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS deck, so LVS traced metal to the cells' pins.
- Paths, power and drop at the SRAMs rest on typical-only views and are estimates.
- ``saturate_regen`` and ``saturate`` ran in the step runner, not in the sign-off bench.
