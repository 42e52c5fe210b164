S18: sign-off of release 2.2
============================

``make grade22-signoff SIGNOFF_ARGS=--record`` at commit 1db5797 with the documents of this record uncommitted, in the build folder of attempts A1 to A3. The steps rebuilt release 1.0 and held it to commit ac48026 and the release run's DEF, rebuilt release 1.1's ECO and views, rebuilt speed grade 2.0 and held it to commit 4a9f088 and its release run's DEF, made release 2.1's layout and ran a power check of its own sign-off configuration on it for the before column (run A0), then took release 2.2 through synthesis and layout (attempt A3's, final DEF sha256 256acb72...) and ran its checks. The sign-off with ``signoff/myna_gbf_grade22.toml`` gave SIGNOFF PASS with 30 applicable checks; the record check wrote release 2.2's rows of ``runs/signoff.csv`` and was not compared. Both goals passed: ``period_clk_core_ns`` 0.8138 and ``power_mw`` 46.993. The frozen pins, pin order and outline against release 1.1's final DEF passed.

One step failed: the floorplan check stopped on a non-numeric ``expected_start_utilization``. Commit 1db5797 had written the layout patch from a working copy whose settings still held a stand-in word for that figure, in place of the 0.628 of commit 556a369. The layout stages do not read the figure, and only the check does. The setting was put back to 0.628 (commit 4508c7b), the layout was rebuilt from the floorplan with it, and the final DEF came out equal to this run's, byte for byte. ``make grade22-check-floorplan`` then passed: starting utilization 62.79%, placed 65.36%, every coefficient SRAM with its logic east of it (at most 12 cells west), eight chains. CI's first run on 1db5797 failed the same step the same way.

No ECO repair was needed: the flow's ECO stage found nothing to mend. The sign-off slacks are +6.16 ps setup at SS (``smp_in_data[20]`` into ``sample_data[20]``) and +10.15 ps hold at FF (a scan path into a cascade register, behind its own gate).

Steps
-----

::

   === base_layout: PASS (8 s)
   === base_check: PASS (3 s)
   === release_1_1_layout: PASS (6 s)
   === release_1_1_views: PASS (18 s)
   === grade_layout: PASS (152 s)
   === grade_base_check: PASS (11 s)
   === release_2_1_power: PASS (284 s)
   === synthesis: PASS (1 s)
   === layout: PASS (11 s)
   === crossing_list: PASS (4 s)
   === equivalence: PASS (16 s)
   === cases: PASS (7 s)
   === unit_compare: PASS (24 s)
   === unit_compare_bad: PASS (57 s)
   === floorplan_check: FAIL (4 s), last lines of build/grade22_steps/floorplan_check.log:
   === clock_report: PASS (16 s)
   === vt_mix: PASS (4 s)
   === reset_four_state: PASS (1 s)
   === bench_saturate: PASS (498 s)
   === scan_shift_final: PASS (7 s)
   === spare_report: PASS (3 s)
   === layout_pictures: PASS (16 s)
   === views: PASS (37 s)
   === abstract_check: PASS (12 s)
   === chip_check: PASS (10 s)
   === signoff: PASS (743 s)
   === signoff_verdict: PASS (0 s)
   === power_split: PASS (2 s)
   === worst_paths: PASS (436 s)
   28 passed, 1 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  bench        15 of 15 items passed, 114 s
   PASS  crossings    4 of 4 items passed, 135 s
   PASS  macros       19 of 19 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  frozen       3 of 3 items passed, 178 s
   PASS  corners      11 of 11 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  design       14 of 14 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  routing      6 of 6 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 417 s
   PASS  constrained  19 of 19 items passed, 417 s
   PASS  clocks       16 of 16 items passed, 418 s
   PASS  sdc          23 of 23 items passed, 418 s
   PASS  gatesim      22 of 22 items passed, 452 s
   PASS  drc          3 of 3 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  power        3 of 3 items passed, 534 s
   PASS  ir           2 of 2 items passed, 589 s
   PASS  rtl          7 of 7 items passed, 722 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=9.155 bench_latency_cycles=26 bench_regen_cycles=329 synth_cells=37560 die_area_um2=15449 core_area_um2=14371 cell_area_um2=7226.1 wire_length_um=2.5748e+05 power_mw=46.993 period_ns=0.8138 setup_slack_ns=0.006156 hold_slack_ns=0.010149 timed_endpoints=34235 exceptions=11 excepted_endpoints=24 max_delays_ns=0.8138
   SIGNOFF PASS myna_gbf-grade22: 30 passed; not applicable: antenna, rebuilt, levels, record

Mutants: 93.3% caught over all modules and 90% in control logic, with four survivors (Testbench, section Surviving mutants of release 2.2). Coverage: lines 99.8%, branches 99.5%. Static drop 0.87% (6.1 mV, at slice 2's coefficient SRAM; release 2.1: 2.52%). The frozen check counts what a new layout changes against release 1.1 and judges only the kept items: 18,770 cells added, 9,925 removed, 21,722 resized, 27,225 moved, 49,691 nets rerouted.

Power by group
--------------

``make power-split-2.1`` and ``make power-split-2.2``, from the per-instance power of release 2.1's power run and of this sign-off:

Release 2.1::

   group                                  count        mW   share
   coefficient SRAMs                          8    26.010   30.9%
   history SRAMs                              2    13.567   16.1%
   averager SRAMs                             2     1.911    2.3%
   shape SRAM                                 1     1.782    2.1%
   the specification's SRAM estimates        13    22.000   26.2%
   flops                                   7191     9.344   11.1%
   clock buffers and muxes                  370     4.140    4.9%
   clock gates                               11     0.130    0.2%
   other logic                            35260     5.163    6.1%
   fill and tap cells                    138390     0.000    0.0%
   sum of the groups                               84.045  100.0%
   sign-off total (power_mw)                       84.045  100.0%
   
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

Release 2.2::

   group                                  count        mW   share
   coefficient SRAMs                          8     1.135    2.4%
   history SRAMs                              2     6.049   12.9%
   averager SRAMs                             2     0.364    0.8%
   shape SRAM                                 1     0.213    0.5%
   the specification's SRAM estimates        13    22.000   46.8%
   flops                                   8743     8.063   17.2%
   clock buffers and muxes                  362     3.516    7.5%
   clock gates                              114     0.410    0.9%
   other logic                            36777     5.244   11.2%
   fill and tap cells                    108060     0.000    0.0%
   sum of the groups                               46.993  100.0%
   sign-off total (power_mw)                       46.993  100.0%
   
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
   clk_core     6929     265.6     283.6     18.0     80.0
   clk_div2     1552     263.2     282.0     18.7     80.0
   clk_div4      275     260.5     279.0     18.5     80.0
   clk_core first sink g_slice\[7\].u_slice.partial_low\[14\]$_DFF_P_/CLK, last sink u_hist_b.u_ram/rclk
   clk_div2 first sink u_axi_regs.skip_count_q\[1\]$_DFF_P_/CLK, last sink u_regen.u_shape_ram.u_ram/clk
   clk_div4 first sink u_leak_avg.slot_seen$_DFF_PP0_/CLK, last sink u_leak_avg.u_ram_upper.u_ram/clk
   clk_core   12 SRAM clock pins among the sinks, 275.0 to 283.6 ps
   clk_div2   1 SRAM clock pins among the sinks, 282.0 to 282.0 ps
   clk_div4   2 SRAM clock pins among the sinks, 278.8 to 279.0 ps
   clk_div2   worst skew to clk_core 20.4 ps (limit 80.0), middle -2.0 ps from clk_core
   clk_div4   worst skew to clk_core 23.1 ps (limit 80.0), middle -4.9 ps from clk_core
   clk_core   insertion 283.6 ps (limit 350.0)
   clk_div2   insertion 282.0 ps (limit 420.0)
   clk_div4   insertion 279.0 ps (limit 420.0)
   clock tree report: passed

::

   clock tree report: corner slow, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6929     265.3     283.3     18.0     80.0
   clk_div2     1552     257.1     275.9     18.7     80.0
   clk_div4      275     255.5     274.0     18.5     80.0
   clk_core first sink g_slice\[7\].u_slice.partial_low\[14\]$_DFF_P_/CLK, last sink u_hist_b.u_ram/rclk
   clk_div2 first sink u_axi_regs.skip_count_q\[1\]$_DFF_P_/CLK, last sink u_regen.u_shape_ram.u_ram/clk
   clk_div4 first sink u_leak_avg.slot_seen$_DFF_PP0_/CLK, last sink u_leak_avg.u_ram_upper.u_ram/clk
   clk_core   12 SRAM clock pins among the sinks, 274.7 to 283.3 ps
   clk_div2   1 SRAM clock pins among the sinks, 275.9 to 275.9 ps
   clk_div4   2 SRAM clock pins among the sinks, 273.8 to 274.0 ps
   clk_div2   worst skew to clk_core 26.1 ps (limit 80.0), middle -7.8 ps from clk_core
   clk_div4   worst skew to clk_core 27.7 ps (limit 80.0), middle -9.5 ps from clk_core
   clk_core   insertion from scan_clk 283.3 ps (not judged)
   clk_div2   insertion from scan_clk 275.9 ps (not judged)
   clk_div4   insertion from scan_clk 274.0 ps (not judged)
   clock tree report: passed

::

   clock tree report: corner fast, mode func, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6929     150.2     164.5     14.3     80.0
   clk_div2     1552     160.1     176.2     16.1     80.0
   clk_div4      275     162.3     174.5     12.2     80.0
   clk_core first sink spare_085_dffhqn/CLK, last sink g_slice\[4\].u_slice.load_tap\[2\]$_DFF_PP0_/CLK
   clk_div2 first sink u_axi_regs.skip_count_q\[1\]$_DFF_P_/CLK, last sink u_axi_regs.weight\[10\]\[5\]$_DFFE_PP0P_/CLK
   clk_div4 first sink u_leak_avg.report_power\[4\]$_DFF_P_/CLK, last sink u_leak_avg.s1_power\[15\]$_DFF_P_/CLK
   clk_core   12 SRAM clock pins among the sinks, 156.8 to 161.5 ps
   clk_div2   1 SRAM clock pins among the sinks, 175.9 to 175.9 ps
   clk_div4   2 SRAM clock pins among the sinks, 174.1 to 174.1 ps
   clk_div2   worst skew to clk_core 26.0 ps (limit 80.0), middle +10.8 ps from clk_core
   clk_div4   worst skew to clk_core 24.3 ps (limit 80.0), middle +11.1 ps from clk_core
   clk_core   insertion 164.5 ps (limit 350.0)
   clk_div2   insertion 176.2 ps (limit 420.0)
   clk_div4   insertion 174.5 ps (limit 420.0)
   clock tree report: passed

::

   clock tree report: corner fast, mode shift, 6_final.odb
   tree        sinks  first ps   last ps  skew ps    limit
   clk_core     6929     149.4     163.7     14.3     80.0
   clk_div2     1552     155.6     171.7     16.1     80.0
   clk_div4      275     158.2     170.4     12.2     80.0
   clk_core first sink spare_085_dffhqn/CLK, last sink g_slice\[4\].u_slice.load_tap\[2\]$_DFF_PP0_/CLK
   clk_div2 first sink u_axi_regs.skip_count_q\[1\]$_DFF_P_/CLK, last sink u_axi_regs.weight\[10\]\[5\]$_DFFE_PP0P_/CLK
   clk_div4 first sink u_leak_avg.report_power\[4\]$_DFF_P_/CLK, last sink u_leak_avg.s1_power\[15\]$_DFF_P_/CLK
   clk_core   12 SRAM clock pins among the sinks, 156.1 to 160.8 ps
   clk_div2   1 SRAM clock pins among the sinks, 171.3 to 171.3 ps
   clk_div4   2 SRAM clock pins among the sinks, 169.9 to 170.0 ps
   clk_div2   worst skew to clk_core 22.3 ps (limit 80.0), middle +7.0 ps from clk_core
   clk_div4   worst skew to clk_core 21.0 ps (limit 80.0), middle +7.7 ps from clk_core
   clk_core   insertion from scan_clk 163.7 ps (not judged)
   clk_div2   insertion from scan_clk 171.7 ps (not judged)
   clk_div4   insertion from scan_clk 170.4 ps (not judged)
   clock tree report: passed

Spare cells
-----------

::

   Spare cells of 6_final.odb
   kind                      count   used   largest um
   INVx2_ASAP7_75t_R           106      0         28.6
   BUFx2_ASAP7_75t_R           106      0         27.8
   DFFHQNx1_ASAP7_75t_R        106      0         26.9
   TIELOx1_ASAP7_75t_R         106      0         28.4
   636 spare cells, 68.0 um2, 0.94% of 7226.1 um2 of standard cells
   0 spares used
   groups left whole: 106 of 106
   spare report: passed

Worst paths
-----------

The table of ``make grade22-worst-paths`` on this sign-off's parasitics (``build/grade22/pnr/reports/worst_paths.rst``) gives, at SS in the functional mode, +30.6 ps inside clk_core (``operand[8]`` into the first multiplier stage of slice 6, 19 cells, 711.7 ps) and +6.16 ps on the sample inputs, and at FF +10.15 ps on a scan path from ``product[34]`` into ``cascade_out_i[29]`` of slice 3, whose gate gives it 29.4 ps of clock skew, and +14.45 ps on the sample inputs. The slack by register family and the sample-input window are in the specification, section Release 2.2.
