Integration notes
=================

Myna-GBF is placed four times in the radio unit's ASIC, once per receive antenna. Each copy is one hard macro, ``myna_gbf``, with its own clock pins and no shared logic. These notes list what the chip must provide for the block to work as the specification says.

Releases
--------

The releases offered for integration are 1.3, 2.3, 3.1 and 4.1. Releases 1.0 to 2.3 have release 1.0's outline, pins and pin order, so each goes into the same slot. Releases 3.0 and 3.1 go into the compact slot of the radio unit's next ASIC, with an outline and pin positions of their own and release 1.1's pin edges and pin order (section Compact outline and pins). Releases 4.0 and 4.1, with nine slices, are derivatives for a larger slot of their own, again with release 1.1's pin edges and pin order (section Release 4.1 outline and pins). Each of releases 1.3, 2.3, 3.1 and 4.1 keeps its predecessor's outline, pins, clocks and constraints, and the releases before them carry two faults (sections Resets and Report source). The releases differ in their clocks and power. Power is at the typical corner on the locked workload (9.155 core cycles a sample), from the release runs named.

.. list-table::
   :header-rows: 1

   * - Release
     - clk_core
     - clk_div2
     - clk_div4
     - scan_clk
     - Power
   * - 1.0
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 76.5 mW (run S6)
   * - 1.1
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 76.6 mW (runs S7 and S8)
   * - 2.0
     - 1.2288 GHz
     - 614.4 MHz
     - 307.2 MHz
     - 100 MHz
     - 84.0 mW, an upper bound (runs S9 and S10)
   * - 2.1
     - 1.2288 GHz
     - 614.4 MHz
     - 307.2 MHz
     - 100 MHz
     - 84.0 mW, an upper bound (runs S12 and S13)
   * - 1.2
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 43.4 mW (runs S15 and S16)
   * - 2.2
     - 1.2288 GHz
     - 614.4 MHz
     - 307.2 MHz
     - 100 MHz
     - 47.0 mW, an upper bound (run S18)
   * - 3.0
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 43.7 mW (runs S21 and S22)
   * - 4.0
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 48.4 mW (run Y3)
   * - 1.3
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 43.6 mW (runs M1 and M2)
   * - 2.3
     - 1.2288 GHz
     - 614.4 MHz
     - 307.2 MHz
     - 100 MHz
     - 47.2 mW, an upper bound (runs M1 and M2)
   * - 3.1
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 43.3 mW (run M2)
   * - 4.1
     - 1.125 GHz
     - 562.5 MHz
     - 281.25 MHz
     - 100 MHz
     - 48.1 mW (run M2)

Compact outline and pins
------------------------

Releases 3.0 and 3.1 have the same outline, macros and pins.


- Die 142.344 x 94.770 um (13,490 um2), 1.5:1, long west to east; core 138.024 x 90.450 um, 2.16 um inside the die on each side. It is the chip's slot of at most 13,500 um2, not release 1.1's 152.17 x 101.52 um, so releases 3.0 and 3.1 do not drop into release 1.1's slot, and release 1.1 does not fit theirs.
- 232 signal pins, each on the edge that release 1.1 gives it and in release 1.1's order along that edge: 66 west (sample input and output on M4), 36 north (slot timing and leakage report on M5), 106 east (AXI4-Lite on M4) and 24 south (clocks, resets, ``div_sync`` and scan on M5). The chip's bus routes keep their edges and order; their positions along each edge are new. The `pin table of releases 3.0 and 3.1 <compact_pins.rst>`__ gives every pin's layer and position by edge, written from the committed ``compact/pins.tcl``, which ``make compact-pin-table`` compares with the layout.
- Supply: 13 M9 straps of each rail across the width (release 1.1: 14), at release 1.1's 10.8 um pitch.
- The abstract (``make compact-views``, ``build/compact/views/myna_gbf.lef``) has this die and these pins (``make compact-abstract-check``). The chip-side constraints are release 1.1's ``myna_gbf_chip.sdc``, unchanged: releases 3.0 and 3.1 have release 1.2's clocks, dividers, port budgets and constraints, and ``make compact-chip-check`` timed the small top with release 3.1's models at SS and FF (run M2), as run T1 did for release 1.1.

Release 4.1 outline and pins
----------------------------

Release 4.1 keeps release 4.0's outline, macros and pins, and replaces it in its slot. It is a changed requirement of the derivative: nine MAC slices and 72 taps where the requirements plan eight and 64, with 14 SRAMs in place of 13, so it needs a larger slot of its own. The function, register map and interface are release 1.3's with the changes of the interface specification's section Release 4.0.

- Die 169.290 x 112.860 um (19,106 um2), 1.5:1, long west to east; core 164.970 x 108.540 um, 2.16 um inside the die on each side. It is 23.7% larger than release 1.1's slot, so release 4.1 does not drop into it.
- 232 signal pins, each on release 1.1's edge and in release 1.1's order along it: 66 west from 4.6 to 108.3 um (sample input and output on M4), 36 north from 12.4 to 119.7 um (slot timing and leakage report on M5), 106 east from 44.5 to 108.3 um (AXI4-Lite on M4, beside the upper half of the shape SRAM and above it) and 24 south from 65.9 to 103.9 um (clocks, resets, ``div_sync`` and scan on M5). The `pin table of releases 4.0 and 4.1 <taps72_pins.rst>`__ gives every pin by edge, written from the committed ``taps72/pins.tcl``, which ``make taps72-pin-table`` compares with the layout.
- SRAMs: 9 x ``fakeram7_64x21`` (one coefficient SRAM a slice), 2 x ``fakeregfile_128x64`` (history), 2 x ``fakeram7_256x32`` (averager) and 1 x ``fakeram_256x128`` (shape memory, which replaces release 1.2's ``fakeram_256x64``).
- The abstract (``make taps72-views``) has this die and these pins (``make taps72-abstract-check``). The chip-side constraints are release 1.1's ``myna_gbf_chip.sdc``, unchanged, and ``make taps72-chip-check`` timed the small top with release 4.1's models at SS and FF (run M2).

Samples must keep two rules, and a 122.88 Msps stream retimed to ``clk_core`` keeps both:

- At least 8 core cycles between accepted samples, as in every release. A closer sample is dropped and sets ``STATUS.overrun``.
- At least 18 core cycles between the first samples of two pairs. A sample that breaks it is dropped with ``STATUS.overrun`` and starts no pair. A ``slot_start`` that falls inside a pair abandons it and drops the next sample as well, with ``STATUS.overrun``, so the slot boundaries should fall between pairs, as they do when the stream is aligned to its slots (interface specification, section Release 4.0).

Clocks and power of the signed-off layout (run M2, the project's clock report from the final layout):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - Insertion at FF
     - Skew within, SS
     - Worst skew to clk_core, SS and FF
   * - clk_core
     - 221.7 to 241.4 ps
     - 132.2 to 152.0 ps
     - 19.8 ps
     -
   * - clk_div2
     - 265.2 to 275.1 ps
     - 166.1 to 177.0 ps
     - 9.9 ps
     - 53.4 and 44.7 ps
   * - clk_div4
     - 244.1 to 251.0 ps
     - 153.4 to 157.8 ps
     - 6.9 ps
     - 29.3 and 25.6 ps

- Power on the workload at TT is 48.1 mW from the sign-off (run M2), of which 32.5 mW are in the SRAMs and 24.5 mW are the specification's SRAM estimates, the fakeram_256x128's 2.0 mW among them, scaled from the 256x64's by its data width. About half of the total therefore rests on estimates.
- The static drop from the sign-off is 0.88% at most (run M2), with ideal supplies on the M9 straps. The chip's grid adds its own drop.
- The least hold margin is +10.1 ps at FF (run M2). A chip's flat timing can take 4 to 6 ps of that.

Clocks
------

- ``clk_core`` comes from the chip PLL at the release's frequency (section Releases). The block builds clk_div2 and clk_div4 itself. The four copies, the FFT block's report port and the register master must run their divided clocks from the same PLL output, in one phase.
- Insertion delay from the ``clk_core`` pin is at most 350 ps to core registers and 420 ps to divided-clock registers, so that the copies balance with the other receive chains. The chip's tree should deliver ``clk_core`` to the four copies' pins with matched delay.
- ``scan_clk`` is used only in scan shift.

Divider phase
-------------

- The clock controller sends one ``div_sync`` pulse, synchronous to ``clk_core``, to all four copies, to the report source and to the register master. When the pulse is captured at core edge E, edge E+1 is a common rising edge of clk_div2 and clk_div4.
- After power-up ``div_sync`` must be pulsed at least once while ``rst_core_n`` is asserted. Until then the divided clocks have an unknown phase.
- A later pulse that disagrees with a copy's running phase is not applied and sets ``STATUS.phase_error``. Software should treat it as a chip clocking fault.

Resets
------

- ``rst_core_n`` resets the whole block. Hold it for at least 16 ``clk_core`` cycles. The divided domains leave reset after the core domain, clk_div2 first.
- ``rst_div2_n`` and ``rst_div4_n`` reset one divided domain alone. Hold them for at least 4 cycles of their own clock.
- In releases 1.3, 2.3, 3.1 and 4.1 the three resets may be released in any order, and a transfer that the register master holds through them is taken after ``rst_div2_n`` ends and answered once. The earlier releases can take such a transfer and never answer it when ``rst_core_n`` is released while ``rst_div2_n`` is still low (design review Q1), so a chip that holds one of them must not offer a register transfer until ``rst_div2_n`` has been released.
- The registers return to their reset values after ``rst_div2_n``, so software must program them again before the next slot boundary.

Report source
-------------

- The FFT block's report port runs on the divided clock at a quarter of ``clk_core``, in phase with the block's clk_div4.
- Reports must be at least two clk_div4 cycles apart. A report in the cycle after another is dropped and counted in ``DROP_COUNT``.
- The interface specification (Concurrent requests) gives, for every core cycle of a downlink period end, which end-of-symbol report starts that period's regeneration: the first one captured no more than six core edges before the period end is captured. Since release 1.1 the block gives that outcome in silicon and in its zero-delay simulations alike, so the report source needs no timing margin against the slot timing port.
- The report with the programmed last PRB index ends a symbol and must be sent for every downlink symbol.
- In releases up to 4.0 every trigger restarts a running regeneration (design review Q2), so there the reports that end downlink periods must come more than one regeneration apart (329 clk_div2 cycles, 364 in release 4.0), or no regeneration completes and the register port waits. The current releases need no such spacing.

Slot timing
-----------

- ``slot_start`` is a one-cycle pulse on ``clk_core`` at every slot boundary, common to the four copies. The four copies realign their decimation phase at each ``slot_start``, so it must reach them in the same cycle.
- ``slot_dl`` gives the direction of the current symbol and changes in the same cycle as ``slot_start`` at a slot boundary.

Samples
-------

- Input samples come from the front end beyond the JESD204 macros, with 580 ps of the 889 ps cycle used outside the block. Output samples likewise leave 309 ps for the block.
- Samples must be at least 8 core cycles apart. The nominal rate is one every 9.155 cycles.
- Outputs are zero until the first bank swap after the core reset.

Registers
---------

- AXI4-Lite on clk_div2, 710 ps in and out.
- Configuration that other domains use takes effect at the next slot boundary.

Power
-----

- Section Releases gives each release's power. Four instances of release 1.3 draw about 175 mW, four of release 3.1 about 173 mW and four of release 4.1 about 192 mW. Of each instance's figure, 22.0 mW (24.5 mW in release 4.1) are the specification's SRAM estimates, which the sign-off adds to the kit's SRAM Liberty. The figures of the speed grade's releases are upper bounds at their operating point of ten core cycles a sample, since the workload runs at 9.155. The SRAM clock pins of releases 1.2 and later run only when their SRAM is read or written, so its power follows the traffic. A slice refills its coefficient register after every bank swap, setting change, write into the bank it holds, abort and core reset, so traffic that changes coefficients more often than the workload draws more than this figure, which was not measured.
- The block's supply pins are its M9 straps, fourteen per rail (release 3.0: thirteen). Fed over those straps, its own static drop is 2.39% at the specification's SRAM powers (run S2), 0.88% for release 1.3 and 0.87% for release 2.3 (run M2). Releases 3.0 and 3.1 have 13 M9 straps per rail, and release 3.1's own drop is 0.90% (run M2). The chip's grid adds its own drop on top, and must feed every M9 strap.

Views
-----

- ``make views`` writes the abstract LEF, a Liberty timing model at SS, TT and FF (each from a session with that corner alone, without the inputs' driving cell), the netlist, SPEF, GDS and both SDCs as the timer read them. It also copies the chip-side constraints, ``myna_gbf_chip.sdc``, beside the models.
- The timing models have ``clk_core`` as their only clock, because the model writer puts every check and arc on a clock port and the divided clocks are made inside the block. The AXI4-Lite ports (clk_div2) and the leakage report port (clk_div4) are therefore timed against ``clk_core`` edges in the model. Read plainly, they would get one core cycle, and an AXI output would be launched from core edges that are not clk_div2 edges.
- ``myna_gbf_chip.sdc`` is sourced by the chip after its own clocks are defined. For each instance it puts the block's clk_div2 and clk_div4 on the ``clk_core`` pin, as generated clocks from the same master edge as the chip's divided clocks, and sets false paths so that the AXI4-Lite pins are timed only between clk_div2 edges and the report pins only between clk_div4 edges, in both directions. The chip's divided clocks must be in the phase that ``div_sync`` sets. Run T1 timed a small top with it at SS and FF: every path ran between two divided edges, and the chip kept at least 710 ps for the AXI4-Lite pins and 1.6 ns for the report pins.
- The chip sets four Tcl variables before it sources the file: ``myna_gbf_instances`` (names or patterns of the block instances, every ``myna_gbf`` by default), ``myna_gbf_clk_core``, ``myna_gbf_clk_div2`` and ``myna_gbf_clk_div4`` (the chip's clock at the block's ``clk_core`` pin and its own clocks in phase with the block's divided clocks, ``clk_core``, ``clk_div2`` and ``clk_div4`` by default).
- The model's input hold figures count from ``clk_core`` at the block pin and include the block's own clock insertion. A chip flop wired straight to one of these inputs must therefore be clocked later than the block pin by that figure, less its own clock-to-output. A chip tree balanced to the block's insertion gives this, as in run T1, where every hold path then kept more than 50 ps with no wire.
- The models are for functional mode with ``scan_en`` low. The scan pins have no arcs.
- The models carry the block's 5% OCV and the 10% SRAM derate inside them. The SRAM views are typical only, so the models are estimates there.
- The LEF blocks every layer over the whole block, so the chip does not route over it.
