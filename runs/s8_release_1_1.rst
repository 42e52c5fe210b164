S8: release run of release 1.1
==============================

``make signoff`` on a clean checkout of commit de81cd9 (release 1.1), with an empty build folder. The run rebuilt release 1.0 from the tree's unchanged sources, and the base check found them equal to commit ac48026 and the 1.0 final DEF equal to the release run S6's, to the byte. It then made the ECO, whose final DEF equals run S7's to the byte (sha256 34b163fb...), ran the project's own checks and the sign-off with ``signoff/myna_gbf_eco.toml``, with the record check held to the figures of run S7. Every one of the 18 steps passed, and the sign-off gave SIGNOFF PASS with 31 checks. The run took 30 minutes.

Steps
-----

::

   === layout: PASS (98 s)
   === base_check: PASS (3 s)
   === eco_layout: PASS (54 s)
   === crossing_list: PASS (2 s)
   === eco_equivalence: PASS (225 s)
   === floorplan_check: PASS (1 s)
   === clock_report: PASS (12 s)
   === vt_mix: PASS (2 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (206 s)
   === scan_shift_final: PASS (3 s)
   === layout_picture: PASS (6 s)
   === layout_floorplan: PASS (7 s)
   === views: PASS (27 s)
   === chip_check: PASS (3 s)
   === signoff: PASS (668 s)
   === signoff_verdict: PASS (0 s)
   === worst_paths: PASS (252 s)
   18 passed, 0 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  crossings    4 of 4 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  slack        42 of 42 items passed, 103 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  frozen       6 of 6 items passed, 110 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  macros       19 of 19 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  routing      6 of 6 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 182 s
   PASS  constrained  19 of 19 items passed, 269 s
   PASS  exceptions   3 of 3 items passed, 269 s
   PASS  clocks       16 of 16 items passed, 269 s
   PASS  sdc          23 of 23 items passed, 269 s
   PASS  gatesim      22 of 22 items passed, 298 s
   PASS  drc          3 of 3 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 348 s
   PASS  power        3 of 3 items passed, 354 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 653 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 8 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS myna_gbf: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check compared the final DEF with the 1.0 final DEF and found 0 changes in ports, pins, pin order, outline and placement, beyond the 16 removed cells that ``[frozen] except`` names: cells_added 206, cells_removed 16, cells_resized 0, cells_moved 0, nets_rerouted 357. The static drop is 2.33% on VDD and 2.37% on VSS, at the same coefficient SRAM as in release 1.0.

Clock report
------------

The project's clock report (``make clock-report``) on the final parasitics, one session a corner and mode. Skew limits are the specification's 80 ps, insertion limits 350 ps (clk_core) and 420 ps (divided clocks). In shift mode the trees start at ``scan_clk`` and insertion is not judged.

::

   clock tree report: corner slow, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4442     254.7     277.2     22.5     80.0
   clk_div2     1552     260.7     278.8     18.1     80.0
   clk_div4      275     240.7     255.8     15.1     80.0
   clk_core first sink u_coef_bank.write_word\[17\]$_DFFE_PP_/CLK, last sink st_parity\[0\]$_DFFE_PP0P_/CLK
   clk_div2 first sink u_axi_regs.parity_q\[6\]$_DFF_P_/CLK, last sink u_axi_regs.weight\[24\]\[10\]$_DFFE_PP0P_/CLK
   clk_div4 first sink u_rst_div4.u_sync_arst.stage2$_DFF_PP0_/CLK, last sink u_leak_avg.alpha\[2\]$_DFFE_PP1P_/CLK
   clk_div2   worst skew to clk_core 24.1 ps (limit 80.0), middle +3.8 ps from clk_core
   clk_div4   worst skew to clk_core 36.5 ps (limit 80.0), middle -17.7 ps from clk_core
   clk_core   insertion 277.2 ps (limit 350.0)
   clk_div2   insertion 278.8 ps (limit 420.0)
   clk_div4   insertion 255.8 ps (limit 420.0)
   clock tree report: passed

   clock tree report: corner slow, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4442     252.7     275.3     22.5     80.0
   clk_div2     1552     251.0     269.1     18.1     80.0
   clk_div4      275     230.5     245.6     15.1     80.0
   clk_core first sink u_coef_bank.write_word\[17\]$_DFFE_PP_/CLK, last sink st_parity\[0\]$_DFFE_PP0P_/CLK
   clk_div2 first sink u_axi_regs.parity_q\[6\]$_DFF_P_/CLK, last sink u_axi_regs.weight\[24\]\[10\]$_DFFE_PP0P_/CLK
   clk_div4 first sink u_rst_div4.u_sync_arst.stage2$_DFF_PP0_/CLK, last sink u_leak_avg.alpha\[2\]$_DFFE_PP1P_/CLK
   clk_div2   worst skew to clk_core 24.2 ps (limit 80.0), middle -3.9 ps from clk_core
   clk_div4   worst skew to clk_core 44.7 ps (limit 80.0), middle -25.9 ps from clk_core
   clk_core   insertion from scan_clk 275.3 ps (not judged)
   clk_div2   insertion from scan_clk 269.1 ps (not judged)
   clk_div4   insertion from scan_clk 245.6 ps (not judged)
   clock tree report: passed

   clock tree report: corner fast, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4442     139.6     157.7     18.1     80.0
   clk_div2     1552     157.8     173.0     15.2     80.0
   clk_div4      275     147.5     157.6     10.1     80.0
   clk_core first sink u_coef_bank.write_word\[17\]$_DFFE_PP_/CLK, last sink g_slice\[4\].u_slice.acc_i\[39\]$_DFFE_PP_/CLK
   clk_div2 first sink u_regen.start_pending$_DFF_PP0_/CLK, last sink u_axi_regs.thresh\[1\]\[21\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_rst_div4.u_sync_arst.stage2$_DFF_PP0_/CLK, last sink u_leak_avg.peak_lower\[12\]$_DFFE_PP_/CLK
   clk_div2   worst skew to clk_core 33.4 ps (limit 80.0), middle +16.8 ps from clk_core
   clk_div4   worst skew to clk_core 18.0 ps (limit 80.0), middle +3.9 ps from clk_core
   clk_core   insertion 157.7 ps (limit 350.0)
   clk_div2   insertion 173.0 ps (limit 420.0)
   clk_div4   insertion 157.6 ps (limit 420.0)
   clock tree report: passed

   clock tree report: corner fast, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     4442     138.0     156.1     18.1     80.0
   clk_div2     1552     150.6     165.8     15.2     80.0
   clk_div4      275     140.3     150.4     10.1     80.0
   clk_core first sink u_coef_bank.write_word\[17\]$_DFFE_PP_/CLK, last sink g_slice\[4\].u_slice.acc_i\[39\]$_DFFE_PP_/CLK
   clk_div2 first sink u_regen.start_pending$_DFF_PP0_/CLK, last sink u_axi_regs.thresh\[1\]\[21\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_rst_div4.u_sync_arst.stage2$_DFF_PP0_/CLK, last sink u_leak_avg.peak_lower\[12\]$_DFFE_PP_/CLK
   clk_div2   worst skew to clk_core 27.9 ps (limit 80.0), middle +11.2 ps from clk_core
   clk_div4   worst skew to clk_core 15.8 ps (limit 80.0), middle -1.7 ps from clk_core
   clk_core   insertion from scan_clk 156.1 ps (not judged)
   clk_div2   insertion from scan_clk 165.8 ps (not judged)
   clk_div4   insertion from scan_clk 150.4 ps (not judged)
   clock tree report: passed

Worst paths
-----------

``make worst-paths`` on the final layout and the sign-off's own parasitics, in the sign-off's timer: the worst setup path at SS of every clock pair and interface, and the worst hold paths at FF, in both modes. The table below is the output of ``scripts/worst_paths_table.py`` in this run.

.. list-table::
   :header-rows: 1

   * - Session
     - Table's worst
     - Sign-off's worst
   * - func setup, SS
     - 29.73 ps
     - 29.730 ps
   * - shift setup, SS
     - 4623.78 ps
     - 4623.782 ps
   * - func hold, FF
     - 12.26 ps
     - 12.255 ps
   * - shift hold, FF
     - 12.26 ps
     - 12.255 ps

Each row is the sign-off slack of the same start and end, because the sessions read the same files in the same order in the same timer. Row by row that was compared on the release 1.0 layout, where all 44 rows agreed within 0.01 ps. On this layout only the worst of each session was compared with the sign-off's report.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Path group
     - Start
     - End
     - Launch > capture
     - Slack (ps)
     - Limited by
     - Numbers (ps)
   * - func
     - setup SS
     - clk_core to clk_core
     - ``g_slice[2].u_slice.operand[8]$_DFF_P_``
     - ``g_slice[2].u_slice.partial_high[20]$_DFF_P_/D``
     - clk_core > clk_core
     - 29.73
     - logic depth
     - cells 20 785.4, wire 5.9, skew -42.5 (launch 261.1, capture 218.6, CRPR 33.3), setup 33.7
   * - func
     - setup SS
     - clk_core to clk_div2
     - ``u_coef_bank.wr_full$_DFF_PP0_``
     - ``u_regen.regen_running$_DFF_PP0_/D``
     - clk_core > clk_div2
     - 257.66
     - logic depth
     - cells 11 544.6, wire 5.5, skew -42.6 (launch 264.8, capture 222.2, CRPR 10.5), setup 4.1
   * - func
     - setup SS
     - clk_div2 to clk_core
     - ``u_regen.wr_valid$_DFF_PP0_``
     - ``u_coef_bank.skip_count[14]$_DFFE_PP0P_/D``
     - clk_div2 > clk_core
     - 196.22
     - logic depth
     - cells 18 588.3, wire 23.6, skew -44.2 (launch 262.5, capture 218.3, CRPR 10.5), setup 2.1
   * - func
     - setup SS
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.last_prb[6]$_DFFE_PP0P_/D``
     - clk_core > clk_div4
     - 327.77
     - logic depth
     - cells 8 402.6, wire 8.3, skew -49.8 (launch 266.5, capture 216.7, CRPR 10.5), setup 25.9
   * - func
     - setup SS
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.period_pending$_DFFE_PP0P_/D``
     - clk_div4 > clk_core
     - 489.11
     - logic depth
     - cells 5 276.1, wire 0.9, skew -24.2 (launch 242.3, capture 218.1, CRPR 10.5), setup 24.1
   * - func
     - setup SS
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_regen_enable$_DFFE_PP1P_``
     - ``u_leak_avg.run_peak_lower[8]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div4
     - 1178.92
     - logic depth
     - cells 8 434.0, wire 25.0, skew -61.7 (launch 278.3, capture 216.7, CRPR 10.5), setup 3.8
   * - func
     - setup SS
     - clk_div4 to clk_div2
     - ``u_leak_avg.peak_lower[1]$_DFFE_PP_``
     - ``u_regen.level[0]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div2
     - 248.55
     - logic depth
     - cells 26 1398.1, wire 8.3, skew -22.9 (launch 256.5, capture 233.6, CRPR 10.5), setup 25.5
   * - func
     - setup SS
     - clk_div2 to clk_div2
     - ``u_regen.s1_shape[2]$_DFF_P_``
     - ``u_regen.product[1][27]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 181.68
     - logic depth
     - cells 41 1480.5, wire 22.7, skew -42.9 (launch 274.1, capture 231.2, CRPR 32.3), setup 37.3
   * - func
     - setup SS
     - clk_div4 to clk_div4
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.run_peak_lower[8]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div4
     - 895.70
     - logic depth
     - cells 61 2281.4, wire 26.3, SRAM 239.8, skew -30.5 (launch 247.1, capture 216.7, CRPR 28.4), setup 25.3
   * - func
     - setup SS
     - sample inputs
     - ``smp_in_data[11]``
     - ``u_smp_in.sample_data[11]$_DFF_P_/D``
     - clk_core > clk_core
     - 71.59
     - logic depth
     - cells 5 145.5, wire 1.6, port arrival 845.8, capture 219.0, setup 18.5
   * - func
     - setup SS
     - sample outputs
     - ``u_fir_out.smp_out_valid$_DFF_PP0_``
     - ``smp_out_valid``
     - clk_core > clk_core
     - 116.35
     - logic depth
     - cells 3 166.9, wire 1.5, skew +0.8 (launch 265.0, capture 265.8, CRPR 0.0), setup 580.0
   * - func
     - setup SS
     - slot and phase inputs
     - ``slot_dl``
     - ``u_coef_bank.slot_dl_q$_DFF_PP0_/D``
     - clk_core > clk_core
     - 148.31
     - logic depth
     - cells 4 150.8, wire 37.1, port arrival 710.8, capture 220.3, setup 37.2
   * - func
     - setup SS
     - leakage inputs
     - ``leak_valid``
     - ``u_leak_avg.report_valid$_DFF_PP0_/D``
     - clk_div4 > clk_div4
     - 1677.00
     - logic depth
     - cells 5 137.2, wire 4.1, port arrival 1854.2, capture 209.6, setup 28.1
   * - func
     - setup SS
     - AXI4-Lite inputs
     - ``s_axi_arvalid``
     - ``u_axi_regs.state[1]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div2
     - 683.74
     - logic depth
     - cells 7 281.7, wire 2.0, port arrival 984.4, capture 224.4, setup 26.0
   * - func
     - setup SS
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_rdata[31]$_DFFE_PP0P_``
     - ``s_axi_rdata[31]``
     - clk_div2 > clk_div2
     - 824.06
     - logic depth
     - cells 3 207.1, wire 1.5, skew -10.7 (launch 264.5, capture 253.8, CRPR 20.6), setup 710.0
   * - func
     - setup SS
     - rst_core_n
     - ``rst_core_n``
     - ``u_rst_div4.u_sync_arst.stage2$_DFF_PP0_/RESETN``
     - - > clk_div4
     - 821.47
     - logic depth
     - cells 2 85.4, wire 11.1, port arrival 0.0, setup -29.1
   * - func
     - setup SS
     - rst_div2_n
     - ``rst_div2_n``
     - ``u_rst_div2.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div2 > clk_div2
     - 563.42
     - logic depth
     - cells 5 160.5, wire 3.0, port arrival 135.8, setup 26.2
   * - func
     - setup SS
     - rst_div4_n
     - ``rst_div4_n``
     - ``u_rst_div4.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div4 > clk_div4
     - 577.02
     - logic depth
     - cells 5 145.1, wire 4.5, port arrival 133.6, setup 28.6
   * - func
     - setup SS
     - all groups
     - ``g_slice[2].u_slice.operand[8]$_DFF_P_``
     - ``g_slice[2].u_slice.partial_high[20]$_DFF_P_/D``
     - clk_core > clk_core
     - 29.73
     - logic depth
     - cells 20 785.4, wire 5.9, skew -42.5 (launch 261.1, capture 218.6, CRPR 33.3), setup 33.7
   * - shift
     - setup SS
     - scan_clk to scan_clk
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.peak_lower[2]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 7383.98
     - logic depth
     - cells 60 2242.6, wire 23.6, SRAM 239.8, skew -29.2 (launch 237.7, capture 208.5, CRPR 26.8), setup 22.6
   * - shift
     - setup SS
     - inputs on scan_clk
     - ``s_axi_awaddr[4]``
     - ``u_axi_regs.address[2]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 4638.10
     - logic depth
     - cells 5 203.3, wire 3.4, port arrival 5265.1, capture 217.9, setup 23.0
   * - shift
     - setup SS
     - outputs on scan_clk
     - ``u_leak_avg.peak_lower[8]$_DFFE_PP_``
     - ``scan_out[6]``
     - scan_clk > scan_clk
     - 4623.78
     - logic depth
     - cells 5 301.2, wire 7.6, skew +17.7 (launch 247.4, capture 265.1, CRPR 0.0), setup 5000.0
   * - shift
     - setup SS
     - all groups
     - ``u_leak_avg.peak_lower[8]$_DFFE_PP_``
     - ``scan_out[6]``
     - scan_clk > scan_clk
     - 4623.78
     - logic depth
     - cells 5 301.2, wire 7.6, skew +17.7 (launch 247.4, capture 265.1, CRPR 0.0), setup 5000.0
   * - func
     - hold FF
     - clk_core to clk_core
     - ``u_coef_bank.write_word[3]$_DFFE_PP_``
     - ``u_coef_bank.hold_setting[1]$_DFFE_PP_/SI``
     - clk_core > clk_core
     - 12.26
     - logic depth
     - cells 1 36.9, wire 0.1, skew +25.4 (launch 121.7, capture 147.1, CRPR 17.1), hold 8.5
   * - func
     - hold FF
     - clk_core to clk_div2
     - ``st_active_bank$_DFFE_PP0P_``
     - ``u_axi_regs.active_bank_q$_DFF_P_/D``
     - clk_core > clk_div2
     - 15.54
     - clock skew
     - cells 2 53.9, wire 0.2, skew +35.0 (launch 123.4, capture 158.4, CRPR 5.6), hold 1.2
   * - func
     - hold FF
     - clk_div2 to clk_core
     - ``u_regen.wr_word[2]$_DFFE_PP_``
     - ``u_coef_bank.hold_word[2]$_DFFE_PP_/D``
     - clk_div2 > clk_core
     - 40.66
     - logic depth
     - cells 3 61.2, wire 0.3, skew +10.4 (launch 136.4, capture 146.8, CRPR 5.6), hold 8.0
   * - func
     - hold FF
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.slot_seen$_DFF_PP0_/D``
     - clk_core > clk_div4
     - 30.29
     - clock skew
     - cells 3 69.9, wire 0.2, skew +25.8 (launch 122.7, capture 148.5, CRPR 5.6), hold 11.5
   * - func
     - hold FF
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.trigger_seen$_DFF_PP0_/D``
     - clk_div4 > clk_core
     - 49.27
     - logic depth
     - cells 3 78.6, wire 0.4, skew +14.1 (launch 127.5, capture 141.6, CRPR 5.6), hold 13.2
   * - func
     - hold FF
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_hi[5]$_DFFE_PP1P_``
     - ``u_leak_avg.hi[5]$_DFFE_PP1P_/D``
     - clk_div2 > clk_div4
     - 52.91
     - logic depth
     - cells 4 81.1, wire 0.4, skew +12.8 (launch 145.0, capture 157.9, CRPR 5.6), hold 13.4
   * - func
     - hold FF
     - clk_div4 to clk_div2
     - ``u_leak_avg.drop_count[8]$_DFFE_PP0P_``
     - ``u_axi_regs.drop_count_q[8]$_DFF_P_/D``
     - clk_div4 > clk_div2
     - 20.50
     - clock skew
     - cells 2 53.5, wire 0.2, skew +30.9 (launch 129.6, capture 160.5, CRPR 5.6), hold -0.1
   * - func
     - hold FF
     - clk_div2 to clk_div2
     - ``u_regen.s2_group[1]$_DFF_P_``
     - ``u_regen.sum[2][30]$_DFFE_PP_/SI``
     - clk_div2 > clk_div2
     - 15.69
     - logic depth
     - cells 1 36.1, wire 0.1, skew +27.0 (launch 143.6, capture 170.6, CRPR 21.2), hold 6.7
   * - func
     - hold FF
     - clk_div4 to clk_div4
     - ``u_leak_avg.report_valid$_DFF_PP0_``
     - ``u_leak_avg.s1_power[16]$_DFF_P_/SI``
     - clk_div4 > clk_div4
     - 16.14
     - clock skew
     - cells 1 39.7, wire 0.2, skew +26.0 (launch 131.2, capture 157.2, CRPR 16.3), hold 6.1
   * - func
     - hold FF
     - sample inputs
     - ``smp_in_data[5]``
     - ``u_smp_in.sample_data[5]$_DFF_P_/D``
     - clk_core > clk_core
     - 21.16
     - logic depth
     - cells 4 52.7, wire 0.9, port arrival 126.6, capture 144.6, hold 6.3
   * - func
     - hold FF
     - sample outputs
     - ``u_fir_out.smp_out_data[8]$_DFFE_PP_``
     - ``smp_out_data[8]``
     - clk_core > clk_core
     - 50.81
     - logic depth
     - cells 3 56.5, wire 1.3, skew -1.0 (launch 127.6, capture 126.6, CRPR 0.0), hold -0.0
   * - func
     - hold FF
     - slot and phase inputs
     - ``div_sync``
     - ``u_clk_gen.div_sync_q$_DFF_P_/D``
     - clk_core > clk_core
     - 23.47
     - logic depth
     - cells 3 49.4, wire 0.7, port arrival 126.6, capture 140.3, hold 4.8
   * - func
     - hold FF
     - leakage inputs
     - ``leak_power[9]``
     - ``u_leak_avg.report_power[9]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 30.65
     - logic depth
     - cells 4 47.7, wire 1.5, port arrival 132.9, capture 152.3, hold 2.4
   * - func
     - hold FF
     - AXI4-Lite inputs
     - ``s_axi_wdata[30]``
     - ``u_axi_regs.wdata[30]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 47.81
     - logic depth
     - cells 5 64.1, wire 0.9, port arrival 144.0, capture 161.5, hold 3.1
   * - func
     - hold FF
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_rvalid$_DFFE_PP0P_``
     - ``s_axi_rvalid``
     - clk_div2 > clk_div2
     - 59.61
     - clock skew
     - cells 3 71.2, wire 1.3, skew +16.3 (launch 139.1, capture 155.4, CRPR 11.5), hold -0.0
   * - func
     - hold FF
     - rst_core_n
     - -
     - -
     - - > -
     - none
     - no paths
     - -
   * - func
     - hold FF
     - rst_div2_n
     - -
     - -
     - - > -
     - none
     - no paths
     - -
   * - func
     - hold FF
     - rst_div4_n
     - -
     - -
     - - > -
     - none
     - no paths
     - -
   * - func
     - hold FF
     - all groups
     - ``u_coef_bank.write_word[3]$_DFFE_PP_``
     - ``u_coef_bank.hold_setting[1]$_DFFE_PP_/SI``
     - clk_core > clk_core
     - 12.26
     - logic depth
     - cells 1 36.9, wire 0.1, skew +25.4 (launch 121.7, capture 147.1, CRPR 17.1), hold 8.5
   * - shift
     - hold FF
     - scan_clk to scan_clk
     - ``u_coef_bank.write_word[3]$_DFFE_PP_``
     - ``u_coef_bank.hold_setting[1]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 12.26
     - logic depth
     - cells 1 36.9, wire 0.1, skew +24.7 (launch 121.0, capture 145.7, CRPR 16.5), hold 8.5
   * - shift
     - hold FF
     - inputs on scan_clk
     - ``leak_power[9]``
     - ``u_leak_avg.report_power[9]$_DFF_P_/D``
     - scan_clk > scan_clk
     - 22.94
     - logic depth
     - cells 4 47.7, wire 1.5, port arrival 129.7, capture 145.4, hold 2.4
   * - shift
     - hold FF
     - outputs on scan_clk
     - ``u_fir_out.smp_out_data[8]$_DFFE_PP_``
     - ``smp_out_data[8]``
     - scan_clk > scan_clk
     - 46.99
     - clock skew
     - cells 3 56.5, wire 1.3, skew +2.8 (launch 126.9, capture 129.7, CRPR 0.0), hold -0.0
   * - shift
     - hold FF
     - all groups
     - ``u_coef_bank.write_word[3]$_DFFE_PP_``
     - ``u_coef_bank.hold_setting[1]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 12.26
     - logic depth
     - cells 1 36.9, wire 0.1, skew +24.7 (launch 121.0, capture 145.7, CRPR 16.5), hold 8.5


Figures against run S6
----------------------

The layout is the same as S7's, so every figure equals S7's. The figures that moved from release 1.0, and why, are in the S7 record (section Figures against S6): setup +29.7 ps as before; hold +12.3 ps against +13.2 ps, on a 1.0 scan path whose capture leaf now drives nine new registers; clk_core skew 22.5 ps against 17.7 ps and insertion 277.2 ps against 271.2 ps, from the 29 new sinks on existing leaves; regeneration 329 clk_div2 cycles against 328; 37,151 placed cells against 36,961; power 76.6 mW against 76.5 mW. The outline, the static drop, the SLVT share and the die area are unchanged.
