# Myna-GBF

Myna-GBF is the guard-band receive filter of one receive antenna in a subband-full-duplex radio unit. It takes the 100 MHz carrier as 16-bit complex samples at 122.88 Msps, removes everything but the uplink subband with a 64-tap polyphase decimate-by-2 FIR, and returns the subband at 61.44 Msps. Once per downlink slot it regenerates the filter coefficients from the downlink leakage that the radio unit's FFT block reports, and swaps them in at a slot boundary. It is built in ASAP7 at 1.125 GHz (release 1.1, and release 1.2 at lower power) and at 1.2288 GHz (the speed grade, now release 2.1), with on-block 2:1 and 4:1 clock dividers, 13 SRAMs and about 39,000 to 43,000 instances, and is hardened flat as one level, `myna_gbf`.

![Floorplan of the signed-off layout](doc/layout_floorplan.png)

The picture is the signed-off layout of release 1.1 from runs S7 and S8: the outline, the SRAMs (light green), the standard-cell placement (grey), the pins on the die edge, and the M9 (orange, upright) and M8 (cyan, across) supply straps. The history SRAMs are on the west edge, the eight coefficient SRAMs across the middle, the averager SRAMs north-east and the shape SRAM south-east. The routed layout with every signal wire is [doc/layout.png](doc/layout.png). Both pictures are made by `make layout-floorplan` and `make layout-routed`.

**Status: release 1.2 (release 1.1's function at 43.4 mW in place of 76.6), release 1.1 and release 2.1, the current speed grade, all signed off. Speed grade 2.0 is superseded by 2.1: it has an erratum at `OUT_SHIFT` = 31.**

- Release 1.1 is commit de81cd9, a functional ECO on the routed layout of release 1.0 (commit ac48026, signed off by run S6). Run S8, `make signoff` from a clean checkout of de81cd9 with an empty build folder, rebuilt release 1.0 to the byte, made the ECO and gave SIGNOFF PASS with all 31 applicable checks. Its record is [runs/s8_release_1_1.rst](runs/s8_release_1_1.rst).
- Speed grade 2.0 runs clk_core at 1.2288 GHz (813.8 ps) in the outline and pins of release 1.1, so that the chip can take it into the same slot. It is a new layout of release 1.1's function with a third multiplier stage. Run S9 (`make grade-signoff` with `--record`) gave SIGNOFF PASS with 30 applicable checks (the record check was written, not compared), the goal on the period and the frozen pins, pin order and outline against release 1.1's final DEF included, and all 19 steps passed. Speed grade 2.0 is commit 4a9f088. Run S10, `make grade-signoff` from a clean checkout of 4a9f088 with an empty build folder, rebuilt releases 1.0 and 1.1 (release 1.1's final DEF equal to S8's) and the grade, whose final DEF equals S9's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against the grade's rows included; all 19 steps passed. Its record is [runs/s10_release_grade_2_0.rst](runs/s10_release_grade_2_0.rst). In the same checkout, `make signoff` then signed off release 1.1 again, with the same final DEF as S8 and its record check against release 1.1's rows (run S11).
- Release 1.2 is release 1.1's function at 1.125 GHz with clock gates on the 15 SRAM clock pins, a coefficient register in each slice and gated register groups, as a new layout in release 1.1's outline and pins. Run S15 (`make lowpower-signoff` with `--record`) rebuilt releases 1.0 and 1.1, made the layout and gave SIGNOFF PASS with 30 applicable checks (the record check was written, not compared), the goal `power_mw` at most 50.0 (43.39 mW) and the frozen pins, pin order and outline against release 1.1's final DEF included; all 26 steps passed. Release 1.2 is commit 05607df. Run S16, `make lowpower-signoff` from a clean checkout of 05607df with an empty build folder, rebuilt releases 1.0 and 1.1 (final DEFs equal to S6's and S8's) and release 1.2, whose final DEF equals S15's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against 1.2's rows included; all 27 steps passed. Its record is [runs/s16_release_1_2.rst](runs/s16_release_1_2.rst). In a second clean checkout of 05607df, `make grade21-signoff`, `make grade-signoff` and `make signoff` signed off releases 2.1, 2.0 and 1.1 again, with their release runs' final DEFs and record checks (run S17). CI passed 32 of 32 steps in 1,084 s beside S17.
- Release 2.1 is speed grade 2.0 with its rounding at `OUT_SHIFT` = 31 mended by a metal-only ECO on the grade's routed database: five spare gates and 13 nets, no cell added, removed, moved or resized. Run S12 (`make grade21-signoff` with `--record`) rebuilt releases 1.0, 1.1 and 2.0, held the grade's sources to 4a9f088 and its final DEF to S10's, made the ECO and gave SIGNOFF PASS with 30 applicable checks (the record check was written, not compared), the base layers, pins, pin order and outline frozen against the grade's final DEF; all 24 steps passed. Release 2.1 is commit c267c68. Run S13, `make grade21-signoff` from a clean checkout of c267c68 with an empty build folder, rebuilt releases 1.0, 1.1 and 2.0 (their final DEFs equal to S6's, S8's and S10's) and the ECO, whose final DEF equals S12's, and gave SIGNOFF PASS with all 31 applicable checks, the record check against 2.1's rows included; all 24 steps passed. Its record is [runs/s13_release_2_1.rst](runs/s13_release_2_1.rst). In the same checkout, `make signoff` and `make grade-signoff` then signed off releases 1.1 and 2.0 again, with the same final DEFs as S8 and S10 and their record checks against their own rows (run S14). CI (`bash .ci/run` in a fresh clone with an empty HOME) passed 24 of 24 steps in 985 s on the loaded machine. The commits after c267c68 add only run records and this status.

![Floorplan of the speed grade's signed-off layout](doc/grade_layout_floorplan.png)

The picture above is speed grade 2.0 from run S9, drawn as the one at the top: the SRAMs, the pins and the grid stand where release 1.1 has them, and the slices are fuller. The grade's routed layout is [doc/grade_layout.png](doc/grade_layout.png) (`make grade-pictures`), and release 2.1's is [doc/grade21_layout.png](doc/grade21_layout.png), from run S12.

![Floorplan of release 1.2's signed-off layout](doc/lowpower_layout_floorplan.png)

The picture above is release 1.2 from run S15, drawn as the one at the top: the SRAMs, pins and grid stand where release 1.1 has them, with the slices fuller by the coefficient registers. Its routed layout is [doc/lowpower_layout.png](doc/lowpower_layout.png) (`make lowpower-pictures`).

![The ECO of release 2.1](doc/grade21_eco.png)

The picture above is the south-west corner of release 2.1's layout from runs S12 and S13 (x 8 to 28 um, y 3 to 33 um), with the 13 nets that the ECO drew or redrew and the five spares that it used in green: the two NAND2 beside the decode at the top, the NOR2 of group 012 in the middle, and the NOR2 and inverter of group 001 beside `round_bias[30]` at the bottom (`make grade21-pictures`).

## Targets and results

Release 1.1's figures are from runs S7 and S8, which made the same layout; release 1.2's from runs S15 and S16, which made the same layout; release 2.1's from runs S12 and S13, which made the same layout. Speed grade 2.0's are in its records (runs S9 and S10): they are release 2.1's but for the spares used, since the ECO changed no slack, power or drop figure in this table. The worst path of every clock pair and interface, with what limits it, is in the worst-path table of each release run's record ([release 1.1](runs/s8_release_1_1.rst#worst-paths), [release 1.2](runs/s15_lowpower_signoff.rst#worst-paths), [grade 2.0](runs/s10_release_grade_2_0.rst#worst-paths), [release 2.1](runs/s13_release_2_1.rst#worst-paths)), which `make worst-paths`, `make grade-worst-paths`, `make grade21-worst-paths` and `make lowpower-worst-paths` write in the sign-off's own timer; release 2.1's differs from 2.0's only by 0.04 ps in two hold rows.

| Target | Limit | Release 1.1 | Release 1.2 (05607df, S16) | Release 2.1 (speed grade) |
|---|---|---|---|---|
| clk_core period (clk_div2, clk_div4) | | 888.9 ps (1,777.8, 3,555.6) | 888.9 ps (1,777.8, 3,555.6) | 813.8 ps (1,627.6, 3,255.2) |
| Setup at SS (0.63 V, 100 C), 5% OCV | 25/45/85 ps uncertainty | +29.7 ps | +21.7 ps (slice multiplier) | +7.4 ps (sample input port) |
| Hold at SS and FF, both modes | 8 ps uncertainty | +12.3 ps (FF) | +10.9 ps (FF, write channel to slice 7) | +9.9 ps (FF, sample input port) |
| Skew within each domain | at most 80 ps | 22.5 ps (clk_core, SS) | 22.2 ps (clk_core, SS, the SRAM pins among the sinks) | 18.0 ps (clk_core, FF) |
| Skew between clk_core and divided sinks | at most 80 ps | 44.7 ps (clk_div4, SS, shift) | 51.8 ps (clk_div4, FF, func) | 40.1 ps (clk_div4, FF, func) |
| Insertion from the clk_core pin | 350 ps core, 420 ps divided | 277.2 ps, 278.8 ps (SS) | 310.8 ps, 329.9 ps (SS) | 263.9 ps, 278.4 ps (SS) |
| Throughput | at most 9.16 core cycles per sample | 9.155 | 9.155 | 9.155 |
| Sample latency | at most 32 core cycles | 25 | 25 | 26 |
| Regeneration | at most 1,024 clk_div2 cycles | 329 (upper bound by polling) | 329 | 329 |
| Static IR drop | at most 3% per rail | 2.37% | 0.88% | 2.52% (upper bound, see below) |
| SLVT share | at most 25% of instances | 7.8% | 9.0% | 12.7% |
| MAC slices | 6 to 9, 8 planned | 8 | 8 | 8 |
| Instances | about 50,000 | 37,151 cells and 13 SRAMs, plus 2,117 taps | 40,884 cells (576 spare, 114 clock gates) and 13 SRAMs, plus taps | 42,832 cells (588 spare) and 13 SRAMs, plus taps |
| Outline (`die_area_um2` goal) | at most 15,450 um2 | 15,449 um2, 152.17 x 101.52 um | the same, by the frozen check | the same, by the frozen check |
| Spare cells for metal-only changes | about 1% of cell area | none | 96 groups of six cells, 0.94%, within 30.7 um of any point; none used | 98 groups of six cells, 0.98%, within 30.6 um of any point; 5 used by the ECO, 95 groups whole |
| Signals on M7 and below, M8 and M9 power only | | as limited | as limited | as limited |
| Rounding at every output shift | r = acc + 2^(s-1), s from 0 to 31 | as specified | as specified | as specified (2.0 truncates at 31) |
| DRC, LVS | as a stock block | pass (see below) | pass | pass |

Power at the typical corner on the workload run, and the SRAM powers in it:

| | Release 1.1 (S8) | Release 1.2 (S15) | Release 2.1 (S12), as speed grade 2.0 (S9) |
|---|---|---|---|
| Total | 76.6 mW | 43.4 mW (goal at most 50.0) | 84.0 mW |
| SRAMs | 61.8 mW: 39.8 mW from the kit's SRAM Liberty and 22.0 mW of the specification's estimates, which the sign-off adds to each instance | 29.2 mW: 7.2 mW from the kit's SRAM Liberty and 22.0 mW of the specification's estimates | 65.3 mW: 43.3 mW from the kit's SRAM Liberty and 22.0 mW of the specification's estimates |
| Standard cells | 14.8 mW | 14.2 mW | 18.8 mW |

The static drop is computed from this power, so it rests on the same SRAM estimates. At the grade the locked bench's workload runs at 9.155 cycles a sample, about 134 Msps at 1.2288 GHz, so the grade's power and drop are upper bounds for its operating point of ten cycles a sample (design review G6). The instance count falls short of the planned 50,000 because eight slices, the most that the shape memory allows, synthesize to about 31,400 cells (35,100 at the grade). Paths through the SRAMs rest on their typical-only timing views and are estimates.

## Release 1.1

### What changed and why

A zero-delay simulation makes the divided clocks from the divider flops, so it gives a divided-clock register the new value of a core register that changes at a common edge, where the silicon gives the old one. In release 1.0 the downlink period flag, the write channel's full flag, the regenerator's end-of-run flag and the status fields that the registers read could change at such an edge, so the RTL did not act the same in simulation and in silicon there. The specification now lists every signal that a faster clock launches and a slower clock captures (section Crossings to slower clocks, checked against the synthesized netlist by `make crossing-list`), and the interface states the outcome at each of these edges.

Two directed runs, `period_end` and `status_edge`, step a downlink period end around an end-of-symbol report and a core event around a register read over every core cycle. On the release 1.0 RTL they failed at D + 7 and at R - 4 and R - 3 ([tb/README.rst](tb/README.rst), section Release 1.1 runs). That failure is the reason for the RTL change: the period flag is set only off clk_div4 edges, the full flag changes only off clk_div2 edges, and the registers and the regenerator read core copies of the status that change only off clk_div2 edges. A STATUS or SKIP_COUNT read now shows a core event one core edge later than release 1.0 did in silicon. Every other outcome in silicon is that of release 1.0. The integration notes no longer put a timing condition on the report source.

### How it was made

The RTL, the bench and the flow of release 1.0 stay as they were, so that make rebuilds the 1.0 database, and the change is a patch in [eco/](eco). `make eco-layout` applies the patches to a copy of the sources, synthesizes the copy, and copies the fan-in cones of the 152 endpoints whose function or inputs changed into the 1.0 final netlist, with leaves taken by register name. The router then brings the 1.0 database to that netlist, keeping every cell that still serves. It places only the new cells, with every start cell locked, clocks and stitches the 29 new registers, repairs the new paths, routes what changed and fills. Run E2 records the four attempts.

| ECO figure (sign-off's frozen check) | Value |
|---|---|
| cells_added | 206 (29 registers, their scan muxes and ties, the copied gates, 49 repair buffers) |
| cells_removed | 16 (four 1.0 gates of the changed flags, twelve hold buffers of the old status paths) |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 357 |

### What the chip takes again, and what stays

The chip must take the new netlist, SPEF, GDS and timing models (`make views`, from the ECO layout). The pins, the pin order and the outline stay as in release 1.0, and so do the LEF abstract's size and pins, as the sign-off's frozen check shows. The constraints, the chip-side constraints and the integration notes stay, but for the dropped condition on report timing.

### Delivered

Every item is built from the committed files. `make views` writes the hand-off set into `build/views` from the final layout, and rebuilds what it needs.

| Item | File | Make target |
|---|---|---|
| GDS | `build/views/myna_gbf.gds` (also `build/eco/6_final.gds`) | `make views` (`make eco-layout`) |
| Netlist | `build/views/myna_gbf.v` | `make views` |
| Constraints, functional mode | `build/views/myna_gbf_func.sdc` (source: `constraints/myna_gbf_func.sdc`) | `make views` |
| Constraints, scan shift mode | `build/views/myna_gbf_shift.sdc` (source: `constraints/myna_gbf_shift.sdc`) | `make views` |
| Chip-side constraints for the divided-clock ports | `build/views/myna_gbf_chip.sdc` (source: `constraints/myna_gbf_chip.sdc`) | `make views`, checked by `make chip-check` |
| Abstract | `build/views/myna_gbf.lef` | `make views` |
| Timing models at SS, TT and FF | `build/views/myna_gbf_ss.lib`, `_tt.lib`, `_ff.lib` | `make views`, checked by `make views-check` |
| Parasitics | `build/views/myna_gbf.spef` | `make views` |

The [integration notes](doc/integration.rst) say what the chip must provide, and how the chip-side constraints are read with the timing models. Release 1.0's layout is `build/pnr/6_final.*`, and `make views FINAL_DIR=build/pnr` writes its views.

### Signed off

Release 1.1 is signed off at full size in both modes (`func`, `shift`) by the `signoff` command with the specification's limits and the configuration `signoff/myna_gbf_eco.toml`: function (bench on the patched RTL and on the routed netlist, coverage, mutants), equivalence with the new synthesis, the frozen check against the 1.0 final layout (ports, pins, pin order, outline, placement), crossings, setup and hold at SS and FF with extracted parasitics, slew, load and fanout, clocks, placement, routing, the power grid and its static drop, DRC and LVS, and the outline goal. The project's own checks passed in the same run: the base check against release 1.0, the crossing table, the equivalence checker's proof of the final netlist against the patched RTL, floorplan and scan rules, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains of the routed netlist (the new registers in chain 4), the hand-off views and their check, the chip-side constraints on a small top, and the worst-path table.

### Open, or resting on estimates

- The SRAMs have typical-only timing views. Paths through them carry a doubled derate and are estimates, and so is the power and static drop that they draw.
- The SRAMs have no layout. DRC and LVS take them as their LEF abstracts, and ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins and extracts no device.
- The DRC deck ran on 36 of the die's 176 windows, as sign-off chose them. Sign-off does not judge 23,395 markers in rules that stock blocks also break.
- The FF hold margin is 12.3 ps. A block's hold reads 4 to 6 ps worse inside the chip's flat timing, which this margin covers with little to spare.
- The static drop is 2.37% of the 3% limit, with ideal supplies on the 14 M9 straps of each rail. The chip's grid adds its own drop.
- The timing models have `clk_core` as their only clock, and the divided-clock ports rely on the chip-side constraints. The model writer cannot carry a clock made inside the block (run T1).
- The new registers take the leaf nets of their neighbours, so clk_core's skew within the domain rose from 17.7 to 22.5 ps, still within the 80 ps limit.
- The testbench's own list of what it does not check (for example the status copies of `shadow_complete`, `phase_error` and `parity_error`, the write channel's full flag and the regenerator's end-of-run flag are not stepped against a read or a drain) is in [tb/README.rst](tb/README.rst), under Not checked.
- Three mutants survive. None changes behaviour that the specification defines; [tb/README.rst](tb/README.rst) gives the reasoning for each.
- The lock's `cells = 100000` is the plan's size, twice the requirements' "about 50,000 instances". Nothing fails under it, so it is not a pending row.
- The skew and insertion targets and the SLVT cap are not in the locked limits. The project's own clock report and Vt check measure them.

## Speed grade 2.0

Speed grade 2.0 is superseded by release 2.1 (below).

**Erratum.** At `OUT_SHIFT` = 31 speed grade 2.0 truncates instead of rounding: bias bit 30 is never set, so every output whose accumulation has bit 30 set comes out one LSB low (accumulation 2^30 gives 0 for 1, and -1 or -2^30 give -1 for 0). Every other shift rounds as specified. Release 2.1 corrects it in the same layout, and a chip that holds 2.0 must not use shift 31 (interface, section Erratum of speed grade 2.0).

### What changed and why

clk_core runs at 1.2288 GHz (813.8 ps), ten core cycles per input sample at 122.88 Msps; clk_div2 at 614.4 MHz and clk_div4 at 307.2 MHz; scan_clk stays at 100 MHz. Every limit of the specification stands as written, port budgets included, so the grade has 75.1 ps less on every clk_core path and the sample inputs lose the whole 75.1 ps. Release 1.1's worst paths, moved by that cut, gave 185 failing clk_core endpoints (specification, section Speed grade 2.0, and design review rows G1 to G6). The RTL change, a patch on release 1.1's ([grade/rtl.patch](grade/rtl.patch)):

- the multiplier has three stages (four 20 x 4 nibble products, the byte sums, the product), which adds one cycle of latency (26 against 32);
- the accumulators stay one-cycle loops, with no multicycle path: the first product of an output is selected behind a carry-select adder instead of being cleared ahead of it;
- the cascade adder is a carry-select adder too;
- the rounding bias is decoded from the shift into a register when the output's tag is taken, and the shift goes on with the rounded sum.

The functional constraints are [constraints/myna_gbf_grade_func.sdc](constraints/myna_gbf_grade_func.sdc): release 1.1's with the grade's period and the reset inputs bounded to one grade period (813.8 ps, review G4). Every exception of release 1.1 is carried over with its reason. The shift constraints are release 1.1's.

### How it was made

A new synthesis, floorplan, grid, placement, clock trees, routing and ECO stage, by the release 1.0 flow with the grade's patch ([grade/flow.patch](grade/flow.patch)) on a copy of its scripts. The floorplan sizes its columns from release 1.0's areas, so release 1.0's macro placement, slice columns, grid and pins stand (run G2 showed that columns of the grade's own move 44 pins). Spare cells are placed after global placement: 98 groups of an inverter, a NAND2, a NOR2, a buffer and a non-scan flop with their inputs on one tie-low cell, spread on a grid over the core, their flops clocked by the core tree and kept off the scan chains by their `spare_` prefix (`make grade-spare-report`). Runs G0 to G3 record how the grade got there.

### What the chip takes

Every view is new: netlist, SPEF, GDS, LEF abstract and timing models (`make grade-views`, into `build/grade/views`). The pins, the pin order and the outline are those of release 1.1, as the sign-off's frozen check against release 1.1's final DEF shows, so the grade goes into release 1.1's slot without moving a wire. The constraints are the grade's functional constraints, release 1.1's shift constraints and the grade's chip-side constraints ([constraints/myna_gbf_grade_chip.sdc](constraints/myna_gbf_grade_chip.sdc), whose lines are release 1.1's; `make grade-chip-check` times them on a small top at the grade's period). The integration notes apply as written; the interface's section Speed grade 2.0 gives the clocks, the latency and the reset bound.

### Signed off

Speed grade 2.0 is signed off at full size in both modes by the `signoff` command with the specification's limits and the configuration `signoff/myna_gbf_grade.toml` (name `myna_gbf-grade`): the locked bench on the grade's RTL and on its synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF with extracted parasitics, clocks, placement, routing, the grid and its static drop, DRC and LVS, the goals (the period at most 0.8138 ns among them) and the frozen pins, pin order and outline against release 1.1's final DEF. The project's own checks passed in the same run: the crossing table on the grade's synthesis, the equivalence checker's proof of the final netlist against the grade's RTL, floorplan and scan rules, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains of the routed netlist, the spare report, the views and their check, the chip-side constraints, and the worst-path table.

### Open, or resting on estimates

- All of release 1.1's items below apply to the grade too, but the ECO's.
- Setup at SS is +7.4 ps and hold at FF +9.9 ps, both on the sample input ports (review G3), met with little to spare at both ends. `smp_in_valid` takes 153.4 ps from pin to D at SS, through the scan mux of its reset flop, which is more than the plan's window of 143.5 ps derived from release 1.1's clock arrival; its sign-off slack is positive (run S10). A block's hold reads 4 to 6 ps worse inside the chip's flat timing.
- Power (84.0 mW) and the static drop (2.52%) are upper bounds for the grade's operating point, because the locked bench's workload runs at 9.155 cycles a sample (review G6).
- Four mutants survive on the grade's RTL; the new one (`mul3_valid` stuck at 1 in slice 0's finish condition) needs an abort that no specified input can make. The bench is locked for the grade, so no test was added ([tb/README.rst](tb/README.rst), Surviving mutants).

## Release 2.1

### What changed and why

Speed grade 2.0's RTL patch decodes the rounding bias as `(31'd1 << last_shift) >> 1`, which is evaluated in 31 bits, so at shift 31 bias bit 30 is never set (the erratum above; design review H1). Release 1.1 decodes in 41 bits and is right. The locked bench's cases use shifts 17 to 20 only, and coverage cannot see a register bit that stays 0. A new bench case, `round_shift`, steps the shift through 31, 30, 0, 1 and 31 across slot boundaries with accumulations set exactly; it fails on 2.0's RTL on the nine outputs with bit 30 set at shift 31 and passes on 1.1's and 2.1's (run F1). It is a test patch in [eco/](eco/round_shift_tb.patch), so the locked bench and cases stay as they are. Unit comparisons of the output stage and the slice against release 1.1, over every shift with operands s + 16 bits wide, fail on 2.0's output stage at shift 31 and found no other difference ([tests/units](tests/units/README.rst)).

The RTL fix decodes the bias in 32 bits, as a patch on the grade's ([grade21/rtl.patch](grade21/rtl.patch)). `rtl/`, `grade/` and the grade's flow patch are unchanged, so releases 1.0, 1.1 and 2.0 rebuild from the same checkout.

### How it was made

A metal-only ECO on the grade's routed database ([grade21/metal_eco.tcl](grade21/metal_eco.tcl), with the spares and nets named in [grade21/eco_settings.tcl](grade21/eco_settings.tcl)), as a chip team does once the base masks exist. The functional input of `round_bias[30]`'s scan mux becomes `last_step ? (last_shift == 31) : Q`. It shares four decode nets of the other bias bits and the old input, so five spares suffice: `spare_023_nand2`, `spare_012_nand2`, `spare_012_nor2`, `spare_001_nor2` and `spare_001_inv` (specification, section Release 2.1). Only their used inputs leave the tie, and only the nets that changed are routed. The first attempt met timing, hold and routing (run E3): the new path has +229.2 ps of setup at SS and +93.8 ps of hold at FF, and every other slack of the grade stands. No repair buffer was needed.

| ECO figure (sign-off's frozen check) | Value |
|---|---|
| cells_added | 0 |
| cells_removed | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 13 (5 new, 5 shared nets with a new load, 3 tie nets that lost loads) |

### What the chip takes again, and what stays

The chip takes the new netlist, SPEF, GDS and timing models (`make grade21-views`, into `build/grade21/views`). The LEF abstract equals 2.0's byte for byte (`make grade21-abstract-check`), and so do the pins, pin order and outline by the frozen check. The constraints, the chip-side constraints, the latency and the integration notes are speed grade 2.0's. Only metal and via masks change against 2.0: every cell, fill included, keeps its master and place.

### Signed off

Release 2.1 is signed off at full size in both modes by the `signoff` command with the specification's limits and the configuration `signoff/myna_gbf_grade21.toml` (name `myna_gbf-grade21`, its own rows in `runs/signoff.csv`): the locked bench with the new case on 2.1's RTL and on its synthesized and routed netlists, coverage, mutants, equivalence with 2.1's synthesis, setup and hold at SS and FF, clocks, placement, routing, grid and static drop, DRC and LVS, the goals (the period at most 0.8138 ns among them), and the frozen base layers, pins, pin order and outline against the grade's final DEF. The project's own checks passed in the same run: the base check of the grade, the equivalence checker's proof of the final netlist against 2.1's RTL, the rounding case on releases 1.1, 2.0 and 2.1, the unit comparisons, floorplan and scan rules on the final database, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains, the spare report, the pictures, the views and their check, the abstract against 2.0's, the chip-side constraints and the worst-path table.

### Open, or resting on estimates

- Every item of speed grade 2.0 above stands for 2.1: the thin sample-input margins (+7.4 ps setup, +9.9 ps hold), the power and drop as upper bounds, and release 1.1's items. On 2.1's RTL five mutants survive, not four as this section said at release: the grade's four and `u_coef_bank.hold_valid` never reset, which sign-off's own proof finds equivalent on release 1.1's RTL and leaves undecided on 2.1's. A core reset while a coefficient write is held discards that write with or without the flag's reset, so no specified behaviour can catch it ([tb/README.rst](tb/README.rst), Surviving mutants).
- The equivalence checker needs 2.1's own synthesis stages as hints. With the grade's it found nothing in 30 minutes, and on the grade's netlist against 2.1's RTL it ended with no answer (exit 2) rather than a counterexample (run K5), so it fails on that fault without naming it.
- The unit comparison of the slice gives 2.1's slice its cascade input one cycle after release 1.1's, as the grade's slice chain delivers it, tests slice 0 only and runs two-state in CI.
- The rounding case was not run at 6 or 7 slices or in the four-state simulator.

## Release 1.2

### What changed and why

The chip carries four instances, and release 1.1 draws 76.6 mW on the locked workload at 1.125 GHz. Most of it is SRAM clock-pin power: the kit's SRAM Liberty charges about 1.35 pJ on each edge of each clock pin, whatever `ce_in` does, and in release 1.1 every SRAM clock pin toggles in nearly every cycle of its domain. Release 1.2 stops those pins when the SRAM is idle. It is release 1.1's function at 1.125 GHz, with the same register map, interface, latency (25 cycles) and throughput (9.155 cycles a sample), as a new layout in release 1.1's outline, pins and pin order (specification, section Release 1.2).

- Each of the 15 SRAM clock pins has its own clock gate, enabled only when its port reads or writes, fed from the ungated clock of its domain, sized `ICGx4` and placed in front of the pin by the layout (design review J1).
- Each slice keeps the eight taps of one (bank, setting) in a register with a tag, and serves reads from it without clocking its coefficient SRAM. A fill belongs to one output, and a write clears the register only when it addresses the bank that it holds (J2). Parity is checked on every use, so injected faults are reported as before; an upset in the SRAM array after a fill shows at the next fill (J3).
- The slices' sample, cascade and tap registers have gates of their own, fed from the ungated clock.

The RTL change is a patch on release 1.1's ([lowpower/rtl.patch](lowpower/rtl.patch)) and the layout change a patch on its flow ([lowpower/flow.patch](lowpower/flow.patch)), so releases 1.0, 1.1, 2.0 and 2.1 rebuild unchanged from the same checkout.

### How it was made

Tests first: a new case, `coef_reg`, puts a direct write and a setting change between an output's two passes, swaps back to a bank rewritten as the shadow bank, uses a tap written with inverted parity many times, and resets the core mid-output and clk_div2 during a regeneration. Its expected outputs come from the model. It passes on release 1.1's RTL and fails on a copy of 1.2's with the naive fill rule of J2 ([tb/README.rst](tb/README.rst), Release 1.2 runs). It is a test patch ([lowpower/coef_reg_tb.patch](lowpower/coef_reg_tb.patch)), so the locked bench stays as it is. A slice comparison runs 1.2's slice beside 1.1's over random write, swap, setting and abort traffic and compares every tap used and every product ([tests/units](tests/units/README.rst)).

The trial synthesis mapped to scan flops gave 57.7% starting utilization (run W1; 57.9% for the release netlist). Four layout attempts followed, each judged at placement and after the clock tree and, once routed, by sign-off runs of its own and the power split (runs L1 to L4): gates behind two gate levels took the core insertion to 342.9 ps, a port buffer was lost to repair, and taps fed from the SRAM's read data drew the placement across the SRAM's back edge. The fourth met every check with no ECO repair needed.

Power by group, from the sign-off's per-instance power at TT on the locked workload (`make power-split-1.1`, `make power-split-1.2`, [scripts/power_split.py](scripts/power_split.py)):

| Group | Release 1.1 (S8's layout) | Release 1.2 (S15) |
|---|---|---|
| 8 coefficient SRAMs, Liberty | 23.9 mW | 1.1 mW |
| 2 history SRAMs, Liberty | 12.5 mW | 5.5 mW |
| averager and shape SRAMs, Liberty | 3.4 mW | 0.6 mW |
| the specification's SRAM estimates | 22.0 mW | 22.0 mW |
| flops | 7.0 mW (6,256) | 5.9 mW (7,896) |
| clock buffers, muxes and gates | 3.1 mW (11 gates) | 3.5 mW (114 gates) |
| other logic | 4.6 mW | 4.7 mW |
| Total | 76.6 mW | 43.4 mW |

| SRAM clock pin, toggles a cycle of its domain | Release 1.1 | Release 1.2 |
|---|---|---|
| coefficient SRAMs (8) | 1.880 | 0.007 to 0.008 |
| history SRAMs, read clock (2) | 2.000 | 1.642 |
| history SRAMs, write clock (2) | 2.000 | 0.051 |
| averager SRAMs (2, clk_div4) | 2.000 | 0.125, 0.131 |
| shape SRAM (clk_div2) | 2.000 | 0.101 |

A pin that runs in every cycle toggles twice a cycle. Of the 43.4 mW, 22.0 mW are the specification's SRAM estimates, which the sign-off adds whatever the clocks do.

### What the chip takes, and what stays

Every view is new: netlist, SPEF, GDS, LEF abstract and timing models (`make lowpower-views`, into `build/lowpower/views`). The LEF abstract has release 1.1's size and 234 pins, with the same layers and shapes (`make lowpower-abstract-check`), and the pins, pin order and outline are release 1.1's by the sign-off's frozen check, so release 1.2 goes into release 1.1's slot. The constraints, chip-side constraints, latency and integration notes are release 1.1's; the integration notes give the power of each release.

### Signed off

Release 1.2 is signed off at full size in both modes by the `signoff` command with the specification's limits and the configuration `signoff/myna_gbf_lowpower.toml` (name `myna_gbf-lowpower`, its own rows in `runs/signoff.csv`): the locked bench with the new case on 1.2's RTL and its synthesized and routed netlists, coverage, mutants, equivalence, setup and hold at SS and FF, clocks, placement, routing, grid and static drop, DRC and LVS, the goals (`power_mw` at most 50.0 among them), and the frozen pins, pin order and outline against release 1.1's final DEF. The project's own checks ran in the same steps (`make lowpower-signoff`): the equivalence checker's proof of the final netlist against 1.2's RTL, the coefficient register case on releases 1.1 and 1.2 and the naive copy, the slice comparison, floorplan and scan rules, clock skew and insertion at SS and FF in both modes with the SRAM pins among the sinks, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains, the spare report, the pictures, the views and their check, the abstract against release 1.1's, the chip-side constraints, the power split and the worst-path table.

### Open, or resting on estimates

- Power rests on the specification's SRAM estimates (22.0 mW, half of the total) and on the kit's SRAM Liberty, which has typical views only. The power is that of a zero-delay run of the locked workload, without glitches.
- The case `coef_reg` times its split write on the RTL's direct-write path, which the specification leaves free, and two clear rules (core reset and abort) cannot be seen at the ports ([tb/README.rst](tb/README.rst), Release 1.2 runs).
- Four mutants survive on 1.2's RTL: release 1.1's three and one in the coefficient register whose difference no output can show; the reason is reasoning on the RTL, not a proof ([tb/README.rst](tb/README.rst), Surviving mutants of release 1.2).
- The history SRAMs' read clocks still run in 82% of cycles, since the slices read history words in most steps.
- The layout attempts were judged at placement and after the clock tree by their timing, the clock report and the floorplan check. The power split needs the sign-off's per-instance power of a routed layout, so it was read only on the routed attempts L2 and L4, and the placement picture only on L4; each attempt took under three minutes to GDS (runs L1 to L4).
- Release 1.1's items stand, but for the power.

## RTL freeze

The RTL was frozen with the outline: the die is 152.17 um wide and 101.52 um high (core 147.85 x 97.20 um, 2,738 sites by 360 rows). It changed once before release 1.0, with a failing test as its reason (run S4, commit 41fea71), and once as the ECO of release 1.1, again with failing tests as its reason. The ECO's synthesis gives 31,428 standard cells with 4,798 um2 of cell area and 2,378 um2 of SRAMs.

Speed grade 2.0 changes the RTL as a patch on release 1.1's ([grade/rtl.patch](grade/rtl.patch)), so that `rtl/` stays that of releases 1.0 and 1.1. Its synthesis at 813.8 ps gives 35,136 standard cells with 5,285 um2 of cell area and 7,093 flops, a starting utilization of 58.1% in the frozen outline.

Release 2.1 changes one line of the grade's RTL, as a patch on the grade's patch ([grade21/rtl.patch](grade21/rtl.patch)), and its layout only by metal. Its own synthesis (35,013 cells) serves the sign-off's equivalence check and the proof's hints; the layout keeps the grade's netlist.

Release 1.2 changes the RTL as a patch on release 1.1's ([lowpower/rtl.patch](lowpower/rtl.patch)). Its synthesis gives 32,588 standard cells with 5,200 um2 of cell area and 7,800 flops, a starting utilization of 57.9% in the frozen outline (run W1).

Records of every run that decided something are in [runs/](runs/README.rst).

## Documents

- [Specification](doc/specification.rst): function, clocks, resets, floorplan and test
- [Interface](doc/interface.rst): ports, registers and what happens when requests meet
- [Design review](doc/design_review.rst): the cases that failed on the plan, and what covers each
- [Integration notes](doc/integration.rst)
- [Testbench](tb/README.rst)
- [Runs](runs/README.rst)

## Building and testing

Required tools: the `signoff` command (the project's sign-off, installed on the machine), and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions, plus OpenROAD, OpenSTA, KLayout's Python module, ImageMagick, Python 3 and make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make test

It runs the model's unit checks, checks the committed test cases against their generator, runs sign-off's lock, design, bench, mutant and coverage checks and the four-state reset run on the patched sources of release 1.1, synthesizes release 1.0, places it, proves the placed netlist equal to the RTL, flushes every scan chain in simulation, runs the early sign-off on the placed design, checks the floorplan, synthesizes release 1.1 and checks the crossing table. For speed grade 2.0 it then runs sign-off's lock, design, bench, mutant and coverage checks and the four-state reset run on the grade's RTL, takes the grade's layout through synthesis, floorplan and placement with its spare cells, checks that floorplan, runs the early sign-off on it and checks the crossing table on the grade's synthesis. For release 2.1 it plays the rounding case on releases 1.1, 2.0 and 2.1, runs the unit comparisons and their bad inputs, and runs sign-off's lock, design, bench, mutant and coverage checks and the four-state reset run on 2.1's RTL. For release 1.2 it runs sign-off's lock, design, bench, mutant and coverage checks and the four-state reset run on 1.2's RTL, plays the coefficient register case on releases 1.1 and 1.2 and the naive copy, runs the slice comparison and its bad input, and takes 1.2's layout through synthesis, floorplan and placement, with the floorplan check and the early sign-off. It ends with a line `N passed, M failed`.

`make signoff` rebuilds release 1.0 to GDS, checks it against the release commit and the release run's DEF, makes the ECO of release 1.1, runs the project's own checks (crossing table, equivalence of the ECO's netlist with the patched RTL, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift through every chain of the routed netlist, pictures, views and their check, chip-side constraints), then the whole sign-off run, checks its verdict line and writes the worst-path table. It needs the repository's history, since the base check reads the release commit. It takes about 25 minutes on 15 cores.

`make grade-signoff` rebuilds release 1.0 and release 1.1's ECO (whose final DEF the drop-in check reads), then speed grade 2.0 from synthesis to GDS, runs the project's own checks on it (crossing table, equivalence, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift, spare report, pictures, views and their check, chip-side constraints), the whole sign-off run with `signoff/myna_gbf_grade.toml`, checks its verdict line and writes the worst-path table. `make grade21-signoff` rebuilds releases 1.0, 1.1 and 2.0, holds the grade's sources to commit 4a9f088 and its final DEF to the 2.0 release run's, synthesizes 2.1's RTL, makes the metal-only ECO, runs the project's own checks on it (equivalence, the rounding case on 1.1, 2.0 and 2.1, the unit comparisons, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift, spare report, pictures, views and their check, the abstract against 2.0's, chip-side constraints), the whole sign-off run with `signoff/myna_gbf_grade21.toml`, checks its verdict line and writes the worst-path table. It needs the repository's history for both base checks. `make signoff` and `make grade-signoff` still sign off releases 1.1 and 2.0 with their release runs' final DEFs.

`make lowpower-signoff` rebuilds releases 1.0 and 1.1 (whose final DEF the drop-in check reads), writes release 1.1's views and its power by group, then takes release 1.2 from synthesis to GDS, runs the project's own checks on it (crossing table, equivalence, the coefficient register case, the slice comparison, floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift, spare report, pictures, views and their check, the abstract against release 1.1's, chip-side constraints), the whole sign-off run with `signoff/myna_gbf_lowpower.toml`, checks its verdict line, writes the power by group, shows the power split and the abstract comparison failing on bad inputs, and writes the worst-path table. It takes about 40 minutes.

Each release keeps its own rows in `runs/signoff.csv`: the sign-off's record check reads the rows whose name is the configuration's name, `myna_gbf` for release 1.1, `myna_gbf-grade` for speed grade 2.0, `myna_gbf-grade21` for release 2.1 and `myna_gbf-lowpower` for release 1.2.

Other targets: `make bench` (every bench run of release 1.0), `make eco-bench` (release 1.1), `make eco-synth`, `make eco-layout`, `make eco-base-check`, `make crossing-list`, `make bench-saturate`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` (release 1.0 GDS), `make views`, `make chip-check`, `make clock-report`, `make worst-paths`, `make layout-floorplan` and `make layout-routed`; for the grade `make grade-src`, `grade-bench`, `grade-synth`, `grade-place`, `grade-layout`, `grade-views`, `grade-chip-check`, `grade-clock-report`, `grade-worst-paths`, `grade-spare-report` and `grade-pictures`; for release 2.1 `make grade21-src`, `grade21-bench`, `grade21-synth`, `grade21-base-check`, `grade21-layout`, `grade21-eq`, `grade21-views`, `grade21-abstract-check`, `grade21-spare-report`, `grade21-pictures`, `round-case` and `unit-compare`; for release 1.2 `make lowpower-src`, `lowpower-bench`, `lowpower-synth`, `lowpower-place`, `lowpower-layout`, `lowpower-eq`, `lowpower-views`, `lowpower-abstract-check`, `lowpower-clock-report`, `lowpower-spare-report`, `lowpower-pictures`, `power-split-1.1`, `power-split-1.2`, `coef-case`, `unit-compare-coef` and `lowpower-checks-bad`.

`build/` holds all results and is not committed.
