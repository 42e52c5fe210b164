# Myna-GBF

Myna-GBF is the guard-band receive filter of one receive antenna in a subband-full-duplex radio unit. It takes the 100 MHz carrier as 16-bit complex samples at 122.88 Msps, keeps the uplink subband with a 64-tap polyphase decimate-by-2 FIR, and returns it at 61.44 Msps. Once per downlink slot it regenerates the filter coefficients from the leakage that the radio unit's FFT block reports, and swaps them in at a slot boundary. It is built in ASAP7 with on-block 2:1 and 4:1 clock dividers and 13 SRAMs, hardened flat as one block, `myna_gbf`. Four releases are offered for integration: 1.3 at 1.125 GHz, 2.3 at 1.2288 GHz (the speed grade), both in release 1.1's outline and pins, 3.1 at 1.125 GHz in a compact outline for the chip's next slot, and 4.1 at 1.125 GHz with nine slices, 72 taps and 14 SRAMs in a larger outline of its own.

<img src="doc/lowpower_layout_floorplan.png" width="450" alt="Floorplan of release 1.3's signed-off layout">

Release 1.3's signed-off layout from runs M1 and M2: SRAMs in light green, standard cells in grey, pins on the die edge, and the M9 (orange, upright) and M8 (cyan, across) supply straps. The history SRAMs are on the west edge, the coefficient SRAMs across the middle, the averager SRAMs north-east and the shape SRAM south-east, where release 1.1 put them. Release 2.3 keeps the pins and straps and widens the slice columns.

<img src="doc/compact_layout_floorplan.png" width="420" alt="Floorplan of release 3.1's signed-off layout">

Release 3.1's signed-off layout from run M2, at about the same scale: the chip's compact slot of 142.34 x 94.77 um, the same data flow, release 1.1's pin edges and pin order, and the averager SRAMs west of the shape SRAM, with release 3.0's macros and pins.

<img src="doc/taps72_layout_floorplan.png" width="500" alt="Floorplan of release 4.1's signed-off layout">

Release 4.1's signed-off layout from run M2, at about the same scale: 169.29 x 112.86 um, nine coefficient SRAMs across the middle, the 84 um shape SRAM on the south edge at the east, the averager pair north and west of it, and release 1.1's pin edges and pin order, with release 4.0's macros and pins.

## Targets and results

Each column is the release run named in its heading. Release 1.3's and 2.3's figures are also those of their trial runs with `--record` (run M1), against which the release runs passed the record check. The superseded releases' figures are in the release notes and their run records.

| Target | Limit | Release 1.3 (439ce15, M2) | Release 2.3 (439ce15, M2) | Release 3.1 (5630be9, M2) | Release 4.1 (da9fcfb, M2) |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, both modes | pass | pass | pass | pass |
| clk_core period (clk_div2, clk_div4) | | 888.9 ps (1,777.8, 3,555.6) | 813.8 ps (1,627.6, 3,255.2) | 888.9 ps (1,777.8, 3,555.6) | 888.9 ps (1,777.8, 3,555.6) |
| Setup at SS (0.63 V, 100 C), 5% OCV | 25/45/85 ps uncertainty | +31.0 ps (slice multiplier) | +14.0 ps (sample input) | +30.2 ps (slice multiplier) | +31.8 ps (slice multiplier) |
| Hold at SS and FF, both modes | 8 ps uncertainty | +11.0 ps (FF, slice 4's coefficient word into a tap's scan input) | +8.9 ps (FF, sample input `smp_in_data[15]`) | +13.0 ps (FF, scan input of a tap register in slice 2) | +10.1 ps (FF, scan input of a slice 0 register, both modes) |
| Skew within each domain | at most 80 ps | 21.5 ps (clk_div2, SS) | 30.0 ps (clk_core, SS) | 20.0 ps (clk_div2, SS) | 19.8 ps (clk_core, SS) |
| Skew, clk_core to divided sinks | at most 80 ps | 42.0 ps (clk_div4, FF, func) | 51.8 ps (clk_div4, SS, shift) | 78.5 ps (clk_div2, SS, func) | 53.4 ps (clk_div2, SS, func) |
| Insertion, core and divided (SS) | 350 ps, 420 ps | 282.8 ps, 303.1 ps | 310.4 ps, 314.4 ps | 252.1 ps, 317.6 ps | 241.4 ps, 275.1 ps |
| Throughput | at most 9.16 core cycles a sample | 9.155 | 9.155 | 9.155 | 9.155 |
| Sample latency, locked workload (closest spacing of 8 cycles, run B3) | at most 32 core cycles | 25 (26) | 26 (27) | 25 (26) | 28 (28) |
| Regeneration | at most 1,024 clk_div2 cycles from every triggering report | 329 (641) | 329 (641) | 329 (641) | 364 (718) |
| Static IR drop | at most 3% per rail | 0.88% | 0.87% (upper bound) | 0.90% | 0.88% |
| Power at TT, workload run | | 43.6 mW (goal 50.0) | 47.2 mW (goal 50.0, upper bound) | 43.3 mW (goal 50.0) | 48.1 mW (goal 50.0) |
| SLVT share | at most 25% of instances | 6.8% | 7.8% | 8.9% | 5.4% |
| MAC slices | 6 to 9, 8 planned; release 4.1: 9 (changed requirement) | 8 | 8 | 8 | 9 (changed requirement, 14 SRAMs) |
| Instances, besides 13 SRAMs | about 50,000 | 41,576 cells (576 spare, 114 clock gates), taps | 44,421 cells (636 spare, 114 clock gates), taps | 40,687 cells (576 spare, 114 clock gates), taps | 43,645 cells (624 spare, 127 clock gates), taps, 14 SRAMs |
| Outline (`die_area_um2` goal) | at most 15,450 um2 at 54% start; release 3.1: at most 13,500 um2, 1.5:1 (changed requirement, design review N1); release 4.1: 1.5:1 at 54% start, fixed at its RTL freeze | 15,449 um2 (152.17 x 101.52 um), release 1.1's | release 1.1's | 13,490 um2 (142.34 x 94.77 um), release 3.0's | 19,106 um2 (169.29 x 112.86 um), release 4.0's |
| Spare cells | about 1% of cell area | 96 groups, 0.93%, none used | 106 groups, 0.96%, none used | 96 groups, 0.95%, none used | 104 groups, 0.95%, none used |
| Signals on M7 and below, M8 and M9 power | | as limited | as limited | as limited | as limited |
| Rounding, r = acc + 2^(s-1) | s from 0 to 31 | as specified | as specified | as specified | as specified |
| DRC, LVS | as a stock block | pass | pass | pass | pass |

Paths through the SRAMs rest on their typical-only timing views, and power and drop on the specification's SRAM power estimates (22.0 mW of each total, 24.5 mW in release 4.1), so these are estimates. At the grade the locked workload runs at 9.155 cycles a sample, so release 2.3's power and drop are upper bounds for its operating point of ten cycles a sample (design review G6). The regeneration row gives the bench's figure for one regeneration, and in brackets the longest time from a triggering report to the completion that serves it that the bench run `close_triggers` saw with triggers closer than a regeneration. The worst setup and hold paths of each release run, with what limits them, are in [run M2's record](runs/m2_release_runs.rst#worst-paths). Each release's worst-path target (`make lowpower-worst-paths` and the like) writes the full table of every clock pair and interface on the sign-off's parasitics, and those tables were not copied into the record.

## Releases

The current releases carry the mend of two faults that every earlier release has (design review rows Q1 and Q2):

- Q1: when `rst_core_n` is released with `rst_div2_n` held low, the clk_div2 domain can leave reset for one cycle, and the register port then takes a held write or read that it never answers. The clk_div4 domain can likewise count a report in `DROP_COUNT` during `rst_div4_n`.
- Q2: end-of-symbol reports closer than one regeneration restart it without end, so no regeneration completes within 1,024 clk_div2 cycles of its report, and a `DIRECT_WR` or `SHAPE_CMD` is not answered while the reports last.

Current releases:

- 1.3: commit 439ce15, runs M1 and M2. Release 1.2 with the mend, as a new layout in release 1.1's outline and pins at 1.125 GHz. Signed off. It replaces releases 1.1 and 1.2 in their slot.
- 2.3: commit 439ce15, runs M1 and M2. Release 2.2 with the mend, as a new layout at 1.2288 GHz in release 1.1's outline and pins. Signed off, the current speed grade.
- 3.1: commit 5630be9, run M2, repeated at commit 5bde5f9 by run M3. Release 3.0 with the mend, as a new layout in release 3.0's compact outline, with its macros and pins. Signed off. It replaces release 3.0 in the compact slot.
- 4.1: commit da9fcfb, run M2, repeated at commit 0ce7654 by run M3. Release 4.0 with the mend, as a new layout in release 4.0's outline, with its macros and pins. Signed off. It replaces release 4.0 in its slot.

The commits after 439ce15 change only release 3.1's and 4.1's layout scripts, the tools page, documents, run records, record rows and pictures, so they build releases 1.3 and 2.3 as 439ce15 does. The commits after da9fcfb change documents, run records, record rows and pictures only. Releases 3.1 and 4.1 wrote their record rows in their release runs, and run M3 repeated both from clean clones of 5bde5f9 and 0ce7654, which hold those rows: SIGNOFF PASS with 31 checks and the record check, every step passed, and the same final DEFs and pictures.

Superseded releases, each signed off in its time and each carrying faults Q1 and Q2:

- 1.0: commit ac48026, run S6. The first layout, at 1.125 GHz. Superseded by 1.1, and rebuilt by every later release's sign-off as its base.
- 1.1: commit de81cd9, run S8. A functional ECO on 1.0's routed layout that makes the crossings to slower clocks act in simulation as in silicon. Superseded by 1.3. Its ECO is still rebuilt by every current release, whose frozen pin check starts from 1.1's final DEF.
- 2.0: commit 4a9f088, run S10. The speed grade, a new layout at 1.2288 GHz in 1.1's outline and pins. Superseded by 2.1 because it truncates at `OUT_SHIFT` = 31.
- 2.1: commit c267c68, run S13. Release 2.0 with the rounding at shift 31 mended by a metal-only ECO. Superseded by 2.2 where power counts.
- 1.2: commit 05607df, run S16. Release 1.1's function at 43.4 mW in place of 76.6 mW, with SRAM clock gates and coefficient registers, as a new layout in 1.1's outline and pins. Superseded by 1.3.
- 2.2: commit 01f8654, run S19. Release 2.1's function at 47.0 mW in place of 84.0 mW, as a new layout at 1.2288 GHz in 1.1's outline and pins. Superseded by 2.3.
- 3.0: commit 511b967, run S22. Release 1.2's function, power and clock in the chip's compact slot of 13,490 um2. Superseded by 3.1.
- 4.0: commit 32d7c0a, run Y4, repeated at commit 031266d by run Y5. Release 1.2's function with nine slices and 72 taps in a 1.5:1 outline of 19,106 um2. Superseded by 4.1.

Speed grade 2.0's layout (`grade/flow.patch`, `make grade-signoff`) and release 2.1's metal-only ECO (`grade21/`, `make grade21-signoff`) are no longer part of any current release's build or CI. They stay in the tree and run at commits 4a9f088 and c267c68. The targets of releases 1.2, 2.2, 3.0 and 4.0 now build 1.3, 2.3, 3.1 and 4.1, and build the superseded releases at their own commits.

What changed in each release and why, how it was made and what the chip takes are in the [release notes](doc/releases.rst).

## Open items

- All releases: the SRAMs have typical-only timing views, so paths through them carry a doubled derate and are estimates, as are the power and drop that they draw.
- All releases: the SRAMs have no layout, so DRC and LVS take their LEF abstracts. ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins and extracts no device.
- All releases: the DRC deck ran on the windows that sign-off chose, and markers in rules that stock blocks also break are not judged.
- All releases: the timing models carry `clk_core` only, so the divided-clock ports rely on the chip-side constraints (run T1).
- All releases: eight slices, the most that the 256x64 shape memory allows, synthesize to about 32,700 cells (36,300 at the grade); release 4.1's nine slices to 35,500, short of the planned 50,000. The lock's `cells = 100000` is twice the requirements' figure and fails nothing, so it is not a pending row.
- All releases: the skew and insertion targets and the SLVT cap are not in the locked limits. The project's clock report and Vt check measure them.
- All releases: the testbench does not step some status copies and flags against a read or a drain (Testbench, section Not checked).
- All releases: a block's hold reads 4 to 6 ps worse inside the chip's flat timing, so the FF hold margins of 11.0 ps (1.3), 8.9 ps (2.3), 13.0 ps (3.1) and 10.1 ps (4.1) have little to spare.
- All current releases: the race of fault Q1 needs a late synchronizer stage, which a zero-delay simulation only gets by a force. `make mend-tests` forces it and shows the test failing on releases 1.2 and 4.0 and passing on 1.3 and 4.1, but the sign-off's bench cannot reach inside the design, so its runs of `reset_order` check only releases taken on one edge. The opposite order (a late block-reset stage) is not tested, and release 2.3 is not in `make mend-tests`. `close_triggers` asks only for the next completion for a trigger whose hold the register reads cannot prove, and spacings between those listed were not run (Testbench, section Runs of the mended releases).
- All current releases: one new mutant survives the sign-off's draw, the clk_div4 domain's block-reset synchronizer stage stuck at 1, which the mended lone-reset synchronizer makes invisible at the ports. The reason is reasoning on the RTL, not a proof (Testbench, section Surviving mutants of releases 1.3, 2.3, 3.1 and 4.1).
- All current releases: the unit comparisons give each run 60 s, and on a machine loaded by three sign-off runs one of them timed out in a trial run (run M1). The release runs passed them.
- 1.3: power comes from a zero-delay run of the locked workload without glitches, half of it is the specification's SRAM estimates, and the history SRAMs' read clocks still run in 82% of cycles. Traffic that changes coefficients more often than the workload was not measured. The case `coef_reg` times its split write on the RTL's direct-write path, which the specification leaves free, and two clear rules cannot be seen at the ports.
- 2.3: setup on the sample input has +14.0 ps and hold +8.9 ps, the least margins of the current releases. Its synthesis gives 1,303 fewer cells than release 2.2's for a few more gates of RTL, so its starting utilization in the frozen outline is 62.0% in place of 62.8%. Power (47.2 mW) and drop (0.87%) are upper bounds, half the power is the specification's SRAM estimates, and the history SRAMs' read clocks still run in 82% of cycles.
- 2.3: the floorplan check fails one rule, an orientation: slice 7's coefficient SRAM has its pins east, and the cells on its nets were placed 27 west of it and 25 east. Timing, routing and the sign-off pass (runs M1 and M2).
- 2.3: the flow's own timing of `scan_en` in the functional mode counts from the start of the cycle, not with the grade's 445 ps (run A1). The coefficient register's clear on a core reset or an abort, and a fill starting only at an output's first read, change only power, so neither the bench nor the slice comparison can see them (run K7).
- 3.1: the outline is a changed requirement of the derivative, not of the block: the requirements' 54% starting utilization cannot be met in 13,500 um2, and release 3.1 starts at 66.3% (design review N1). Its placed limit for the floorplan check, 69.6%, is derived in the specification (section Release 3.0), and the layout placed 69.29%. The skew from clk_core to clk_div2 sinks is 78.5 ps against the 80 ps limit, after the ECO stage upsized the clk_div2 tree's root buffer, since the core tree came out one level shallower than release 3.0's (runs M1 and M2). Power (43.3 mW) and drop (0.90%) rest on the same estimates as release 1.3's, the history SRAMs' read clocks still run in 82% of cycles, and release 1.3's items on the coefficient register case stand.
- 4.1: nine slices, 72 taps and 14 SRAMs are a changed requirement of the derivative (the requirements plan eight slices and 13 SRAMs, and accept 6 to 9 slices). The 256x128's 2.0 mW is an estimate scaled from the 256x64's. Power is 48.1 mW against the goal of 50.0.
- 4.1: its floorplan keeps release 4.0's macros and pins but guides placement anew, with a soft blockage in the register strip beside the shape SRAM's lower half and the averager's channel as a region (run M1). Its margins and its routed wire (262,678 um against 265,192) therefore differ from release 4.0's, and its setup at placement, +21.3 ps, was the lowest of the trials.
- 4.1: a `slot_start` that falls inside a pair costs one more sample under the pair rule and sets `overrun`. Latency is 28 core cycles, two over the plan (runs B2 and B3). The history SRAMs' read clocks run in 92% of core cycles, and half of the power is the specification's SRAM estimates.

## Building and testing

The project needs the `signoff` command (the sign-off, installed on the machine), the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions and steps, and OpenROAD, OpenSTA, KLayout's Python module, ImageMagick, Python 3 and make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

CI runs `bash .ci/run`, which calls the test command:

    make test

CI runs sign-off's lock, design, bench, mutant and coverage checks and the four-state reset run on the RTL of releases 1.1, 1.3 (which is release 3.1's) and 4.1, plays the mend's tests on releases 1.2, 1.3, 4.0 and 4.1 (`make mend-tests`), and takes releases 1.0, 3.1 and 4.1 through synthesis, floorplan and placement with the floorplan check and the early sign-off. It also runs the model's unit checks, checks the committed cases and release 4.1's nine-slice cases against their generator, runs release 2.3's four-state reset run, proves release 1.0's placed netlist equal to its RTL, flushes every scan chain, checks the crossing tables of releases 1.1 and 2.3, plays the rounding and coefficient register cases and the unit comparisons with their bad inputs, and checks release 3.1's pin table by edge against its generator. Release 2.3's bench and the layouts through placement of releases 1.3 and 2.3 are left to their release runs (`make lowpower-signoff`, `make grade22-signoff`). It ends with a line `N passed, M failed`. CI passed 38 of 38 steps in 1,588 s at commit 66b5fa0 in a fresh clone with an empty HOME on a machine with no other run (run M2's record), and in 1,423 s at commit da9fcfb beside release 4.1's release run. At commit 5630be9 it had failed release 4.1's floorplan check, 37 of 38 in 1,703 s, which commit da9fcfb mended.

Each current release is signed off from a clean checkout to GDS by one target, which rebuilds the releases that it rests on, runs the project's own checks and the sign-off command, and writes the worst-path table. The targets read the repository's history for their base checks.

| Release | Sign-off | Hand-off views | Pictures | Configuration (record rows) |
|---|---|---|---|---|
| 1.3 | `make lowpower-signoff` (48 minutes in run M2, beside other runs) | `make lowpower-views` | `make lowpower-pictures` | `signoff/myna_gbf_lowpower.toml` (`myna_gbf-lowpower`) |
| 2.3 | `make grade22-signoff` (54 minutes in run M2, beside other runs) | `make grade22-views` | `make grade22-pictures` | `signoff/myna_gbf_grade22.toml` (`myna_gbf-grade22`) |
| 3.1 | `make compact-signoff` (61 minutes in run M2, beside other runs) | `make compact-views` | `make compact-pictures` | `signoff/myna_gbf_compact.toml` (`myna_gbf-compact`) |
| 4.1 | `make taps72-signoff` (47 minutes in run M2, beside other runs) | `make taps72-views` | `make taps72-pictures` | `signoff/myna_gbf_taps72.toml` (`myna_gbf-taps72`) |

The record rows are in `runs/signoff.csv`. The release notes list each release's other targets. `build/` holds all results and is not committed.

## Documents

- [Myna-GBF specification](doc/specification.rst): function, clocks, resets, floorplan and test
- [Myna-GBF interface](doc/interface.rst): ports, registers and what happens when requests meet
- [Design review](doc/design_review.rst): the cases that failed on the plan, and what covers each
- [Integration notes](doc/integration.rst): what the chip provides, and each release's clocks and power; [the compact outline's pin table](doc/compact_pins.rst) (releases 3.0 and 3.1), [the nine-slice outline's pin table](doc/taps72_pins.rst) (releases 4.0 and 4.1)
- [Release notes](doc/releases.rst)
- [Testbench](tb/README.rst)
- [Reference model and test cases](model/README.rst)
- [Unit comparisons](tests/units/README.rst)
- [Runs](runs/README.rst): one row per run, and a record of each
- [Tools](tools/README.rst)
