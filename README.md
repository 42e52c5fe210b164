# Myna-GBF

Myna-GBF is the guard-band receive filter of one receive antenna in a subband-full-duplex radio unit. It takes the 100 MHz carrier as 16-bit complex samples at 122.88 Msps, keeps the uplink subband with a 64-tap polyphase decimate-by-2 FIR, and returns it at 61.44 Msps. Once per downlink slot it regenerates the filter coefficients from the leakage that the radio unit's FFT block reports, and swaps them in at a slot boundary. It is built in ASAP7 with on-block 2:1 and 4:1 clock dividers and 13 SRAMs, hardened flat as one block, `myna_gbf`, at 1.125 GHz (releases 1.1 and 1.2) and at 1.2288 GHz (the speed grade, releases 2.1 and 2.2), at 1.125 GHz in a compact outline for the chip's next slot (release 3.0), and at 1.125 GHz with nine slices, 72 taps and 14 SRAMs in a larger outline of its own (release 4.0).

<img src="doc/layout_floorplan.png" width="450" alt="Floorplan of release 1.1's signed-off layout">

Release 1.1's signed-off layout from runs S7 and S8: SRAMs in light green, standard cells in grey, pins on the die edge, and the M9 (orange, upright) and M8 (cyan, across) supply straps. The history SRAMs are on the west edge, the coefficient SRAMs across the middle, the averager SRAMs north-east and the shape SRAM south-east. Releases 2.0, 2.1 and 1.2 keep these SRAMs, pins and straps where they are. Release 2.2 keeps the pins and straps and widens the slice columns.

<img src="doc/compact_layout_floorplan.png" width="420" alt="Floorplan of release 3.0's signed-off layout">

Release 3.0's signed-off layout from runs S21 and S22, at about the same scale: the chip's compact slot of 142.34 x 94.77 um, the same data flow, release 1.1's pin edges and pin order, and the averager SRAMs west of the shape SRAM.

<img src="doc/taps72_layout_floorplan.png" width="500" alt="Floorplan of release 4.0's signed-off layout">

Release 4.0's signed-off layout from runs Y3 and Y4, at about the same scale: 169.29 x 112.86 um, nine coefficient SRAMs across the middle, the 84 um shape SRAM on the south edge at the east, the averager pair north and west of it, and release 1.1's pin edges and pin order.

## Targets and results

Each column is the release run from a clean checkout named in its heading. Runs S7, S9, S12, S15, S18, S21 and Y3 made the same layouts with `--record`.

| Target | Limit | Release 1.1 (de81cd9, S8) | Release 2.0 (4a9f088, S10) | Release 2.1 (c267c68, S13) | Release 1.2 (05607df, S16) | Release 2.2 (01f8654, S19) | Release 3.0 (511b967, S22) | Release 4.0 (32d7c0a, Y4) |
|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, both modes | pass | pass | pass | pass | pass | pass | pass |
| clk_core period (clk_div2, clk_div4) | | 888.9 ps (1,777.8, 3,555.6) | 813.8 ps (1,627.6, 3,255.2) | 813.8 ps (1,627.6, 3,255.2) | 888.9 ps (1,777.8, 3,555.6) | 813.8 ps (1,627.6, 3,255.2) | 888.9 ps (1,777.8, 3,555.6) | 888.9 ps (1,777.8, 3,555.6) |
| Setup at SS (0.63 V, 100 C), 5% OCV | 25/45/85 ps uncertainty | +29.7 ps | +7.4 ps (sample input) | +7.4 ps (sample input) | +21.7 ps (slice multiplier) | +6.2 ps (sample input) | +38.9 ps (slice multiplier) | +34.4 ps (slice multiplier) |
| Hold at SS and FF, both modes | 8 ps uncertainty | +12.3 ps (FF) | +9.9 ps (FF, sample input) | +9.9 ps (FF, sample input) | +10.9 ps (FF, write channel to slice 7) | +10.2 ps (FF, scan path into a cascade register) | +9.2 ps (FF, core to clk_div2 crossing) | +9.0 ps (FF, shift, `scan_in[0]` to its chain's head) |
| Skew within each domain | at most 80 ps | 22.5 ps (clk_core, SS) | 18.0 ps (clk_core, FF) | 18.0 ps (clk_core, FF) | 22.2 ps (clk_core, SS) | 18.7 ps (clk_div2, SS) | 17.5 ps (clk_div2, SS) | 18.2 ps (clk_core, SS) |
| Skew, clk_core to divided sinks | at most 80 ps | 44.7 ps (clk_div4, SS, shift) | 40.1 ps (clk_div4, FF, func) | 40.1 ps (clk_div4, FF, func) | 51.8 ps (clk_div4, FF, func) | 27.7 ps (clk_div4, SS, shift) | 42.4 ps (clk_div4, FF, func) | 40.0 ps (clk_div2, SS, func) |
| Insertion, core and divided (SS) | 350 ps, 420 ps | 277.2 ps, 278.8 ps | 263.9 ps, 278.4 ps | 263.9 ps, 278.4 ps | 310.8 ps, 329.9 ps | 283.6 ps, 282.0 ps | 278.6 ps, 306.6 ps | 254.9 ps, 276.7 ps |
| Throughput | at most 9.16 core cycles a sample | 9.155 | 9.155 | 9.155 | 9.155 | 9.155 | 9.155 | 9.155 |
| Sample latency, locked workload (closest spacing of 8 cycles, run B3) | at most 32 core cycles | 25 (26) | 26 (27) | 26 (27) | 25 (26) | 26 (27) | 25 (26, release 1.2's RTL) | 28 (28) |
| Regeneration | at most 1,024 clk_div2 cycles | 329 (upper bound by polling) | 329 | 329 | 329 | 329 | 329 | 364 |
| Static IR drop | at most 3% per rail | 2.37% | 2.52% (upper bound) | 2.52% (upper bound) | 0.88% | 0.87% (upper bound) | 0.90% | 0.88% |
| Power at TT, workload run | | 76.6 mW | 84.0 mW (upper bound) | 84.0 mW (upper bound) | 43.4 mW (goal 50.0) | 47.0 mW (goal 50.0, upper bound) | 43.7 mW (goal 50.0) | 48.4 mW (goal 50.0) |
| SLVT share | at most 25% of instances | 7.8% | 12.7% | 12.7% | 9.0% | 7.2% | 8.8% | 5.4% |
| MAC slices | 6 to 9, 8 planned; release 4.0: 9 (changed requirement) | 8 | 8 | 8 | 8 | 8 | 8 | 9 (changed requirement, 14 SRAMs) |
| Instances, besides 13 SRAMs | about 50,000 | 37,151 cells, 2,117 taps | 42,832 cells (588 spare), taps | 42,832 cells (588 spare), taps | 40,884 cells (576 spare, 114 clock gates), taps | 45,996 cells (636 spare, 114 clock gates), taps | 39,985 cells (588 spare, 114 clock gates), taps | 43,912 cells (624 spare, 127 clock gates), taps, 14 SRAMs |
| Outline (`die_area_um2` goal) | at most 15,450 um2 at 54% start; release 3.0: at most 13,500 um2, 1.5:1 (changed requirement, design review N1); release 4.0: 1.5:1 at 54% start, fixed at its RTL freeze | 15,449 um2 (152.17 x 101.52 um) | frozen to 1.1's | frozen to 1.1's | frozen to 1.1's | frozen to 1.1's | 13,490 um2 (142.34 x 94.77 um), the chip's new slot | 19,106 um2 (169.29 x 112.86 um), 53.93% start, a slot of its own |
| Spare cells | about 1% of cell area | none | 98 groups, 0.98%, none used | 98 groups, 0.98%, 5 used | 96 groups, 0.94%, none used | 106 groups, 0.94%, none used | 98 groups, 0.98%, none used | 104 groups, 0.94%, none used |
| Signals on M7 and below, M8 and M9 power | | as limited | as limited | as limited | as limited | as limited | as limited | as limited |
| Rounding, r = acc + 2^(s-1) | s from 0 to 31 | as specified | truncates at s = 31 | as specified | as specified | as specified | as specified | as specified |
| DRC, LVS | as a stock block | pass | pass | pass | pass | pass | pass | pass |

Paths through the SRAMs rest on their typical-only timing views, and power and drop on the specification's SRAM power estimates (22.0 mW of each total), so these are estimates. At the grade the locked workload runs at 9.155 cycles a sample, so the power and drop of the grade's releases are upper bounds for their operating point of ten cycles a sample (design review G6). The worst path of every clock pair and interface, with what limits it, is in the worst-path table of each release run's record, written in the sign-off's own timer ([1.1](runs/s8_release_1_1.rst#worst-paths), [2.0](runs/s10_release_grade_2_0.rst#worst-paths), [2.1](runs/s13_release_2_1.rst#worst-paths), [1.2](runs/s15_lowpower_signoff.rst#worst-paths), [2.2](runs/s18_grade22_signoff.rst#worst-paths), [3.0](runs/s21_compact_signoff.rst#worst-paths), [4.0](runs/y3_taps72_signoff.rst#worst-paths)). Release 4.0's SRAM estimates are 24.5 mW of its total, the fakeram_256x128's 2.0 mW among them.

## Releases

- 1.0: commit ac48026, run S6. The first layout, at 1.125 GHz. Signed off, superseded by 1.1, and rebuilt by every later release's sign-off as its base.
- 1.1: commit de81cd9, run S8. A functional ECO on 1.0's routed layout that makes the crossings to slower clocks act in simulation as in silicon. Signed off, and again in runs S11, S14 and S17.
- 2.0: commit 4a9f088, run S10. The speed grade, a new layout at 1.2288 GHz in 1.1's outline and pins. Signed off, superseded by 2.1 because it truncates at `OUT_SHIFT` = 31.
- 2.1: commit c267c68, run S13. Release 2.0 with the rounding at shift 31 mended by a metal-only ECO. Signed off, superseded by 2.2 where power counts.
- 1.2: commit 05607df, run S16. Release 1.1's function at 43.4 mW in place of 76.6 mW, with SRAM clock gates and coefficient registers, as a new layout in 1.1's outline and pins. Signed off.
- 2.2: commit 01f8654, run S19. Release 2.1's function at 47.0 mW in place of 84.0 mW, with release 1.2's SRAM clock gates and coefficient registers in the grade's slice, as a new layout at 1.2288 GHz in 1.1's outline and pins. Signed off, the current speed grade.
- 3.0: commit 511b967, run S22. Release 1.2's function, power and clock in the chip's compact slot: a new 1.5:1 outline of 13,490 um2 in place of 15,449, with release 1.1's pin edges and pin order, new pin positions and a new abstract. Signed off. It is a derivative for a new slot, not a drop-in for 1.1.
- 4.0: commit 32d7c0a, run Y4. Release 1.2's function with nine slices and 72 taps, the shape memory in a fakeram_256x128, in a 1.5:1 outline of 19,106 um2 at 54% starting utilization with release 1.1's pin edges and pin order. Signed off. It is a derivative for a slot of its own, not a drop-in for 1.1 or 3.0. The commits after 32d7c0a up to 00d5fa9 add run records, documents and comments in tools/. Commits 34fcbff to 2649eb1 retire the power and drop estimates from the steps, tools and scripts, and the later ones change documents and run records only (the latency by spacing, run B3). Run Y5 repeated release 4.0 from a clean clone of 031266d: SIGNOFF PASS with the record check, 28 of 28 steps, and the final DEF of run Y3.

What changed in each release and why, how it was made and what the chip takes are in the [release notes](doc/releases.rst).

## Open items

- All releases: the SRAMs have typical-only timing views, so paths through them carry a doubled derate and are estimates, as are the power and drop that they draw.
- All releases: the SRAMs have no layout, so DRC and LVS take their LEF abstracts. ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins and extracts no device.
- All releases: the DRC deck ran on the windows that sign-off chose (36 of 176 in run S8), and markers in rules that stock blocks also break are not judged (23,395 in S8).
- All releases: the timing models carry `clk_core` only, so the divided-clock ports rely on the chip-side constraints (run T1).
- Releases 1.0 to 3.0: eight slices, the most that the 256x64 shape memory allows, synthesize to about 31,400 cells (35,100 at the grade, 37,600 in release 2.2), short of the planned 50,000; release 4.0's nine slices synthesize to 35,467 cells and end with 43,912 (run Y3). The lock's `cells = 100000` is twice the requirements' figure and fails nothing, so it is not a pending row.
- All releases: the skew and insertion targets and the SLVT cap are not in the locked limits. The project's clock report and Vt check measure them.
- All releases: the testbench does not step some status copies and flags against a read or a drain (Testbench, section Not checked).
- All releases: a block's hold reads 4 to 6 ps worse inside the chip's flat timing, so the FF hold margins of 12.3 ps (1.1, S8), 10.9 ps (1.2, S16), 9.9 ps (2.0 and 2.1, S10 and S13), 10.2 ps (2.2, S19), 9.2 ps (3.0, S22) and 9.0 ps (4.0, Y3) have little to spare.
- 1.1: the static drop is 2.37% of the 3% limit with ideal supplies on the 14 M9 straps of each rail (S8). The chip's grid adds its own drop.
- 1.1: the ECO's registers share their neighbours' clock leaves, so clk_core skew rose from 17.7 to 22.5 ps (S7).
- 1.1, 2.0, 2.1, 1.2, 2.2 and 3.0: three, four, five, four, four and four mutants survive. None changes behaviour that the specification defines, and for 2.1's `hold_valid` and the coefficient register of 1.2, 2.2 and 3.0 the reason is reasoning on the RTL, not a proof (Testbench, section Surviving mutants).
- 2.0 and 2.1: the sample-input margins are +7.4 ps setup and +9.9 ps hold (design review G3). `smp_in_valid` takes 153.4 ps from pin to D, more than the plan's window of 143.5 ps, with positive sign-off slack (S10).
- 2.0 and 2.1: power (84.0 mW) and static drop (2.52%) are upper bounds for the grade's operating point (design review G6, S9).
- 2.0: its erratum. At `OUT_SHIFT` = 31 it truncates instead of rounding, so a chip that holds 2.0 must not use shift 31 (interface, section Erratum of speed grade 2.0).
- 2.1: the equivalence checker needs 2.1's own synthesis stages as hints. On the grade's netlist against 2.1's RTL it ended with no answer rather than a counterexample (run K5).
- 2.1: the slice comparison tests slice 0 only, with the cascade input one cycle after release 1.1's, and runs two-state in CI. The rounding case was not run at 6 or 7 slices or in the four-state simulator.
- 1.2: power comes from a zero-delay run of the locked workload without glitches, and half of it is the specification's SRAM estimates. Traffic that changes coefficients more often than the workload was not measured.
- 1.2: the case `coef_reg` times its split write on the RTL's direct-write path, which the specification leaves free, and two clear rules cannot be seen at the ports.
- 1.2: the history SRAMs' read clocks still run in 82% of cycles.
- 1.2: the layout attempts were judged at placement and after the clock tree. The power split was read only on the routed attempts L2 and L4, and the placement picture only on L4 (runs L1 to L4).
- 2.2: setup on the sample input `smp_in_data[20]` has +6.2 ps, the least margin of the layout (specification, section Release 2.2). Power (47.0 mW) and drop (0.87%) are upper bounds, half the power is the specification's SRAM estimates, and the history SRAMs' read clocks still run in 82% of cycles.
- 2.2: the flow's own timing of `scan_en` in the functional mode counts from the start of the cycle, not with the grade's 445 ps (run A1). The specification sets no functional budget on it, and the sign-off holds it low there.
- 2.2: the coefficient register's clear on a core reset or an abort, and a fill starting only at an output's first read, change only power, so neither the bench nor the slice comparison can see them. A copy with the plain cascade sum is the same function, proved by the equivalence checker, and only the sign-off's timing tells it apart (run K7).
- 3.0: the outline is a changed requirement of this derivative, not of the block: the requirements' 54% starting utilization cannot be met in 13,500 um2, and release 3.0 starts at 66.3% (design review N1). Its placed limit for the floorplan check, 69.6%, is derived in the specification (section Release 3.0), and the layout placed 0.53 points under it.
- 3.0: its worst hold, +9.2 ps at FF on the core to clk_div2 crossing of `coef_valid`, is 1.7 ps less than release 1.2's, within the 4 to 6 ps that the chip's flat timing can take away.
- 3.0: the route stage's global route left one track over the adjusted capacity on one gcell edge that still had free tracks, and detailed routing went ahead and ended with no violation (run V1). By the tracks that exist there was no overflow.
- 3.0: power (43.7 mW) and drop (0.90%) rest on the same estimates as release 1.2's, and the history SRAMs' read clocks still run in 82% of cycles. Release 1.2's items on the coefficient register case and its clear rules stand, since the RTL is the same.
- 3.0: the congestion map is OpenROAD's global route on the stage's DEF, not the route stage's own, whose overflow is read from the probe (tools, section Release 3.0).
- 4.0: run Y1's sign-off stopped at power and drop because the locked limits named an estimate for the fakeram_256x64, which release 4.0 does not hold. The limits were corrected, and Y1's three 'tool:' rows, which blamed the sign-off, were withdrawn. Power is 48.4 mW against the goal of 50.0, a margin of 3.2% (run Y3). The project's power and drop estimates, which stood in for those checks, are retired, since the sign-off runs them and the project keeps no copy of a sign-off check.
- 4.0: nine slices, 72 taps and 14 SRAMs are a changed requirement of the derivative (the requirements plan eight slices and 13 SRAMs, and accept 6 to 9 slices). The 256x128's 2.0 mW is an estimate scaled from the 256x64's.
- 4.0: a `slot_start` that falls inside a pair costs one more sample under the pair rule and sets `overrun`; the nine-slice workload's slot starts were moved to fall between pairs (specification, section Release 4.0). Latency is 28 core cycles, two over the plan, and the trace of run B2 puts the cycles down to the ninth slice's two steps and the 8-cycle pair spacing, with no fault in the RTL. At that spacing releases 1.0 to 1.2 and 3.0 give 26 and the grades 27 (run B3). The specification gave 25 for the closest spacing, citing a run B1 that has no record, and now gives the latency by spacing.
- 4.0: the history SRAMs' read clocks run in 92% of core cycles, and half of the power is the specification's SRAM estimates.
- 4.0: the layout's functional scenes hold `scan_en` low, as the sign-off does, and only the shift scenes see the scan paths (specification, section Release 4.0). The least hold is now +9.0 ps, the shift mode's path from `scan_in[0]` to the head of chain 0, against Y1's +12.2 ps, within the 4 to 6 ps that the chip's flat timing can take away.
- 4.0: four mutants survive, release 1.2's, and the bench's own further draws left survivors that are argued unobservable, one of them by reasoning on the RTL only (Testbench, section Release 4.0 runs).

## Building and testing

The project needs the `signoff` command (the sign-off, installed on the machine), the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions and steps, and OpenROAD, OpenSTA, KLayout's Python module, ImageMagick, Python 3 and make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

CI runs `bash .ci/run`, which calls the test command:

    make test

CI runs sign-off's lock, design, bench, mutant and coverage checks and the four-state reset run on the RTL of releases 1.1, 1.2 (which is release 3.0's) and 4.0, and takes releases 1.0, 3.0 and 4.0 through synthesis, floorplan and placement with the floorplan check and the early sign-off. It also runs the model's unit checks, checks the committed cases and release 4.0's nine-slice cases against their generator, runs release 2.2's four-state reset run, proves release 1.0's placed netlist equal to its RTL, flushes every scan chain, checks the crossing tables of releases 1.1 and 2.2, plays the rounding and coefficient register cases and the unit comparisons with their bad inputs, and checks release 3.0's pin table by edge against its generator. Speed grade 2.0's bench and layout through placement, release 2.1's bench, release 1.2's layout through placement and release 2.2's bench and layout through placement are left to their release runs (`make grade-signoff`, `make grade21-signoff`, `make lowpower-signoff`, `make grade22-signoff`), since later releases only read their patches and change none of their inputs; release 2.2's made room for release 4.0's. It ends with a line `N passed, M failed`. CI passed 37 of 37 steps in 1,189 s on a machine with no other run (commit 031266d, run Y5's record; 1,177 s at commit 1407c73, run Y4).

Each release is signed off from a clean checkout to GDS by one target, which rebuilds the releases that it rests on, runs the project's own checks and the sign-off command, and writes the worst-path table. The targets read the repository's history for their base checks.

| Release | Sign-off | Hand-off views | Pictures | Configuration (record rows) |
|---|---|---|---|---|
| 1.1 | `make signoff` (about 25 minutes on 15 cores) | `make views` | `make layout-floorplan layout-routed` | `signoff/myna_gbf_eco.toml` (`myna_gbf`) |
| 2.0 | `make grade-signoff` | `make grade-views` | `make grade-pictures` | `signoff/myna_gbf_grade.toml` (`myna_gbf-grade`) |
| 2.1 | `make grade21-signoff` | `make grade21-views` | `make grade21-pictures` | `signoff/myna_gbf_grade21.toml` (`myna_gbf-grade21`) |
| 1.2 | `make lowpower-signoff` (about 40 minutes) | `make lowpower-views` | `make lowpower-pictures` | `signoff/myna_gbf_lowpower.toml` (`myna_gbf-lowpower`) |
| 2.2 | `make grade22-signoff` | `make grade22-views` | `make grade22-pictures` | `signoff/myna_gbf_grade22.toml` (`myna_gbf-grade22`) |
| 3.0 | `make compact-signoff` | `make compact-views` | `make compact-pictures` | `signoff/myna_gbf_compact.toml` (`myna_gbf-compact`) |
| 4.0 | `make taps72-signoff` (about 45 minutes) | `make taps72-views` | `make taps72-pictures` | `signoff/myna_gbf_taps72.toml` (`myna_gbf-taps72`) |

The record rows are in `runs/signoff.csv`. The release notes list each release's other targets. `build/` holds all results and is not committed.

## Documents

- [Myna-GBF specification](doc/specification.rst): function, clocks, resets, floorplan and test
- [Myna-GBF interface](doc/interface.rst): ports, registers and what happens when requests meet
- [Design review](doc/design_review.rst): the cases that failed on the plan, and what covers each
- [Integration notes](doc/integration.rst): what the chip provides, and each release's clocks and power; [release 3.0's pin table](doc/compact_pins.rst), [release 4.0's pin table](doc/taps72_pins.rst)
- [Release notes](doc/releases.rst)
- [Testbench](tb/README.rst)
- [Reference model and test cases](model/README.rst)
- [Unit comparisons](tests/units/README.rst)
- [Runs](runs/README.rst): one row per run, and a record of each
- [Tools](tools/README.rst)
