# Myna-GBF

Myna-GBF is the guard-band receive filter of one receive antenna in a subband-full-duplex radio unit. It takes the 100 MHz carrier as 16-bit complex samples at 122.88 Msps, removes everything but the uplink subband with a 64-tap polyphase decimate-by-2 FIR, and returns the subband at 61.44 Msps. Once per downlink slot it regenerates the filter coefficients from the downlink leakage that the radio unit's FFT block reports, and swaps them in at a slot boundary. It is built in ASAP7 at 1.125 GHz, with on-block 2:1 and 4:1 clock dividers, 13 SRAMs and about 40,000 instances, and is hardened flat as one level, `myna_gbf`.

![Placed layout](doc/layout_placed.png)

The picture is the placed design of run P1: history SRAMs on the west edge, the eight coefficient SRAMs across the middle, the averager SRAMs north-east and the shape SRAM south-east.

**Status: not signed off.** The design has been taken through placement. The clock tree, routing, GDS and the whole sign-off run are the next work (see Open items).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 888.9 ps (1.125 GHz) | met at placement with ideal clocks, +34.4 ps | P1 |
| clk_div2, clk_div4 setup | 1777.8 ps, 3555.6 ps | +139.4 ps, +127.9 ps at placement | P1 |
| Throughput | at most 9.16 core cycles per sample | 9.155 | B1 |
| Sample latency | at most 32 core cycles | 25 | B1 |
| Regeneration | at most 1,024 clk_div2 cycles | 328 (upper bound by polling) | B1 |
| MAC slices | 6 to 9, 8 planned | 8 | S1 |
| Instances | about 50,000 | 37,497 after placement, before the clock tree | P1 |
| Starting utilization | 54% | 53.9% | P1 |
| Outline | 1.5:1, long west to east | 152.17 x 101.52 um | P1 |
| SLVT share | at most 25% of instances | 6.4% after placement | P1 |
| Setup and hold at SS and FF, both modes | no negative slack | not run (no clock tree yet) | |
| Skew and insertion | 80 ps; 350 ps core, 420 ps divided | not run (no clock tree yet) | |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | as a stock block | not run | |

Run B1 is the bench on commit 1672975 (`make bench`), S1 the first synthesis and P1 the first placement; their records are in [runs/](runs/README.rst).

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

It runs the model's unit checks, checks the committed test cases against their generator, runs sign-off's lock, design, bench and mutant checks, synthesizes, places, proves the placed netlist equal to the RTL, flushes every scan chain in simulation, runs the early sign-off on the placed design, and checks the floorplan. It ends with a line `N passed, M failed`.

Other targets: `make bench` (every bench run), `make synth`, `make floorplan`, `make place`, `make signoff` (the whole sign-off run).

`build/` holds all results and is not committed.

## Open items

- Clock tree, routing, GDS and the full sign-off run in both modes.
- The project's own skew and insertion report at SS and FF, the Vt-mix check on the final netlist, and the four-state reset check in CI.
- RTL freeze has not been declared.
