# Myna-GBF

Myna-GBF is the guard-band receive filter of one receive antenna in a subband-full-duplex radio unit. It takes the 100 MHz carrier as 16-bit complex samples at 122.88 Msps, removes everything but the uplink subband with a 64-tap polyphase decimate-by-2 FIR, and returns the subband at 61.44 Msps. Once per downlink slot it regenerates the filter coefficients from the downlink leakage that the radio unit's FFT block reports, and swaps them in at a slot boundary. It is built in ASAP7 at 1.125 GHz, with on-block 2:1 and 4:1 clock dividers, 13 SRAMs and about 39,000 instances, and is hardened flat as one level, `myna_gbf`.

![Routed layout](doc/layout.png)

The picture is the routed design of runs S2 and S3: history SRAMs on the west edge, the eight coefficient SRAMs across the middle, the averager SRAMs north-east and the shape SRAM south-east.

**Status: signed off.** Run S3 (commit 50965fd, `make signoff` from an empty build folder) gave SIGNOFF PASS with all 30 applicable checks, and every check of the project's own passed. Run S2 before it gave the same figures. The RTL is frozen (see below).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C), 5% OCV | 888.9 ps, 25 ps uncertainty | +36.0 ps worst over all clocks and modes | S2 |
| Hold at SS and FF, both modes | 8 ps uncertainty | +7.5 ps worst (FF) | S2 |
| Skew within each domain | at most 80 ps | 20.0 ps worst (clk_div2, SS) | S2 |
| Skew between clk_core and divided sinks | at most 80 ps | 54.1 ps worst (clk_div2, SS, func) | S2 |
| Insertion from the clk_core pin | 350 ps core, 420 ps divided | 242.9 ps, 280.9 ps (SS) | S2 |
| Throughput | at most 9.16 core cycles per sample | 9.155 | S2 (bench) |
| Sample latency | at most 32 core cycles | 25 | S2 (bench) |
| Regeneration | at most 1,024 clk_div2 cycles | 328 (upper bound by polling) | S2 (bench) |
| Static IR drop | at most 3% per rail | 2.39% VDD | S2 |
| SLVT share | at most 25% of instances | 6.3% | S2 |
| MAC slices | 6 to 9, 8 planned | 8 | S1 |
| Instances | about 50,000 | 36,837 cells and SRAMs, plus 2,117 taps | S2 |
| Starting utilization | 54% | 53.9% | P1 |
| Outline | 1.5:1, long west to east | 152.17 x 101.52 um | P1 |
| Signals on M7 and below, M8 and M9 power only | | as limited | S2 |
| DRC, LVS | as a stock block | pass | S2 |

Power at the typical corner on the workload run is 76.5 mW, with the SRAM powers of the specification. The instance count falls short of the planned 50,000 because eight slices, the most that the shape memory allows, synthesize to 31,085 cells (run S1). Paths through the SRAMs rest on their typical-only timing views and are estimates.

## RTL freeze

The RTL is frozen at this release. At freeze the die is 152.17 um wide and 101.52 um high (core 147.85 x 97.20 um), and synthesis gives 31,085 standard cells with 4,752 um2 of cell area and 2,378 um2 of SRAMs (run S2). Later changes to the RTL go through the ECO route.

Run B1 is the bench (`make bench`), S1 the first synthesis, P1 the first placement and S2 the run that was signed off; their records are in [runs/](runs/README.rst).

## Documents

- [Specification](doc/specification.rst): function, clocks, resets, floorplan and test
- [Interface](doc/interface.rst): ports, registers and what happens when requests meet
- [Design review](doc/design_review.rst): the cases that failed on the plan, and what covers each
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)

## Building and testing

Required tools: the `signoff` command (the project's sign-off, installed on the machine), and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions, plus Python 3 and make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make test

It runs the model's unit checks, checks the committed test cases against their generator, runs sign-off's lock, design, bench, mutant and coverage checks, the four-state reset run, synthesizes, places, proves the placed netlist equal to the RTL, flushes every scan chain in simulation, runs the early sign-off on the placed design, and checks the floorplan. It ends with a line `N passed, M failed`.

Other targets: `make bench` (every bench run), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` (GDS), `make views` (hand-off views), and `make signoff`, which rebuilds to GDS, runs the project's own checks (floorplan, clock skew and insertion, Vt mix, four-state reset, scan shift through every chain) and then the whole sign-off run.

`build/` holds all results and is not committed.

## Open items

- The three surviving mutants change nothing that the specification defines; [tb/README.rst](tb/README.rst) says why for each.
- The FF hold margin is 7.5 ps. The chip's flat timing may want more, which the ECO stage can add (run E1 added 8 ps with 546 buffers on a copy).
- The SRAMs have no layout and typical-only timing, so their paths, DRC and LVS rest on their abstracts.
