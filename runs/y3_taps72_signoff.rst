Y3: release 4.0 signed off with the corrected limits
====================================================

Run Y3 ran from a clean clone of commit f0e4eb7 with an empty build folder: ``SIGNOFF_ARGS=--record make taps72-signoff``. It rebuilt releases 1.0 and 1.1, then release 4.0's synthesis, layout, own checks, hand-off views and the sign-off in both modes, and all 30 steps passed in 2,565 s (the sign-off 843 s, the saturation runs 680 s, the layout 121 s). Three things changed since run Y1:

- The locked limits were copied in again (commit cc461fd). They no longer name an estimate for the fakeram_256x64, which release 4.0 does not hold, so the power and drop checks and the goal ``power_mw`` run, and the three pending rows that Y1 left are gone.
- The layout's functional scenes hold ``scan_en`` and the scan inputs low, as the sign-off's functional mode does (commit 96c7def, below).
- The drop estimate left the steps, and the power estimate stays as a cross-check (commit f0e4eb7).

The RTL, the bench patch and the outline are those of the RTL freeze. The final DEF has sha256 ``d0059fe14ccdd85e89c1...``, the same as a trial of the same patch in a clone that held run Y1's build folder.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 144 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  frozen       1 of 1 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 418 s
    PASS  drc          3 of 3 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  power        3 of 3 items passed, 618 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS myna_gbf-taps72: 30 passed; not applicable: antenna, rebuilt, levels, record

Every applicable check passed, and the goals with them: 9.155 core cycles a sample, latency 28, regeneration 364, ``die_area_um2`` 19,106 against 19,107 and ``power_mw`` 48.41 against 50.0. The figures were written to ``runs/signoff.csv`` as release 4.0's record rows.

- Setup at SS: +34.4 ps, slice 5's multiplier (``operand[9]`` to ``partial_high[26]``, 21 cells, 43.1 ps of skew against it).
- Hold at FF: +9.0 ps in the shift mode, from ``scan_in[0]`` to the head of chain 0 (``g_slice[0].u_slice.acc_i[39]``), limited by logic depth. The functional mode's worst hold is +10.0 ps, a scan input pin in slice 8 limited by skew, since the timer keeps the flops' SI hold checks whatever ``scan_en`` is.
- Power 48.41 mW at TT on the workload, 32.51 mW of it in the SRAMs and 24.50 mW of those the specification's estimates. Static drop 0.878% on VDD and 0.859% on VSS, at slice 7's coefficient SRAM, with VDD fed over its 15 M9 pin shapes and VSS over its 16.
- Mutants 93.3% (control 90.0%) with release 1.2's four survivors; coverage 99.8% of lines and 99.5% of branches.
- DRC: 0 violations on the sign-off's windows, 29,265 markers in rules that stock blocks break too. LVS passed.

Scan enable in the layout's functional mode
-------------------------------------------

Run Y1's layout read the functional constraints with ``scan_en`` free and a 445 ps input budget, so its repair also worked on scan paths under the functional clocks, which neither of the sign-off's modes has. The layout already times the shift mode in scenes of its own and repairs hold in all four scenes, so those paths get their hold repair under ``scan_clk`` anyway. The functional scenes now read the functional constraints with ``scan_en`` and ``scan_in`` held low, and the shift scenes keep ``scan_en`` free, because held high it leaves the clock gates passing no rising edge in the timer and the registers behind them without hold repair in shift (``taps72/flow.patch``, ``scenes.tcl`` and ``settings.tcl``). Views and reports hold ``scan_en`` in both modes, as before.

.. list-table::
   :header-rows: 1

   * -
     - Run Y1 (``scan_en`` free in both)
     - Run Y3 (held low in func)
   * - Repair buffers, placement and later
     - 250.0 um2
     - 181.1 um2
   * - Hold buffers (tree and route stages)
     - 210.8 um2 (2,526 inserted)
     - 218.3 um2 (2,567 inserted)
   * - Placed, routed utilization
     - 56.31%, 58.52%
     - 55.95%, 58.06%
   * - Cells besides the SRAMs, spares
     - 44,436, 732 in 122 groups
     - 43,912, 624 in 104 groups (0.94%)
   * - SLVT share
     - 8.9%
     - 5.4%
   * - Setup at SS, func
     - +36.4 ps
     - +34.4 ps
   * - Hold at FF, func
     - +12.2 ps (SI of a slice 7 tap register)
     - +10.0 ps (SI of a slice 8 accumulator register)
   * - Hold at FF, shift
     - +12.2 ps (the same path)
     - +9.0 ps (``scan_in[0]`` to the head of chain 0)
   * - Setup at SS, shift
     - +4,617.3 ps
     - +4,576.1 ps

The repair saved 69 um2 of setup buffers that Y1 spent on ``scan_en`` paths to the clock gates' test enables and the scan muxes, and the SLVT share fell by 3.5 points. Hold buffers did not fall: the hold that the scan paths need is set by the skew between neighbours, which is the same under ``scan_clk`` as under ``clk_core``, so the shift scenes ask for the same buffers. The scan input ``scan_in[0]`` now gets its hold repair only against ``scan_clk``'s own budget, and is the least margin of the layout. Both modes pass, so the change stays.

Layout
------

Growth by stage (``make taps72-area``, points of the 17,905.8 um2 core, cells at scan-flop area with the SRAMs, taps and end caps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, taps and SRAMs
     - Growth
   * - Floorplan (the floorplan check holds the start at 53.93% without taps)
     - 9,740.8 um2, 54.40%
     -
   * - Placement (repair buffers 189.3, spares 66.7)
     - 10,017.7 um2, 55.95%
     - +276.9 um2
   * - Clock tree (tree buffers 100.4, clock gates sized, port buffers 18.9, hold buffers 110.2)
     - 10,287.5 um2, 57.45%
     - +269.8 um2
   * - Routed (hold buffers 218.3 in all)
     - 10,395.7 um2, 58.06%
     - +108.2 um2

- Global route in the route stage: 7,940 tracks over at first, 51 after the maze route, 3 after the first extra iteration and none after the second. Tightest area 97%, at (38.8, 54.7) um beside slice 2's coefficient SRAM.
- Detailed routing: 3,474 violations after the first pass, 0 at the end. The ECO stage had nothing to mend (0 rounds).
- Routed wire 265,192 um, 433,533 vias, no signal on M8 or M9.
- 43,912 cells besides the 14 SRAMs, 127 clock gates, 624 spare cells in 104 groups, none used.
- Vt mix: 22.3% LVT, 72.3% RVT, 5.4% SLVT (at most 25%).

Clocks
------

The project's clock report (``make taps72-clock-report``) on the final layout, all 16 SRAM clock pins among the sinks:

.. list-table::
   :header-rows: 1

   * - func
     - SS
     - FF
   * - clk_core sinks (skew)
     - 236.7 to 254.9 ps (18.2)
     - 141.2 to 157.6 ps (16.4)
   * - clk_div2 sinks (skew)
     - 264.8 to 276.7 ps (11.9)
     - 166.6 to 176.5 ps (9.9)
   * - clk_div4 sinks (skew)
     - 255.3 to 260.4 ps (5.0)
     - 163.1 to 167.5 ps (4.4)
   * - clk_div2 and clk_div4 to clk_core, worst
     - 40.0 and 23.7 ps
     - 35.3 and 26.3 ps

The latest core sink is ``u_hist_a``'s write clock at 254.9 ps and the latest divided sink the shape SRAM's clock at 276.7 ps, against 350 and 420 ps. In the shift mode the same trees give 18.2 ps of skew within clk_core at SS and at most 36.2 ps to the divided sinks.

Power
-----

Power by group (``make power-split-4.0``) on the sign-off's per-instance table:

.. list-table::
   :header-rows: 1

   * - Group
     - Run Y1, mW
     - Run Y3, mW
   * - Coefficient SRAMs (Liberty)
     - 1.27
     - 1.27
   * - History SRAMs
     - 6.16
     - 6.17
   * - Averager and shape SRAMs
     - 0.58
     - 0.58
   * - The specification's SRAM estimates
     - 24.50
     - 24.50
   * - Flops
     - 6.66
     - 6.56
   * - Clock buffers and muxes
     - 3.43
     - 3.44
   * - Clock gates
     - 0.34
     - 0.34
   * - Other logic
     - 5.55
     - 5.55
   * - Total
     - 48.48 (the project's estimate; the sign-off's in run Y2)
     - 48.41 (the sign-off's)

The history SRAMs' read clocks toggle 1.842 times a core cycle, so they run in 92% of core cycles, as in Y1. The power estimate (``make taps72-power-estimate``) gives 48.41 mW, the sign-off's total, and stays in the steps as a cross-check with its bad input. The margin to the goal is 1.59 mW, 3.2%.

Hand-off
--------

- ``make taps72-views`` wrote the abstract, netlist, SPEF, GDS, both SDC files and the SS, FF and TT timing models, each model in a session of its own.
- ``make taps72-abstract-check``: the abstract has the die 169.29 x 112.86 um and the 232 pins of ``taps72/pins.tcl``.
- ``make taps72-pin-table``: the committed pin table equals the layout's pins, and ``make taps72-pin-doc-check`` found the pin document up to date.
- ``make taps72-chip-check``: the small top passed at SS and FF, 26 paths each, with the chip flops at the middle of the block's divided trees.
- ``make taps72-scan-shift``: all eight chains flushed on the routed netlist with no error.

Worst paths
-----------

``make taps72-worst-paths`` on the final DEF with the sign-off's parasitics, one session for each corner and mode (generated by ``scripts/worst_paths_table.py`` in this run; the column notes are in the generated file):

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
     - ``g_slice[5].u_slice.operand[9]$_DFF_P_``
     - ``g_slice[5].u_slice.partial_high[26]$_DFF_P_/D``
     - clk_core > clk_core
     - 34.39
     - logic depth
     - cells 21 784.1, wire 5.8, skew -43.1 (launch 245.1, capture 201.9, CRPR 35.1), setup 31.6
   * - func
     - setup SS
     - clk_core to clk_div2
     - ``u_coef_bank.wr_full$_DFFE_PP0P_``
     - ``u_regen.groups_reserved[1]$_DFFE_PP0P_/D``
     - clk_core > clk_div2
     - 273.38
     - logic depth
     - cells 10 521.7, wire 2.9, skew -25.1 (launch 251.5, capture 226.4, CRPR 6.6), setup 27.4
   * - func
     - setup SS
     - clk_div2 to clk_core
     - ``u_regen.wr_valid$_DFF_PP0_``
     - ``u_coef_bank.active_bank$_DFFE_PP0P_/D``
     - clk_div2 > clk_core
     - 207.34
     - logic depth
     - cells 13 537.0, wire 21.9, skew -57.5 (launch 265.3, capture 207.8, CRPR 6.6), setup 26.8
   * - func
     - setup SS
     - clk_core to clk_div4
     - ``u_coef_bank.period_pending$_DFFE_PP0P_``
     - ``u_leak_avg.peak_upper[25]$_DFFE_PP_/D``
     - clk_core > clk_div4
     - 360.44
     - logic depth
     - cells 6 358.7, wire 22.2, skew -30.8 (launch 249.7, capture 218.9, CRPR 6.6), setup 38.4
   * - func
     - setup SS
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.period_pending$_DFFE_PP0P_/D``
     - clk_div4 > clk_core
     - 446.57
     - logic depth
     - cells 5 285.6, wire 0.8, skew -50.4 (launch 257.9, capture 207.4, CRPR 6.6), setup 27.2
   * - func
     - setup SS
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_regen_enable$_DFFE_PP1P_``
     - ``u_leak_avg.peak_upper[25]$_DFFE_PP_/D``
     - clk_div2 > clk_div4
     - 1155.98
     - logic depth
     - cells 7 423.3, wire 27.5, skew -54.2 (launch 273.1, capture 218.9, CRPR 6.6), setup 38.4
   * - func
     - setup SS
     - clk_div4 to clk_div2
     - ``u_leak_avg.peak_lower[1]$_DFFE_PP_``
     - ``u_regen.level[0]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div2
     - 292.34
     - logic depth
     - cells 25 1347.7, wire 8.3, skew -25.1 (launch 257.0, capture 231.9, CRPR 6.6), setup 25.9
   * - func
     - setup SS
     - clk_div2 to clk_div2
     - ``u_regen.u_shape_ram.u_ram``
     - ``u_regen.product[3][27]$_DFFE_PP_/D``
     - clk_div2 > clk_div2
     - 120.83
     - logic depth
     - cells 33 1305.5, wire 6.1, SRAM 239.8, skew -49.0 (launch 276.8, capture 227.8, CRPR 24.7), setup 36.1
   * - func
     - setup SS
     - clk_div4 to clk_div4
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.run_peak_upper[25]$_DFFE_PP0P_/D``
     - clk_div4 > clk_div4
     - 570.00
     - logic depth
     - cells 68 2618.6, wire 18.3, SRAM 239.8, skew -41.7 (launch 260.7, capture 219.0, CRPR 24.3), setup 6.5
   * - func
     - setup SS
     - sample inputs
     - ``smp_in_data[13]``
     - ``u_smp_in.sample_data[13]$_DFF_P_/D``
     - clk_core > clk_core
     - 78.63
     - logic depth
     - cells 5 142.8, wire 1.7, port arrival 825.8, capture 206.9, setup 21.9
   * - func
     - setup SS
     - sample outputs
     - ``u_fir_out.smp_out_valid$_DFF_PP0_``
     - ``smp_out_valid``
     - clk_core > clk_core
     - 117.41
     - logic depth
     - cells 3 161.9, wire 1.6, skew -2.9 (launch 248.8, capture 245.8, CRPR 0.0), setup 580.0
   * - func
     - setup SS
     - slot and phase inputs
     - ``slot_dl``
     - ``u_coef_bank.slot_dl_q$_DFF_PP0_/D``
     - clk_core > clk_core
     - 219.18
     - logic depth
     - cells 5 157.2, wire 1.4, port arrival 690.8, capture 207.6, setup 2.9
   * - func
     - setup SS
     - leakage inputs
     - ``leak_valid``
     - ``u_leak_avg.report_valid$_DFF_PP0_/D``
     - clk_div4 > clk_div4
     - 1610.06
     - logic depth
     - cells 7 234.4, wire 2.3, port arrival 1857.5, capture 220.1, setup 3.8
   * - func
     - setup SS
     - AXI4-Lite inputs
     - ``s_axi_awvalid``
     - ``u_axi_regs.state[0]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div2
     - 583.72
     - logic depth
     - cells 12 386.9, wire 4.2, port arrival 980.5, capture 231.8, setup 26.6
   * - func
     - setup SS
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_awready$_DFFE_PP0P_``
     - ``s_axi_awready``
     - clk_div2 > clk_div2
     - 850.52
     - logic depth
     - cells 3 173.0, wire 1.7, skew -15.0 (launch 268.2, capture 253.2, CRPR 17.3), setup 710.0
   * - func
     - setup SS
     - rst_core_n
     - ``rst_core_n``
     - ``u_rst_div4.u_sync_arst.stage2$_DFF_PP0_/RESETN``
     - - > clk_div4
     - 786.37
     - logic depth
     - cells 3 119.1, wire 12.3, port arrival 0.0, setup -28.9
   * - func
     - setup SS
     - rst_div2_n
     - ``rst_div2_n``
     - ``u_rst_div2.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div2 > clk_div2
     - 550.23
     - logic depth
     - cells 7 220.3, wire 6.2, port arrival 108.6, setup 3.6
   * - func
     - setup SS
     - rst_div4_n
     - ``rst_div4_n``
     - ``u_rst_div4.g_lone.u_sync_srst.stage1$_DFF_PP0_/D``
     - clk_div4 > clk_div4
     - 547.34
     - logic depth
     - cells 7 223.1, wire 2.8, port arrival 109.6, setup 6.0
   * - func
     - setup SS
     - all groups
     - ``g_slice[5].u_slice.operand[9]$_DFF_P_``
     - ``g_slice[5].u_slice.partial_high[26]$_DFF_P_/D``
     - clk_core > clk_core
     - 34.39
     - logic depth
     - cells 21 784.1, wire 5.8, skew -43.1 (launch 245.1, capture 201.9, CRPR 35.1), setup 31.6
   * - shift
     - setup SS
     - scan_clk to scan_clk
     - ``u_leak_avg.u_ram_upper.u_ram``
     - ``u_leak_avg.peak_upper[25]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 7021.64
     - logic depth
     - cells 67 2591.3, wire 18.4, SRAM 239.8, skew -41.4 (launch 256.2, capture 214.9, CRPR 23.9), setup 26.4
   * - shift
     - setup SS
     - inputs on scan_clk
     - ``s_axi_awaddr[3]``
     - ``u_axi_regs.address[1]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 4576.07
     - logic depth
     - cells 7 289.8, wire 3.7, port arrival 5249.6, capture 225.3, setup 21.3
   * - shift
     - setup SS
     - outputs on scan_clk
     - ``u_axi_regs.shape_rdata1[6]$_DFFE_PP0P_``
     - ``scan_out[6]``
     - scan_clk > scan_clk
     - 4622.33
     - logic depth
     - cells 4 271.6, wire 5.2, skew -15.9 (launch 265.5, capture 249.6, CRPR 0.0), setup 5000.0
   * - shift
     - setup SS
     - all groups
     - ``s_axi_awaddr[3]``
     - ``u_axi_regs.address[1]$_DFFE_PP_/D``
     - scan_clk > scan_clk
     - 4576.07
     - logic depth
     - cells 7 289.8, wire 3.7, port arrival 5249.6, capture 225.3, setup 21.3
   * - func
     - hold FF
     - clk_core to clk_core
     - ``g_slice[8].u_slice.cascade_out_q[23]$_DFF_P_``
     - ``g_slice[8].u_slice.acc_i[23]$_DFFE_PP_/SI``
     - clk_core > clk_core
     - 10.03
     - clock skew
     - cells 1 41.2, wire 0.1, skew +26.8 (launch 122.1, capture 149.0, CRPR 10.0), hold 6.5
   * - func
     - hold FF
     - clk_core to clk_div2
     - ``st_active_bank$_DFFE_PP0P_``
     - ``u_axi_regs.active_bank_q$_DFF_P_/D``
     - clk_core > clk_div2
     - 17.04
     - clock skew
     - cells 3 63.1, wire 0.1, skew +37.4 (launch 130.8, capture 168.2, CRPR 3.9), hold 4.7
   * - func
     - hold FF
     - clk_div2 to clk_core
     - ``u_axi_regs.clr_phase_error$_DFF_PP0_``
     - ``u_clk_gen.phase_error$_DFFE_PP0P_/D``
     - clk_div2 > clk_core
     - 37.83
     - logic depth
     - cells 3 65.9, wire 0.1, skew +11.8 (launch 144.0, capture 155.8, CRPR 3.9), hold 12.2
   * - func
     - hold FF
     - clk_core to clk_div4
     - ``u_coef_bank.slot_toggle$_DFFE_PP0P_``
     - ``u_leak_avg.slot_seen$_DFF_PP0_/D``
     - clk_core > clk_div4
     - 29.37
     - clock skew
     - cells 4 78.6, wire 0.8, skew +33.9 (launch 131.2, capture 165.1, CRPR 3.9), hold 12.0
   * - func
     - hold FF
     - clk_div4 to clk_core
     - ``u_leak_avg.trigger_toggle$_DFFE_PP0P_``
     - ``u_coef_bank.trigger_seen$_DFF_PP0_/D``
     - clk_div4 > clk_core
     - 45.44
     - logic depth
     - cells 3 73.1, wire 0.4, skew +11.8 (launch 143.8, capture 155.6, CRPR 3.9), hold 12.2
   * - func
     - hold FF
     - clk_div2 to clk_div4
     - ``u_axi_regs.cfg_alpha[3]$_DFFE_PP0P_``
     - ``u_leak_avg.alpha[3]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div4
     - 42.61
     - clock skew
     - cells 4 75.9, wire 0.2, skew +17.1 (launch 148.3, capture 165.4, CRPR 3.9), hold 12.3
   * - func
     - hold FF
     - clk_div4 to clk_div2
     - ``u_leak_avg.drop_count[3]$_DFFE_PP0P_``
     - ``u_axi_regs.drop_count_q[3]$_DFF_P_/D``
     - clk_div4 > clk_div2
     - 27.85
     - clock skew
     - cells 3 70.0, wire 0.3, skew +31.9 (launch 142.2, capture 174.1, CRPR 3.9), hold 6.5
   * - func
     - hold FF
     - clk_div2 to clk_div2
     - ``u_axi_regs.wdata[26]$_DFFE_PP_``
     - ``u_regen.weight_row[82]$_DFFE_PP_/SI``
     - clk_div2 > clk_div2
     - 12.80
     - clock skew
     - cells 1 36.5, wire 0.1, skew +24.2 (launch 148.3, capture 172.6, CRPR 14.6), hold 6.2
   * - func
     - hold FF
     - clk_div4 to clk_div4
     - ``u_leak_avg.peak_upper[4]$_DFFE_PP_``
     - ``u_leak_avg.peak_upper[8]$_DFFE_PP_/SI``
     - clk_div4 > clk_div4
     - 16.65
     - clock skew
     - cells 1 35.4, wire 0.1, skew +23.8 (launch 142.2, capture 166.0, CRPR 18.4), hold 5.4
   * - func
     - hold FF
     - sample inputs
     - ``smp_in_valid``
     - ``u_smp_in.sample_valid$_DFF_PP0_/D``
     - clk_core > clk_core
     - 19.35
     - logic depth
     - cells 5 64.9, wire 0.9, port arrival 127.8, capture 153.5, hold 12.7
   * - func
     - hold FF
     - sample outputs
     - ``u_fir_out.smp_out_data[13]$_DFFE_PP_``
     - ``smp_out_data[13]``
     - clk_core > clk_core
     - 51.85
     - logic depth
     - cells 3 55.4, wire 1.2, skew -3.2 (launch 131.0, capture 127.8, CRPR 0.0), hold -0.0
   * - func
     - hold FF
     - slot and phase inputs
     - ``div_sync``
     - ``u_clk_gen.div_sync_q$_DFF_P_/D``
     - clk_core > clk_core
     - 13.94
     - logic depth
     - cells 4 46.6, wire 0.8, port arrival 127.8, capture 150.6, hold 2.6
   * - func
     - hold FF
     - leakage inputs
     - ``leak_power[16]``
     - ``u_leak_avg.report_power[16]$_DFF_P_/D``
     - clk_div4 > clk_div4
     - 51.49
     - logic depth
     - cells 5 74.0, wire 1.4, port arrival 142.2, capture 165.1, hold 3.1
   * - func
     - hold FF
     - AXI4-Lite inputs
     - ``s_axi_wvalid``
     - ``u_axi_regs.state[2]$_DFFE_PP0P_/D``
     - clk_div2 > clk_div2
     - 62.88
     - logic depth
     - cells 8 100.6, wire 2.5, port arrival 147.2, capture 176.5, hold 12.9
   * - func
     - hold FF
     - AXI4-Lite outputs
     - ``u_axi_regs.s_axi_rdata[11]$_DFFE_PP0P_``
     - ``s_axi_rdata[11]``
     - clk_div2 > clk_div2
     - 57.91
     - logic depth
     - cells 3 60.2, wire 1.3, skew +5.5 (launch 151.6, capture 157.2, CRPR 10.0), hold -0.0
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
     - ``g_slice[8].u_slice.cascade_out_q[23]$_DFF_P_``
     - ``g_slice[8].u_slice.acc_i[23]$_DFFE_PP_/SI``
     - clk_core > clk_core
     - 10.03
     - clock skew
     - cells 1 41.2, wire 0.1, skew +26.8 (launch 122.1, capture 149.0, CRPR 10.0), hold 6.5
   * - shift
     - hold FF
     - scan_clk to scan_clk
     - ``g_slice[8].u_slice.cascade_out_q[23]$_DFF_P_``
     - ``g_slice[8].u_slice.acc_i[23]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 10.03
     - clock skew
     - cells 1 41.2, wire 0.1, skew +26.1 (launch 121.2, capture 147.4, CRPR 9.3), hold 6.5
   * - shift
     - hold FF
     - inputs on scan_clk
     - ``scan_in[0]``
     - ``g_slice[0].u_slice.acc_i[39]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 8.98
     - logic depth
     - cells 3 42.8, wire 3.6, port arrival 128.2, capture 148.0, hold 9.7
   * - shift
     - hold FF
     - outputs on scan_clk
     - ``u_fir_out.smp_out_data[13]$_DFFE_PP_``
     - ``smp_out_data[13]``
     - scan_clk > scan_clk
     - 50.51
     - logic depth
     - cells 3 55.4, wire 1.2, skew -1.8 (launch 130.1, capture 128.2, CRPR 0.0), hold -0.0
   * - shift
     - hold FF
     - all groups
     - ``scan_in[0]``
     - ``g_slice[0].u_slice.acc_i[39]$_DFFE_PP_/SI``
     - scan_clk > scan_clk
     - 8.98
     - logic depth
     - cells 3 42.8, wire 3.6, port arrival 128.2, capture 148.0, hold 9.7

Not checked
-----------

- The drop estimate is no longer a step. Run after the fix of run K11 (commit aef15dd) on this layout and this run's power table, as a cross-check, it gives 0.866% on VDD and 0.858% on VSS at the same SRAM, against the sign-off's 0.878% and 0.859%.
- The SRAMs' timing and power rest on typical-only views and the specification's estimates, as in every release.

Retired (2026-12-25): the power and drop estimates named here are retired, with their make rules, bad inputs and steps, because the sign-off's own power and drop checks run on release 4.0 and the project keeps no copy of a check that the sign-off makes (run Y5).
