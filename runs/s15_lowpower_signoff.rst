S15: sign-off of release 1.2
============================

``make lowpower-signoff SIGNOFF_ARGS=--record`` at commit dc376f6 with the documents of this record uncommitted, in a build folder that held the attempts L1 to L4. The steps rebuilt release 1.0 and held it to commit ac48026 and the release run's DEF, rebuilt release 1.1's ECO (final DEF equal to S8's, sha256 34b163fb...), wrote release 1.1's views, ran a power check of release 1.1's own sign-off configuration on its final layout for the before column, then took release 1.2 from synthesis to GDS (final DEF equal to L4's, sha256 1a288fb3bec7675d...) and ran its checks. Every one of the 26 steps passed, and the sign-off with ``signoff/myna_gbf_lowpower.toml`` gave SIGNOFF PASS with 30 applicable checks; the record check wrote release 1.2's rows of ``runs/signoff.csv`` and was not compared (its rows did not exist before). The goal ``power_mw`` at most 50.0 passed at 43.390 mW, and the frozen pins, pin order and outline against release 1.1's final DEF passed.

No ECO repair was needed: the flow's own ECO stage found no setup or hold miss to mend, and the sign-off slacks are +21.7 ps setup at SS and +10.9 ps hold at FF.

Steps
-----

::

   === base_layout: PASS (6 s)
   === base_check: PASS (3 s)
   === release_1_1_layout: PASS (6 s)
   === release_1_1_views: PASS (31 s)
   === release_1_1_power: PASS (232 s)
   === synthesis: PASS (1 s)
   === layout: PASS (10 s)
   === crossing_list: PASS (4 s)
   === equivalence: PASS (10 s)
   === coef_case: PASS (7 s)
   === unit_compare: PASS (9 s)
   === floorplan_check: PASS (4 s)
   === clock_report: PASS (14 s)
   === vt_mix: PASS (3 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (473 s)
   === scan_shift_final: PASS (5 s)
   === spare_report: PASS (4 s)
   === layout_pictures: PASS (17 s)
   === views: PASS (7 s)
   === abstract_check: PASS (13 s)
   === chip_check: PASS (11 s)
   === signoff: PASS (697 s)
   === signoff_verdict: PASS (0 s)
   === power_split: PASS (2 s)
   === worst_paths: PASS (304 s)
   26 passed, 0 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  crossings    4 of 4 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 125 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  frozen       3 of 3 items passed, 138 s
   PASS  corners      11 of 11 items passed, 142 s
   PASS  macros       19 of 19 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  routing      6 of 6 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  constrained  19 of 19 items passed, 327 s
   PASS  clocks       16 of 16 items passed, 327 s
   PASS  exceptions   3 of 3 items passed, 327 s
   PASS  sdc          23 of 23 items passed, 327 s
   PASS  gatesim      22 of 22 items passed, 372 s
   PASS  drc          3 of 3 items passed, 374 s
   PASS  power        3 of 3 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 435 s
   PASS  ir           2 of 2 items passed, 468 s
   PASS  rtl          7 of 7 items passed, 679 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=9.155 bench_latency_cycles=25 bench_regen_cycles=329 synth_cells=32588 die_area_um2=15449 core_area_um2=14371 cell_area_um2=6523.8 wire_length_um=2.2878e+05 power_mw=43.39 period_ns=0.88889 setup_slack_ns=0.021709 hold_slack_ns=0.010859 timed_endpoints=30956 exceptions=11 excepted_endpoints=24 max_delays_ns=0.8889
   SIGNOFF PASS myna_gbf-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, record

Mutants: 46 caught, 4 proved equivalent, 4 survived (55 drawn). Coverage: lines 99.8%, branches 99.5%. Static drop 0.88% (6.1 mV; release 1.1: 2.37%, 16.6 mV), since the coefficient SRAMs' clock power, which drew the worst drop in release 1.1 (run I1), is gone. The frozen check counts what a new layout changes against release 1.1 and judges only the kept items: 9,887 cells added, 6,154 removed, 23,393 resized, 30,977 moved, 45,629 nets rerouted.

Power by group
--------------

``make power-split-1.1`` and ``make power-split-1.2``, from the per-instance power of release 1.1's power run and of this sign-off:

Release 1.1::

   group                                  count        mW   share
   coefficient SRAMs                          8    23.896   31.2%
   history SRAMs                              2    12.515   16.3%
   averager SRAMs                             2     1.771    2.3%
   shape SRAM                                 1     1.643    2.1%
   the specification's SRAM estimates        13    22.000   28.7%
   flops                                   6256     6.964    9.1%
   clock buffers and muxes                  294     2.973    3.9%
   clock gates                               11     0.174    0.2%
   other logic                            30590     4.638    6.1%
   fill and tap cells                    162913     0.000    0.0%
   sum of the groups                               76.573  100.0%
   sign-off total (power_mw)                       76.573  100.0%
   
   SRAM clock pin                             domain    toggles/domain cycle toggles/core cycle
   g_slice[0].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   g_slice[1].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   g_slice[2].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   g_slice[3].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   g_slice[4].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   g_slice[5].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   g_slice[6].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   g_slice[7].u_slice.u_coef_ram.u_ram/clk    clk_core                 1.880              1.880
   u_hist_a.u_ram/rclk                        clk_core                 2.000              2.000
   u_hist_a.u_ram/wclk                        clk_core                 2.000              2.000
   u_hist_b.u_ram/rclk                        clk_core                 2.000              2.000
   u_hist_b.u_ram/wclk                        clk_core                 2.000              2.000
   u_leak_avg.u_ram_lower.u_ram/clk           clk_div4                 2.000              0.500
   u_leak_avg.u_ram_upper.u_ram/clk           clk_div4                 2.000              0.500
   u_regen.u_shape_ram.u_ram/clk              clk_div2                 2.000              1.000
   A clock pin that runs in every cycle of its domain toggles 2.000 times a cycle.

Release 1.2::

   group                                  count        mW   share
   coefficient SRAMs                          8     1.126    2.6%
   history SRAMs                              2     5.537   12.8%
   averager SRAMs                             2     0.355    0.8%
   shape SRAM                                 1     0.206    0.5%
   the specification's SRAM estimates        13    22.000   50.7%
   flops                                   7896     5.901   13.6%
   clock buffers and muxes                  469     3.282    7.6%
   clock gates                              114     0.265    0.6%
   other logic                            32405     4.718   10.9%
   fill and tap cells                    135566     0.000    0.0%
   sum of the groups                               43.390  100.0%
   sign-off total (power_mw)                       43.390  100.0%
   
   SRAM clock pin                             domain    toggles/domain cycle toggles/core cycle
   g_slice[0].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.007              0.007
   g_slice[1].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.007              0.007
   g_slice[2].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.007              0.007
   g_slice[3].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.007              0.007
   g_slice[4].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.008              0.008
   g_slice[5].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.008              0.008
   g_slice[6].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.008              0.008
   g_slice[7].u_slice.u_coef_ram.u_ram/clk    clk_core                 0.008              0.008
   u_hist_a.u_ram/rclk                        clk_core                 1.642              1.642
   u_hist_a.u_ram/wclk                        clk_core                 0.051              0.051
   u_hist_b.u_ram/rclk                        clk_core                 1.642              1.642
   u_hist_b.u_ram/wclk                        clk_core                 0.051              0.051
   u_leak_avg.u_ram_lower.u_ram/clk           clk_div4                 0.125              0.031
   u_leak_avg.u_ram_upper.u_ram/clk           clk_div4                 0.131              0.033
   u_regen.u_shape_ram.u_ram/clk              clk_div2                 0.101              0.050
   A clock pin that runs in every cycle of its domain toggles 2.000 times a cycle.

Clock reports
-------------

::

   clock tree report: corner slow, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6082     288.6     310.8     22.2     80.0
   clk_div2     1552     278.1     295.7     17.6     80.0
   clk_div4      275     317.4     329.9     12.5     80.0
   clk_core first sink spare_021_dffhqn/CLK, last sink u_hist_b.u_ram/rclk
   clk_div2 first sink u_axi_regs.s_axi_rvalid$_DFFE_PP0P_/CLK, last sink u_axi_regs.cfg_last_prb\[8\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.drop_count\[6\]$_DFFE_PP0P_/CLK, last sink u_leak_avg.u_ram_lower.u_ram/clk
   clk_core   12 SRAM clock pins among the sinks, 304.4 to 310.8 ps
   clk_div2   1 SRAM clock pins among the sinks, 285.4 to 285.4 ps
   clk_div4   2 SRAM clock pins among the sinks, 325.6 to 329.9 ps
   clk_div2   worst skew to clk_core 32.6 ps (limit 80.0), middle -12.8 ps from clk_core
   clk_div4   worst skew to clk_core 41.2 ps (limit 80.0), middle +23.9 ps from clk_core
   clk_core   insertion 310.8 ps (limit 350.0)
   clk_div2   insertion 295.7 ps (limit 420.0)
   clk_div4   insertion 329.9 ps (limit 420.0)
   clock tree report: passed

::

   clock tree report: corner slow, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6082     285.9     308.0     22.2     80.0
   clk_div2     1552     267.2     284.8     17.6     80.0
   clk_div4      275     308.0     320.5     12.5     80.0
   clk_core first sink spare_021_dffhqn/CLK, last sink u_hist_b.u_ram/rclk
   clk_div2 first sink u_axi_regs.s_axi_rvalid$_DFFE_PP0P_/CLK, last sink u_axi_regs.cfg_last_prb\[8\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.drop_count\[6\]$_DFFE_PP0P_/CLK, last sink u_leak_avg.u_ram_lower.u_ram/clk
   clk_core   12 SRAM clock pins among the sinks, 301.6 to 308.0 ps
   clk_div2   1 SRAM clock pins among the sinks, 274.4 to 274.4 ps
   clk_div4   2 SRAM clock pins among the sinks, 316.2 to 320.5 ps
   clk_div2   worst skew to clk_core 40.8 ps (limit 80.0), middle -21.0 ps from clk_core
   clk_div4   worst skew to clk_core 34.6 ps (limit 80.0), middle +17.3 ps from clk_core
   clk_core   insertion from scan_clk 308.0 ps (not judged)
   clk_div2   insertion from scan_clk 284.8 ps (not judged)
   clk_div4   insertion from scan_clk 320.5 ps (not judged)
   clock tree report: passed

::

   clock tree report: corner fast, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6082     157.8     176.2     18.3     80.0
   clk_div2     1552     170.9     185.6     14.7     80.0
   clk_div4      275     197.2     209.7     12.5     80.0
   clk_core first sink u_fir_seq.read_data\[119\]$_DFF_P_/CLK, last sink u_hist_b.u_ram/wclk
   clk_div2 first sink u_axi_regs.s_axi_rvalid$_DFFE_PP0P_/CLK, last sink u_axi_regs.cfg_last_prb\[8\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.drop_count\[6\]$_DFFE_PP0P_/CLK, last sink u_leak_avg.s1_address\[5\]$_DFF_P_/CLK
   clk_core   12 SRAM clock pins among the sinks, 169.4 to 176.2 ps
   clk_div2   1 SRAM clock pins among the sinks, 173.4 to 173.4 ps
   clk_div4   2 SRAM clock pins among the sinks, 202.5 to 206.2 ps
   clk_div2   worst skew to clk_core 27.7 ps (limit 80.0), middle +11.2 ps from clk_core
   clk_div4   worst skew to clk_core 51.8 ps (limit 80.0), middle +36.4 ps from clk_core
   clk_core   insertion 176.2 ps (limit 350.0)
   clk_div2   insertion 185.6 ps (limit 420.0)
   clk_div4   insertion 209.7 ps (limit 420.0)
   clock tree report: passed

::

   clock tree report: corner fast, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6082     155.8     174.2     18.3     80.0
   clk_div2     1552     163.6     178.3     14.7     80.0
   clk_div4      275     190.4     202.9     12.5     80.0
   clk_core first sink u_fir_seq.read_data\[119\]$_DFF_P_/CLK, last sink u_hist_b.u_ram/wclk
   clk_div2 first sink u_axi_regs.s_axi_rvalid$_DFFE_PP0P_/CLK, last sink u_axi_regs.cfg_last_prb\[8\]$_DFFE_PP1P_/CLK
   clk_div4 first sink u_leak_avg.drop_count\[6\]$_DFFE_PP0P_/CLK, last sink u_leak_avg.s1_address\[5\]$_DFF_P_/CLK
   clk_core   12 SRAM clock pins among the sinks, 167.4 to 174.2 ps
   clk_div2   1 SRAM clock pins among the sinks, 166.1 to 166.1 ps
   clk_div4   2 SRAM clock pins among the sinks, 195.7 to 199.4 ps
   clk_div2   worst skew to clk_core 22.5 ps (limit 80.0), middle +5.9 ps from clk_core
   clk_div4   worst skew to clk_core 47.0 ps (limit 80.0), middle +31.6 ps from clk_core
   clk_core   insertion from scan_clk 174.2 ps (not judged)
   clk_div2   insertion from scan_clk 178.3 ps (not judged)
   clk_div4   insertion from scan_clk 202.9 ps (not judged)
   clock tree report: passed

Spare report
------------

::

   Spare cells of 6_final.odb
   kind                      count   used   largest um
   INVx2_ASAP7_75t_R            96      0         30.3
   NAND2x1_ASAP7_75t_R          96      0         30.5
   NOR2x1_ASAP7_75t_R           96      0         30.0
   BUFx2_ASAP7_75t_R            96      0         30.0
   DFFHQNx1_ASAP7_75t_R         96      0         29.3
   TIELOx1_ASAP7_75t_R          96      0         30.5
   576 spare cells, 61.6 um2, 0.94% of 6523.8 um2 of standard cells
   0 spares used
   groups left whole: 96 of 96
   spare report: passed
   make[1]: Leaving directory '/work/lp'

Worst paths
-----------

Written by ``make lowpower-worst-paths`` (``scripts/worst_paths_table.py``)
from ``worst_paths_slow_func.tsv``, ``worst_paths_slow_shift.tsv``, ``worst_paths_fast_func.tsv``, ``worst_paths_fast_shift.tsv``.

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
     - ``g_slice[0].u_slice.partial_low[8]$_DFF_P_``
     - ``g_slice[0].u_slice.product[35]$_DFF_P_/D``
     - clk_core > clk_core
     - 21.71
     - logic depth
     - cells 28 796.7, wire 2.5, skew -47.3 (launch 304.1, capture 256.8, CRPR 34.5), setup 30.2
   * - func
     - setup SS
     - clk_core to clk_div2
     - ``u_coef_bank.wr_full$_DFFE_PP0P_``
     - ``u_regen.regen_running$_DFF_PP0_/D``
     - clk_core > clk_div2
     - 158.25
     - logic depth
     - cells 14 599.1, wire 15.4, skew -55.4 (launch 295.5, capture 240.1, CRPR 10.6), setup 26.3
   * - func
     - setup SS
     - clk_div2 to clk_core
     - ``u_regen.wr_valid$_DFF_PP0_``
     - ``u_coef_bank.skip_count[11]$_DFFE_PP0P_/D``
     - clk_div2 > clk_core
     - 183.39
     - logic depth
     - cells 14 601.1, wire 14.7, skew -31.8 (launch 279.7, capture 247.9, CRPR 10.6), setup 23.4
   * - func
     - setup SS
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.edge_width[0]$_DFFE_PP0P_/D``
     - clk_core > clk_div4
     - 238.40
     - logic depth
     - cells 10 514.1, wire 20.4, skew -12.5 (launch 295.4, capture 283.0, CRPR 10.6), setup 29.0
   * - func
     - setup SS
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.period_pending$_DFFE_PP0P_/D``
     - clk_div4 > clk_core
     - 420.02
     - logic depth
     - cells 6 300.5, wire 0.4, skew -69.4 (launch 320.2, capture 250.8, CRPR 10.6), setup 24.1
   * - func
     - setup SS
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_regen_enable$_DFFE_PP1P_``
     - ``u_leak_avg.run_peak_lower[3]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div4
     - 1233.78
     - logic depth
     - cells 9 433.7, wire 17.3, skew -12.5 (launch 295.7, capture 283.2, CRPR 10.6), setup 6.0
   * - func
     - setup SS
     - clk_div4 to clk_div2
     - ``u_leak_avg.peak_upper[1]$_DFFE_PP_``
     - ``u_regen.level[0]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div2
     - 207.74
     - logic depth
     - cells 28 1377.3, wire 10.4, skew -82.5 (launch 328.9, capture 246.4, CRPR 10.6), setup 25.4
   * - func
     - setup SS
     - clk_div2 to clk_div2
     - ``u_regen.s1_shape[2]$_DFF_P_``
     - ``u_regen.product[3][27]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 197.00
     - logic depth
     - cells 39 1471.7, wire 18.5, skew -43.2 (launch 291.4, capture 248.2, CRPR 37.6), setup 40.0
   * - func
     - setup SS
     - clk_div4 to clk_div4
     - ``u_leak_avg.u_ram_lower.u_ram``
     - ``u_leak_avg.run_peak_lower[3]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div4
     - 239.91
     - logic depth
     - cells 76 2918.5, wire 21.9, SRAM 239.8, skew -48.7 (launch 331.9, capture 283.2, CRPR 27.3), setup 29.0
   * - func
     - setup SS
     - sample inputs
     - ``smp_in_data[4]``
     - ``u_smp_in.sample_data[4]$_DFF_P_/D``
     - clk_core > clk_core
     - 74.02
     - logic depth
     - cells 5 135.1, wire 2.7, port arrival 883.1, capture 250.6, setup 19.6
   * - func
     - setup SS
     - sample outputs
     - ``u_fir_out.smp_out_data[30]$_DFFE_PP_``
     - ``smp_out_data[30]``
     - clk_core > clk_core
     - 134.11
     - logic depth
     - cells 3 151.2, wire 1.6, skew +3.0 (launch 300.0, capture 303.1, CRPR 0.0), setup 580.0
   * - func
     - setup SS
     - slot and phase inputs
     - ``slot_start``
     - ``u_coef_bank.slot_start_q$_DFF_PP0_/D``
     - clk_core > clk_core
     - 207.75
     - logic depth
     - cells 5 156.1, wire 1.6, port arrival 748.1, capture 250.2, setup 0.5
   * - func
     - setup SS
     - leakage inputs
     - ``leak_prb[0]``
     - ``u_leak_avg.report_prb[0]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 1561.90
     - logic depth
     - cells 8 257.3, wire 3.6, port arrival 1927.4, capture 279.0, setup 18.8
   * - func
     - setup SS
     - AXI4-Lite inputs
     - ``s_axi_awvalid``
     - ``u_axi_regs.state[1]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div2
     - 671.13
     - logic depth
     - cells 7 312.1, wire 3.7, port arrival 1000.1, capture 238.8, setup 4.5
   * - func
     - setup SS
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_rdata[31]$_DFFE_PP0P_``
     - ``s_axi_rdata[31]``
     - clk_div2 > clk_div2
     - 826.89
     - logic depth
     - cells 3 205.6, wire 1.5, skew -8.5 (launch 278.8, capture 270.3, CRPR 19.8), setup 710.0
   * - func
     - setup SS
     - rst_core_n
     - ``rst_core_n``
     - ``u_rst_div4.g_lone.u_sync_srst.stage2$_DFF_PP0_/RESETN``
     - - > clk_div4
     - 788.32
     - logic depth
     - cells 3 116.0, wire 14.3, port arrival 0.0, setup -29.7
   * - func
     - setup SS
     - rst_div2_n
     - ``rst_div2_n``
     - ``u_rst_div2.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div2 > clk_div2
     - 571.62
     - logic depth
     - cells 4 148.8, wire 4.9, port arrival 136.7, setup 26.9
   * - func
     - setup SS
     - rst_div4_n
     - ``rst_div4_n``
     - ``u_rst_div4.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div4 > clk_div4
     - 490.54
     - logic depth
     - cells 7 248.9, wire 11.8, port arrival 132.9, setup 4.8
   * - func
     - setup SS
     - all groups
     - ``g_slice[0].u_slice.partial_low[8]$_DFF_P_``
     - ``g_slice[0].u_slice.product[35]$_DFF_P_/D``
     - clk_core > clk_core
     - 21.71
     - logic depth
     - cells 28 796.7, wire 2.5, skew -47.3 (launch 304.1, capture 256.8, CRPR 34.5), setup 30.2
   * - shift
     - setup SS
     - scan_clk to scan_clk
     - ``u_leak_avg.u_ram_lower.u_ram``
     - ``u_leak_avg.peak_lower[9]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 6743.56
     - logic depth
     - cells 74 2845.6, wire 28.0, SRAM 239.8, skew -47.0 (launch 322.3, capture 275.4, CRPR 25.5), setup 36.5
   * - shift
     - setup SS
     - inputs on scan_clk
     - ``leak_prb[0]``
     - ``u_leak_avg.report_prb[0]$_DFF_P_/D``
     - scan_clk > scan_clk
     - 4609.43
     - logic depth
     - cells 8 257.3, wire 3.6, port arrival 5297.0, capture 271.2, setup 18.8
   * - shift
     - setup SS
     - outputs on scan_clk
     - ``g_slice[0].u_slice.acc_q[35]$_DFFE_PP_``
     - ``scan_out[0]``
     - scan_clk > scan_clk
     - 4553.90
     - logic depth
     - cells 5 349.0, wire 6.0, skew -6.1 (launch 303.2, capture 297.0, CRPR 0.0), setup 5000.0
   * - shift
     - setup SS
     - all groups
     - ``g_slice[0].u_slice.acc_q[35]$_DFFE_PP_``
     - ``scan_out[0]``
     - scan_clk > scan_clk
     - 4553.90
     - logic depth
     - cells 5 349.0, wire 6.0, skew -6.1 (launch 303.2, capture 297.0, CRPR 0.0), setup 5000.0
   * - func
     - hold FF
     - clk_core to clk_core
     - ``g_slice[7].u_slice.stage_address[1]$_DFFE_PP_``
     - ``u_coef_bank.write_setting[0]$_DFFE_PP_/SI``
     - clk_core > clk_core
     - 10.86
     - clock skew
     - cells 1 36.1, wire 0.1, skew +20.4 (launch 143.9, capture 164.3, CRPR 9.5), hold 6.4
   * - func
     - hold FF
     - clk_core to clk_div2
     - ``st_skip_count[14]$_DFFE_PP0P_``
     - ``u_axi_regs.skip_count_q[14]$_DFF_P_/D``
     - clk_core > clk_div2
     - 14.31
     - clock skew
     - cells 2 49.0, wire 0.2, skew +29.9 (launch 142.9, capture 172.8, CRPR 5.7), hold 2.6
   * - func
     - hold FF
     - clk_div2 to clk_core
     - ``u_regen.wr_word[13]$_DFFE_PP_``
     - ``u_coef_bank.hold_word[13]$_DFFE_PP_/D``
     - clk_div2 > clk_core
     - 33.94
     - clock skew
     - cells 3 57.7, wire 0.2, skew +16.7 (launch 149.7, capture 166.5, CRPR 5.7), hold 4.9
   * - func
     - hold FF
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.slot_seen$_DFF_PP0_/D``
     - clk_core > clk_div4
     - 25.37
     - clock skew
     - cells 6 99.0, wire 0.5, skew +59.9 (launch 139.6, capture 199.5, CRPR 5.7), hold 11.9
   * - func
     - hold FF
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.trigger_seen$_DFF_PP0_/D``
     - clk_div4 > clk_core
     - 65.42
     - logic depth
     - cells 3 73.2, wire 0.3, skew -7.8 (launch 174.2, capture 166.3, CRPR 5.7), hold 13.6
   * - func
     - hold FF
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_last_prb[8]$_DFFE_PP1P_``
     - ``u_leak_avg.last_prb[8]$_DFFE_PP1P_/D``
     - clk_div2 > clk_div4
     - 36.87
     - clock skew
     - cells 5 99.0, wire 1.1, skew +49.2 (launch 159.3, capture 208.5, CRPR 5.7), hold 11.7
   * - func
     - hold FF
     - clk_div4 to clk_div2
     - ``u_leak_avg.drop_count[1]$_DFFE_PP0P_``
     - ``u_axi_regs.drop_count_q[1]$_DFF_P_/D``
     - clk_div4 > clk_div2
     - 44.82
     - logic depth
     - cells 2 48.1, wire 0.1, skew -1.4 (launch 174.1, capture 172.7, CRPR 5.7), hold 2.5
   * - func
     - hold FF
     - clk_div2 to clk_div2
     - ``u_regen.wr_word[5]$_DFFE_PP_``
     - ``u_axi_regs.direct_coef[18]$_DFFE_PP_/SI``
     - clk_div2 > clk_div2
     - 14.96
     - clock skew
     - cells 2 49.6, wire 0.1, skew +34.1 (launch 148.0, capture 182.1, CRPR 16.7), hold 9.4
   * - func
     - hold FF
     - clk_div4 to clk_div4
     - ``u_leak_avg.peak_upper[18]$_DFFE_PP_``
     - ``u_leak_avg.peak_lower[16]$_DFFE_PP_/SI``
     - clk_div4 > clk_div4
     - 17.09
     - clock skew
     - cells 1 35.5, wire 0.1, skew +28.7 (launch 181.6, capture 210.3, CRPR 22.9), hold 4.7
   * - func
     - hold FF
     - sample inputs
     - ``smp_in_valid``
     - ``u_smp_in.sample_valid$_DFF_PP0_/D``
     - clk_core > clk_core
     - 15.54
     - logic depth
     - cells 5 59.1, wire 1.6, port arrival 143.7, capture 167.4, hold 13.4
   * - func
     - hold FF
     - sample outputs
     - ``u_fir_out.smp_out_data[27]$_DFFE_PP_``
     - ``smp_out_data[27]``
     - clk_core > clk_core
     - 45.23
     - clock skew
     - cells 3 56.6, wire 1.3, skew +4.6 (launch 139.1, capture 143.7, CRPR 0.0), hold -0.0
   * - func
     - hold FF
     - slot and phase inputs
     - ``slot_dl``
     - ``u_coef_bank.slot_dl_q$_DFF_PP0_/D``
     - clk_core > clk_core
     - 19.33
     - logic depth
     - cells 5 62.1, wire 0.9, port arrival 143.7, capture 166.0, hold 13.3
   * - func
     - hold FF
     - leakage inputs
     - ``leak_power[16]``
     - ``u_leak_avg.report_power[16]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 74.34
     - logic depth
     - cells 7 96.7, wire 2.4, port arrival 180.3, capture 203.5, hold 4.5
   * - func
     - hold FF
     - AXI4-Lite inputs
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.address[6]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 33.55
     - logic depth
     - cells 3 49.2, wire 2.5, port arrival 154.6, capture 172.6, hold 3.4
   * - func
     - hold FF
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_wready$_DFFE_PP0P_``
     - ``s_axi_wready``
     - clk_div2 > clk_div2
     - 57.36
     - clock skew
     - cells 3 70.9, wire 1.3, skew +18.0 (launch 147.8, capture 165.8, CRPR 11.2), hold -0.0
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
     - ``g_slice[7].u_slice.stage_address[1]$_DFFE_PP_``
     - ``u_coef_bank.write_setting[0]$_DFFE_PP_/SI``
     - clk_core > clk_core
     - 10.86
     - clock skew
     - cells 1 36.1, wire 0.1, skew +20.4 (launch 143.9, capture 164.3, CRPR 9.5), hold 6.4
   * - shift
     - hold FF
     - scan_clk to scan_clk
     - ``g_slice[7].u_slice.stage_address[1]$_DFFE_PP_``
     - ``u_coef_bank.write_setting[0]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 10.86
     - clock skew
     - cells 1 36.1, wire 0.1, skew +19.7 (launch 142.7, capture 162.4, CRPR 8.8), hold 6.4
   * - shift
     - hold FF
     - inputs on scan_clk
     - ``scan_in[6]``
     - ``u_regen.sum[0][28]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 17.92
     - logic depth
     - cells 4 57.6, wire 3.9, port arrival 144.4, capture 172.0, hold 7.9
   * - shift
     - hold FF
     - outputs on scan_clk
     - ``u_fir_out.smp_out_data[27]$_DFFE_PP_``
     - ``smp_out_data[27]``
     - scan_clk > scan_clk
     - 43.33
     - clock skew
     - cells 3 56.6, wire 1.3, skew +6.5 (launch 137.9, capture 144.4, CRPR 0.0), hold -0.0
   * - shift
     - hold FF
     - all groups
     - ``g_slice[7].u_slice.stage_address[1]$_DFFE_PP_``
     - ``u_coef_bank.write_setting[0]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 10.86
     - clock skew
     - cells 1 36.1, wire 0.1, skew +19.7 (launch 142.7, capture 162.4, CRPR 8.8), hold 6.4
