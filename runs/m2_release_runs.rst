M2: the release runs of releases 1.3, 2.3, 3.1 and 4.1
======================================================

Each release was signed off by its target from a clean clone with an empty build folder and the lock in place. Up to four runs and the early CI shared the 15 cores, so the step times are those of a loaded machine.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Target
     - Sign-off
     - Steps
     - Final DEF
   * - 1.3
     - 439ce15
     - ``make lowpower-signoff``
     - SIGNOFF PASS, 31 passed
     - 27 of 27 in 2,861 s
     - ``ef7428e9ce94ea0007eb...``
   * - 2.3
     - 439ce15
     - ``make grade22-signoff``
     - SIGNOFF PASS, 31 passed
     - 25 of 26 in 3,253 s
     - ``ddb44dd195ffcacf3388...``
   * - 3.1
     - 5630be9
     - ``SIGNOFF_ARGS=--record make compact-signoff``
     - SIGNOFF PASS, 30 passed
     - 29 of 29 in 3,635 s
     - ``9849a84503932df69e21...``
   * - 4.1
     - da9fcfb
     - ``SIGNOFF_ARGS=--record make taps72-signoff``
     - SIGNOFF PASS, 30 passed
     - 29 of 29 in 2,813 s
     - ``ee2f7c77d237f676cd73...``

Releases 1.3 and 2.3 passed the record check against the rows of their trial runs in run M1, and their final DEFs and pictures equal those runs'. Releases 3.1 and 4.1 wrote their record rows in these runs, since their layouts changed after run M1 (a frozen floorplan for both, the strip blockage and the averager's region for 4.1, and the root sizing of the ECO stage for 3.1), so their release runs had no rows of an earlier run to check against. Run M3 then repeated releases 3.1 and 4.1 with the record check against those rows (below).

Sign-off lines
--------------

Release 1.3:

::

    PASS  frozen       3 of 3 items passed, 194 s
    PASS  bench        15 of 15 items passed, 211 s
    PASS  slack        42 of 42 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1236 s
    PASS  power        3 of 3 items passed, 1247 s
    PASS  ir           2 of 2 items passed, 1311 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS myna_gbf-lowpower: 31 passed; not applicable: antenna, rebuilt, levels

Release 2.3:

::

    PASS  frozen       3 of 3 items passed, 212 s
    PASS  bench        15 of 15 items passed, 271 s
    PASS  slack        42 of 42 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  power        3 of 3 items passed, 1189 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1244 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS myna_gbf-grade22: 31 passed; not applicable: antenna, rebuilt, levels

Release 3.1:

::

    PASS  bench        15 of 15 items passed, 214 s
    PASS  frozen       1 of 1 items passed, 217 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 309 s
    PASS  clocks       16 of 16 items passed, 544 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  power        3 of 3 items passed, 628 s
    PASS  ir           2 of 2 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 675 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS myna_gbf-compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 4.1:

::

    PASS  bench        16 of 16 items passed, 150 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  frozen       1 of 1 items passed, 181 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  clocks       16 of 16 items passed, 427 s
    PASS  drc          3 of 3 items passed, 593 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  power        3 of 3 items passed, 704 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS myna_gbf-taps72: 30 passed; not applicable: antenna, rebuilt, levels, record


Figures
-------

The release runs' figures, from the sign-off's report and the project's clock report, Vt check and spare report:

.. list-table::
   :header-rows: 1

   * -
     - 1.3
     - 2.3
     - 3.1
     - 4.1
   * - Setup at SS / hold at FF
     - +31.0 / +11.0 ps
     - +14.0 / +8.9 ps
     - +30.2 / +13.0 ps
     - +31.8 / +10.1 ps
   * - Power at TT, static drop
     - 43.64 mW, 0.876%
     - 47.21 mW, 0.867%
     - 43.25 mW, 0.895%
     - 48.09 mW, 0.880%
   * - Skew within a domain, across domains (worst session)
     - 21.5 ps, 42.0 ps
     - 30.0 ps, 51.8 ps
     - 20.0 ps, 78.5 ps
     - 19.8 ps, 53.4 ps
   * - Insertion at SS, core and divided
     - 282.8 ps, 303.1 ps
     - 310.4 ps, 314.4 ps
     - 252.1 ps, 317.6 ps
     - 241.4 ps, 275.1 ps
   * - Cells, SLVT share
     - 41,576, 6.8%
     - 44,421, 7.8%
     - 40,687, 8.9%
     - 43,645, 5.4%
   * - Routed wire
     - 229,596 um
     - 248,869 um
     - 229,360 um
     - 262,678 um
   * - Regeneration, and the slowest trigger of ``close_triggers`` (clk_div2 cycles)
     - 329, 641
     - 329, 641
     - 329, 641
     - 364, 718

What failed
-----------

- Release 2.3: the floorplan check's orientation rule, slice 7's coefficient SRAM with 27 cells on its nets west of it and 25 east, its pin edge. This was already so in run M1 and is a listed miss. The step fails, and with it the steps' exit status.
- Nothing else failed. Releases 1.3, 3.1 and 4.1 passed every step.

Worst paths
-----------

The worst-path tables are in each run's build (``make lowpower-worst-paths`` and the like) and were read for the worst setup and hold of all groups, in the sign-off's own timer:

- Release 1.3, func, setup SS: 30.98 ps from ``g_slice[2].u_slice.partial_high[0]$_DFF_P_`` to ``g_slice[2].u_slice.product[35]$_DFF_P_/D`` (clk_core > clk_core), limited by logic depth; cells 25 782.3, wire 2.3, skew -44.3 (launch 273.0, capture 228.7, CRPR 30.2), setup 34.3
- Release 1.3, func, hold FF: 10.95 ps from ``g_slice[4].u_slice.coef_word[12]$_DFFE_PP_`` to ``g_slice[4].u_slice.g_tap[6].word[18]$_DFF_P_/SI`` (clk_core > clk_core), limited by clock skew; cells 1 33.2, wire 0.1, skew +23.5 (launch 137.5, capture 161.0, CRPR 14.2), hold 5.0
- Release 1.3, shift, hold FF: 10.95 ps from ``g_slice[4].u_slice.coef_word[12]$_DFFE_PP_`` to ``g_slice[4].u_slice.g_tap[6].word[18]$_DFF_P_/SI`` (scan_clk > scan_clk), limited by clock skew; cells 1 33.2, wire 0.1, skew +22.8 (launch 136.7, capture 159.5, CRPR 13.5), hold 5.0
- Release 2.3, func, setup SS: 13.98 ps from ``smp_in_data[29]`` to ``u_smp_in.sample_data[29]$_DFF_P_/D`` (clk_core > clk_core), limited by logic depth; cells 4 129.0, wire 2.5, port arrival 877.4, capture 250.1, setup 16.1
- Release 2.3, func, hold FF: 8.87 ps from ``smp_in_data[15]`` to ``u_smp_in.sample_data[15]$_DFF_P_/D`` (clk_core > clk_core), limited by logic depth; cells 4 47.4, wire 0.7, port arrival 144.6, capture 169.6, hold 6.3
- Release 2.3, shift, hold FF: 11.70 ps from ``smp_in_data[15]`` to ``u_smp_in.sample_data[15]$_DFF_P_/D`` (scan_clk > scan_clk), limited by logic depth; cells 4 47.4, wire 0.7, port arrival 146.5, capture 168.6, hold 6.3
- Release 3.1, func, setup SS: 30.21 ps from ``g_slice[5].u_slice.operand[9]$_DFF_P_`` to ``g_slice[5].u_slice.partial_high[26]$_DFF_P_/D`` (clk_core > clk_core), limited by logic depth; cells 19 784.3, wire 7.2, skew -44.2 (launch 248.0, capture 203.7, CRPR 30.9), setup 28.8
- Release 3.1, func, hold FF: 12.98 ps from ``g_slice[2].u_slice.g_tap[7].word[10]$_DFF_P_`` to ``g_slice[2].u_slice.g_tap[4].word[8]$_DFF_P_/SI`` (clk_core > clk_core), limited by clock skew; cells 1 36.7, wire 0.1, skew +24.8 (launch 120.6, capture 145.3, CRPR 15.0), hold 6.1
- Release 3.1, shift, hold FF: 12.98 ps from ``g_slice[2].u_slice.g_tap[7].word[10]$_DFF_P_`` to ``g_slice[2].u_slice.g_tap[4].word[8]$_DFF_P_/SI`` (scan_clk > scan_clk), limited by clock skew; cells 1 36.7, wire 0.1, skew +24.1 (launch 119.7, capture 143.8, CRPR 14.3), hold 6.1
- Release 4.1, func, setup SS: 31.83 ps from ``g_slice[4].u_slice.operand[2]$_DFF_P_`` to ``g_slice[4].u_slice.partial_low[18]$_DFF_P_/D`` (clk_core > clk_core), limited by logic depth; cells 20 787.4, wire 3.9, skew -39.7 (launch 229.7, capture 189.9, CRPR 32.0), setup 33.0
- Release 4.1, func, hold FF: 10.09 ps from ``g_slice[1].u_slice.operand[13]$_DFF_P_`` to ``g_slice[0].u_slice.stage_word[1]$_DFFE_PP_/SI`` (clk_core > clk_core), limited by clock skew; cells 1 31.4, wire 0.8, skew +21.7 (launch 117.4, capture 139.1, CRPR 14.3), hold 6.6
- Release 4.1, shift, hold FF: 10.09 ps from ``g_slice[1].u_slice.operand[13]$_DFF_P_`` to ``g_slice[0].u_slice.stage_word[1]$_DFFE_PP_/SI`` (scan_clk > scan_clk), limited by clock skew; cells 1 31.4, wire 0.8, skew +21.0 (launch 116.5, capture 137.6, CRPR 13.6), hold 6.6

CI
--

``bash .ci/run`` in a fresh clone with an empty HOME:

- commit 5630be9: 37 of 38 steps passed in 1,703 s. ``taps72_floorplan_check`` failed on the upper averager SRAM's orientation (42 cells at its pin edge, 42 behind), the layout of the third 4.1 run of run M1.
- commit da9fcfb, with the averager's region: 38 of 38 passed in 1,423 s, beside release 4.1's release run. The commits after it change documents, run records, record rows and pictures only.
- commit 66b5fa0, after runs M2 and M3, on a machine with no other run: 38 of 38 passed in 1,588 s.

M3: releases 3.1 and 4.1 repeated with the record check
--------------------------------------------------------

Releases 3.1 and 4.1 wrote their record rows in run M2, so each was run again by its target, without ``--record``, from a clean clone of the commit that holds its rows, with an empty build folder and the lock in place. The two ran side by side.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off
     - Steps
     - Final DEF
   * - 3.1
     - 5bde5f9
     - SIGNOFF PASS, 31 checks, record 18 of 18
     - 29 of 29 in 2,621 s
     - ``9849a84503932df69e21...``, run M2's
   * - 4.1
     - 0ce7654
     - SIGNOFF PASS, 31 checks, record 18 of 18
     - 29 of 29 in 2,772 s
     - ``ee2f7c77d237f676cd73...``, run M2's

The pictures came out equal to the committed ones in both clones.
