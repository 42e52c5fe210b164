S21: sign-off of release 3.0
============================

``make compact-signoff SIGNOFF_ARGS=--record`` at commit 9dc1f96, in the build folder of attempt V1 and the trial synthesis. The steps rebuilt release 1.0 and held it to commit ac48026 and its release run's DEF, rebuilt release 1.1's ECO (the start of the frozen check), then took release 3.0 through synthesis with ``tools/synth_compact.tcl`` (netlist b6f3a049..., proved equal to release 1.2's RTL) and layout (final DEF sha256 31ba9a9d..., attempt V1's, byte for byte), and ran its checks. The sign-off with ``signoff/myna_gbf_compact.toml`` gave SIGNOFF PASS with 30 applicable checks; the record check wrote release 3.0's rows of ``runs/signoff.csv`` and was not compared. Both goals passed: ``die_area_um2`` 13,490 (at most 13,500, and at most the locked 15,450) and ``power_mw`` 43.659. The frozen pin order against release 1.1's final DEF passed with 0 changes.

One step failed: the bad inputs. Each of its seven bad inputs failed as it must, but the step matched the pin table writer's failure by words that it does not print ("pins found" against "PINS says 235 pins, 234 found"), so it counted that row as wrong. Commit e598840 matches the writer's own words, and ``make compact-checks-bad`` then passed on this run's results with all seven.

No ECO repair was needed: the flow's ECO stage found nothing to mend. The sign-off slacks are +38.94 ps setup at SS (slice 6's multiplier, ``coef_word[0]`` into ``partial_high[18]``) and +9.22 ps hold at FF (``st_coef_valid`` into its clk_div2 copy ``u_axi_regs.coef_valid_q``, limited by the skew between the core and clk_div2 trees).

Steps
-----

::

   === base_layout: PASS (3 s)
   === base_check: PASS (2 s)
   === release_1_1_layout: PASS (61 s)
   === synthesis: PASS (21 s)
   === synthesis_equivalence: PASS (12 s)
   === layout: PASS (102 s)
   === crossing_list: PASS (3 s)
   === equivalence: PASS (9 s)
   === coef_case: PASS (5 s)
   === unit_compare: PASS (9 s)
   === floorplan_check: PASS (3 s)
   === clock_report: PASS (14 s)
   === vt_mix: PASS (3 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (472 s)
   === scan_shift_final: PASS (5 s)
   === spare_report: PASS (3 s)
   === layout_pictures: PASS (13 s)
   === pin_table: PASS (10 s)
   === views: PASS (29 s)
   === abstract_check: PASS (7 s)
   === chip_check: PASS (10 s)
   === area_by_kind: PASS (2 s)
   === signoff: PASS (821 s)
   === signoff_verdict: PASS (0 s)
   === power_split: PASS (3 s)
   === checks_bad: FAIL (23 s), last lines of build/compact_steps/checks_bad.log:
   === worst_paths: PASS (352 s)

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  bench        15 of 15 items passed, 126 s
   PASS  crossings    4 of 4 items passed, 127 s
   PASS  macros       19 of 19 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        42 of 42 items passed, 155 s
   PASS  corners      11 of 11 items passed, 161 s
   PASS  frozen       1 of 1 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  routing      6 of 6 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  constrained  19 of 19 items passed, 376 s
   PASS  clocks       16 of 16 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 376 s
   PASS  sdc          23 of 23 items passed, 377 s
   PASS  gatesim      22 of 22 items passed, 407 s
   PASS  drc          3 of 3 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 452 s
   PASS  power        3 of 3 items passed, 499 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  rtl          7 of 7 items passed, 805 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=9.155 bench_latency_cycles=25 bench_regen_cycles=329 synth_cells=32172 die_area_um2=13490 core_area_um2=12484 cell_area_um2=6441.1 wire_length_um=2.2473e+05 power_mw=43.659 period_ns=0.88889 setup_slack_ns=0.038941 hold_slack_ns=0.009224 timed_endpoints=30956 exceptions=11 excepted_endpoints=24 max_delays_ns=0.8889
   SIGNOFF PASS myna_gbf-compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Mutants: 93.3% caught over all modules (28 of 30) and 90% in control logic (18 of 20), with release 1.2's four survivors (Testbench, section Surviving mutants of release 3.0). Coverage: lines 99.8%, branches 99.5%. Static drop 0.90% on VDD and 0.85% on VSS (6.28 mV, at slice 6's coefficient SRAM), over 13 M9 straps of each rail. The frozen check judges only the pin order here; it counts what a new layout changes against release 1.1: 7,124 cells added, 4,290 removed, 24,970 resized, 32,873 moved, 43,757 nets rerouted.

Area by kind
------------

``make compact-area`` on this layout's DEFs::

   Area by kind in um2 (points of the 12,484.2 um2 core)
   
   ====================================  ===============  ===============  ===============  ===============  ===============
   Kind                                  2_floorplan      3_place          4_cts            5_route          6_final
   ====================================  ===============  ===============  ===============  ===============  ===============
   SRAMs                                 2,460.0 (19.70)  2,460.0 (19.70)  2,460.0 (19.70)  2,460.0 (19.70)  2,460.0 (19.70)
   taps and end caps                     55.7 (0.45)      55.7 (0.45)      55.7 (0.45)      55.7 (0.45)      55.7 (0.45)
   flops (scan flops after the swap)     2,868.1 (22.97)  2,882.1 (23.09)  2,882.1 (23.09)  2,882.1 (23.09)  2,882.1 (23.09)
   clock gates                           29.9 (0.24)      30.6 (0.24)      73.9 (0.59)      73.9 (0.59)      73.9 (0.59)
   logic                                 2,691.3 (21.56)  2,717.1 (21.76)  2,716.0 (21.76)  2,716.0 (21.76)  2,716.0 (21.76)
   scan muxes and gates                  222.9 (1.79)     223.7 (1.79)     223.7 (1.79)     223.7 (1.79)     223.7 (1.79)
   port buffers                          0.0 (0.00)       0.0 (0.00)       19.3 (0.15)      19.3 (0.15)      19.3 (0.15)
   repair buffers (placement and later)  0.0 (0.00)       191.0 (1.53)     169.6 (1.36)     169.5 (1.36)     169.5 (1.36)
   clock tree buffers                    0.0 (0.00)       0.0 (0.00)       116.3 (0.93)     116.3 (0.93)     116.3 (0.93)
   hold buffers                          0.0 (0.00)       0.1 (0.00)       119.0 (0.95)     177.2 (1.42)     177.2 (1.42)
   spare cells                           0.0 (0.00)       62.9 (0.50)      62.9 (0.50)      62.9 (0.50)      62.9 (0.50)
   fill                                  0.0 (0.00)       0.0 (0.00)       0.0 (0.00)       0.0 (0.00)       1,991.5 (15.95)
   cells, taps and macros                8,327.9 (66.71)  8,623.1 (69.07)  8,898.5 (71.28)  8,956.7 (71.74)  8,956.7 (71.74)
   standard cells and taps               5,867.9 (47.00)  6,163.2 (49.37)  6,438.5 (51.57)  6,496.8 (52.04)  6,496.8 (52.04)
   ====================================  ===============  ===============  ===============  ===============  ===============

Power by group
--------------

``make power-split-3.0``, from this sign-off's per-instance power at TT on the locked workload::

   group                                  count        mW   share
   coefficient SRAMs                          8     1.126    2.6%
   history SRAMs                              2     5.554   12.7%
   averager SRAMs                             2     0.355    0.8%
   shape SRAM                                 1     0.206    0.5%
   the specification's SRAM estimates        13    22.000   50.4%
   flops                                   7898     6.033   13.8%
   clock buffers and muxes                  498     3.578    8.2%
   clock gates                              114     0.266    0.6%
   other logic                            31475     4.541   10.4%
   fill and tap cells                     74721     0.000    0.0%
   sum of the groups                               43.659  100.0%
   sign-off total (power_mw)                       43.659  100.0%
   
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

SS and FF in the functional mode; the shift mode's reports are beside them in ``build/compact/pnr/reports``, and every one passed. Within a domain the skew is at most 17.5 ps, across domains at most 42.4 ps (clk_div4 at FF, func), and insertion 278.6 ps (core) and 306.6 ps (divided) at SS.

::

   clock tree report: corner slow, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6084     267.1     278.6     11.4     80.0
   clk_div2     1552     287.6     305.2     17.5     80.0
   clk_div4      275     296.2     306.6     10.5     80.0
   clk_core first sink g_slice\[7\].u_slice.g_tap\[1\].word\[14\]$_DFF_P_/CLK, last sink u_hist_a.u_ram/rclk
   clk_div2 first sink u_axi_regs.drop_count_q\[1\]$_DFF_P_/CLK, last sink u_axi_regs.weight\[4\]\[10\]$_DFFE_PP0P_/CLK
   clk_div4 first sink u_leak_avg.drop_count\[0\]$_DFFE_PP0P_/CLK, last sink u_leak_avg.u_ram_lower.u_ram/clk
   clk_core   12 SRAM clock pins among the sinks, 270.9 to 278.6 ps
   clk_div2   1 SRAM clock pins among the sinks, 304.3 to 304.3 ps
   clk_div4   2 SRAM clock pins among the sinks, 305.9 to 306.6 ps
   clk_div2   worst skew to clk_core 38.0 ps (limit 80.0), middle +23.5 ps from clk_core
   clk_div4   worst skew to clk_core 39.5 ps (limit 80.0), middle +28.5 ps from clk_core
   clk_core   insertion 278.6 ps (limit 350.0)
   clk_div2   insertion 305.2 ps (limit 420.0)
   clk_div4   insertion 306.6 ps (limit 420.0)
   clock tree report: passed

   clock tree report: corner fast, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6084     150.1     162.3     12.2     80.0
   clk_div2     1552     174.0     190.9     16.9     80.0
   clk_div4      275     183.2     192.5      9.4     80.0
   clk_core first sink spare_084_dffhqn/CLK, last sink g_slice\[6\].u_slice.partial_high\[0\]$_DFF_P_/CLK
   clk_div2 first sink u_axi_regs.drop_count_q\[1\]$_DFF_P_/CLK, last sink u_axi_regs.weight\[4\]\[10\]$_DFFE_PP0P_/CLK
   clk_div4 first sink u_leak_avg.drop_count\[0\]$_DFFE_PP0P_/CLK, last sink u_leak_avg.s1_address\[4\]$_DFF_P_/CLK
   clk_core   12 SRAM clock pins among the sinks, 154.6 to 161.8 ps
   clk_div2   1 SRAM clock pins among the sinks, 186.8 to 186.8 ps
   clk_div4   2 SRAM clock pins among the sinks, 189.8 to 190.3 ps
   clk_div2   worst skew to clk_core 40.8 ps (limit 80.0), middle +26.3 ps from clk_core
   clk_div4   worst skew to clk_core 42.4 ps (limit 80.0), middle +31.6 ps from clk_core
   clk_core   insertion 162.3 ps (limit 350.0)
   clk_div2   insertion 190.9 ps (limit 420.0)
   clk_div4   insertion 192.5 ps (limit 420.0)
   clock tree report: passed

Spare cells
-----------

::

   Spare cells of 6_final.odb
   kind                      count   used   largest um
   INVx2_ASAP7_75t_R            98      0         28.8
   NAND2x1_ASAP7_75t_R          98      0         28.7
   NOR2x1_ASAP7_75t_R           98      0         28.4
   BUFx2_ASAP7_75t_R            98      0         28.4
   DFFHQNx1_ASAP7_75t_R         98      0         27.7
   TIELOx1_ASAP7_75t_R          98      0         28.6
   588 spare cells, 62.9 um2, 0.98% of 6441.1 um2 of standard cells
   0 spares used
   groups left whole: 98 of 98

Worst paths
-----------

Written by ``make compact-worst-paths`` (``scripts/worst_paths_table.py``)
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
     - ``g_slice[6].u_slice.coef_word[0]$_DFFE_PP_``
     - ``g_slice[6].u_slice.partial_high[18]$_DFF_P_/D``
     - clk_core > clk_core
     - 38.94
     - logic depth
     - cells 20 779.9, wire 7.6, skew -46.1 (launch 275.1, capture 229.0, CRPR 30.5), setup 21.9
   * - func
     - setup SS
     - clk_core to clk_div2
     - ``u_coef_bank.wr_full$_DFFE_PP0P_``
     - ``u_regen.regen_running$_DFF_PP0_/D``
     - clk_core > clk_div2
     - 220.93
     - logic depth
     - cells 14 566.9, wire 15.2, skew -25.7 (launch 273.6, capture 247.8, CRPR 10.3), setup 25.5
   * - func
     - setup SS
     - clk_div2 to clk_core
     - ``u_regen.wr_valid$_DFF_PP0_``
     - ``u_coef_bank.wr_full$_DFFE_PP0P_/D``
     - clk_div2 > clk_core
     - 166.52
     - logic depth
     - cells 12 579.3, wire 18.3, skew -63.8 (launch 290.5, capture 226.7, CRPR 10.3), setup 26.2
   * - func
     - setup SS
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.hi[8]$_DFFE_PP0P_/D``
     - clk_core > clk_div4
     - 340.14
     - logic depth
     - cells 8 425.0, wire 12.0, skew -8.1 (launch 271.5, capture 263.4, CRPR 10.3), setup 29.0
   * - func
     - setup SS
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.period_pending$_DFFE_PP0P_/D``
     - clk_div4 > clk_core
     - 457.74
     - logic depth
     - cells 5 270.1, wire 0.4, skew -69.3 (launch 299.6, capture 230.3, CRPR 10.3), setup 16.6
   * - func
     - setup SS
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_regen_enable$_DFFE_PP1P_``
     - ``u_leak_avg.run_peak_upper[5]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div4
     - 1200.14
     - logic depth
     - cells 10 448.2, wire 7.8, skew -39.9 (launch 303.6, capture 263.6, CRPR 10.3), setup 7.0
   * - func
     - setup SS
     - clk_div4 to clk_div2
     - ``u_leak_avg.peak_upper[1]$_DFFE_PP_``
     - ``u_regen.level[0]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div2
     - 244.70
     - logic depth
     - cells 25 1377.4, wire 6.6, skew -48.7 (launch 305.8, capture 257.1, CRPR 10.3), setup 25.8
   * - func
     - setup SS
     - clk_div2 to clk_div2
     - ``u_regen.s1_shape[2]$_DFF_P_``
     - ``u_regen.product[0][26]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 80.94
     - logic depth
     - cells 41 1582.1, wire 20.8, skew -45.2 (launch 301.9, capture 256.7, CRPR 34.8), setup 38.5
   * - func
     - setup SS
     - clk_div4 to clk_div4
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.run_peak_upper[5]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div4
     - 323.18
     - logic depth
     - cells 68 2865.4, wire 18.9, SRAM 239.8, skew -44.2 (launch 307.8, capture 263.6, CRPR 27.9), setup 7.0
   * - func
     - setup SS
     - sample inputs
     - ``smp_in_data[27]``
     - ``u_smp_in.sample_data[27]$_DFF_P_/D``
     - clk_core > clk_core
     - 43.16
     - logic depth
     - cells 5 172.6, wire 2.1, port arrival 856.9, capture 231.9, setup 21.0
   * - func
     - setup SS
     - sample outputs
     - ``u_fir_out.smp_out_data[16]$_DFFE_PP_``
     - ``smp_out_data[16]``
     - clk_core > clk_core
     - 137.55
     - logic depth
     - cells 3 147.1, wire 1.6, skew +2.3 (launch 274.5, capture 276.9, CRPR 0.0), setup 580.0
   * - func
     - setup SS
     - slot and phase inputs
     - ``slot_dl``
     - ``u_coef_bank.slot_dl_q$_DFF_PP0_/D``
     - clk_core > clk_core
     - 201.33
     - logic depth
     - cells 5 168.0, wire 1.6, port arrival 721.9, capture 231.6, setup 2.7
   * - func
     - setup SS
     - leakage inputs
     - ``leak_power[11]``
     - ``u_leak_avg.report_power[11]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 1605.83
     - logic depth
     - cells 6 211.1, wire 7.5, port arrival 1905.7, capture 262.6, setup 22.7
   * - func
     - setup SS
     - AXI4-Lite inputs
     - ``s_axi_wvalid``
     - ``u_axi_regs.state[1]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div2
     - 614.52
     - logic depth
     - cells 9 369.2, wire 2.6, port arrival 1010.2, capture 247.0, setup 3.8
   * - func
     - setup SS
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_awready$_DFFE_PP0P_``
     - ``s_axi_awready``
     - clk_div2 > clk_div2
     - 839.99
     - logic depth
     - cells 3 193.5, wire 1.7, skew -8.1 (launch 287.8, capture 279.7, CRPR 20.5), setup 710.0
   * - func
     - setup SS
     - rst_core_n
     - ``rst_core_n``
     - ``u_rst_core.u_sync_arst.stage2$_DFF_PP0_/RESETN``
     - - > clk_core
     - 792.26
     - logic depth
     - cells 3 103.9, wire 16.0, port arrival 0.0, setup -23.3
   * - func
     - setup SS
     - rst_div2_n
     - ``rst_div2_n``
     - ``u_rst_div2.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div2 > clk_div2
     - 548.87
     - logic depth
     - cells 6 171.4, wire 2.3, port arrival 137.0, setup 29.3
   * - func
     - setup SS
     - rst_div4_n
     - ``rst_div4_n``
     - ``u_rst_div4.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div4 > clk_div4
     - 508.20
     - logic depth
     - cells 6 210.8, wire 7.9, port arrival 135.5, setup 26.4
   * - func
     - setup SS
     - all groups
     - ``g_slice[6].u_slice.coef_word[0]$_DFFE_PP_``
     - ``g_slice[6].u_slice.partial_high[18]$_DFF_P_/D``
     - clk_core > clk_core
     - 38.94
     - logic depth
     - cells 20 779.9, wire 7.6, skew -46.1 (launch 275.1, capture 229.0, CRPR 30.5), setup 21.9
   * - shift
     - setup SS
     - scan_clk to scan_clk
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.peak_upper[25]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 6818.37
     - logic depth
     - cells 65 2784.7, wire 19.1, SRAM 239.8, skew -42.6 (launch 302.2, capture 259.6, CRPR 26.7), setup 37.2
   * - shift
     - setup SS
     - inputs on scan_clk
     - ``s_axi_awaddr[4]``
     - ``u_axi_regs.address[2]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 4643.96
     - logic depth
     - cells 5 205.4, wire 5.4, port arrival 5278.3, capture 244.7, setup 26.7
   * - shift
     - setup SS
     - outputs on scan_clk
     - ``u_leak_avg.drop_count[4]$_DFFE_PP0P_``
     - ``scan_out[7]``
     - scan_clk > scan_clk
     - 4625.87
     - logic depth
     - cells 4 262.5, wire 12.3, skew -14.2 (launch 292.5, capture 278.3, CRPR 0.0), setup 5000.0
   * - shift
     - setup SS
     - all groups
     - ``u_leak_avg.drop_count[4]$_DFFE_PP0P_``
     - ``scan_out[7]``
     - scan_clk > scan_clk
     - 4625.87
     - logic depth
     - cells 4 262.5, wire 12.3, skew -14.2 (launch 292.5, capture 278.3, CRPR 0.0), setup 5000.0
   * - func
     - hold FF
     - clk_core to clk_core
     - ``g_slice[7].u_slice.stage_word[1]$_DFFE_PP_``
     - ``g_slice[7].u_slice.u_coef_ram.u_ram/wd_in[1]``
     - clk_core > clk_core
     - 13.06
     - SRAM access
     - cells 4 87.3, wire 1.7, SRAM 50.0, skew +28.4 (launch 133.8, capture 162.1, CRPR 10.5), hold 50.0
   * - func
     - hold FF
     - clk_core to clk_div2
     - ``st_coef_valid$_DFFE_PP0P_``
     - ``u_axi_regs.coef_valid_q$_DFF_P_/D``
     - clk_core > clk_div2
     - 9.22
     - clock skew
     - cells 3 65.0, wire 0.2, skew +49.4 (launch 131.4, capture 180.7, CRPR 5.6), hold 4.2
   * - func
     - hold FF
     - clk_div2 to clk_core
     - ``u_regen.div2_in_reset$_DFF_PP1_``
     - ``u_coef_bank.hold_valid$_DFF_PP0_/D``
     - clk_div2 > clk_core
     - 45.87
     - logic depth
     - cells 3 60.7, wire 0.2, skew +0.3 (launch 156.7, capture 157.0, CRPR 5.6), hold 12.3
   * - func
     - hold FF
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.slot_seen$_DFF_PP0_/D``
     - clk_core > clk_div4
     - 15.81
     - clock skew
     - cells 5 86.3, wire 0.5, skew +57.1 (launch 129.2, capture 186.3, CRPR 5.6), hold 11.5
   * - func
     - hold FF
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.trigger_seen$_DFF_PP0_/D``
     - clk_div4 > clk_core
     - 72.38
     - logic depth
     - cells 3 75.6, wire 0.5, skew -11.6 (launch 162.7, capture 151.1, CRPR 5.6), hold 12.9
   * - func
     - hold FF
     - clk_div2 to clk_div4
     - ``u_axi_regs.clr_drop_count$_DFF_PP0_``
     - ``u_leak_avg.drop_count[3]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div4
     - 32.60
     - clock skew
     - cells 3 80.2, wire 1.5, skew +35.0 (launch 149.8, capture 184.8, CRPR 5.6), hold 11.7
   * - func
     - hold FF
     - clk_div4 to clk_div2
     - ``u_leak_avg.drop_count[7]$_DFFE_PP0P_``
     - ``u_axi_regs.drop_count_q[7]$_DFF_P_/D``
     - clk_div4 > clk_div2
     - 33.14
     - clock skew
     - cells 2 49.6, wire 0.3, skew +12.8 (launch 161.1, capture 173.9, CRPR 5.6), hold 1.5
   * - func
     - hold FF
     - clk_div2 to clk_div2
     - ``u_regen.weight_row[3]$_DFFE_PP_``
     - ``u_regen.weight_row[6]$_DFFE_PP_/SI``
     - clk_div2 > clk_div2
     - 15.61
     - logic depth
     - cells 1 28.8, wire 0.2, skew +26.6 (launch 161.1, capture 187.7, CRPR 26.6), hold 5.4
   * - func
     - hold FF
     - clk_div4 to clk_div4
     - ``u_leak_avg.report_power[9]$_DFF_P_``
     - ``u_leak_avg.report_prb[0]$_DFF_P_/SI``
     - clk_div4 > clk_div4
     - 17.94
     - clock skew
     - cells 1 37.9, wire 0.2, skew +24.4 (launch 162.7, capture 187.1, CRPR 16.6), hold 4.3
   * - func
     - hold FF
     - sample inputs
     - ``smp_in_data[0]``
     - ``u_smp_in.sample_data[0]$_DFF_P_/D``
     - clk_core > clk_core
     - 22.99
     - logic depth
     - cells 5 58.7, wire 0.8, port arrival 133.3, capture 157.1, hold 4.6
   * - func
     - hold FF
     - sample outputs
     - ``u_fir_out.smp_out_data[2]$_DFFE_PP_``
     - ``smp_out_data[2]``
     - clk_core > clk_core
     - 44.00
     - clock skew
     - cells 3 51.4, wire 1.3, skew +0.7 (launch 132.5, capture 133.3, CRPR 0.0), hold -0.0
   * - func
     - hold FF
     - slot and phase inputs
     - ``div_sync``
     - ``u_clk_gen.div_sync_q$_DFF_P_/D``
     - clk_core > clk_core
     - 19.20
     - logic depth
     - cells 4 52.5, wire 0.8, port arrival 133.3, capture 156.2, hold 3.2
   * - func
     - hold FF
     - leakage inputs
     - ``leak_prb[2]``
     - ``u_leak_avg.report_prb[2]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 52.28
     - logic depth
     - cells 5 68.3, wire 3.6, port arrival 166.2, capture 187.1, hold 1.9
   * - func
     - hold FF
     - AXI4-Lite inputs
     - ``s_axi_araddr[3]``
     - ``u_axi_regs.address[1]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 44.97
     - logic depth
     - cells 4 60.3, wire 2.7, port arrival 159.7, capture 177.0, hold 4.2
   * - func
     - hold FF
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_wready$_DFFE_PP0P_``
     - ``s_axi_wready``
     - clk_div2 > clk_div2
     - 45.99
     - clock skew
     - cells 3 61.1, wire 1.2, skew +19.9 (launch 151.4, capture 171.2, CRPR 11.6), hold -0.0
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
     - ``st_coef_valid$_DFFE_PP0P_``
     - ``u_axi_regs.coef_valid_q$_DFF_P_/D``
     - clk_core > clk_div2
     - 9.22
     - clock skew
     - cells 3 65.0, wire 0.2, skew +49.4 (launch 131.4, capture 180.7, CRPR 5.6), hold 4.2
   * - shift
     - hold FF
     - scan_clk to scan_clk
     - ``st_coef_valid$_DFFE_PP0P_``
     - ``u_axi_regs.coef_valid_q$_DFF_P_/D``
     - scan_clk > scan_clk
     - 13.03
     - clock skew
     - cells 3 65.0, wire 0.2, skew +44.9 (launch 130.7, capture 175.6, CRPR 4.9), hold 4.2
   * - shift
     - hold FF
     - inputs on scan_clk
     - ``s_axi_araddr[3]``
     - ``u_axi_regs.address[1]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 16.88
     - logic depth
     - cells 4 60.3, wire 2.7, port arrival 138.0, capture 171.9, hold 4.2
   * - shift
     - hold FF
     - outputs on scan_clk
     - ``u_fir_out.smp_out_data[2]$_DFFE_PP_``
     - ``smp_out_data[2]``
     - scan_clk > scan_clk
     - 38.58
     - clock skew
     - cells 3 51.4, wire 1.3, skew +6.1 (launch 131.9, capture 138.0, CRPR 0.0), hold -0.0
   * - shift
     - hold FF
     - all groups
     - ``st_coef_valid$_DFFE_PP0P_``
     - ``u_axi_regs.coef_valid_q$_DFF_P_/D``
     - scan_clk > scan_clk
     - 13.03
     - clock skew
     - cells 3 65.0, wire 0.2, skew +44.9 (launch 130.7, capture 175.6, CRPR 4.9), hold 4.2
