Release notes
=============

Every release of Myna-GBF is built from one checkout. The RTL, bench and flow of release 1.0 stay as they were at its release, so that make rebuilds its database, and each later release is a patch on them that make applies to a copy. Every signed-off release up to 2.2, and releases 1.3 and 2.3, keep release 1.0's outline, pins and pin order, so the chip can take any of them into the same slot. Releases 3.0 and 3.1 are derivatives for the chip's compact slot, with a new outline and new pin positions on release 1.1's edges and in its order. Releases 4.0 and 4.1 are derivatives with nine slices and 14 SRAMs in a larger outline of their own, again on release 1.1's edges and in its order. Releases 1.3, 2.3, 3.1 and 4.1 are releases 1.2, 2.2, 3.0 and 4.0 with the mend of two faults that every earlier release carries (section Releases 1.3, 2.3, 3.1 and 4.1), and they are the releases offered for integration.

The RTL was frozen with the outline: the die is 152.17 um wide and 101.52 um high (core 147.85 x 97.20 um, 2,738 sites by 360 rows). It changed once before release 1.0, with a failing test as its reason (run S4, commit 41fea71), and once as the ECO of release 1.1, again with failing tests as its reason.

Release 1.1
-----------

What changed and why
~~~~~~~~~~~~~~~~~~~~

A zero-delay simulation makes the divided clocks from the divider flops, so it gives a divided-clock register the new value of a core register that changes at a common edge, where the silicon gives the old one. In release 1.0 the downlink period flag, the write channel's full flag, the regenerator's end-of-run flag and the status fields that the registers read could change at such an edge, so the RTL did not act the same in simulation and in silicon there. The specification now lists every signal that a faster clock launches and a slower clock captures (section Crossings to slower clocks, checked against the synthesized netlist by ``make crossing-list``), and the interface states the outcome at each of these edges.

Two directed runs, ``period_end`` and ``status_edge``, step a downlink period end around an end-of-symbol report and a core event around a register read over every core cycle. On the release 1.0 RTL they failed at D + 7 and at R - 4 and R - 3 (Testbench, section Release 1.1 runs). That failure is the reason for the RTL change: the period flag is set only off clk_div4 edges, the full flag changes only off clk_div2 edges, and the registers and the regenerator read core copies of the status that change only off clk_div2 edges. A STATUS or SKIP_COUNT read now shows a core event one core edge later than release 1.0 did in silicon. Every other outcome in silicon is that of release 1.0. The integration notes no longer put a timing condition on the report source.

How it was made
~~~~~~~~~~~~~~~

The change is a patch in ``eco/``. ``make eco-layout`` applies the patches to a copy of the sources, synthesizes the copy, and copies the fan-in cones of the 152 endpoints whose function or inputs changed into the 1.0 final netlist, with leaves taken by register name. The ECO's synthesis gives 31,428 standard cells with 4,798 um2 of cell area and 2,378 um2 of SRAMs (run S7). The router then brings the 1.0 database to that netlist, keeping every cell that still serves. It places only the new cells, with every start cell locked, clocks and stitches the 29 new registers, repairs the new paths, routes what changed and fills. Run E2 records the four attempts.

.. list-table::
   :header-rows: 1

   * - ECO figure (sign-off's frozen check)
     - Value
   * - cells_added
     - 206 (29 registers, their scan muxes and ties, the copied gates, 49 repair buffers)
   * - cells_removed
     - 16 (four 1.0 gates of the changed flags, twelve hold buffers of the old status paths)
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 357

Other targets: ``make bench`` (every bench run of release 1.0), ``make eco-bench`` (release 1.1), ``make eco-synth``, ``make eco-layout``, ``make eco-base-check``, ``make crossing-list``, ``make bench-saturate``, ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``, ``make eco``, ``make finish`` (release 1.0 GDS), ``make views``, ``make chip-check``, ``make clock-report``, ``make worst-paths``, ``make layout-floorplan`` and ``make layout-routed``.

What the chip takes again, and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must take the new netlist, SPEF, GDS and timing models (``make views``, from the ECO layout). The pins, the pin order and the outline stay as in release 1.0, and so do the LEF abstract's size and pins, as the sign-off's frozen check shows. The constraints, the chip-side constraints and the integration notes stay, but for the dropped condition on report timing.

Power at the typical corner on the workload run is 76.6 mW (runs S7 and S8): 61.8 mW in the SRAMs, of which 39.8 mW come from the kit's SRAM Liberty and 22.0 mW are the specification's estimates that the sign-off adds to each instance, and 14.8 mW in the standard cells.

Every item is built from the committed files. ``make views`` writes the hand-off set into ``build/views`` from the final layout, and rebuilds what it needs.

.. list-table::
   :header-rows: 1

   * - Item
     - File
     - Make target
   * - GDS
     - ``build/views/myna_gbf.gds`` (also ``build/eco/6_final.gds``)
     - ``make views`` (``make eco-layout``)
   * - Netlist
     - ``build/views/myna_gbf.v``
     - ``make views``
   * - Constraints, functional mode
     - ``build/views/myna_gbf_func.sdc`` (source: ``constraints/myna_gbf_func.sdc``)
     - ``make views``
   * - Constraints, scan shift mode
     - ``build/views/myna_gbf_shift.sdc`` (source: ``constraints/myna_gbf_shift.sdc``)
     - ``make views``
   * - Chip-side constraints for the divided-clock ports
     - ``build/views/myna_gbf_chip.sdc`` (source: ``constraints/myna_gbf_chip.sdc``)
     - ``make views``, checked by ``make chip-check``
   * - Abstract
     - ``build/views/myna_gbf.lef``
     - ``make views``
   * - Timing models at SS, TT and FF
     - ``build/views/myna_gbf_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views``, checked by ``make views-check``
   * - Parasitics
     - ``build/views/myna_gbf.spef``
     - ``make views``

The integration notes say what the chip must provide, and how the chip-side constraints are read with the timing models. Release 1.0's layout is ``build/pnr/6_final.*``, and ``make views FINAL_DIR=build/pnr`` writes its views. The routed layout of release 1.1, with every signal wire, is drawn in `layout.png <layout.png>`__ (``make layout-routed``).

Signed off
~~~~~~~~~~

Release 1.1 is signed off at full size in both modes (``func``, ``shift``) by the ``signoff`` command with the specification's limits and the configuration ``signoff/myna_gbf_eco.toml`` (record rows ``myna_gbf``): function (bench on the patched RTL and on the routed netlist, coverage, mutants), equivalence with the new synthesis, the frozen check against the 1.0 final layout (ports, pins, pin order, outline, placement), crossings, setup and hold at SS and FF with extracted parasitics, slew, load and fanout, clocks, placement, routing, the power grid and its static drop, DRC and LVS, and the outline goal. The project's own checks passed in the same run: the base check against release 1.0, the crossing table, the equivalence checker's proof of the final netlist against the patched RTL, floorplan and scan rules, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains of the routed netlist (the new registers in chain 4), the hand-off views and their check, the chip-side constraints on a small top, and the worst-path table.

Release 1.0 is commit ac48026, signed off by run S6. Release 1.1 is commit de81cd9. Run S8, ``make signoff`` from a clean checkout of de81cd9 with an empty build folder, rebuilt release 1.0 to the byte, made the ECO and gave SIGNOFF PASS with all 31 applicable checks (`record of run S8 <../runs/s8_release_1_1.rst>`__).

``make signoff`` rebuilds release 1.0 to GDS, checks it against the release commit and the release run's DEF, makes the ECO of release 1.1, runs the project's own checks (crossing table, equivalence of the ECO's netlist with the patched RTL, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift through every chain of the routed netlist, pictures, views and their check, chip-side constraints), then the whole sign-off run, checks its verdict line and writes the worst-path table. It needs the repository's history, since the base check reads the release commit. It takes about 25 minutes on 15 cores.

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical-only timing views. Paths through them carry a doubled derate and are estimates, and so is the power and static drop that they draw.
- The SRAMs have no layout. DRC and LVS take them as their LEF abstracts, and ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins and extracts no device.
- The DRC deck ran on 36 of the die's 176 windows, as sign-off chose them. Sign-off does not judge 23,395 markers in rules that stock blocks also break.
- The FF hold margin is 12.3 ps. A block's hold reads 4 to 6 ps worse inside the chip's flat timing, which this margin covers with little to spare.
- The static drop is 2.37% of the 3% limit, with ideal supplies on the 14 M9 straps of each rail. The chip's grid adds its own drop.
- The timing models have ``clk_core`` as their only clock, and the divided-clock ports rely on the chip-side constraints. The model writer cannot carry a clock made inside the block (run T1).
- The new registers take the leaf nets of their neighbours, so clk_core's skew within the domain rose from 17.7 to 22.5 ps, still within the 80 ps limit.
- The testbench's own list of what it does not check (for example the status copies of ``shadow_complete``, ``phase_error`` and ``parity_error``, the write channel's full flag and the regenerator's end-of-run flag are not stepped against a read or a drain) is in the testbench notes, section Not checked.
- Three mutants survive. None changes behaviour that the specification defines, and the testbench notes give the reasoning for each.
- The lock's ``cells = 100000`` is the plan's size, twice the requirements' "about 50,000 instances". Nothing fails under it, so it is not a pending row. Eight slices, the most that the shape memory allows, synthesize to about 31,400 cells (35,100 at the grade).
- The skew and insertion targets and the SLVT cap are not in the locked limits. The project's own clock report and Vt check measure them.

Speed grade 2.0
---------------

Speed grade 2.0 is superseded by release 2.1.

**Erratum.** At ``OUT_SHIFT`` = 31 speed grade 2.0 truncates instead of rounding. Bias bit 30 is never set, so every output whose accumulation has bit 30 set comes out one LSB low (accumulation 2^30 gives 0 for 1, and -1 or -2^30 give -1 for 0). Every other shift rounds as specified. Release 2.1 corrects it in the same layout, and a chip that holds 2.0 must not use shift 31 (interface, section Erratum of speed grade 2.0).

What changed and why
~~~~~~~~~~~~~~~~~~~~

clk_core runs at 1.2288 GHz (813.8 ps), ten core cycles per input sample at 122.88 Msps, clk_div2 at 614.4 MHz and clk_div4 at 307.2 MHz. scan_clk stays at 100 MHz. Every limit of the specification stands as written, port budgets included, so the grade has 75.1 ps less on every clk_core path and the sample inputs lose the whole 75.1 ps. Release 1.1's worst paths, moved by that cut, gave 185 failing clk_core endpoints (specification, section Speed grade 2.0, and design review rows G1 to G6). The RTL change is a patch on release 1.1's (``grade/rtl.patch``):

- The multiplier has three stages (four 20 x 4 nibble products, the byte sums, the product), which adds one cycle of latency (26 against 32).
- The accumulators stay one-cycle loops, with no multicycle path. The first product of an output is selected behind a carry-select adder instead of being cleared ahead of it.
- The cascade adder is a carry-select adder too.
- The rounding bias is decoded from the shift into a register when the output's tag is taken, and the shift goes on with the rounded sum.

The functional constraints are ``constraints/myna_gbf_grade_func.sdc``: release 1.1's with the grade's period and the reset inputs bounded to one grade period (813.8 ps, review G4). Every exception of release 1.1 is carried over with its reason. The shift constraints are release 1.1's.

How it was made
~~~~~~~~~~~~~~~

The grade has a new synthesis, floorplan, grid, placement, clock trees, routing and ECO stage, by the release 1.0 flow with the grade's patch (``grade/flow.patch``) on a copy of its scripts. Its synthesis at 813.8 ps gives 35,136 standard cells with 5,285 um2 of cell area and 7,093 flops, a starting utilization of 58.1% in the frozen outline (runs G1 and S9). The floorplan sizes its columns from release 1.0's areas, so release 1.0's macro placement, slice columns, grid and pins stand (run G2 showed that columns of the grade's own move 44 pins). Spare cells are placed after global placement: 98 groups of an inverter, a NAND2, a NOR2, a buffer and a non-scan flop with their inputs on one tie-low cell, spread on a grid over the core, their flops clocked by the core tree and kept off the scan chains by their ``spare_`` prefix (``make grade-spare-report``). They take 0.98% of the cell area and lie within 30.6 um of any point (run S10). Runs G0 to G3 record how the grade got there.

Other targets: ``make grade-src``, ``grade-bench``, ``grade-synth``, ``grade-place``, ``grade-layout``, ``grade-views``, ``grade-chip-check``, ``grade-clock-report``, ``grade-worst-paths``, ``grade-spare-report`` and ``grade-pictures``.

What the chip takes
~~~~~~~~~~~~~~~~~~~

Every view is new: netlist, SPEF, GDS, LEF abstract and timing models (``make grade-views``, into ``build/grade/views``). The pins, the pin order and the outline are those of release 1.1, as the sign-off's frozen check against release 1.1's final DEF shows, so the grade goes into release 1.1's slot without moving a wire. The constraints are the grade's functional constraints, release 1.1's shift constraints and the grade's chip-side constraints (``constraints/myna_gbf_grade_chip.sdc``, whose lines are release 1.1's, and which ``make grade-chip-check`` times on a small top at the grade's period). The integration notes apply as written, and the interface's section Speed grade 2.0 gives the clocks, the latency and the reset bound.

Power at the typical corner on the workload run is 84.0 mW (run S9): 65.3 mW in the SRAMs, of which 43.3 mW come from the kit's SRAM Liberty and 22.0 mW are the specification's estimates, and 18.8 mW in the standard cells. The static drop is 2.47% on VDD and 2.52% on VSS. The locked workload runs at 9.155 cycles a sample, about 134 Msps at 1.2288 GHz, so both figures are upper bounds for the grade's operating point of ten cycles a sample (design review G6).

.. figure:: grade_layout_floorplan.png
   :alt: Floorplan of the speed grade's signed-off layout

   Speed grade 2.0 from run S9, drawn as release 1.1's layout in the README. The SRAMs, the pins and the grid stand where release 1.1 has them, and the slices are fuller. The routed layout is drawn in `grade_layout.png <grade_layout.png>`__ (``make grade-pictures``).

Signed off
~~~~~~~~~~

Speed grade 2.0 is signed off at full size in both modes by the ``signoff`` command with the specification's limits and the configuration ``signoff/myna_gbf_grade.toml`` (record rows ``myna_gbf-grade``): the locked bench on the grade's RTL and on its synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF with extracted parasitics, clocks, placement, routing, the grid and its static drop, DRC and LVS, the goals (the period at most 0.8138 ns among them) and the frozen pins, pin order and outline against release 1.1's final DEF. The project's own checks passed in the same run: the crossing table on the grade's synthesis, the equivalence checker's proof of the final netlist against the grade's RTL, floorplan and scan rules, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains of the routed netlist, the spare report, the views and their check, the chip-side constraints, and the worst-path table.

Run S9 (``make grade-signoff`` with ``--record``) gave SIGNOFF PASS with 30 applicable checks (the record check was written, not compared), and all 19 steps passed. Speed grade 2.0 is commit 4a9f088. Run S10, ``make grade-signoff`` from a clean checkout of 4a9f088 with an empty build folder, rebuilt releases 1.0 and 1.1 (release 1.1's final DEF equal to S8's) and the grade, whose final DEF equals S9's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against the grade's rows included. All 19 steps passed (`record of run S10 <../runs/s10_release_grade_2_0.rst>`__). In the same checkout, ``make signoff`` then signed off release 1.1 again, with the same final DEF as S8 and its record check against release 1.1's rows (run S11).

``make grade-signoff`` rebuilds release 1.0 and release 1.1's ECO (whose final DEF the drop-in check reads), then speed grade 2.0 from synthesis to GDS, runs the project's own checks on it (crossing table, equivalence, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift, spare report, pictures, views and their check, chip-side constraints), the whole sign-off run with ``signoff/myna_gbf_grade.toml``, checks its verdict line and writes the worst-path table.

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- All of release 1.1's items apply to the grade too, but the ECO's.
- Setup at SS is +7.4 ps and hold at FF +9.9 ps, both on the sample input ports (review G3), met with little to spare at both ends. ``smp_in_valid`` takes 153.4 ps from pin to D at SS, through the scan mux of its reset flop, which is more than the plan's window of 143.5 ps derived from release 1.1's clock arrival. Its sign-off slack is positive (run S10). A block's hold reads 4 to 6 ps worse inside the chip's flat timing.
- Power (84.0 mW) and the static drop (2.52%) are upper bounds for the grade's operating point, because the locked bench's workload runs at 9.155 cycles a sample (review G6).
- Four mutants survive on the grade's RTL. The new one (``mul3_valid`` stuck at 1 in slice 0's finish condition) needs an abort that no specified input can make. The bench is locked for the grade, so no test was added (Testbench, section Surviving mutants).

Release 2.1
-----------

What changed and why
~~~~~~~~~~~~~~~~~~~~

Speed grade 2.0's RTL patch decodes the rounding bias as ``(31'd1 << last_shift) >> 1``, which is evaluated in 31 bits, so at shift 31 bias bit 30 is never set (the erratum above, and design review H1). Release 1.1 decodes in 41 bits and is right. The locked bench's cases use shifts 17 to 20 only, and coverage cannot see a register bit that stays 0. A new bench case, ``round_shift``, steps the shift through 31, 30, 0, 1 and 31 across slot boundaries with accumulations set exactly. It fails on 2.0's RTL on the nine outputs with bit 30 set at shift 31 and passes on 1.1's and 2.1's (run F1). It is a test patch (``eco/round_shift_tb.patch``), so the locked bench and cases stay as they are. Unit comparisons of the output stage and the slice against release 1.1, over every shift with operands s + 16 bits wide, fail on 2.0's output stage at shift 31 and found no other difference (Unit comparisons).

The RTL fix decodes the bias in 32 bits, as a patch on the grade's (``grade21/rtl.patch``). ``rtl/``, ``grade/`` and the grade's flow patch are unchanged, so releases 1.0, 1.1 and 2.0 rebuild from the same checkout.

How it was made
~~~~~~~~~~~~~~~

The fix is a metal-only ECO on the grade's routed database (``grade21/metal_eco.tcl``, with the spares and nets named in ``grade21/eco_settings.tcl``), as a chip team does once the base masks exist. The functional input of ``round_bias[30]``'s scan mux becomes ``last_step ? (last_shift == 31) : Q``. It shares four decode nets of the other bias bits and the old input, so five spares suffice: ``spare_023_nand2``, ``spare_012_nand2``, ``spare_012_nor2``, ``spare_001_nor2`` and ``spare_001_inv`` (specification, section Release 2.1). Only their used inputs leave the tie, and only the nets that changed are routed. The first attempt met timing, hold and routing (run E3). The new path has +229.2 ps of setup at SS and +93.8 ps of hold at FF, and every other slack of the grade stands. No repair buffer was needed. Release 2.1's own synthesis (35,013 cells, run S12) serves the sign-off's equivalence check and the proof's hints, and the layout keeps the grade's netlist.

.. list-table::
   :header-rows: 1

   * - ECO figure (sign-off's frozen check)
     - Value
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 13 (5 new, 5 shared nets with a new load, 3 tie nets that lost loads)

Other targets: ``make grade21-src``, ``grade21-bench``, ``grade21-synth``, ``grade21-base-check``, ``grade21-layout``, ``grade21-eq``, ``grade21-views``, ``grade21-abstract-check``, ``grade21-spare-report``, ``grade21-pictures``, ``grade21-worst-paths``, ``round-case`` and ``unit-compare``.

What the chip takes again, and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip takes the new netlist, SPEF, GDS and timing models (``make grade21-views``, into ``build/grade21/views``). The LEF abstract equals 2.0's byte for byte (``make grade21-abstract-check``), and so do the pins, pin order and outline by the frozen check. The constraints, the chip-side constraints, the latency and the integration notes are speed grade 2.0's. Only metal and via masks change against 2.0. Every cell, fill included, keeps its master and place. The ECO changed no slack, power or drop figure, so these are 2.0's (run S12), and the worst-path table differs from 2.0's only by 0.04 ps in two hold rows.

.. figure:: grade21_eco.png
   :alt: The ECO of release 2.1

   The south-west corner of release 2.1's layout from runs S12 and S13 (x 8 to 28 um, y 3 to 33 um), with the 13 nets that the ECO drew or redrew and the five spares that it used in green: the two NAND2 beside the decode at the top, the NOR2 of group 012 in the middle, and the NOR2 and inverter of group 001 beside ``round_bias[30]`` at the bottom (``make grade21-pictures``). The whole routed layout of run S12 is drawn in `grade21_layout.png <grade21_layout.png>`__.

Signed off
~~~~~~~~~~

Release 2.1 is signed off at full size in both modes by the ``signoff`` command with the specification's limits and the configuration ``signoff/myna_gbf_grade21.toml`` (record rows ``myna_gbf-grade21``): the locked bench with the new case on 2.1's RTL and on its synthesized and routed netlists, coverage, mutants, equivalence with 2.1's synthesis, setup and hold at SS and FF, clocks, placement, routing, grid and static drop, DRC and LVS, the goals (the period at most 0.8138 ns among them), and the frozen base layers, pins, pin order and outline against the grade's final DEF. The project's own checks passed in the same run: the base check of the grade, the equivalence checker's proof of the final netlist against 2.1's RTL, the rounding case on releases 1.1, 2.0 and 2.1, the unit comparisons, floorplan and scan rules on the final database, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains, the spare report, the pictures, the views and their check, the abstract against 2.0's, the chip-side constraints and the worst-path table.

Run S12 (``make grade21-signoff`` with ``--record``) rebuilt releases 1.0, 1.1 and 2.0, held the grade's sources to 4a9f088 and its final DEF to S10's, made the ECO and gave SIGNOFF PASS with 30 applicable checks (the record check was written, not compared), the base layers, pins, pin order and outline frozen against the grade's final DEF. All 24 steps passed. Release 2.1 is commit c267c68. Run S13, ``make grade21-signoff`` from a clean checkout of c267c68 with an empty build folder, rebuilt releases 1.0, 1.1 and 2.0 (their final DEFs equal to S6's, S8's and S10's) and the ECO, whose final DEF equals S12's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against 2.1's rows included. All 24 steps passed (`record of run S13 <../runs/s13_release_2_1.rst>`__). In the same checkout, ``make signoff`` and ``make grade-signoff`` then signed off releases 1.1 and 2.0 again, with the same final DEFs as S8 and S10 and their record checks against their own rows (run S14). CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed 24 of 24 steps in 985 s on the loaded machine.

``make grade21-signoff`` rebuilds releases 1.0, 1.1 and 2.0, holds the grade's sources to commit 4a9f088 and its final DEF to the 2.0 release run's, synthesizes 2.1's RTL, makes the metal-only ECO, runs the project's own checks on it (equivalence, the rounding case on 1.1, 2.0 and 2.1, the unit comparisons, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift, spare report, pictures, views and their check, the abstract against 2.0's, chip-side constraints), the whole sign-off run with ``signoff/myna_gbf_grade21.toml``, checks its verdict line and writes the worst-path table. It needs the repository's history for both base checks.

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every item of speed grade 2.0 above stands for 2.1: the thin sample-input margins (+7.4 ps setup, +9.9 ps hold), the power and drop as upper bounds, and release 1.1's items.
- On 2.1's RTL five mutants survive, not four as was stated at release: the grade's four and ``u_coef_bank.hold_valid`` never reset, which sign-off's own proof finds equivalent on release 1.1's RTL and leaves undecided on 2.1's. A core reset while a coefficient write is held discards that write with or without the flag's reset, so no specified behaviour can catch it (Testbench, section Surviving mutants).
- The equivalence checker needs 2.1's own synthesis stages as hints. With the grade's it found nothing in 30 minutes, and on the grade's netlist against 2.1's RTL it ended with no answer (exit 2) rather than a counterexample (run K5), so it fails on that fault without naming it.
- The unit comparison of the slice gives 2.1's slice its cascade input one cycle after release 1.1's, as the grade's slice chain delivers it, tests slice 0 only and runs two-state in CI.
- The rounding case was not run at 6 or 7 slices or in the four-state simulator.

Release 1.2
-----------

What changed and why
~~~~~~~~~~~~~~~~~~~~

The chip carries four instances, and release 1.1 draws 76.6 mW on the locked workload at 1.125 GHz. Most of it is SRAM clock-pin power. The kit's SRAM Liberty charges about 1.35 pJ on each edge of each clock pin, whatever ``ce_in`` does, and in release 1.1 every SRAM clock pin toggles in nearly every cycle of its domain. Release 1.2 stops those pins when the SRAM is idle. It is release 1.1's function at 1.125 GHz, with the same register map, interface, latency (25 cycles) and throughput (9.155 cycles a sample), as a new layout in release 1.1's outline, pins and pin order (specification, section Release 1.2).

- Each of the 15 SRAM clock pins has its own clock gate, enabled only when its port reads or writes, fed from the ungated clock of its domain, sized ``ICGx4`` and placed in front of the pin by the layout (design review J1).
- Each slice keeps the eight taps of one (bank, setting) in a register with a tag, and serves reads from it without clocking its coefficient SRAM. A fill belongs to one output, and a write clears the register only when it addresses the bank that it holds (J2). Parity is checked on every use, so injected faults are reported as before. An upset in the SRAM array after a fill shows at the next fill (J3).
- The slices' sample, cascade and tap registers have gates of their own, fed from the ungated clock.

The RTL change is a patch on release 1.1's (``lowpower/rtl.patch``) and the layout change a patch on its flow (``lowpower/flow.patch``), so releases 1.0, 1.1, 2.0 and 2.1 rebuild unchanged from the same checkout.

How it was made
~~~~~~~~~~~~~~~

Tests came first. A new case, ``coef_reg``, puts a direct write and a setting change between an output's two passes, swaps back to a bank rewritten as the shadow bank, uses a tap written with inverted parity many times, and resets the core mid-output and clk_div2 during a regeneration. Its expected outputs come from the model. It passes on release 1.1's RTL and fails on a copy of 1.2's with the naive fill rule of J2 (Testbench, section Release 1.2 runs). It is a test patch (``lowpower/coef_reg_tb.patch``), so the locked bench stays as it is. A slice comparison runs 1.2's slice beside 1.1's over random write, swap, setting and abort traffic and compares every tap used and every product (Unit comparisons).

Release 1.2's synthesis gives 32,588 standard cells with 5,200 um2 of cell area and 7,800 flops. The trial synthesis mapped to scan flops gave 57.7% starting utilization in the frozen outline, and the release netlist 57.9% (run W1). Four layout attempts followed, each judged at placement and after the clock tree and, once routed, by sign-off runs of its own and the power split (runs L1 to L4). Gates behind two gate levels took the core insertion to 342.9 ps, a port buffer was lost to repair, and taps fed from the SRAM's read data drew the placement across the SRAM's back edge. The fourth met every check with no ECO repair needed. Its 576 spare cells form 96 groups of six, 0.94% of the cell area, within 30.7 um of any point, and none is used (run S15).

Power by group comes from the sign-off's per-instance power at TT on the locked workload (``make power-split-1.1``, ``make power-split-1.2``, ``scripts/power_split.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (S8's layout)
     - Release 1.2 (S15)
   * - 8 coefficient SRAMs, Liberty
     - 23.9 mW
     - 1.1 mW
   * - 2 history SRAMs, Liberty
     - 12.5 mW
     - 5.5 mW
   * - averager and shape SRAMs, Liberty
     - 3.4 mW
     - 0.6 mW
   * - the specification's SRAM estimates
     - 22.0 mW
     - 22.0 mW
   * - flops
     - 7.0 mW (6,256)
     - 5.9 mW (7,896)
   * - clock buffers, muxes and gates
     - 3.1 mW (11 gates)
     - 3.5 mW (114 gates)
   * - other logic
     - 4.6 mW
     - 4.7 mW
   * - Total
     - 76.6 mW
     - 43.4 mW

.. list-table::
   :header-rows: 1

   * - SRAM clock pin, toggles a cycle of its domain
     - Release 1.1
     - Release 1.2
   * - coefficient SRAMs (8)
     - 1.880
     - 0.007 to 0.008
   * - history SRAMs, read clock (2)
     - 2.000
     - 1.642
   * - history SRAMs, write clock (2)
     - 2.000
     - 0.051
   * - averager SRAMs (2, clk_div4)
     - 2.000
     - 0.125, 0.131
   * - shape SRAM (clk_div2)
     - 2.000
     - 0.101

A pin that runs in every cycle toggles twice a cycle. Of the 43.4 mW, 22.0 mW are the specification's SRAM estimates, which the sign-off adds whatever the clocks do. In all, the SRAMs draw 29.2 mW (7.2 mW from the kit's SRAM Liberty and 22.0 mW of estimates) and the standard cells 14.2 mW (run S15).

Other targets: ``make lowpower-src``, ``lowpower-bench``, ``lowpower-synth``, ``lowpower-place``, ``lowpower-layout``, ``lowpower-eq``, ``lowpower-views``, ``lowpower-abstract-check``, ``lowpower-clock-report``, ``lowpower-spare-report``, ``lowpower-pictures``, ``lowpower-worst-paths``, ``power-split-1.1``, ``power-split-1.2``, ``coef-case``, ``unit-compare-coef`` and ``lowpower-checks-bad``.

What the chip takes, and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every view is new: netlist, SPEF, GDS, LEF abstract and timing models (``make lowpower-views``, into ``build/lowpower/views``). The LEF abstract has release 1.1's size and 234 pins, with the same layers and shapes (``make lowpower-abstract-check``), and the pins, pin order and outline are release 1.1's by the sign-off's frozen check, so release 1.2 goes into release 1.1's slot. The constraints, chip-side constraints, latency and integration notes are release 1.1's. The integration notes give the power of each release.

.. figure:: lowpower_layout_floorplan.png
   :alt: Floorplan of release 1.2's signed-off layout

   Release 1.2 from run S15, drawn as release 1.1's layout in the README. The SRAMs, pins and grid stand where release 1.1 has them, with the slices fuller by the coefficient registers. The routed layout is drawn in `lowpower_layout.png <lowpower_layout.png>`__ (``make lowpower-pictures``).

Signed off
~~~~~~~~~~

Release 1.2 is signed off at full size in both modes by the ``signoff`` command with the specification's limits and the configuration ``signoff/myna_gbf_lowpower.toml`` (record rows ``myna_gbf-lowpower``): the locked bench with the new case on 1.2's RTL and its synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF, clocks, placement, routing, grid and static drop, DRC and LVS, the goals (``power_mw`` at most 50.0 among them), and the frozen pins, pin order and outline against release 1.1's final DEF. The project's own checks ran in the same steps (``make lowpower-signoff``): the equivalence checker's proof of the final netlist against 1.2's RTL, the coefficient register case on releases 1.1 and 1.2 and the naive copy, the slice comparison, floorplan and scan rules, clock skew and insertion at SS and FF in both modes with the SRAM pins among the sinks, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains, the spare report, the pictures, the views and their check, the abstract against release 1.1's, the chip-side constraints, the power split and the worst-path table.

Run S15 (``make lowpower-signoff`` with ``--record``) rebuilt releases 1.0 and 1.1, made the layout and gave SIGNOFF PASS with 30 applicable checks (the record check was written, not compared), the goal ``power_mw`` at most 50.0 (43.39 mW) and the frozen pins, pin order and outline against release 1.1's final DEF included. All 26 steps passed. Release 1.2 is commit 05607df. Run S16, ``make lowpower-signoff`` from a clean checkout of 05607df with an empty build folder, rebuilt releases 1.0 and 1.1 (final DEFs equal to S6's and S8's) and release 1.2, whose final DEF equals S15's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against 1.2's rows included. All 27 steps passed (`record of run S16 <../runs/s16_release_1_2.rst>`__). In a second clean checkout of 05607df, ``make grade21-signoff``, ``make grade-signoff`` and ``make signoff`` signed off releases 2.1, 2.0 and 1.1 again, with their release runs' final DEFs and record checks (run S17). CI passed 32 of 32 steps in 1,084 s beside S17.

``make lowpower-signoff`` rebuilds releases 1.0 and 1.1 (whose final DEF the drop-in check reads), writes release 1.1's views and its power by group, then takes release 1.2 from synthesis to GDS, runs the project's own checks on it (crossing table, equivalence, the coefficient register case, the slice comparison, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift, spare report, pictures, views and their check, the abstract against release 1.1's, chip-side constraints), the whole sign-off run with ``signoff/myna_gbf_lowpower.toml``, checks its verdict line, writes the power by group, shows the power split and the abstract comparison failing on bad inputs, and writes the worst-path table. It takes about 40 minutes.

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Power rests on the specification's SRAM estimates (22.0 mW, half of the total) and on the kit's SRAM Liberty, which has typical views only. The power is that of a zero-delay run of the locked workload, without glitches.
- The case ``coef_reg`` times its split write on the RTL's direct-write path, which the specification leaves free, and two clear rules (core reset and abort) cannot be seen at the ports (Testbench, section Release 1.2 runs).
- Four mutants survive on 1.2's RTL: release 1.1's three and one in the coefficient register whose difference no output can show. The reason is reasoning on the RTL, not a proof (Testbench, section Surviving mutants of release 1.2).
- The history SRAMs' read clocks still run in 82% of cycles, since the slices read history words in most steps.
- The layout attempts were judged at placement and after the clock tree by their timing, the clock report and the floorplan check. The power split needs the sign-off's per-instance power of a routed layout, so it was read only on the routed attempts L2 and L4, and the placement picture only on L4. Each attempt took under three minutes to GDS (runs L1 to L4).
- Release 1.1's items stand, but for the power.


Release 2.2
-----------

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 2.1 draws 84.0 mW on the locked workload at 1.2288 GHz, against 43.4 mW for release 1.2 at 1.125 GHz, so a chip with four copies of the speed grade spends about 160 mW more. Release 2.2 is release 2.1's function, rounding at shift 31 included, with release 1.2's power changes: the 15 SRAM clock gates, the slices' coefficient registers with the fill and clear rules of design review J2, the tap gates, and the sample and cascade group gates, all fed from the ungated clock of their domain. Latency (26 cycles), throughput (9.155 cycles a sample), the register map and the interface are release 2.1's (specification, section Release 2.2).

The RTL change is a patch on release 2.1's RTL (``grade22/rtl.patch``). Only the slice file meets both earlier patches: the grade's three multiplier stages and carry-select adders stay, and the gated cascade registers load the grade's carry-select sums. The layout change is a patch on release 1.1's flow (``grade22/flow.patch``) with release 1.2's SRAM gate placement, kept port buffers and spares, and the grade's constraints. Releases 1.0 to 1.2 rebuild unchanged from the same checkout.

How it was made
~~~~~~~~~~~~~~~

Tests came first. The test patches of releases 2.1 and 1.2 do not apply one after the other (design review M1), so release 2.2 has its own, ``grade22/cases_tb.patch``, which puts ``round_shift`` and ``coef_reg`` in the bench's copy. A slice comparison runs release 2.2's slice beside release 2.1's over random write, swap, setting, abort and reset traffic, with operands at the saturation limits and carry boundaries, and compares every tap used, every product, the accumulators, the cascade sums and the status in every cycle. It fails on a copy with the naive fill rule (195,632 mismatches). A copy whose gated cascade registers load the plain sum is the same function, so the comparison passes on it, and the equivalence checker proves the two slices equal. The adder's structure and its timing are left to the sign-off (Unit comparisons, section Release 2.2 slice).

Before the RTL, release 2.1's layout was read with its sign-off's power and parasitics (run A0): 84.045 mW, and +22.1 ps on the third multiplier stage, the tightest of the paths that release 2.2 touches.

The trial synthesis at 813.8 ps gives 37,560 standard cells with 5,831 um2 of cell area and 8,637 flops, 62.8% starting utilization in the frozen outline (run W2). The slice columns and macros are sized from these areas, keeping release 1.0's data flow (design review M5). Three layout attempts followed (runs A1 to A3), and run S18 signed off the third with ``--record``. In the first the tree stage's repair stopped at ``scan_en`` paths into the gates' test enables, which the flow's variant timed with the grade's 445 ps budget; release 2.2's layout constraints time ``scan_en`` from the start of the cycle in that variant only. The second was routed and met timing, but its south-edge pins moved with the macros' M5 straps; the third places the pins from a table of release 1.1's pins and was signed off.

Power by group, from the sign-off's per-instance power at TT on the locked workload (``make power-split-2.1``, ``make power-split-2.2``):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1 (A0)
     - Release 2.2 (S18)
   * - 8 coefficient SRAMs, Liberty
     - 26.0 mW
     - 1.1 mW
   * - 2 history SRAMs, Liberty
     - 13.6 mW
     - 6.0 mW
   * - averager and shape SRAMs, Liberty
     - 3.7 mW
     - 0.6 mW
   * - the specification's SRAM estimates
     - 22.0 mW
     - 22.0 mW
   * - flops
     - 9.3 mW (7,191)
     - 8.1 mW (8,743)
   * - clock buffers, muxes and gates
     - 4.3 mW (11 gates)
     - 3.9 mW (114 gates)
   * - other logic
     - 5.2 mW
     - 5.2 mW
   * - Total
     - 84.0 mW
     - 47.0 mW

.. list-table::
   :header-rows: 1

   * - SRAM clock pin, toggles a cycle of its domain
     - Release 2.1
     - Release 2.2
   * - coefficient SRAMs (8)
     - 1.880
     - 0.007 to 0.008
   * - history SRAMs, read clock (2)
     - 2.000
     - 1.642
   * - history SRAMs, write clock (2)
     - 2.000
     - 0.051
   * - averager SRAMs (2, clk_div4)
     - 2.000
     - 0.125, 0.131
   * - shape SRAM (clk_div2)
     - 2.000
     - 0.101

Other targets: ``make grade22-src``, ``grade22-bench``, ``grade22-synth``, ``grade22-place``, ``grade22-layout``, ``grade22-eq``, ``grade22-views``, ``grade22-abstract-check``, ``grade22-clock-report``, ``grade22-spare-report``, ``grade22-pictures``, ``grade22-worst-paths``, ``grade22-families``, ``grade22-pin-table``, ``grade22-cases``, ``unit-compare-grade22``, ``unit-compare-grade22-bad``, ``power-split-2.1`` and ``power-split-2.2``.

What the chip takes
~~~~~~~~~~~~~~~~~~~

Every view is new: netlist, SPEF, GDS, LEF abstract and timing models (``make grade22-views``, into ``build/grade22/views``). The pins, the pin order and the outline are those of release 1.1, as the sign-off's frozen check against release 1.1's final DEF shows, and the abstract has release 1.1's size and 234 pins (``make grade22-abstract-check``). The constraints are the grade's functional constraints, release 1.1's shift constraints and the grade's chip-side constraints, and the integration notes apply as for release 2.1. Power is 47.0 mW at TT on the locked workload, an upper bound for the grade's operating point of ten cycles a sample (design review G6), and the static drop is 0.87%.

.. image:: grade22_layout_floorplan.png
   :alt: Floorplan of release 2.2

Release 2.2's layout from run S18 (`routed layout <grade22_layout.png>`__): the coefficient SRAMs sit in wider slice columns than in the earlier releases, and the pins, the other SRAMs and the straps are where release 1.1 has them.

Signed off
~~~~~~~~~~

Release 2.2 is signed off at full size in both modes by the ``signoff`` command with the specification's limits and the configuration ``signoff/myna_gbf_grade22.toml`` (record rows ``myna_gbf-grade22``): the locked bench with both cases on release 2.2's RTL and on its synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF with extracted parasitics, clocks, placement, routing, the grid and its static drop, DRC and LVS, both goals (the period at most 0.8138 ns and the power at most 50.0 mW) and the frozen pins, pin order and outline against release 1.1's final DEF. The project's own checks ran in the same steps: the base checks of releases 1.0 and 2.0, release 2.1's power split, the crossing table, the equivalence checker's proof of the final netlist against release 2.2's RTL, both cases alone and on the naive copy, the slice comparison and its bad copies, floorplan and scan rules, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains, the spare report, the views and their check, the abstract against release 1.1's, the chip-side constraints, the power split and the worst-path table.

Run S18 (``make grade22-signoff`` with ``--record``) gave SIGNOFF PASS with 30 applicable checks, and 28 of its 29 steps passed; the floorplan check failed on a stand-in word left in the layout settings, which commit 4508c7b mended without changing the final DEF (`record of run S18 <../runs/s18_grade22_signoff.rst>`__). Release 2.2 is commit 01f8654. Run S19, ``make grade22-signoff`` from a clean checkout of 01f8654 with an empty build folder, rebuilt releases 1.0, 1.1, 2.0 and 2.1, each with its release run's final DEF, and release 2.2, whose final DEF equals S18's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against release 2.2's rows included. All 29 steps passed (`record of run S19 <../runs/s19_release_2_2.rst>`__). In two more clean checkouts of 01f8654, ``make signoff``, ``make grade-signoff``, ``make grade21-signoff`` and ``make lowpower-signoff`` signed off releases 1.1, 2.0, 2.1 and 1.2 again, each with its release run's final DEF (run S20).

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Half of the power is the specification's SRAM estimates, the SRAM views are typical only, and the activity comes from a zero-delay run of the locked workload, which runs at 9.155 cycles a sample, faster than the grade's ten.
- The history SRAMs' read clocks still run in 82% of core cycles, the largest clocked SRAM power left.
- Setup on ``smp_in_data[20]`` has +6.2 ps, the least margin of the layout (specification, section Release 2.2, Sample-input window).
- In the functional mode the flow times ``scan_en`` from the start of the cycle, not with the grade's 445 ps (run A1). The sign-off does not time it there.
- The coefficient register's clear rules for a core reset and an abort, and a fill starting only at an output's first read, change only power, so neither the bench nor the slice comparison can see them (Unit comparisons, section Release 2.2 slice). The new mutant survivor's reason is reasoning, not a proof.
- Release 2.1's and release 1.2's items that concern the same files stand.

Release 3.0
-----------

What changed and why
~~~~~~~~~~~~~~~~~~~~

The radio unit's next ASIC gives each of its four receive chains at most 13,500 um2 for this block, against release 1.1's 15,449 um2, so that the four instances hand back about 7,800 um2. Release 3.0 is release 1.2's function, power and clock (1.125 GHz) in a 1.5:1 outline of 13,490 um2, long west to east, with every pin on release 1.1's edge and in release 1.1's order along it. The RTL, the bench patch, the cases and the constraints are release 1.2's, unchanged; latency (25 cycles), throughput (9.155 cycles a sample), the register map and the interface are release 1.2's.

For release 3.0 only, the chip's slot replaces the requirements' outline target of 54% starting utilization, which no outline of 13,500 um2 can meet with this netlist: release 3.0 starts at 66.3%. It is a changed requirement of the derivative, recorded in the specification (section Release 3.0) and the design review (row N1). Releases 1.0 to 2.2 keep the frozen outline and rebuild unchanged from the same checkout.

The layout change is a patch on release 1.1's flow (``compact/flow.patch``) with release 1.2's SRAM gate placement, kept port buffers and spares, a core of 2,556 sites by 335 rows, columns and macros sized from release 3.0's own areas, and the averager SRAMs west of the shape SRAM. Synthesis aims at the sign-off's derate through a script of its own (``tools/synth_compact.tcl``), which gives back 54.5 um2.

How it was made
~~~~~~~~~~~~~~~

Release 1.2's and release 2.2's layouts were read first (run D1). Both grow about 360 um2 from placement to the routed layout, mostly hold buffers, tree buffers and repair buffers, and both first global routes overflow and clear with the router's extra iterations; the tight spots are the coefficient SRAMs' pin edges along the middle band and the shape SRAM's west edge.

The trial synthesis (run W3) built four netlists, each proved equal to release 1.2's RTL. Release 1.2's own netlist places at 69.81% in the new core, over release 3.0's placed limit of 69.6%, which the specification derives from release 1.2's growth. Aimed at the sign-off derate, synthesis gives 54.5 um2 less logic, 49.8 of it in the slices and 4.5 in the divided-clock logic, and places at 69.07%.

One layout attempt (run V1) was judged at placement, after the tree and at global route, with the congestion probe and map (``make compact-congestion``), the placement picture and the worst register families. Placement met timing with +37.0 ps on clk_core; global route after the tree cleared after two extra iterations, the tightest area at 94%. It was routed with no violation, the ECO stage had nothing to mend, and run S21 signed it off with ``--record``.

Before and after, from run S15's layout (release 1.2) and run S21's (release 3.0):

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2 (S15)
     - Release 3.0 (S21)
   * - Die
     - 152.17 x 101.52 um, 15,448.5 um2
     - 142.34 x 94.77 um, 13,489.9 um2
   * - Core
     - 147.85 x 97.20 um, 14,371.2 um2
     - 138.02 x 90.45 um, 12,484.3 um2
   * - Starting utilization (floorplan check)
     - 57.94%
     - 66.27%
   * - Placed utilization (cells, taps and SRAMs)
     - 60.42%
     - 69.07% (limit 69.6%)
   * - Routed: cells, taps and SRAMs over the core
     - 9,045.5 um2, 62.94%
     - 8,956.7 um2, 71.74%
   * - Final cell area: logic / flops / scan muxes
     - 2,766.1 / 2,870.6 / 223.7 um2
     - 2,716.0 / 2,882.1 / 223.7 um2
   * - Final cell area: clock tree buffers and gates / hold buffers / repair buffers / port buffers
     - 177.8 / 213.4 / 192.5 / 18.2 um2
     - 190.2 / 177.2 / 169.5 / 19.3 um2
   * - Final cell area: spares / taps
     - 61.6 / 61.7 um2
     - 62.9 / 55.7 um2
   * - Routed wire length
     - 228,780 um
     - 224,728 um
   * - Worst setup at SS
     - +21.7 ps (slice multiplier)
     - +38.9 ps (slice multiplier)
   * - Worst hold at FF
     - +10.9 ps (write channel to slice 7)
     - +9.2 ps (core to clk_div2 crossing)
   * - Insertion, core and divided (SS)
     - 310.8 ps, 329.9 ps
     - 278.6 ps, 306.6 ps
   * - Skew within a domain, across domains
     - 22.2 ps, 51.8 ps
     - 17.5 ps, 42.4 ps
   * - Power: coefficient / history / averager and shape SRAMs (Liberty)
     - 1.13 / 5.54 / 0.56 mW
     - 1.13 / 5.55 / 0.56 mW
   * - Power: the specification's SRAM estimates
     - 22.00 mW
     - 22.00 mW
   * - Power: flops / clock buffers and muxes / clock gates / other logic
     - 5.90 / 3.28 / 0.27 / 4.72 mW
     - 6.03 / 3.58 / 0.27 / 4.54 mW
   * - Power, total
     - 43.39 mW
     - 43.66 mW
   * - Static drop
     - 0.88%
     - 0.90%

Area by kind is ``scripts/area_by_kind.py`` on the final DEFs (runs D1 and V1), and power by group is ``make power-split-1.2`` and ``make power-split-3.0``.

Other targets: ``make compact-src``, ``compact-synth``, ``compact-eq-synth``, ``compact-place``, ``compact-layout``, ``compact-eq``, ``compact-views``, ``compact-abstract-check``, ``compact-pin-table``, ``compact-pin-doc``, ``compact-clock-report``, ``compact-spare-report``, ``compact-pictures``, ``compact-worst-paths``, ``compact-families``, ``compact-congestion``, ``compact-area``, ``lowpower-area``, ``compact-checks-bad`` and ``power-split-3.0``.

What the chip takes
~~~~~~~~~~~~~~~~~~~

Every view is new: netlist, SPEF, GDS, LEF abstract and timing models (``make compact-views``, into ``build/compact/views``). The abstract is 142.344 x 94.770 um with 232 signal pins, each on release 1.1's edge and in its order, as the sign-off's frozen pin-order check against release 1.1's final DEF shows; ``make compact-abstract-check`` holds it to release 3.0's own pin table, ``compact/pins.tcl``. The integration notes give the outline and the pin table by edge (`release 3.0 pin table <compact_pins.rst>`__). The constraints are release 1.2's functional and shift constraints and release 1.1's chip-side constraints, and the integration notes apply as for release 1.2. Power is 43.7 mW at TT on the locked workload, and the static drop is 0.90% over 13 M9 straps of each rail.

.. image:: compact_layout_floorplan.png
   :alt: Floorplan of release 3.0

Release 3.0's layout from run S21 (`routed layout <compact_layout.png>`__): the compact outline with release 1.0's data flow, the averager SRAMs west of the shape SRAM, and the pins on release 1.1's edges.

Signed off
~~~~~~~~~~

Release 3.0 is signed off at full size in both modes by the ``signoff`` command with the specification's limits and the configuration ``signoff/myna_gbf_compact.toml`` (record rows ``myna_gbf-compact``): the locked bench with ``coef_reg`` on release 1.2's RTL and on release 3.0's synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF with extracted parasitics, clocks, placement, routing, the grid and its static drop, DRC and LVS, both goals (``die_area_um2`` at most 13,500 and ``power_mw`` at most 50.0) beside the locked limits, and the frozen pin order against release 1.1's final DEF. The project's own checks ran in the same steps (``make compact-signoff``): the base check of release 1.0, the equivalence checker's proof of the synthesized and final netlists against release 1.2's RTL, the crossing table, the coefficient register case and the slice comparison, floorplan and scan rules, clock skew and insertion at SS and FF in both modes with the SRAM pins among the sinks, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains, the spare report, the pictures, the pin table from the layout and by edge, the views and their check, the abstract against the pin table, the chip-side constraints, area by kind, the power split, the bad inputs and the worst-path table.

Run S21 (``make compact-signoff`` with ``--record``) gave SIGNOFF PASS with 30 applicable checks, and 27 of its 28 steps passed; the bad-input step matched the pin table writer's failure by the wrong words, which commit e598840 mended (`record of run S21 <../runs/s21_compact_signoff.rst>`__). Release 3.0 is commit 511b967. Run S22, ``make compact-signoff`` from a clean checkout of 511b967 with an empty build folder, rebuilt releases 1.0 and 1.1, each with its release run's final DEF, and release 3.0, whose final DEF equals S21's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against release 3.0's rows included. All 29 steps passed (`record of run S22 <../runs/s22_release_3_0.rst>`__). In three more clean checkouts of 511b967, ``make signoff``, ``make grade-signoff``, ``make grade21-signoff``, ``make lowpower-signoff`` and ``make grade22-signoff`` signed off releases 1.1, 2.0, 2.1, 1.2 and 2.2 again, each with its release run's final DEF, and CI passed 34 of 34 steps in 941 s (run S23).

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is a changed requirement of this derivative (design review N1): it starts at 66.3%, not 54%.
- Worst hold is +9.2 ps at FF, 1.7 ps less than release 1.2's, on a clock-domain crossing limited by the skew between the core and clk_div2 trees.
- The route stage's global route left one track over the adjusted capacity of one gcell edge that still had free tracks (run V1).
- Release 1.2's items stand: half of the power is the specification's SRAM estimates, the SRAM views are typical only, the activity comes from a zero-delay run, the history SRAMs' read clocks run in 82% of cycles, and the coefficient register's clear rules that change only power cannot be seen at the ports.


Release 4.0
-----------

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 4.0 is release 1.2's function at 1.125 GHz with nine MAC slices and 72 taps. The shape memory of 36 unique taps a setting does not fit the ``fakeram_256x64``, so a ``fakeram_256x128`` holds it, and the block has 14 SRAMs. This is a changed requirement of the derivative (the requirements plan eight slices and 13 SRAMs and accept 6 to 9 slices), recorded in the specification's section Release 4.0 and the design review's rows P1 to P5. The register map gains the wider shape access, and a pair rule of 18 core cycles joins the sample rule of 8 (interface specification, section Release 4.0). Throughput stays at 9.155 core cycles a sample, latency is 28 core cycles against 32 and regeneration 364 clk_div2 cycles against 1,024.

The RTL is a patch on release 1.0's (``taps72/rtl.patch``), frozen with the outline at commit fae030e, and the bench patch (``taps72/tb.patch``) was written from the specification. The layout is release 1.1's flow with ``taps72/flow.patch``: a 1.5:1 outline solved in sites and rows for 54% starting utilization, nine slice columns, the shape SRAM on the south edge with the averager pair north of it, a designed core tree on M6 and M7, and release 1.1's pin edges and pin order.

How it was made
~~~~~~~~~~~~~~~

- The trial synthesis (run W4) gave 35,467 cells and 6,431.9 um2 at scan-flop area, proved equal to the RTL, and set the outline: 3,055 sites by 402 rows, a die of 169.290 x 112.860 um, starting at 53.93%.
- The trial layout (run X1) moved the AXI pins beside the upper half of the shape SRAM after the congestion map showed 104% over it. The designed core tree (run C4) gave 254.5 ps of insertion at SS against the stock tree's 335.9 ps.
- The first full pass (run Y1) passed every check but power and drop, which stopped on an estimate in the locked limits for the fakeram_256x64. The limits were corrected, and the sign-off then gave 48.48 mW and 0.878% on that layout (run Y2).
- The layout's functional scenes now hold ``scan_en`` low, as the sign-off does, which saved 69 um2 of repair buffers (specification, section Release 4.0, subsection Scan enable in the layout). Run Y3 signed that layout off.
- The 28 cycles of latency were traced register by register (run B2): the ninth slice adds two steps ahead of slice 0's last, and the workload's closest pairs are 8 cycles apart. No fault was found.

Before and after, from release 3.0's run S21 and release 4.0's run Y3:

.. list-table::
   :header-rows: 1

   * -
     - Release 3.0 (S21)
     - Release 4.0 (Y3)
   * - Slices, taps, SRAMs
     - 8, 64, 13
     - 9, 72, 14
   * - Die
     - 142.34 x 94.77 um, 13,489.9 um2
     - 169.29 x 112.86 um, 19,106.1 um2
   * - Starting utilization (floorplan check)
     - 66.27%
     - 53.93%
   * - Routed: cells, taps and SRAMs over the core
     - 8,956.7 um2, 71.74%
     - 10,395.7 um2, 58.06%
   * - Cells besides the SRAMs
     - 39,985
     - 43,912
   * - Routed wire length
     - 224,728 um
     - 265,192 um
   * - Worst setup at SS
     - +38.9 ps (slice multiplier)
     - +34.4 ps (slice multiplier)
   * - Worst hold at FF
     - +9.2 ps (core to clk_div2 crossing)
     - +9.0 ps (shift, ``scan_in[0]`` to its chain's head)
   * - Insertion, core and divided (SS)
     - 278.6 ps, 306.6 ps
     - 254.9 ps, 276.7 ps
   * - Skew within a domain, across domains
     - 17.5 ps, 42.4 ps
     - 18.2 ps, 40.0 ps
   * - Power: SRAMs by Liberty / the specification's SRAM estimates
     - 7.24 / 22.00 mW
     - 8.01 / 24.50 mW
   * - Power: flops / clock buffers and muxes / clock gates / other logic
     - 6.03 / 3.58 / 0.27 / 4.54 mW
     - 6.56 / 3.44 / 0.34 / 5.55 mW
   * - Power, total
     - 43.66 mW
     - 48.41 mW
   * - Static drop
     - 0.90%
     - 0.88%

Other targets: ``make taps72-src``, ``taps72-synth``, ``taps72-eq-synth``, ``taps72-layout``, ``taps72-eq``, ``taps72-bench``, ``taps72-bench-reset-x``, ``taps72-bench-saturate``, ``taps72-cases-check``, ``taps72-views``, ``taps72-abstract-check``, ``taps72-chip-check``, ``taps72-pin-table``, ``taps72-pin-doc``, ``taps72-clock-report``, ``taps72-vt-mix``, ``taps72-scan-shift``, ``taps72-spare-report``, ``taps72-pictures``, ``taps72-worst-paths``, ``taps72-families``, ``taps72-congestion``, ``taps72-area``, ``taps72-checks-bad``, ``power-split-4.0`` and ``taps72-latency-trace``.

What the chip takes
~~~~~~~~~~~~~~~~~~~

Every view is new: netlist, SPEF, GDS, LEF abstract and timing models (``make taps72-views``, into ``build/taps72/views``). The abstract is 169.290 x 112.860 um with 232 signal pins, each on release 1.1's edge and in its order, as the sign-off's frozen pin-order check against release 1.1's final DEF shows, and ``make taps72-abstract-check`` holds it to ``taps72/pins.tcl``. The integration notes give the outline, the pins by edge, both sample rules, the clocks, power and drop (`release 4.0 pin table <taps72_pins.rst>`__). The constraints are release 1.2's functional and shift constraints and release 1.1's chip-side constraints. Power is 48.4 mW at TT on the locked workload, half of it the specification's SRAM estimates, and the static drop is 0.88%.

.. image:: taps72_layout_floorplan.png
   :alt: Floorplan of release 4.0

Release 4.0's layout from run Y3 (`routed layout <taps72_layout.png>`__): nine coefficient SRAMs across the middle, the shape SRAM on the south edge at the east, the averager pair north and west of it, and the pins on release 1.1's edges.

Signed off
~~~~~~~~~~

Release 4.0 is signed off at full size in both modes by the ``signoff`` command with the specification's limits and the configuration ``signoff/myna_gbf_taps72.toml`` (record rows ``myna_gbf-taps72``): the locked bench on release 4.0's RTL and on its synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF with extracted parasitics, clocks, placement, routing, the grid and its static drop, power, DRC and LVS, the goals (throughput, latency, regeneration, ``die_area_um2`` at most 19,107 and ``power_mw`` at most 50.0), and the frozen pin order against release 1.1's final DEF. The project's own checks ran in the same steps (``make taps72-signoff``): the base check of release 1.0, the cases against their generator, the equivalence checker's proof of the synthesized and final netlists against the RTL, the crossing table, floorplan and scan rules, clock skew and insertion at SS and FF in both modes with the SRAM pins among the sinks, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains, the spare report, the pictures, the pin table and its document, the views, the abstract against the pin table, the chip-side constraints, area by kind, the power split of the sign-off's own table, the floorplan check's bad inputs and the worst-path table. Runs Y3 and Y4 also ran a power estimate that rebuilt the sign-off's total, with its bad input. It and the drop estimate stood in while the sign-off's power and drop checks stopped in the first pass (run Y1); both are retired, since the sign-off runs those checks on release 4.0 and the project keeps no copy of a check that the sign-off makes.

Run Y3 (``make taps72-signoff`` with ``--record``) gave SIGNOFF PASS with 30 applicable checks, and all 30 steps passed (`record of run Y3 <../runs/y3_taps72_signoff.rst>`__). Release 4.0 is commit 32d7c0a. Run Y4, ``make taps72-signoff`` from a clean checkout of 32d7c0a with an empty build folder, rebuilt releases 1.0 and 1.1 and release 4.0, whose final DEF equals Y3's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against release 4.0's rows included. All 30 steps passed. In two more clean checkouts of 32d7c0a, ``make compact-signoff`` and ``make grade22-signoff`` signed off releases 3.0 and 2.2 again, each with its release run's final DEF (`record of run Y4 <../runs/y4_release_4_0.rst>`__). The power and drop estimates then left the steps, and run Y5 repeated ``make taps72-signoff`` from a clean checkout of commit 031266d: SIGNOFF PASS with the same 31 checks and the record check, all 28 steps, and Y3's final DEF (`record of run Y5 <../runs/y5_release_4_0_repeat.rst>`__).

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nine slices, 72 taps and 14 SRAMs are a changed requirement of the derivative, and the ``fakeram_256x128``'s 2.0 mW is an estimate scaled from the 256x64's.
- Latency is 28 core cycles, two over the plan (run B2). The latency of every release follows the spacing of a pair's two samples, and the worst is at the closest spacing of 8 cycles: 26 for releases 1.0 to 1.2 and 3.0, 27 for the grades and 28 for release 4.0 (run B3). The specification now states it by spacing in place of the 25 cycles that it gave for the closest spacing, citing a run B1 that has no record.
- A ``slot_start`` inside a pair costs one more sample and sets ``STATUS.overrun``.
- The least hold is +9.0 ps at FF, the shift mode's path from ``scan_in[0]``, since the functional scenes no longer repair scan paths.
- Power is 48.41 mW against the goal of 50.0, 3.2% of margin, and the history SRAMs' read clocks run in 92% of core cycles.
- Release 1.2's items stand: half of the power is the specification's SRAM estimates, the SRAM views are typical only and the activity comes from a zero-delay run.

Releases 1.3, 2.3, 3.1 and 4.1
------------------------------

What changed and why
~~~~~~~~~~~~~~~~~~~~

Every release up to 4.0 has two faults, found by reading the RTL against the requirements, the specification and the interface (design review rows Q1 and Q2):

- Each divided domain has a synchronizer for ``rst_core_n`` and one for its lone reset, and ``rst_core_n`` cleared the lone one to inactive. With ``rst_div2_n`` held low through the release of ``rst_core_n``, the first could take that release one clk_div2 edge before the second, so the domain ran one cycle out of reset. The register port then took a held write or read in that cycle and never answered it. The clk_div4 domain could likewise count a report in ``DROP_COUNT`` during ``rst_div4_n``.
- Every trigger that reached the regenerator restarted the regeneration. End-of-symbol reports closer than one regeneration, which the interface allows, kept it from completing, so no regeneration met the 1,024-cycle bound, and a ``DIRECT_WR`` or ``SHAPE_CMD``, which waited for the regeneration to end, held the register port for as long as the reports lasted.

The mend is one RTL patch on the RTL of releases 1.2, 2.2, 3.0 and 4.0 (``mend/rtl.patch``). ``rst_core_n`` now clears the lone-reset synchronizer to its active state, so the order in which the resets are released is free. A trigger restarts only a regeneration that a trigger began at idle, and only once. Any later trigger is held, and the held triggers begin one regeneration, which cannot be restarted, when the running one completes, after a waiting register access. The specification's sections Resets and Regenerator and the interface's register map and concurrent requests give the new behaviour, and the reference model follows it. A workload of one report per OFDM symbol never meets the second fault, and its outputs are unchanged.

Each mended release is its predecessor's layout flow, constraints, outline and pins, laid out anew from the mended RTL: release 1.3 from 1.2, 2.3 from 2.2, 3.1 from 3.0 and 4.1 from 4.0. A new layout was chosen over an ECO of each routed database, since the mend adds two registers and new decode to the regenerator and changes the synchronizers' clears, the flows rebuild a layout in a few minutes, and the sign-off judges the result either way. Release 1.3 replaces release 1.1 too, which has release 1.2's function and slot.

How it was made
~~~~~~~~~~~~~~~

- The test patch ``mend/tb.patch`` adds the bench runs ``reset_order`` and ``close_triggers``, written from the specification. ``make mend-tests`` shows each failing on releases 1.2 and 4.0 and passing on 1.3 and 4.1 (run M1). A zero-delay simulation takes both synchronizers on one edge, so it forces the lone-reset synchronizer's first stage late from a file outside the bench's file list.
- The sign-off's first mutant draw on release 1.3 left the new hold decode as a survivor, and ``close_triggers`` gained a step that catches it.
- The first layouts (run M1) showed what the old netlists had hidden. Releases 3.0 and 4.0 sized their columns from their own netlist, so the mended netlists moved 31 and 42 pins by one M5 track, and release 4.1's register block filled the strip beside the shape SRAM. Releases 3.1 and 4.1 now take their predecessor's unit areas from the settings, which gives them its macros and pins exactly. Release 4.1 also keeps the strip beside the shape SRAM's lower half free in global placement and gives the averager's cells its channel as a region, since its upper averager SRAM's logic had gone behind the SRAM's back edge and failed the floorplan check, there and in CI.
- Release 3.1's core tree came out one level shallower than release 3.0's and its clk_div2 tree started from a BUFx8 driving a BUFx24, so clk_div2 sinks stood 80.5 ps after clk_core sinks at SS. Its ECO stage now upsizes such a root on the routed database, which gives 78.5 ps at SS and 67.1 ps at FF.
- Release 2.3's synthesis gives 36,257 cells against release 2.2's 37,560, and its floorplan check holds it to its own start of 62.0%.

Before and after, each release against its predecessor's release run:

.. list-table::
   :header-rows: 1

   * -
     - 1.2 (S16)
     - 1.3 (M2)
     - 2.2 (S19)
     - 2.3 (M2)
     - 3.0 (S22)
     - 3.1 (M2)
     - 4.0 (Y4)
     - 4.1 (M2)
   * - Setup at SS
     - +21.7 ps
     - +31.0 ps
     - +6.2 ps
     - +14.0 ps
     - +38.9 ps
     - +30.2 ps
     - +34.4 ps
     - +31.8 ps
   * - Hold at FF
     - +10.9 ps
     - +11.0 ps
     - +10.2 ps
     - +8.9 ps
     - +9.2 ps
     - +13.0 ps
     - +9.0 ps
     - +10.1 ps
   * - Power at TT
     - 43.39 mW
     - 43.64 mW
     - 46.99 mW
     - 47.21 mW
     - 43.66 mW
     - 43.25 mW
     - 48.41 mW
     - 48.09 mW
   * - Synthesized cells
     - 32,588
     - 32,658
     - 37,560
     - 36,257
     - 32,172
     - 32,174
     - 35,467
     - 35,515
   * - Routed wire
     - 228,780 um
     - 229,596 um
     - 257,481 um
     - 248,869 um
     - 224,728 um
     - 229,360 um
     - 265,192 um
     - 262,678 um

Other targets: ``make mend-tests``, and each release's targets as listed in its predecessor's section (``lowpower-*`` for 1.3, ``grade22-*`` for 2.3, ``compact-*`` for 3.1 and ``taps72-*`` for 4.1).

What the chip takes again, and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release keeps its predecessor's outline, pins, pin order, constraints and clocks: 1.3 and 2.3 release 1.1's slot and abstract, 3.1 release 3.0's, and 4.1 release 4.0's, as the abstract checks against release 1.1's abstract and the pin tables show. Every other view is new: netlist, SPEF, GDS and timing models. The register map is unchanged. What software sees differs in three places:

- The resets may be released in any order. A transfer held on the register port through the resets is taken after ``rst_div2_n`` ends and answered once.
- Triggers closer than a regeneration no longer hold back the regeneration or the register port. ``REGEN_COUNT`` counts every completed regeneration, so it can count more than one where the earlier releases counted one restarted regeneration, and ``REGEN_CYCLES`` counts a regeneration that held triggers began from the edge at which it began.
- A waiting ``SHAPE_CMD`` or ``DIRECT_WR`` now goes ahead of a held trigger.

Signed off
~~~~~~~~~~

Each release is signed off at full size in both modes by the ``signoff`` command with the specification's limits and its predecessor's configuration, now naming the new release: the locked bench with the mend's tests on the release's RTL and on its synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF with extracted parasitics, clocks, placement, routing, the grid and its static drop, power, DRC and LVS, the goals and the frozen pin order against release 1.1's final DEF. The project's own checks ran in the same steps, as listed in the predecessor's section, with ``make mend-tests`` at the start of releases 1.3 and 4.1. Release 2.3's steps no longer rebuild speed grade 2.0's layout and release 2.1's metal-only ECO, and release 1.3's no longer measure release 1.1's power, since neither new layout needs them.

Run M2 signed off each release from a clean clone with an empty build folder (`record of run M2 <../runs/m2_release_runs.rst>`__):

- Release 1.3 is commit 439ce15: ``make lowpower-signoff`` gave SIGNOFF PASS with 31 checks, the record check against run M1's rows among them, and all 27 steps passed. Its final DEF equals run M1's.
- Release 2.3 is commit 439ce15: ``make grade22-signoff`` gave SIGNOFF PASS with 31 checks, the record check among them. 25 of 26 steps passed, and the floorplan check failed its orientation rule on slice 7's coefficient SRAM, a listed miss. Its final DEF equals run M1's.
- Release 3.1 is commit 5630be9: ``make compact-signoff`` with ``--record`` gave SIGNOFF PASS with 30 checks, and all 29 steps passed.
- Release 4.1 is commit da9fcfb: ``make taps72-signoff`` with ``--record`` gave SIGNOFF PASS with 30 checks, and all 29 steps passed.

Run M3 repeated releases 3.1 and 4.1 from clean clones of 5bde5f9 and 0ce7654, which hold their record rows: SIGNOFF PASS with 31 checks, the record check among them, all 29 steps each, and run M2's final DEFs. CI passed 38 of 38 steps at commit da9fcfb.

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The race of fault Q1 is shown only by ``make mend-tests``, with a forced synchronizer stage. The sign-off's runs of ``reset_order`` check releases taken on one edge. The opposite order is not tested, and release 2.3 is not in ``make mend-tests``.
- One new mutant survives in each release, the clk_div4 domain's block-reset synchronizer stage stuck at 1, by reasoning on the RTL, not a proof.
- Release 2.3's floorplan check fails one orientation rule, slice 7's coefficient SRAM, whose cells stand 27 behind its back edge and 25 at its pins. Timing, routing and the sign-off pass.
- Release 2.3 has the least margins of the current releases, +14.0 ps setup and +8.9 ps hold on the sample input.
- The predecessors' items stand: power and drop rest on the specification's SRAM estimates, the SRAM views are typical only, the history SRAMs' read clocks run in 82% of cycles (92% in release 4.1), and release 4.1's latency is 28 core cycles.
