Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each row is a case that failed on the plan as first written, with the fix now in the specification and the test or run that covers it. Rows R15 to R18 come from a second reading of the plan. A test named here is a run of the top-level testbench (``+test=NAME``) or a step of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Regeneration was triggered only when ``slot_dl`` fell. With DDDSU or all-downlink slots, the last report of a downlink slot arrives after the next ``slot_start`` with ``slot_dl`` still high, so only one slot in five regenerated.
     - serious
     - A downlink period also ends at ``slot_start`` while ``slot_dl`` was high. The first end-of-symbol report after either end starts one regeneration.
     - ``workload`` (D D D S U D, four regenerations), ``all_downlink``, ``regen``
   * - R2
     - ``rst_core_n`` stopped the dividers, which restarted on whatever edge the synchronizer released. One chain's clk_div2 could sit one core cycle off the register master's, leaving 134 ps of the AXI budget, which STA can't see.
     - serious
     - Dividers run free through every reset. ``div_sync`` loads the phase. A disagreeing pulse after reset is not applied and sets a sticky phase error.
     - ``reset_core`` (``div_sync`` during reset moves the phase, after reset it is flagged and ignored)
   * - R3
     - ``rst_div2_n`` clearing asynchronously 15 ps before a core edge could leave a core register beside it metastable, and a bad bank bit could steer later writes into the active bank.
     - serious
     - Lone domain resets are synchronized and act synchronously. Only ``rst_core_n`` clears asynchronously.
     - sign-off timing and crossings in both modes, ``reset_div2`` (assertion stepped over each cycle of a write transfer)
   * - R4
     - A weight written during a regeneration built one setting half from the old row and half from the new.
     - serious
     - The regenerator copies the thresholds and the weight row at level select.
     - ``regen_weights``, ``regen``
   * - R5
     - Delay cells on the core root to balance the divided trees put core insertion at 350 to 438 ps against 350.
     - serious
     - No delay cells on the core path. The divided trees are built shallower and land 0 to 60 ps after the core sinks.
     - clock report at SS and FF (run R2: core insertion 260 ps, no delay cells)
   * - R6
     - In shift mode the divided muxes passed ``scan_clk`` straight through, so the divided trees arrived about 59 ps earlier than in func, and hold fixed in func failed in shift.
     - serious
     - The divided muxes take their test clock from the core mux output through a cell matched to the divider flop.
     - sign-off hold in ``shift`` at FF, clock report in both modes (run R2: shift within 6 ps of func)
   * - R7
     - The outline was sized from a netlist without scan. The swap to scan flops adds about 330 um2, taking a 54% start to about 56.4%.
     - serious
     - The outline is sized with every flop counted at its scan-flop area.
     - floorplan check of the placed design (utilization)
   * - R8
     - The output shift was copied at ``slot_start`` while the bank and setting travelled with each output, so outputs at a boundary mixed old coefficients with the new shift.
     - minor
     - The shift joins the bank and setting in the per-output tag.
     - ``boundary``
   * - R9
     - After ``rst_div4_n`` alone the averager ran on default configuration for the rest of the slot.
     - minor
     - The averager reloads its configuration copy from the registers during its post-reset clear.
     - ``reset_div4``
   * - R10
     - The kit's ``fakeregfile_128x64`` model is one-port while its LEF and Liberty are two-port.
     - minor
     - The project's own two-port model with the LEF's pins, named as the macro's model. Write mask tied high.
     - sign-off macros check, every bench run (history read and write in one cycle)
   * - R11
     - The slice used a coefficient for I then Q, but the macro's read data changes on the next enabled cycle, which may be a shadow write.
     - minor
     - The coefficient is registered for both products.
     - ``workload`` (regenerations during full-rate traffic)
   * - R12
     - Latency counted from the older sample of a pair left one cycle of margin.
     - minor
     - Latency is counted from ``x[2m]``, the newest sample an output uses.
     - ``workload`` (``latency_cycles``)
   * - R13
     - With ``SLICES`` = 6 the mirror ``t`` to ``63-t`` wrote taps that do not exist and left taps 24 to 39 unwritten.
     - minor
     - Mirror to ``8 x SLICES - 1 - t``, and ``2 x SLICES`` schedule steps.
     - model unit tests at 6, 7 and 8, and the directed runs at ``SLICES`` 6 and 7 (``make bench-slices``)
   * - R14
     - A clock-gate test enable tied to ``scan_en`` and held at 1 in the flow left gated registers untimed, so shift paths got no hold repair.
     - minor
     - The flow leaves ``scan_en`` free and holds only ``scan_mode``.
     - flow SDC variant, sign-off hold in ``shift`` at FF
   * - R15
     - Reset release one cycle apart, or one dropped sample, put one antenna on the opposite decimation phase until the next core reset. Outputs were offset by one input sample, 44 degrees at 15 MHz.
     - serious
     - Pairing starts at the first sample at or after ``slot_start`` and realigns there every slot. An open pair at ``slot_start`` is abandoned.
     - ``uplink_first`` (odd-length slot), ``boundary``
   * - R16
     - An input that stopped after the first sample of a pair held that output in flight for ever. Its bank could never be written, so regeneration never ended and AXI accesses to the shape window and the direct write hung.
     - serious
     - A pair whose second sample does not come within 48 core cycles is abandoned and releases its bank.
     - ``boundary`` (input gap of more than 48 cycles abandons the pair), ``regen`` (stream stopped on the first sample of a pair 110 and 4 cycles before a swap, then a regeneration into the bank that the pair held, with ``SHAPE_CMD`` and ``DIRECT_WR`` during and after it)
   * - R17
     - Nothing cleared the shadow complete flag, so after a lone ``rst_div2_n`` during a second regeneration, or after a swap, a half-written or older bank could be swapped in.
     - serious
     - The flag is kept in the core domain. Every data write and every swap clear it, and it is set only when the last write has landed.
     - ``reset_div2``, ``direct_write``
   * - R18
     - At an uplink to downlink boundary ``slot_dl`` rises with ``slot_start``, so the rule saw the end of a downlink period and a DDDSU pattern got five regenerations.
     - serious
     - At ``slot_start`` the rule uses ``slot_dl`` of the previous core cycle. The interface specification states that ``slot_dl`` changes with ``slot_start``.
     - ``uplink_first``, ``workload``

Not a fault but a stated assumption: the report source spaces reports at least two clk_div4 cycles apart, and a symbol's reports arrive after that symbol has ended at the slot timing port. Both are in the integration notes.

Speed grade 2.0
---------------

Rows G1 to G6 are the findings on the plan of speed grade 2.0 (specification, section Speed grade 2.0), read against the requirements, the plan and release 1.1's sign-off timing at SS. Each was settled in the plan before the grade's RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clk_core row of the budget was judged from the group's worst path. At 813.8 ps, 185 clk_core endpoints of release 1.1's layout fail: multiplier stage 1 (123, down to -45.4 ps), stage 2 ``product`` (23, -26.0 ps), the cascade adder (6, -7.1 ps) and the output rounding (-4.3 ps). One stage cut before ``partial_*`` clears only stage 1.
     - serious
     - The budget table is by register family. The multiplier has three stages of 20 x 4 products, byte sums and the product; the cascade adder is split into carry-select halves, and the rounding bias is decoded at the tag. Latency 26 cycles.
     - The grade's first placed run with every clk_core endpoint by family (run G1), then sign-off slack at SS in both modes (runs S9 and S10)
   * - G2
     - The 40-bit accumulate loop (``acc_q``, ``acc_i``) goes from +46.4 to -28.7 ps. It is a one-cycle loop, so no multiplier stage helps it.
     - serious
     - The loop stays one core cycle, with no multicycle path. The first product of an output is selected behind the adder, not cleared ahead of it, and the adder is split into carry-select halves.
     - Sign-off slack at SS on the ``acc_*`` endpoints (S9, S10); the locked bench on the grade's RTL and, in sign-off, on its synthesized and final netlists, with outputs checked against the model
   * - G3
     - Two SLVT cells on the sample inputs give about 27 ps pin to D at FF, while hold needs at least 32.3 ps, so hold repair would add the cells back.
     - serious
     - A window, not a cell count: pin to D at most 143.5 ps at SS and at least 32.3 ps at FF.
     - Sign-off setup at SS and hold at FF on ``smp_in_*``; the sample-input rows of the grade's worst-path table
   * - G4
     - The reset inputs' maximum delay of 888.9 ps is longer than a grade cycle, so a divided synchronizer could release one core edge earlier than the stated order.
     - minor
     - 813.8 ps in the grade's functional constraints.
     - Sign-off ``exceptions`` and ``constrained``; the bench's reset runs at 0.8138 ns
   * - G5
     - Spare scan flops off the chains fail the chain and floorplan checks ("on no chain").
     - minor
     - Spare flops are non-scan flops named ``spare_*``, and both checks and the Vt check know the prefix.
     - ``make grade-check-floorplan``, the scan shift of the grade's routed netlist, ``make grade-spare-report``
   * - G6
     - The locked bench's cases are indexed in core cycles at 9.155 cycles a sample, so at the grade the workload runs at about 134 Msps, not ten cycles a sample.
     - minor
     - Power and static drop at the grade are stated as upper bounds for its operating point.
     - The grade's release record (S10) and the README

Release 2.1
-----------

Rows H1 to H5 are the fault found in speed grade 2.0 after its release, by reading its RTL patch against the specification, and the findings on the plan of its metal-only fix (specification, section Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Speed grade 2.0 decodes the rounding bias as ``(31'd1 << last_shift) >> 1`` in 31 bits, so at ``OUT_SHIFT`` = 31 bias bit 30 is never set. Accumulation 2^30 gives 0 for 1, and -1 or -2^30 give -1 for 0. Release 1.1 is right. The bench's cases use shifts 17 to 20 only.
     - serious
     - A metal-only ECO on the grade's routed database: the functional input of ``round_bias[30]``'s scan mux becomes ``last_step ? (last_shift == 31) : Q``, built from spare gates, with base layers frozen. The RTL fix is a patch on the grade's patch. Release 2.0 gets an erratum.
     - The case ``round_shift``, which fails on 2.0's RTL and passes on 1.1's and 2.1's (run F1, ``make round-case``), and on 2.1's routed netlist in sign-off; the equivalence checker's proof of 2.1's final netlist against its RTL; the sign-off with base layers frozen (runs S12 and S13)
   * - H2
     - The new input depends on seven signals and needs at least six two-input gates, but the two nearest spare groups hold two NAND2 and two NOR2.
     - minor
     - Four decode nets of the other bias bits and the old input are shared, so five gates suffice (2 NAND2, 2 NOR2, 1 INV), from groups 001, 012 and 023. The spare report lists every spare used.
     - The spare report after the ECO; the frozen check's cells_added, cells_removed, cells_moved and cells_resized, all 0 (runs E3, S12, S13)
   * - H3
     - A test that steps 0, 1, 30, 31 never leaves 31, so a fix that sets bit 30 and never clears it passes, and equivalence then proves the netlist equal to that wrong RTL.
     - minor
     - The case steps 31, 30, 0, 1, 31 across slot boundaries and checks the first output after each step.
     - ``round_shift`` (run F1)
   * - H4
     - Accumulations near 2^30 saturate at shifts 0 and 1, so a fault in bias bit 0 passes.
     - minor
     - Accumulations at each shift at most 2^(s+15) in magnitude, with bit s-1 set and clear for s of 1 or more.
     - ``round_shift``, whose generator refuses a case that breaks either rule
   * - H5
     - A unit comparison with uniform 40-bit operands avoids saturation with probability 2^(s-24), so a dropped low bias bit survives about a million operands at s = 4.
     - minor
     - Operands for each shift s + 16 bits wide, sign-extended, plus saturation limits, carry boundaries and 2^39 - 1 at s = 31.
     - The unit comparisons of the output stage and the slice against release 1.1 (``make unit-compare``, ``make unit-compare-bad``), in CI


Release 1.2
-----------

Rows J1 to J4 are the findings on the plan of release 1.2's power recovery, read against the requirements, the plan and the kit's Liberty for the four SRAMs and the clock gate (specification, section Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - An ``ICGx1`` as a leaf driving a 25 fF SRAM clock pin gives about 291 ps of transition at SS against the SRAM's 227 ps, and the pin lands about 144 ps after the registers that launch its address and data: core insertion near 444 ps, divided near 504 ps, skew 144 to 204 ps, and hold on about 550 SRAM inputs 144 ps worse at SS and 67 ps at FF.
     - serious
     - Each SRAM gate is fed from the ungated tree of its domain, taken to ``ICGx4`` and placed in front of its pin by the layout (``sram_gates.tcl`` in ``lowpower/flow.patch``), and the tree balances the SRAM pin through it. Register groups are gated from the ungated clock too, so that no register sits behind two gates (run L1). Hold into the SRAM inputs is repaired at FF.
     - The sign-off's slew, setup and hold checks at SS and FF in both modes; the clock report at SS and FF in both modes, which lists the 15 SRAM clock pins among the sinks (runs L4, S15, S16)
   * - J2
     - A write into the slice's SRAM between an output's two passes clears the valid bit. The second pass refills four taps of (A, s1); after a setting change the next output refills the other four under (A, s2), sets valid and serves taps of s1 under the s2 tag. No parity error shows it.
     - serious
     - A fill belongs to one output, starts at its first tap read with its tag, and sets valid only after all eight taps with no clear between. A clear ends a fill and wins over a set. A write clears only when it addresses the bank held or being filled, in the cycle in which the SRAM is written.
     - The case ``coef_reg`` (test patch ``lowpower/coef_reg_tb.patch``), which passes on releases 1.1 and 1.2 and fails on a copy of 1.2 with the naive fill rule (``make coef-case``), and runs in sign-off on 1.2's RTL and its synthesized and routed netlists; the slice comparison against release 1.1 over random write, swap, setting and abort traffic (``make unit-compare-coef``, ``make unit-compare-coef-bad``, in CI)
   * - J3
     - The plan claimed that ``parity_error`` stays as in release 1.1. An upset in the SRAM array after a fill is served from the register's copy and reported only at the next fill.
     - minor
     - The specification says when a parity fault is reported (section Release 1.2, Parity faults). Faults injected by a direct write with inverted parity reach the SRAM and are reported at the fill and at every use, as before.
     - The locked bench's parity runs and the case ``coef_reg``'s tap written with inverted parity and used many times, on the RTL and the routed netlist. An upset in the array cannot be made at the ports, so that part is specified, not tested.
   * - J4
     - The plan judged area by cell count against the grade. By cell area the register, its multiplexers, about 40 gates and the spares give about 59% starting utilization, two points above the densest layout shown to fit.
     - minor
     - The trial synthesis mapped to scan flops gives the utilization before layout (57.7%, run W1; 57.9% for the release netlist), and the floorplan check holds it to 58%.
     - The floorplan check on the placed design; global route without overflow (runs W1, L4)


Release 2.2
-----------

Rows M1 to M5 are the findings on the plan of release 2.2, the speed grade at low power, read against the requirements, the plan, the release patches and the records of releases 2.1 and 1.2, with a dry run of the test patches on a copy (specification, section Release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - On a copy of the bench, release 1.1's bench patch, then the rounding case's patch, then the coefficient register case's patch: the last stops at the run list, because both patches rewrite the same line of it.
     - minor
     - Release 2.2 has one test patch of its own on release 1.1's bench patch (``grade22/cases_tb.patch``) that adds both cases. The patches of releases 2.1 and 1.2 stay as they are.
     - The locked bench with both cases on release 2.2's RTL in sign-off and CI, and on its synthesized and routed netlists in sign-off; ``make grade22-cases`` (runs S18, S19)
   * - M2
     - The grade's sample-input window (at most 143.5 ps pin to D at SS, at least 32.3 ps at FF) was carried over. An input path gets no CRPR, so OCV on the reference and capture latencies moves the window with the tree. With release 1.2's tree a ``sample_data`` path built to 143.5 ps misses setup by 6.8 ps, and a ``sample_valid`` path built to 32.3 ps misses hold by 12.8 ps.
     - minor
     - The window is a formula of the late and early latencies, setup and hold, read from release 2.2's own layout for each flop type (specification, section Release 2.2).
     - The sign-off's setup at SS and hold at FF on the sample inputs; the worst-path table's sample-input rows (run S18: +6.16 ps setup on ``smp_in_data[20]``, +14.45 ps hold on ``smp_in_data[1]``; run A2 had +3.97 ps setup on ``smp_in_valid``)
   * - M3
     - The enable budget of about 700 ps was that of 1.125 GHz. At 813.8 ps it is 575 to 645 ps.
     - minor
     - The plan quotes 575 to 645 ps.
     - The sign-off's clock-gating setup checks; the enables read on the sign-off's parasitics (run S18: slice root gates +121.4 ps, coefficient SRAM gates +205.1 ps)
   * - M4
     - The plan expected +14 ps on the multiplier from an 8 ps tree cost, comparing a first-stage endpoint of release 1.1 with a product endpoint of release 1.2. After CRPR the product path's clock term is -12.8 ps in release 1.2 and -15.0 ps in 2.1, and release 1.2 lost about 15 ps from placement to sign-off, so about +7 to +10 ps is expected.
     - minor
     - The plan gives the recomputed figure, and the third stage is read first after the tree.
     - The sign-off's setup at SS; the endpoint slacks by register family (run S18: third stage +67.0 ps, first stage +27.4 ps, Q accumulator +38.2 ps)
   * - M5
     - Sized from release 1.0's column areas, as releases 2.0 and 1.2 are, each slice column starts near 70% with release 2.2's slice, against about 62% in the grade's columns, and the floorplan check holds the start to 58% within half a point, so the first floorplan fails.
     - minor
     - The columns and the macro placement are sized from release 2.2's own areas, keeping the data flow, with the frozen pins still placed from release 1.0's areas. The floorplan check holds release 2.2 to its own start, 62.8% (run W2).
     - The floorplan check on the placed design; global route without overflow (runs W2, A3, S18)

The review left the ``scan_en`` tree into the gates' test enables unchecked. In run A1 the flow's own timing of that tree, with the grade's 445 ps budget, stopped the tree stage's repair, so release 2.2's layout constraints time ``scan_en`` from the start of the cycle in the flow's variant. The sign-off holds ``scan_en`` low in the functional mode and times it on ``scan_clk`` in the shift mode, as before.

Release 3.0
-----------

Rows N1 to N5 are the findings on the plan of release 3.0, release 1.2 in the chip's compact slot, read against the requirements, the plan, the flow's floorplan script and settings, the kit's macro sizes and the records of releases 1.2 and 2.2 (specification, section Release 3.0).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The requirements fix the outline at RTL freeze as a 1.5:1 rectangle at 54% starting utilization, release 1.1's 15,449 um2. Release 1.2's netlist at 54% needs a core of about 15,420 um2, so no outline of at most 13,500 um2 can meet it, while the plan said that every limit stands.
     - serious
     - For release 3.0 only, the chip's slot replaces that target: a 1.5:1 rectangle, long west to east, of at most 13,500 um2, and the start follows from it. Releases 1.0 to 2.2 keep the frozen outline. The specification (section Release 3.0), the README's targets table and this row record it as a changed requirement of the derivative, with the chip's reason.
     - The goal ``die_area_um2`` at most 13,500 in release 3.0's sign-off beside the locked 15,450; the floorplan check's aspect (1.502) and its start for release 3.0 (66.3%); the README's targets table (runs S21, S22)
   * - N2
     - The die was given as 142.3 x 94.9 um, which is 13,504 um2, over the goal; on the row grid 336 rows give 95.04 um and 13,524 um2.
     - minor
     - The outline is given in sites and rows: 2,556 sites by 335 rows, core 138.024 x 90.450 um (12,484 um2), die 142.344 x 94.770 um (13,490 um2), aspect 1.502.
     - The goal ``die_area_um2`` (13,490.3 um2); the floorplan check's aspect; the abstract check against the die (runs S21, S22)
   * - N3
     - The floorplan check fails a placed utilization over 70%. Release 1.2's growth from start to placement gives about 69.5% in the new core, 63 um2 under the limit, and its final cell area fills about 72% of it.
     - minor
     - Release 3.0 has its own placed limit, 69.6%, derived from release 1.2's growth from placement to the routed layout (specification, section Release 3.0); the trial synthesis gave the margin before the first attempt. Release 1.2's own netlist places at 69.81% and fails it; release 3.0's, which aims at the sign-off derate, places at 69.07%.
     - The floorplan check in CI and in the release steps; the trial synthesis W3; the bad input of run K8
   * - N4
     - The plan claimed 150 ps or more on the divided-clock logic at placement in every release; runs G1, G2 and W1 show -13.2, +27.5 and +114.4 ps on clk_div2, and placement repair runs with no setup margin, so it upsizes nothing with slack.
     - minor
     - The plan quotes the sign-off figure and treats any area that synthesis recovers as a measured result of a trial synthesis. Run W3 measured it: aiming at the sign-off derate gives back 54.5 um2, 49.8 of it in the slices and 4.5 in the divided-clock logic.
     - The trial synthesis W3, with every trial netlist proved equal to release 1.2's RTL; the equivalence checker's proof of release 3.0's synthesized and final netlists against release 1.2's RTL (runs S21, S22)
   * - N5
     - Macro keep-outs were counted as about 3,670 um2; from the flow's keep-outs they cover about 3,860 um2 in the present core and 3,790 um2 in the smaller one. The averager SRAMs snap down to y = 47.52 um, leaving 5.5 um to the shape SRAM (3.4 um between keep-outs), not about 2 um.
     - minor
     - Figures corrected. The averager pair stands west of the shape SRAM's x range (``floorplan_averagers_beside_shape``), so the two kinds of SRAM take x ranges that do not overlap, and the floorplan check fails two kinds of macro that share an x range with more than two halos and less than a real channel between them.
     - The floorplan check, seen to fail on the stacked arrangement (5.52 um, run K8); global-route overflow and the congestion map (runs V1, S21)

Release 4.0
-----------

Rows P1 to P5 are the findings on the plan of release 4.0, nine slices and 72 taps in an outline of its own, read against the requirements, the register map, the RTL's index widths, the flow's floorplan script and settings, the kit's macro abstracts and the records of releases 1.2 and 3.0 (specification, section Release 4.0).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The nine slice columns were given 74 um, a pitch of 8.22 um. Each coefficient SRAM stands 1.08 um into its column and its pin keep-out ends 9.83 um in, so the next SRAM's body would stand 0.53 um inside it. The columns would also start near 64%, and 6.6 um of the core was left to no zone.
     - serious
     - The west zone takes its minimum (15.92 um), the east zone what its SRAMs need (66.48 um), and the nine columns the rest, 9.175 um each (9.126 to 9.180 um on the site grid). The floorplan check holds the pitch to at least 8.75 um, and any east width that grows comes out of the columns.
     - The floorplan check's pitch rule, seen to fail at 7.938 um (run K9); the trial placement's picture and congestion map (run X1); the first full pass (run Y1) and the signed-off layout (run Y3)
   * - P2
     - With the averager pair against the shape SRAM's x range the two bodies stand 4.32 um apart, under the 8 um narrow-channel rule, while the shape SRAM's upper 46 pins, ``clk`` among them, face that gap.
     - serious
     - A channel of 8.10 um separates the upper averager SRAM from the shape SRAM's body (8.11 um as placed), and the shape SRAM's clock gate stands at its mouth, 2.7 um from ``clk``. The AXI pins run from the shape SRAM's middle to the north corner of the east edge, which took the global route over the shape SRAM from 104% to 96% at its tightest.
     - The floorplan check's channel rule, seen to fail at 4.33 um (run K9); the SRAM gate placement (16 gates at their pins); the congestion map at the shape SRAM (run X1)
   * - P3
     - Core insertion grows with the core (278.6 ps at 138 x 90 um, 310.8 ps at 148 x 97 um), about 347 to 365 ps at 164 x 108 um against the 350 ps limit, and the plan read the clock report only after the outline was fixed.
     - serious
     - The core tree is designed: trunk nets on M6 and M7 at double width and spacing, LVT buffers from a BUFx24 root at the south middle, the divider flops on the clock mux, and no root cell of the tree builder's own. The trial tree on the trial floorplan gave 254.5 ps at SS with all 16 SRAM clock pins among the sinks, against 335.9 ps for the stock tree.
     - The trial tree's clock report at both corners and in both modes before the freeze (run C4); the clock report of the first full pass (run Y1) and of the signed-off layout (run Y3); the sign-off's clock checks
   * - P4
     - The example outline, 3,030 sites by 404 rows, is a 1.5:1 core, so the die is 1.481, outside the floorplan check's 1.5 within 1%, and the cell fill outside the keep-outs left out the pin keep-outs.
     - minor
     - The floorplan solves the outline for a 1.5:1 die from the trial netlist, and the freeze fixed it: 3,055 sites by 402 rows, core 164.970 x 108.540 um, die 169.290 x 112.860 um (19,106.1 um2), aspect 1.500, start 53.93%. The cells fill 49.5% of the core outside the SRAMs and their keep-outs, pin keep-outs included.
     - The floorplan check's aspect and start, and its typed-outline bad input (run K9); the trial synthesis (run W4); the goal ``die_area_um2`` at most 19,107 in release 4.0's sign-off
   * - P5
     - The plan raised the closest input spacing to 9 cycles a sample. Spacings of 10 then 8 or 8 then 10 fit the 18-step schedule yet would be dropped, and a drop shifts the pairing of every later sample.
     - minor
     - The sample rule stays at 8 cycles, and a pair rule adds at least 18 cycles between the first samples of two pairs. The bench's reference model and the project's model take the pair rule. A ``slot_start`` inside a pair costs one more sample under it, so the nine-slice workload's slot starts fall between pairs (specification, section Release 4.0).
     - The nine-slice case ``pair_spacing`` and the bench's spacing runs (10 then 8, 8 then 10, 17 with one drop, 18 without, a 9-cycle stream); the model's unit checks at nine slices; the workload at 9.155 cycles a sample with no drop (run Y1)


Reset release and trigger spacing
---------------------------------

Rows Q1 and Q2 are faults found in the RTL of releases 1.0 to 4.0 by reading it against the requirements, the specification and the interface. Both are mended in the RTL, and the specification's sections Resets and Regenerator state the behaviour.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Each divided domain has two synchronizers cleared by ``rst_core_n``, and the lone-reset one was cleared to inactive. With ``rst_div2_n`` held low and ``rst_core_n`` released just before a clk_div2 edge, the block-reset synchronizer can take the release one edge before the other, so the domain runs one cycle out of reset. A write held on the register port is accepted in that cycle, the lone reset returns the handshake to idle at the next edge, and the write never gets a response. In the clk_div4 domain a report in that cycle is counted in ``DROP_COUNT``.
     - serious
     - ``rst_core_n`` holds the lone-reset synchronizer asserted, so a lone reset still asserted at the block reset's release stays applied whichever synchronizer takes the release first.
     - The bench run ``reset_order`` of the test patch in ``mend/``, with a write and a read held through the resets and reports sent in reset. A zero-delay simulation takes both synchronizers on one edge, so ``make mend-tests`` forces the lone-reset synchronizer's first stage late across the release, from a file outside the bench's file list. There it fails on releases 1.2 and 4.0 and passes on 1.3 and 4.1. The sign-off's bench runs it without the force.
   * - Q2
     - Every trigger restarted the regeneration. With a ``slot_start`` every 32 core cycles that ends a downlink period and one end-of-symbol report in each slot, as the interface allows, no regeneration completed while the reports lasted, ``REGEN_COUNT`` stayed at 0 past the 1,024-cycle bound, and a ``DIRECT_WR`` waited for the last regeneration, with the register port blocked behind it.
     - serious
     - A trigger restarts only a regeneration that a trigger began at idle, and only once. Any other trigger is held, and the held triggers begin one regeneration that can't be restarted when the running one completes, after a waiting ``SHAPE_CMD`` or ``DIRECT_WR``. A trigger then waits at most one regeneration and one access, well inside the bound.
     - The bench run ``close_triggers`` of the test patch in ``mend/``, with trains of triggering reports 16 to 700 core cycles apart and a ``DIRECT_WR`` and ``SHAPE_CMD`` in each (``make mend-tests``: fails on releases 1.2 and 4.0, passes on 1.3 and 4.1), and the model's unit checks of the trigger rule (``HeldTrigger`` in ``make model``).
