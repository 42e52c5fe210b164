S16: release run of release 1.2
===============================

``make lowpower-signoff`` from a clean clone of commit 05607df with an empty build folder (a link to an empty folder outside the clone). The steps rebuilt release 1.0 to GDS and held it to commit ac48026 and the release run's DEF, rebuilt release 1.1's ECO (final DEF equal to S8's, sha256 34b163fb...), wrote release 1.1's views and its power by group (76.573 mW), then built release 1.2 from synthesis to GDS. Its final DEF equals S15's (sha256 1a288fb3bec7675d...). Every one of the 27 steps passed, the bad inputs of the power split and the abstract comparison among them, and the sign-off with ``signoff/myna_gbf_lowpower.toml`` gave SIGNOFF PASS with 31 checks, the record check against release 1.2's rows of ``runs/signoff.csv`` (18 of 18) and the goal ``power_mw`` at most 50.0 included. The figures equal S15's. The run took about 40 minutes, beside the run S17 on the same machine.

Steps
-----

::

   === base_layout: PASS (101 s)
   === base_check: PASS (2 s)
   === release_1_1_layout: PASS (54 s)
   === release_1_1_views: PASS (29 s)
   === release_1_1_power: PASS (213 s)
   === synthesis: PASS (18 s)
   === layout: PASS (116 s)
   === crossing_list: PASS (3 s)
   === equivalence: PASS (8 s)
   === coef_case: PASS (5 s)
   === unit_compare: PASS (9 s)
   === floorplan_check: PASS (4 s)
   === clock_report: PASS (14 s)
   === vt_mix: PASS (2 s)
   === reset_four_state: PASS (2 s)
   === bench_saturate: PASS (532 s)
   === scan_shift_final: PASS (9 s)
   === spare_report: PASS (4 s)
   === layout_pictures: PASS (17 s)
   === views: PASS (39 s)
   === abstract_check: PASS (12 s)
   === chip_check: PASS (11 s)
   === signoff: PASS (827 s)
   === signoff_verdict: PASS (0 s)
   === power_split: PASS (2 s)
   === checks_bad: PASS (1 s)
   === worst_paths: PASS (367 s)
   27 passed, 0 failed

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  crossings    4 of 4 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 135 s
   PASS  slack        42 of 42 items passed, 142 s
   PASS  corners      11 of 11 items passed, 151 s
   PASS  macros       19 of 19 items passed, 154 s
   PASS  frozen       3 of 3 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  design       14 of 14 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  routing      6 of 6 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  exceptions   3 of 3 items passed, 390 s
   PASS  constrained  19 of 19 items passed, 390 s
   PASS  clocks       16 of 16 items passed, 390 s
   PASS  sdc          23 of 23 items passed, 390 s
   PASS  gatesim      22 of 22 items passed, 426 s
   PASS  drc          3 of 3 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 481 s
   PASS  power        3 of 3 items passed, 509 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 809 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_sample=9.155 bench_latency_cycles=25 bench_regen_cycles=329 synth_cells=32588 die_area_um2=15449 core_area_um2=14371 cell_area_um2=6523.8 wire_length_um=2.2878e+05 power_mw=43.39 period_ns=0.88889 setup_slack_ns=0.021709 hold_slack_ns=0.010859 timed_endpoints=30956 exceptions=11 excepted_endpoints=24 max_delays_ns=0.8889
   SIGNOFF PASS myna_gbf-lowpower: 31 passed; not applicable: antenna, rebuilt, levels

Power by group
--------------

::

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

Bad inputs
----------

::

   power_split_short_row: fails as it must: FAIL: build/faults/lowpower/run/power/instances.tsv:175208: cannot read: u_hist_a.u_ram	fakeregfile_128x64	0.002564606722444296	5.0516551709733903e-5
   abstract_pin_moved: fails as it must: FAIL: pin clk_core differs: {'direction': 'INPUT', 'use': 'SIGNAL', 'shapes': [('M5', 75.816, 0.0, 75.84, 0.084)]} against {'direction': 'INPUT', 'use': 'SIGNAL', 'shapes': [('M5', 75.6, 0.0, 75.624, 0.084)]}
   abstract_size_unparsed: fails as it must: FAIL: build/faults/lowpower/size_unparsed.lef:12: unparsed SIZE: SIZE 152.172 BY 101.52

The clock reports, the spare report and the worst-path table equal S15's, since the layout and the sign-off's parasitics are the same (``runs/s15_lowpower_signoff.rst``).
