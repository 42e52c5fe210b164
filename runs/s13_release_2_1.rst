S13: release run of release 2.1
===============================

``make grade21-signoff`` from a clean clone of commit c267c68 with an empty build folder (a link to an empty folder outside the clone). The steps rebuilt release 1.0 to GDS and held it to commit ac48026 and the release run's DEF, rebuilt release 1.1's ECO (final DEF equal to S8's, sha256 34b163fb...), rebuilt speed grade 2.0 from synthesis to GDS and held its sources to commit 4a9f088 and its final DEF to S10's (sha256 4dc0ad52...), then synthesized 2.1's RTL and made the metal-only ECO. The ECO's final DEF equals S12's (sha256 0464072d19415c21...). Every one of the 24 steps passed, and the sign-off with ``signoff/myna_gbf_grade21.toml`` gave SIGNOFF PASS with 31 checks, the record check against 2.1's rows of ``runs/signoff.csv`` (18 of 18) and the frozen base layers, pins, pin order and outline against the grade's final DEF among them. The figures equal S12's. Its steps took 2,451 s (about 41 minutes), beside a CI run on the same machine.

The ECO's figures in this run: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13. Setup at SS +7.4 ps and hold at FF +9.85 ps, both at the sample inputs as in speed grade 2.0 (its record S10 gives the paths).

Steps
-----

::

   === base_layout: PASS (176 s)
   === base_check: PASS (3 s)
   === release_1_1_layout: PASS (82 s)
   === grade_layout: PASS (194 s)
   === grade_base_check: PASS (10 s)
   === synthesis: PASS (33 s)
   === eco_layout: PASS (43 s)
   === equivalence: PASS (18 s)
   === round_case: PASS (7 s)
   === unit_compare: PASS (3 s)
   === floorplan_check: PASS (5 s)
   === clock_report: PASS (20 s)
   === vt_mix: PASS (2 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (333 s)
   === scan_shift_final: PASS (7 s)
   === spare_report: PASS (2 s)
   === layout_pictures: PASS (14 s)
   === views: PASS (45 s)
   === abstract_check: PASS (53 s)
   === chip_check: PASS (10 s)
   === signoff: PASS (917 s)
   === signoff_verdict: PASS (0 s)
   === worst_paths: PASS (473 s)
   24 passed, 0 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  crossings    4 of 4 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 170 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  macros       19 of 19 items passed, 178 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  corners      11 of 11 items passed, 186 s
   PASS  frozen       4 of 4 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  constrained  19 of 19 items passed, 505 s
   PASS  exceptions   3 of 3 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  sdc          23 of 23 items passed, 506 s
   PASS  gatesim      22 of 22 items passed, 527 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  power        3 of 3 items passed, 590 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 896 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 12 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS myna_gbf-grade21: 31 passed; not applicable: antenna, rebuilt, levels

Clock reports
-------------

They equal the grade's line for line (S10).

::

   clock tree report: corner slow, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     5377     251.2     263.9     12.7     80.0
   clk_div2     1552     258.7     276.1     17.4     80.0
   clk_div4      275     261.2     278.4     17.2     80.0
   clk_core first sink spare_019_dffhqn/CLK, last sink g_slice\[3\].u_slice.samples\[75\]$_DFFE_PP_/CLK
   clk_div2 first sink u_regen.cycle_count\[5\]$_DFFE_PP0P_/CLK, last sink u_axi_regs.thresh\[1\]\[11\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.slot_seen$_DFF_PP0_/CLK, last sink u_leak_avg.run_peak_upper\[11\]$_DFFE_PP0P_/CLK
   clk_div2   worst skew to clk_core 24.8 ps (limit 80.0), middle +9.8 ps from clk_core
   clk_div4   worst skew to clk_core 27.2 ps (limit 80.0), middle +12.2 ps from clk_core
   clk_core   insertion 263.9 ps (limit 350.0)
   clk_div2   insertion 276.1 ps (limit 420.0)
   clk_div4   insertion 278.4 ps (limit 420.0)
   clock tree report: passed

::

   clock tree report: corner slow, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     5377     249.0     261.7     12.7     80.0
   clk_div2     1552     248.0     265.4     17.4     80.0
   clk_div4      275     251.9     269.1     17.2     80.0
   clk_core first sink spare_019_dffhqn/CLK, last sink g_slice\[3\].u_slice.samples\[75\]$_DFFE_PP_/CLK
   clk_div2 first sink u_regen.cycle_count\[5\]$_DFFE_PP0P_/CLK, last sink u_axi_regs.thresh\[1\]\[11\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.slot_seen$_DFF_PP0_/CLK, last sink u_leak_avg.run_peak_upper\[11\]$_DFFE_PP0P_/CLK
   clk_div2   worst skew to clk_core 16.4 ps (limit 80.0), middle +1.4 ps from clk_core
   clk_div4   worst skew to clk_core 20.1 ps (limit 80.0), middle +5.1 ps from clk_core
   clk_core   insertion from scan_clk 261.7 ps (not judged)
   clk_div2   insertion from scan_clk 265.4 ps (not judged)
   clk_div4   insertion from scan_clk 269.1 ps (not judged)
   clock tree report: passed

::

   clock tree report: corner fast, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     5377     135.5     153.5     18.0     80.0
   clk_div2     1552     156.6     172.9     16.3     80.0
   clk_div4      275     161.9     175.6     13.7     80.0
   clk_core first sink spare_019_dffhqn/CLK, last sink g_slice\[2\].u_slice.samples\[4\]$_DFFE_PP_/CLK
   clk_div2 first sink u_axi_regs.direct_req$_DFFE_PP0P_/CLK, last sink u_axi_regs.thresh\[1\]\[11\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.slot_seen$_DFF_PP0_/CLK, last sink u_leak_avg.last_prb\[5\]$_DFFE_PP0P_/CLK
   clk_div2   worst skew to clk_core 37.4 ps (limit 80.0), middle +20.3 ps from clk_core
   clk_div4   worst skew to clk_core 40.1 ps (limit 80.0), middle +24.3 ps from clk_core
   clk_core   insertion 153.5 ps (limit 350.0)
   clk_div2   insertion 172.9 ps (limit 420.0)
   clk_div4   insertion 175.6 ps (limit 420.0)
   clock tree report: passed

::

   clock tree report: corner fast, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     5377     133.7     151.8     18.0     80.0
   clk_div2     1552     149.7     165.9     16.3     80.0
   clk_div4      275     155.5     169.2     13.7     80.0
   clk_core first sink spare_019_dffhqn/CLK, last sink g_slice\[2\].u_slice.samples\[4\]$_DFFE_PP_/CLK
   clk_div2 first sink u_axi_regs.direct_req$_DFFE_PP0P_/CLK, last sink u_axi_regs.thresh\[1\]\[11\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.slot_seen$_DFF_PP0_/CLK, last sink u_leak_avg.last_prb\[5\]$_DFFE_PP0P_/CLK
   clk_div2   worst skew to clk_core 32.2 ps (limit 80.0), middle +15.0 ps from clk_core
   clk_div4   worst skew to clk_core 35.5 ps (limit 80.0), middle +19.6 ps from clk_core
   clk_core   insertion from scan_clk 151.8 ps (not judged)
   clk_div2   insertion from scan_clk 165.9 ps (not judged)
   clk_div4   insertion from scan_clk 169.2 ps (not judged)
   clock tree report: passed

Spare report
------------

::

   Spare cells of 6_final.odb
   kind                      count   used   largest um
   INVx2_ASAP7_75t_R            98      1         30.1
   NAND2x1_ASAP7_75t_R          98      2         29.8
   NOR2x1_ASAP7_75t_R           98      2         30.3
   BUFx2_ASAP7_75t_R            98      0         30.6
   DFFHQNx1_ASAP7_75t_R         98      0         29.5
   TIELOx1_ASAP7_75t_R          98      0         30.4
   588 spare cells, 62.9 um2, 0.98% of 6447.4 um2 of standard cells
   5 spares used
     spare_001_inv      INVx2_ASAP7_75t_R      A=eco_bias30_next_n -> eco_bias30_next
     spare_001_nor2     NOR2x1_ASAP7_75t_R     A=_14383_ B=eco_bias30_set -> eco_bias30_next_n
     spare_012_nand2    NAND2x1_ASAP7_75t_R    A=_14335_ B=_14330_ -> eco_bias30_lower_n
     spare_012_nor2     NOR2x1_ASAP7_75t_R     A=eco_bias30_upper_n B=eco_bias30_lower_n -> eco_bias30_set
     spare_023_nand2    NAND2x1_ASAP7_75t_R    A=_14364_ B=_14357_ -> eco_bias30_upper_n
   groups left whole: 95 of 98
     group 001 (used: inv, nor2)
     group 012 (used: nand2, nor2)
     group 023 (used: nand2)

Worst paths
-----------

Written by ``make grade21-worst-paths`` (``scripts/worst_paths_table.py``) from ``worst_paths_slow_func.tsv``, ``worst_paths_slow_shift.tsv``, ``worst_paths_fast_func.tsv``, ``worst_paths_fast_shift.tsv``.

Setup is timed at SS and hold at FF, and times are in ps. The parasitics are named at the top of each session's report. Register groups leave out paths that start or end at a port.

- Cells is the number of cells in the data path, the launching register included, and their delay sum.
- Wire is the sum of the net delays.
- SRAM is the clock-to-output delay of an SRAM that starts the path, plus the setup or hold time of an SRAM that ends it.
- Skew is the capture latency minus the launch latency, and CRPR is the part of it that the timer gives back. An input port has no launch latency of its own, because its arrival holds the reference clock latency and the external delay.
- The last figure is the library setup or hold time, or the output delay at an output port.

A setup path is limited by the largest of the logic, the SRAM, the wire and the skew that is left against it after CRPR. A hold path is limited by clock skew where that skew exceeds the hold time, by SRAM access where an SRAM is in the path, and otherwise by logic depth, which means a path too short to cover the hold time on its own.

Port delays count from the reference register that the constraints choose as they are read. Each session runs in the same timer as sign-off and reads the final DEF, the Liberty of its corner, the sign-off parasitics and the constraints in the same order, so the constraints choose the same register and each slack is the sign-off slack of the same start and end.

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
     - ``g_slice[4].u_slice.partial_high[0]$_DFF_P_``
     - ``g_slice[4].u_slice.product[35]$_DFF_P_/D``
     - clk_core > clk_core
     - 22.14
     - logic depth
     - cells 25 716.5, wire 5.2, skew -44.1 (launch 260.6, capture 216.4, CRPR 29.1), setup 30.0
   * - func
     - setup SS
     - clk_core to clk_div2
     - ``u_coef_bank.wr_full$_DFFE_PP0P_``
     - ``u_regen.regen_running$_DFF_PP0_/D``
     - clk_core > clk_div2
     - 176.45
     - logic depth
     - cells 11 558.3, wire 3.0, skew -37.4 (launch 258.1, capture 220.7, CRPR 10.2), setup 3.9
   * - func
     - setup SS
     - clk_div2 to clk_core
     - ``u_regen.wr_valid$_DFF_PP0_``
     - ``u_coef_bank.skip_count[13]$_DFFE_PP0P_/D``
     - clk_div2 > clk_core
     - 127.16
     - logic depth
     - cells 12 570.4, wire 10.7, skew -46.7 (launch 260.2, capture 213.5, CRPR 10.2), setup 24.1
   * - func
     - setup SS
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.lo[5]$_DFFE_PP1P_/D``
     - clk_core > clk_div4
     - 150.26
     - logic depth
     - cells 9 540.0, wire 23.0, skew -19.9 (launch 257.5, capture 237.7, CRPR 10.2), setup 5.9
   * - func
     - setup SS
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.period_pending$_DFFE_PP0P_/D``
     - clk_div4 > clk_core
     - 419.79
     - logic depth
     - cells 5 246.8, wire 0.4, skew -47.4 (launch 264.0, capture 216.7, CRPR 10.2), setup 24.6
   * - func
     - setup SS
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_regen_enable$_DFFE_PP1P_``
     - ``u_leak_avg.run_peak_upper[3]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div4
     - 961.54
     - logic depth
     - cells 10 527.5, wire 19.3, skew -39.2 (launch 274.7, capture 235.4, CRPR 10.2), setup 5.2
   * - func
     - setup SS
     - clk_div4 to clk_div2
     - ``u_leak_avg.peak_upper[1]$_DFFE_PP_``
     - ``u_regen.level[0]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div2
     - 151.78
     - logic depth
     - cells 27 1319.5, wire 13.1, skew -43.4 (launch 275.4, capture 232.1, CRPR 10.2), setup 25.1
   * - func
     - setup SS
     - clk_div2 to clk_div2
     - ``u_regen.s1_shape[0]$_DFF_P_``
     - ``u_regen.product[3][27]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 119.76
     - logic depth
     - cells 39 1400.9, wire 15.1, skew -43.5 (launch 272.6, capture 229.1, CRPR 32.2), setup 35.6
   * - func
     - setup SS
     - clk_div4 to clk_div4
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.run_peak_upper[21]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div4
     - 497.92
     - logic depth
     - cells 64 2373.9, wire 23.9, SRAM 239.8, skew -32.6 (launch 268.2, capture 235.6, CRPR 27.2), setup 29.2
   * - func
     - setup SS
     - sample inputs
     - ``smp_in_valid``
     - ``u_smp_in.sample_valid$_DFF_PP0_/D``
     - clk_core > clk_core
     - 7.40
     - logic depth
     - cells 5 152.0, wire 1.5, port arrival 840.4, capture 214.0, setup 1.6
   * - func
     - setup SS
     - sample outputs
     - ``u_fir_out.smp_out_data[30]$_DFFE_PP_``
     - ``smp_out_data[30]``
     - clk_core > clk_core
     - 66.05
     - logic depth
     - cells 3 142.0, wire 1.5, skew +0.7 (launch 259.6, capture 260.4, CRPR 0.0), setup 580.0
   * - func
     - setup SS
     - slot and phase inputs
     - ``slot_dl``
     - ``u_coef_bank.slot_dl_q$_DFF_PP0_/D``
     - clk_core > clk_core
     - 145.21
     - logic depth
     - cells 4 145.4, wire 1.4, port arrival 705.4, capture 211.6, setup 3.1
   * - func
     - setup SS
     - leakage inputs
     - ``leak_prb[6]``
     - ``u_leak_avg.report_prb[6]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 1315.44
     - logic depth
     - cells 5 200.3, wire 3.4, port arrival 1874.8, capture 225.6, setup 21.1
   * - func
     - setup SS
     - AXI4-Lite inputs
     - ``s_axi_bready``
     - ``u_axi_regs.state[2]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div2
     - 502.16
     - logic depth
     - cells 8 314.5, wire 1.9, port arrival 981.3, capture 223.1, setup 26.0
   * - func
     - setup SS
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_bvalid$_DFFE_PP0P_``
     - ``s_axi_bvalid``
     - clk_div2 > clk_div2
     - 703.85
     - logic depth
     - cells 3 175.8, wire 1.5, skew -11.7 (launch 262.8, capture 251.1, CRPR 20.2), setup 710.0
   * - func
     - setup SS
     - rst_core_n
     - ``rst_core_n``
     - ``u_rst_div2.g_lone.u_sync_srst.stage2$_DFF_PP0_/RESETN``
     - - > clk_div2
     - 705.84
     - logic depth
     - cells 3 118.1, wire 11.4, port arrival 0.0, setup -21.5
   * - func
     - setup SS
     - rst_div2_n
     - ``rst_div2_n``
     - ``u_rst_div2.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div2 > clk_div2
     - 480.26
     - logic depth
     - cells 5 169.2, wire 4.0, port arrival 133.7, setup 26.6
   * - func
     - setup SS
     - rst_div4_n
     - ``rst_div4_n``
     - ``u_rst_div4.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div4 > clk_div4
     - 478.57
     - logic depth
     - cells 5 165.8, wire 10.5, port arrival 129.5, setup 29.4
   * - func
     - setup SS
     - all groups
     - ``smp_in_valid``
     - ``u_smp_in.sample_valid$_DFF_PP0_/D``
     - clk_core > clk_core
     - 7.40
     - logic depth
     - cells 5 152.0, wire 1.5, port arrival 840.4, capture 214.0, setup 1.6
   * - shift
     - setup SS
     - scan_clk to scan_clk
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.peak_upper[2]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 7270.53
     - logic depth
     - cells 63 2337.5, wire 24.5, SRAM 239.8, skew -30.7 (launch 259.3, capture 228.6, CRPR 25.5), setup 37.4
   * - shift
     - setup SS
     - inputs on scan_clk
     - ``s_axi_araddr[7]``
     - ``u_axi_regs.address[5]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 4628.63
     - logic depth
     - cells 5 216.8, wire 2.6, port arrival 5260.1, capture 215.7, setup 22.6
   * - shift
     - setup SS
     - outputs on scan_clk
     - ``u_leak_avg.lo[7]$_DFFE_PP0P_``
     - ``scan_out[7]``
     - scan_clk > scan_clk
     - 4631.73
     - logic depth
     - cells 4 265.4, wire 9.1, skew -8.8 (launch 268.9, capture 260.1, CRPR 0.0), setup 5000.0
   * - shift
     - setup SS
     - all groups
     - ``s_axi_araddr[7]``
     - ``u_axi_regs.address[5]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 4628.63
     - logic depth
     - cells 5 216.8, wire 2.6, port arrival 5260.1, capture 215.7, setup 22.6
   * - func
     - hold FF
     - clk_core to clk_core
     - ``g_slice[4].u_slice.stage_word[12]$_DFFE_PP_``
     - ``g_slice[5].u_slice.samples[11]$_DFFE_PP_/SI``
     - clk_core > clk_core
     - 12.46
     - clock skew
     - cells 1 39.1, wire 0.2, skew +21.2 (launch 124.6, capture 145.9, CRPR 9.2), hold 6.8
   * - func
     - hold FF
     - clk_core to clk_div2
     - ``st_skip_count[10]$_DFFE_PP0P_``
     - ``u_axi_regs.skip_count_q[10]$_DFF_P_/D``
     - clk_core > clk_div2
     - 17.83
     - clock skew
     - cells 3 63.2, wire 0.3, skew +39.1 (launch 118.9, capture 158.0, CRPR 5.5), hold 4.1
   * - func
     - hold FF
     - clk_div2 to clk_core
     - ``u_regen.wr_tap[1]$_DFFE_PP_``
     - ``u_coef_bank.hold_tap[1]$_DFFE_PP_/D``
     - clk_div2 > clk_core
     - 42.58
     - logic depth
     - cells 3 58.0, wire 0.1, skew +7.5 (launch 137.1, capture 144.6, CRPR 5.5), hold 5.5
   * - func
     - hold FF
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.slot_seen$_DFF_PP0_/D``
     - clk_core > clk_div4
     - 25.92
     - clock skew
     - cells 4 82.0, wire 0.2, skew +42.6 (launch 119.2, capture 161.8, CRPR 5.5), hold 11.2
   * - func
     - hold FF
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.trigger_seen$_DFF_PP0_/D``
     - clk_div4 > clk_core
     - 63.22
     - logic depth
     - cells 3 77.7, wire 0.4, skew -0.7 (launch 141.8, capture 141.2, CRPR 5.5), hold 13.1
   * - func
     - hold FF
     - clk_div2 to clk_div4
     - ``u_axi_regs.clr_drop_count$_DFF_PP0_``
     - ``u_leak_avg.drop_count[3]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div4
     - 36.77
     - clock skew
     - cells 3 78.9, wire 0.7, skew +29.0 (launch 134.7, capture 163.6, CRPR 5.5), hold 11.4
   * - func
     - hold FF
     - clk_div4 to clk_div2
     - ``u_leak_avg.drop_count[15]$_DFFE_PP0P_``
     - ``u_axi_regs.drop_count_q[15]$_DFF_P_/D``
     - clk_div4 > clk_div2
     - 27.86
     - clock skew
     - cells 2 49.4, wire 0.2, skew +17.2 (launch 140.9, capture 158.1, CRPR 5.5), hold 2.0
   * - func
     - hold FF
     - clk_div2 to clk_div2
     - ``u_regen.cycle_count[15]$_DFFE_PP0P_``
     - ``u_regen.entry_group[1][0]$_DFFE_PP_/SI``
     - clk_div2 > clk_div2
     - 15.06
     - clock skew
     - cells 1 41.8, wire 0.1, skew +29.7 (launch 136.7, capture 166.4, CRPR 16.2), hold 5.3
   * - func
     - hold FF
     - clk_div4 to clk_div4
     - ``u_leak_avg.peak_lower[0]$_DFFE_PP_``
     - ``u_leak_avg.peak_lower[1]$_DFFE_PP_/SI``
     - clk_div4 > clk_div4
     - 15.96
     - logic depth
     - cells 1 29.0, wire 0.1, skew +24.0 (launch 149.4, capture 173.4, CRPR 23.7), hold 4.8
   * - func
     - hold FF
     - sample inputs
     - ``smp_in_data[0]``
     - ``u_smp_in.sample_data[0]$_DFF_P_/D``
     - clk_core > clk_core
     - 9.85
     - logic depth
     - cells 4 45.5, wire 0.7, port arrival 124.5, capture 147.6, hold 5.2
   * - func
     - hold FF
     - sample outputs
     - ``u_fir_out.smp_out_data[28]$_DFFE_PP_``
     - ``smp_out_data[28]``
     - clk_core > clk_core
     - 45.93
     - clock skew
     - cells 3 55.6, wire 1.3, skew +3.0 (launch 121.5, capture 124.5, CRPR 0.0), hold -0.0
   * - func
     - hold FF
     - slot and phase inputs
     - ``div_sync``
     - ``u_clk_gen.div_sync_q$_DFF_P_/D``
     - clk_core > clk_core
     - 17.88
     - logic depth
     - cells 3 45.5, wire 0.9, port arrival 124.5, capture 141.8, hold 3.2
   * - func
     - hold FF
     - leakage inputs
     - ``leak_power[19]``
     - ``u_leak_avg.report_power[19]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 50.88
     - logic depth
     - cells 4 62.3, wire 1.2, port arrival 148.5, capture 162.6, hold 1.4
   * - func
     - hold FF
     - AXI4-Lite inputs
     - ``s_axi_awaddr[5]``
     - ``u_axi_regs.address[3]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 49.74
     - logic depth
     - cells 5 67.4, wire 1.3, port arrival 143.2, capture 161.9, hold 3.6
   * - func
     - hold FF
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_rdata[11]$_DFFE_PP0P_``
     - ``s_axi_rdata[11]``
     - clk_div2 > clk_div2
     - 47.48
     - clock skew
     - cells 3 60.9, wire 1.2, skew +18.0 (launch 136.6, capture 154.6, CRPR 11.4), hold -0.0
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
     - ``smp_in_data[0]``
     - ``u_smp_in.sample_data[0]$_DFF_P_/D``
     - clk_core > clk_core
     - 9.85
     - logic depth
     - cells 4 45.5, wire 0.7, port arrival 124.5, capture 147.6, hold 5.2
   * - shift
     - hold FF
     - scan_clk to scan_clk
     - ``g_slice[4].u_slice.stage_word[12]$_DFFE_PP_``
     - ``g_slice[5].u_slice.samples[11]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 12.46
     - clock skew
     - cells 1 39.1, wire 0.2, skew +20.5 (launch 123.8, capture 144.3, CRPR 8.5), hold 6.8
   * - shift
     - hold FF
     - inputs on scan_clk
     - ``smp_in_data[0]``
     - ``u_smp_in.sample_data[0]$_DFF_P_/D``
     - scan_clk > scan_clk
     - 14.18
     - logic depth
     - cells 4 45.5, wire 0.7, port arrival 127.2, capture 146.1, hold 5.2
   * - shift
     - hold FF
     - outputs on scan_clk
     - ``u_fir_out.smp_out_data[28]$_DFFE_PP_``
     - ``smp_out_data[28]``
     - scan_clk > scan_clk
     - 42.30
     - clock skew
     - cells 3 55.6, wire 1.3, skew +6.6 (launch 120.7, capture 127.2, CRPR 0.0), hold -0.0
   * - shift
     - hold FF
     - all groups
     - ``g_slice[4].u_slice.stage_word[12]$_DFFE_PP_``
     - ``g_slice[5].u_slice.samples[11]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 12.46
     - clock skew
     - cells 1 39.1, wire 0.2, skew +20.5 (launch 123.8, capture 144.3, CRPR 8.5), hold 6.8
