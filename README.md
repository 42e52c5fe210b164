# Myna-GBF

Myna-GBF is the guard-band receive filter of one receive antenna in a subband-full-duplex radio unit. It takes the 100 MHz carrier as 16-bit complex samples at 122.88 Msps, removes everything but the uplink subband with a 64-tap polyphase decimate-by-2 FIR, and returns the subband at 61.44 Msps. Once per downlink slot it regenerates the filter coefficients from the downlink leakage that the radio unit's FFT block reports, and swaps them in at a slot boundary. It is built in ASAP7 at 1.125 GHz, with on-block 2:1 and 4:1 clock dividers, 13 SRAMs and about 39,000 instances, and is hardened flat as one level, `myna_gbf`.

![Floorplan of the signed-off layout](doc/layout_floorplan.png)

The picture is the signed-off layout of runs S5 and S6: the outline, the SRAMs (light green), the standard-cell placement (grey), the pins on the die edge, and the M9 (orange, upright) and M8 (cyan, across) supply straps. The history SRAMs are on the west edge, the eight coefficient SRAMs across the middle, the averager SRAMs north-east and the shape SRAM south-east. The routed layout with every signal wire is [doc/layout.png](doc/layout.png). Both pictures are made by `make layout-floorplan` and `make layout-routed`.

**Status: release 1.0, signed off.** Release 1.0 is commit ac48026, tagged `v1.0`. Run S6, `make signoff` from a clean checkout of that commit with an empty build folder, gave SIGNOFF PASS with all 30 applicable checks, the record check included, and all 14 steps passed, the project's own checks among them. Its record is [runs/s6_release.rst](runs/s6_release.rst). The commits after ac48026 add only the record of that run and this status.

## Targets and results

Figures are from run S6 (the same layout as S5). The worst path of every clock pair and interface, with what limits it, is in the [worst-path table](runs/s6_release.rst#worst-paths) of the release record, which `make worst-paths` writes.

| Target | Limit | Result |
|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV | 888.9 ps, 25 ps uncertainty | +29.7 ps worst over all clocks and modes |
| Hold at SS and FF, both modes | 8 ps uncertainty | +13.2 ps worst (FF) |
| Skew within each domain | at most 80 ps | 18.6 ps worst (clk_core, FF) |
| Skew between clk_core and divided sinks | at most 80 ps | 38.9 ps worst (clk_div4, SS, shift) |
| Insertion from the clk_core pin | 350 ps core, 420 ps divided | 271.2 ps, 278.6 ps (SS) |
| Throughput | at most 9.16 core cycles per sample | 9.155 |
| Sample latency | at most 32 core cycles | 25 |
| Regeneration | at most 1,024 clk_div2 cycles | 328 (upper bound by polling) |
| Static IR drop | at most 3% per rail | 2.33% VDD, 2.37% VSS |
| SLVT share | at most 25% of instances | 7.8% |
| MAC slices | 6 to 9, 8 planned | 8 |
| Instances | about 50,000 | 36,961 cells and 13 SRAMs, plus 2,117 taps |
| Outline (`die_area_um2` goal) | at most 15,450 um2 | 15,449 um2, 152.17 x 101.52 um |
| Starting utilization | 54% | 54.02% |
| Signals on M7 and below, M8 and M9 power only | | as limited |
| DRC, LVS | as a stock block | pass (see below) |

Power at the typical corner on the workload run is 76.5 mW, with the SRAM powers of the specification. The instance count falls short of the planned 50,000 because eight slices, the most that the shape memory allows, synthesize to 31,224 cells. Paths through the SRAMs rest on their typical-only timing views and are estimates.

## Release 1.0

### Delivered

Every item is built from the committed files. `make views` writes the hand-off set into `build/views` from the final layout, and rebuilds what it needs.

| Item | File | Make target |
|---|---|---|
| GDS | `build/views/myna_gbf.gds` (also `build/pnr/6_final.gds`) | `make views` (`make finish`) |
| Netlist | `build/views/myna_gbf.v` | `make views` |
| Constraints, functional mode | `build/views/myna_gbf_func.sdc` (source: `constraints/myna_gbf_func.sdc`) | `make views` |
| Constraints, scan shift mode | `build/views/myna_gbf_shift.sdc` (source: `constraints/myna_gbf_shift.sdc`) | `make views` |
| Chip-side constraints for the divided-clock ports | `build/views/myna_gbf_chip.sdc` (source: `constraints/myna_gbf_chip.sdc`) | `make views`, checked by `make chip-check` |
| Abstract | `build/views/myna_gbf.lef` | `make views` |
| Timing models at SS, TT and FF | `build/views/myna_gbf_ss.lib`, `_tt.lib`, `_ff.lib` | `make views`, checked by `make views-check` |
| Parasitics | `build/views/myna_gbf.spef` | `make views` |

The [integration notes](doc/integration.rst) say what the chip must provide, and how the chip-side constraints are read with the timing models.

### Signed off

The block is signed off at full size in both modes (`func`, `shift`) by the `signoff` command with the specification's limits: function (bench on the RTL and the routed netlist, coverage, mutants), equivalence, crossings, setup and hold at SS and FF with extracted parasitics, slew, load and fanout, clocks, placement, routing, the power grid and its static drop, DRC and LVS, and the outline goal. The project's own checks passed in the same run: floorplan and scan rules, clock skew and insertion at SS and FF in both modes, the Vt mix, the four-state reset run, the counter saturation runs, the scan shift through all eight chains of the routed netlist, the hand-off views and their check, and the chip-side constraints on a small top (run T1).

### Open, or resting on estimates

- The SRAMs have typical-only timing views. Paths through them carry a doubled derate and are estimates, and so is the power and static drop that they draw.
- The SRAMs have no layout. DRC and LVS take them as their LEF abstracts, and ASAP7 has no LVS deck, so LVS traces the metal to the cells' pins and extracts no device.
- The DRC deck ran on 36 of the die's 176 windows, as sign-off chose them. Sign-off does not judge 23,195 markers in rules that stock blocks also break.
- The FF hold margin is 13.2 ps. A block's hold reads 4 to 6 ps worse inside the chip's flat timing, which this margin covers with little to spare.
- The static drop is 2.37% of the 3% limit, with ideal supplies on the 14 M9 straps of each rail. The chip's grid adds its own drop.
- The timing models have `clk_core` as their only clock, and the divided-clock ports rely on the chip-side constraints. The model writer cannot carry a clock made inside the block (run T1).
- The testbench's own list of what it does not check (for example `shadow_complete` after a lone `rst_div2_n` that stops a regeneration before its first write, and the newer directed runs at 6 and 7 slices) is in [tb/README.rst](tb/README.rst), under Not checked.
- Three mutants survive. None changes behaviour that the specification defines; [tb/README.rst](tb/README.rst) gives the reasoning for each.
- A zero-delay simulation gives a divided-clock register the new value of a core register that changes at a common edge, where the silicon gives the old one. The RTL keeps its handshakes off those edges (the write channel, the status copies, and since release 1.0 the slot boundary), but the downlink period flag reaches the averager as a level, so a report within one clk_div4 cycle of a period end can be taken differently in simulation and in silicon. The integration notes require reports to arrive after their symbol has ended.
- The lock's `cells = 100000` is the plan's size, twice the requirements' "about 50,000 instances". Nothing fails under it, so it is not a pending row.
- The skew and insertion targets and the SLVT cap are not in the locked limits. The project's own clock report and Vt check measure them.
- The worst-path table times the port paths against the reference pin that the flow's timer picks, which can differ from the sign-off's by up to 39 ps. Paths between registers agree with the sign-off within a few picoseconds.

## RTL freeze

The RTL was frozen with the outline: the die is 152.17 um wide and 101.52 um high (core 147.85 x 97.20 um, 2,738 sites by 360 rows). It changed once after the freeze, with a failing test as its reason: the bench's `config_copy` run showed that a slot boundary captured in the last core cycle of a clk_div4 cycle did not reach the averager in simulation (run S4, commit 41fea71). Synthesis now gives 31,224 standard cells with 4,764 um2 of cell area and 2,378 um2 of SRAMs, and the outline stayed as frozen.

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

It runs the model's unit checks, checks the committed test cases against their generator, runs sign-off's lock, design, bench, mutant and coverage checks, the four-state reset run, synthesizes, places, proves the placed netlist equal to the RTL, flushes every scan chain in simulation, runs the early sign-off on the placed design, and checks the floorplan. It ends with a line `N passed, M failed`.

`make signoff` rebuilds the design to GDS, runs the project's own checks (floorplan and scan, clock skew and insertion, Vt mix, four-state reset, counter saturation, scan shift through every chain of the routed netlist, pictures, views and their check, chip-side constraints), then the whole sign-off run, checks its verdict line and writes the worst-path table. It takes about 25 minutes on 15 cores.

Other targets: `make bench` (every bench run), `make bench-saturate`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` (GDS), `make views`, `make chip-check`, `make clock-report`, `make worst-paths`, `make layout-floorplan` and `make layout-routed`.

`build/` holds all results and is not committed.
