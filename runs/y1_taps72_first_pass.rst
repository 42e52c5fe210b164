Y1: release 4.0's first full pass
=================================

The first full pass of release 4.0 ran from a clean clone of commit 885c9e7 with an empty build folder: ``SIGNOFF_ARGS=--record make taps72-signoff``, which rebuilt releases 1.0 and 1.1, then synthesis, layout, every own check, the sign-off in both modes and the estimates after it. The outline was the frozen one (3,055 sites by 402 rows), the RTL the one of run W4 (commit fae030e), the bench patch that of commit 6e4e33a and the layout patch that of run C4's final tree. It is the layout of the RTL freeze. The drop estimate and the power split with the limits' estimates were run in the same clone afterwards, at commit 0a4999f, on the same layout and sign-off run.

Layout
------

The whole layout took 4 minutes at four threads. Placement repair, the tree and hold repair grew the cells as below (``make taps72-area``, points of the 17,905.8 um2 core):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, taps and SRAMs
     - Growth
   * - Floorplan (scan flops at their area, with 85.7 um2 of taps and end caps)
     - 9,740.8 um2, 54.40% with taps
     -
   * - Placement (repair buffers 228.8, spares 78.3)
     - 10,082.9 um2, 56.31%
     - +342.1 um2
   * - Clock tree (tree buffers 98.2, SRAM gates sized, port buffers 19.4, hold buffers 109.2)
     - 10,340.9 um2, 57.75%
     - +258.0 um2
   * - Routed (hold buffers 210.8 in all)
     - 10,478.0 um2, 58.52%
     - +137.1 um2

The floorplan check holds the start at 53.93%, without the taps (specification, section Release 4.0), and passed with a least column pitch of 9.126 um and 8.11 um between the upper averager SRAM and the shape SRAM.

- Global route in the route stage: 7,451 tracks over at first, 65 after the maze route, and after three extra iterations one track over the adjusted capacity of one gcell edge that still had free tracks (GRT-9010), as in release 3.0. Tightest area 98%, at (38.8, 55.9) um beside slice 2's coefficient SRAM.
- Detailed routing: 3,420 violations after the first pass, 0 at the end. The ECO stage had nothing to mend (0 rounds).
- Routed wire 267,290 um (release 3.0: 224,728 um), 437,711 vias, no signal on M8 or M9.
- 44,436 cells besides the 14 SRAMs (732 spare cells in 122 groups, 1.09% of the cell area, 127 clock gates), 2,939 taps and end caps.

Clocks
------

The project's clock report (``make taps72-clock-report``) on the final layout, from the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - SS, func (FF in brackets)
     - Trial tree (run C4)
     - First pass
   * - clk_core sinks
     - 239.3 to 254.5 ps
     - 237.1 to 250.6 ps (145.1 to 153.7)
   * - clk_div2 sinks
     - 265.1 to 277.0 ps
     - 264.9 to 275.0 ps (168.2 to 176.9)
   * - clk_div4 sinks
     - 229.6 to 240.1 ps
     - 228.1 to 239.2 ps (143.3 to 150.3)
   * - Skew within clk_core
     - 15.2 ps
     - 13.6 ps (8.6)
   * - clk_div2 and clk_div4 to clk_core
     - 37.6 and 24.9 ps
     - 37.9 and 22.5 ps (31.7 and 10.5)
   * - 13 core SRAM clock pins
     - 249.6 to 254.1 ps
     - 247.5 to 250.6 ps

All 16 SRAM clock pins are sinks, the latest core sink is ``u_hist_b``'s read clock at 250.6 ps, and the latest divided sink the shape SRAM's clock at 275.0 ps. Every limit holds with room: 350 ps and 420 ps of insertion, 80 ps of skew (design review P3).

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 192 s
    PASS  frozen       1 of 1 items passed, 203 s
    PASS  slack        42 of 42 items passed, 223 s
    PASS  clocks       16 of 16 items passed, 506 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 645 s
    OPEN  power        0 of 1 items passed, 674 s
    OPEN  ir           0 of 1 items passed, 674 s
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN myna_gbf-taps72 (not signed off): 27 passed; open: power, ir, goals; not applicable: antenna, rebuilt, levels, record

Correction (2026-12-24): the stop was a fault of the locked limits, not of the sign-off. They named an estimate for the fakeram_256x64, a macro that release 4.0 does not hold, and were corrected, so the three 'tool:' rows named below were untrue and are withdrawn. With the corrected limits the sign-off's power check gives 48.48 mW and its drop check 0.878% on this layout (run Y2).

Every check passed but three, which stand open on the sign-off's pending list with reasons that start with 'tool:'. The power check stops before its total with ``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero``: release 4.0's locked limits keep release 1.2's estimate for the fakeram_256x64, which release 4.0 replaces, and an included file can't be overridden. The drop check stops on the same line, and the goal ``power_mw`` has no figure. An earlier pass of the same steps (on the trial tree, before the pin move) also failed the frozen check, which could not read release 1.1's final DEF without the fakeram_256x64's abstract; the configuration now lists that abstract for it, and the frozen check passed here.

- Setup at SS: +36.4 ps, slice 2's multiplier (``operand`` to ``partial_high``, 18 cells, 41.9 ps of clock skew against it). Release 3.0: +38.9 ps on the same path of slice 6.
- Hold at FF: +12.2 ps, a scan path between two tap registers of slice 7, limited by 24.0 ps of skew. Release 3.0: +9.2 ps.
- Workload: 9.155 core cycles a sample, latency 28 core cycles, regeneration 364 clk_div2 cycles.
- Mutants 93.3% (control 90.0%), with release 1.2's four survivors; coverage 99.8% of lines and 99.5% of branches.
- DRC: 0 violations on the sign-off's windows, 29,396 markers in rules that stock blocks break too.

Stand-ins for the open checks
-----------------------------

The power session itself finished and wrote its per-instance table, so ``make taps72-power-estimate`` (``scripts/power_estimate.py``) adds the SRAM estimates of the SRAMs that the layout holds to that table, as the sign-off adds them, and ``make taps72-ir-estimate`` (``scripts/ir_estimate.tcl``) solves the static drop of both rails with those powers, fed from the M9 straps at 0.70 V:

::

    power: 48.48 mW (23.98 mW of instances and 24.50 mW of estimates), goal at most 50.0
    VDD: worst static drop 8.58 mV, 1.226% of 0.70 V (at most 3%), at g_slice[7].u_slice.u_coef_ram.u_ram VDD (86.1310, 57.2640) on M1, 236803 pins
    VSS: worst static drop 7.81 mV, 1.116% of 0.70 V (at most 3%), at g_slice[7].u_slice.u_coef_ram.u_ram VSS (86.1310, 57.2640) on M1, 236803 pins

On release 3.0's run S22, where the sign-off's checks ran, the power estimate gives the sign-off's 43.66 mW to the digit, and the drop estimate reads 1.245% on VDD where the sign-off gave 0.897%, at the same SRAM pin, so it reads high. Why the two solvers differ was not found.

Power by group (``make power-split-4.0``, with the limits' estimates):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 3.0 (S21), mW
     - Release 4.0, mW
   * - Coefficient SRAMs (Liberty)
     - 1.13
     - 1.27
   * - History SRAMs
     - 5.55
     - 6.16
   * - Averager and shape SRAMs
     - 0.56
     - 0.58
   * - The specification's SRAM estimates
     - 22.00
     - 24.50
   * - Flops
     - 6.03
     - 6.66
   * - Clock buffers and muxes
     - 3.58
     - 3.43
   * - Clock gates
     - 0.27
     - 0.34
   * - Other logic
     - 4.54
     - 5.55
   * - Total
     - 43.66
     - 48.48

The history SRAMs' read clocks run in 92% of core cycles (release 3.0: 82%), since a pair's schedule now takes 18 of its 18.31 cycles. The plan's estimate was about 48 mW.

Repeat
------

``make taps72-signoff`` ran again from a clean clone of commit 131b098, with the final bench patch, the drop estimate and the power split with the limits' estimates in the steps. The final DEF equals run Y1's (sha256 8582eba342fe68a4), the sign-off's record check passed against run Y1's rows (17 of 17), and the verdict was the same: ``SIGNOFF OPEN myna_gbf-taps72 (not signed off): 28 passed; open: power, ir, goals``. Every step passed but the one that asks for ``SIGNOFF PASS``. Beside it, ``make compact-signoff`` in another clean clone of the same commit gave ``SIGNOFF PASS myna_gbf-compact: 31 passed`` with release 3.0's final DEF (31ba9a9d), and ``make grade22-signoff`` in a third gave ``SIGNOFF PASS myna_gbf-grade22: 31 passed`` with release 2.2's final DEF (256acb72), so the scripts that release 4.0 changed leave releases 3.0 and 2.2 as they were.

CI
--

``bash .ci/run`` in a fresh clone of commit cd5372d, with an empty HOME and no other run on the machine, passed 37 of 37 steps in 1,236 s (release 3.0's CI: 34 steps in 941 s). Release 4.0's steps took 416 s: its lock, design, bench, mutant and coverage checks 221 s, its layout through placement 53 s and its early sign-off 130 s. Release 2.2's bench and layout through placement, about 290 s, moved to its release run to make room. An earlier CI run of the same steps, beside the layout runs, failed release 2.2's crossing table, which read the layout settings that its placement used to make; CI now makes them first.

Not checked
-----------

- The sign-off's own power and drop checks, so both figures are the project's stand-ins, and both rest on the specification's SRAM estimates and on a zero-delay workload.
- The SRAMs' timing views are typical only, so paths through them and the SRAM powers are estimates.
- The flow times ``scan_en`` as free in the functional mode, and the worst hold path is a scan path there; the sign-off holds ``scan_en`` low.

Retired (2026-12-25): the power and drop estimates named here are retired, with their make rules, bad inputs and steps, because the sign-off's own power and drop checks run on release 4.0 and the project keeps no copy of a check that the sign-off makes (run Y5).
