Runs
====

One row per run that decided something. Each run is named by its stage and a number, and has a record beside this table. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derate and the specification's uncertainty. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / div2 / div4 (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
   * - S1
     - cf621e1
     - synthesis at SLICES 6, 7, 8
     - -41.4 / +29.8 / +127.6 (SLICES 8)
     - -320
     - not run
     - n/a
     - n/a
     - 4,752 (SLICES 8)
     - 31,203 (SLICES 8)
   * - P1
     - 1444bd0
     - detailed placement with scan
     - +34.4 / +139.4 / +127.9
     - 0
     - not run
     - not routed
     - not routed
     - 5,518
     - 37,497 (2,117 taps)
   * - C1
     - 09fe8c3
     - clock tree trials (divider flops on the root)
     - placement estimates; divided sinks 380 to 420 ps against core 239 to 317 ps
     - 0
     - -373.6 before, not rerun
     - not routed
     - not routed
     - 
     - 
   * - C2
     - 09fe8c3
     - clock tree trial (SRAM clock pins)
     - clk_core skew 78.2 ps moved, 22.5 ps kept
     - 0
     - 
     - not routed
     - not routed
     - 
     - 
   * - C3
     - 09fe8c3
     - clock tree trial (divided trees in SLVT)
     - core/div2 skew 141.1 to 43.9 ps at SS
     - 0
     - 
     - not routed
     - not routed
     - 
     - 
   * - R1
     - 09fe8c3
     - routed, before and after port buffers
     - +20.3 / +30.5 / +25.2 (after)
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 5,715
     - 36,930 (no taps or fill)
   * - R2
     - 69915ad
     - GDS
     - +29.9 / +32.5 / +35.1
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 5,715
     - 36,930 (no taps or fill)
   * - E1
     - 69915ad
     - ECO stage on a copy of R2 with a 12 ps hold target
     - +29.8 (clk_core)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 
     - +546 hold buffers
   * - I1
     - 09fe8c3
     - whole sign-off run (first)
     - sign-off +37.0 ps setup
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 5,715
     - IR drop 3.69%: FAIL
   * - S2
     - dfc5313
     - whole sign-off run, SIGNOFF PASS
     - sign-off +36.0 ps setup
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 5,684
     - 36,837 (no taps or fill); IR drop 2.39%
   * - S3
     - 50965fd
     - whole sign-off run with views and faults, SIGNOFF PASS
     - sign-off +36.0 ps setup
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 5,684
     - same as S2
   * - S4a
     - 41fea71
     - whole sign-off run after the RTL change, outline sized from the netlist
     - sign-off +23.8 ps setup
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 
     - die_area_um2 15,459: goal FAIL
   * - S4b
     - 68e4502
     - whole sign-off run, frozen outline set
     - sign-off +32.7 ps setup
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 
     - record FAIL (figures moved); VSS drop 2.93%
   * - S4c
     - 3de256d
     - make signoff with --record, hold repaired to 16 ps at global route
     - sign-off +36.4 ps setup
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 5,725
     - SIGNOFF PASS; chip check FAIL; VSS drop 2.94%
   * - S5
     - 053b74b
     - make signoff with --record, macro grid halo 0.945 um
     - sign-off +29.7 ps setup
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 5,700
     - SIGNOFF PASS, 14 of 14 steps; 36,961 cells and 13 SRAMs; drop 2.37%
   * - S6
     - ac48026
     - release run of release 1.0, clean checkout, empty build folder
     - sign-off +29.7 ps setup
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 5,700
     - SIGNOFF PASS with record, 14 of 14 steps; same layout as S5
   * - E2
     - c994046
     - functional ECO of release 1.1 on the routed 1.0 database, four attempts
     - flow's own +19.8 ps setup, as 1.0
     - 0
     - +12.5 (FF, flow's own)
     - 0
     - 0
     - 
     - 206 cells added, 16 removed; attempt 3 failed equiv and gate-level runs
   * - S7
     - 2fce5bb
     - make signoff of release 1.1 with --record (ECO layout)
     - sign-off +29.7 ps setup
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,725
     - SIGNOFF PASS, 18 of 18 steps; figures recorded in signoff.csv
   * - S8
     - de81cd9
     - release run of release 1.1, clean checkout, empty build folder
     - sign-off +29.7 ps setup
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,725
     - SIGNOFF PASS with record, 18 of 18 steps; same ECO layout as S7
   * - G0
     - 7232933 (working tree)
     - synthesis and placement at 813.8 ps; release RTL by a make fault
     - +30.2 / +64.2 / +54.3 (placed, release 1.0 RTL)
     - 0
     - not run
     - not routed
     - not routed
     - not kept
     - not kept
   * - G1
     - d57edab
     - detailed placement of the grade's RTL, no spares
     - +25.3 / +56.4 / +52.2
     - 0
     - not run
     - not routed
     - not routed
     - 5,285 (synthesis)
     - 35,136 (synthesis)
   * - G2
     - d57edab (working tree)
     - GDS with spares, columns of its own; partial sign-off
     - sign-off +1.1 ps setup
     - 0
     - +13.3 (FF)
     - 0
     - not run
     - not kept
     - 576 spare cells
   * - G3
     - 7b1967c
     - GDS in release 1.0's floorplan
     - flow +6.3 / +22.8 / +19.5
     - 0
     - +3.9 (flow, FF)
     - 0
     - see S9
     - 6,447
     - 42,832
   * - S9
     - 7b1967c
     - sign-off of speed grade 2.0, with record
     - sign-off +7.4 ps setup
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 6,447
     - SIGNOFF PASS, 19 of 19 steps
   * - S10
     - 4a9f088
     - release run of speed grade 2.0, clean checkout, empty build folder
     - sign-off +7.4 ps setup
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 6,447
     - SIGNOFF PASS with record, 19 of 19 steps; same grade layout as S9, release 1.1's ECO DEF equal to S8's
   * - S11
     - 4a9f088
     - make signoff of release 1.1 in S10's clone
     - sign-off +29.7 ps setup
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,725
     - SIGNOFF PASS with record, 18 of 18 steps; ECO DEF equal to S8's
   * - F1
     - 0f38287
     - the rounding case on releases 1.1, 2.0 and 2.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.1 and 2.1 pass, 2.0 fails on 9 outputs at shift 31
   * - E3
     - 73cc858
     - metal-only ECO on the grade's final database
     - flow +6.3 / +22.8 / +19.5 (sign-off +7.4)
     - 0
     - flow +3.9 (FF, clk_div4; sign-off +9.85)
     - 0
     - 0
     - 6,447
     - 42,832; 5 spares used, 13 nets routed
   * - S12
     - cfb6bc6
     - sign-off of release 2.1 (``make grade21-signoff`` with ``--record``)
     - sign-off +7.4 ps setup
     - 0
     - +9.85 (FF)
     - 0
     - 0
     - 6,447
     - SIGNOFF PASS, 30 checks, 24 of 24 steps; frozen base layers, cells_* 0, nets_rerouted 13
   * - S13
     - c267c68
     - release run of release 2.1 from a clean checkout (``make grade21-signoff``)
     - sign-off +7.4 ps setup
     - 0
     - +9.85 (FF)
     - 0
     - 0
     - 6,447
     - SIGNOFF PASS with record, 31 checks, 24 of 24 steps; ECO DEF equal to S12's
   * - S14
     - c267c68
     - ``make signoff`` and ``make grade-signoff`` in S13's clone
     - sign-off +29.7 / +7.4 ps setup
     - 0
     - +12.3 / +9.85 (FF)
     - 0
     - 0
     - 5,725 / 6,447
     - both SIGNOFF PASS with record, 18 of 18 and 19 of 19 steps; DEFs equal to S8's and S10's

   * - W1
     - 6a706b8
     - trial synthesis of release 1.2, floorplan and placement
     - +36.8 / +114.4 / +99.2 (placement, ideal clocks)
     - 0
     - not run
     - not routed
     - not routed
     - 5,837 at the scan flops' area
     - 32,499 cells, 57.7% starting utilization
   * - L1 to L4
     - 6a706b8 to 123c6a0
     - release 1.2's layout attempts, to the tree (L1) and to GDS (L2 to L4)
     - L4: sign-off +21.7 setup
     - 0
     - L4: +10.9 (FF)
     - 0
     - 0
     - 6,524 (L4)
     - L4: 43.39 mW, 32,588 synthesized cells
   * - K6
     - dc376f6
     - release 1.2's checks on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - every check failed on its bad input
   * - S15
     - dc376f6
     - ``make lowpower-signoff`` with ``--record``
     - sign-off +21.7
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 6,524
     - SIGNOFF PASS, 30 checks, 26 of 26 steps, 43.39 mW; DEF equal to L4's

   * - S16
     - 05607df
     - ``make lowpower-signoff`` from a clean clone, empty build folder
     - sign-off +21.7
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 6,524
     - SIGNOFF PASS with record, 31 checks, 27 of 27 steps, 43.39 mW; DEF equal to S15's
   * - S17
     - 05607df
     - ``make grade21-signoff``, ``grade-signoff`` and ``signoff`` in a second clean clone
     - sign-off +7.4 / +7.4 / +29.7
     - 0
     - +9.85 / +9.85 / +12.3 (FF)
     - 0
     - 0
     - 6,447 / 6,447 / 5,725
     - all SIGNOFF PASS with record; DEFs equal to S12's, S10's and S8's

   * - W2
     - d7f9d01
     - trial synthesis of release 2.2 at 813.8 ps, floorplan
     - not placed
     - 
     - not run
     - not routed
     - not routed
     - 6,564 at the scan flops' area
     - 37,560 cells, 62.8% starting utilization
   * - A0
     - 556a369
     - release 2.1's layout read with its sign-off's power and parasitics
     - sign-off +7.4 (family table: third stage +22.1)
     - 0
     - +9.85 (FF)
     - 0
     - 0
     - 6,447
     - 84.045 mW, the before column
   * - A1 to A3
     - d7f9d01 to 4508c7b
     - release 2.2's layout attempts, to the tree (A1) and to GDS (A2, A3)
     - A3: flow +8.4, sign-off +6.16
     - 0
     - A3: +10.15 (FF)
     - 0
     - 0
     - 7,226 (A3)
     - A1 stopped at scan_en; A2 moved ten pins; A3 signed off by S18
   * - K7
     - 4508c7b
     - release 2.2's checks on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - every check failed on its bad input
   * - S18
     - 1db5797
     - ``make grade22-signoff`` with ``--record``
     - sign-off +6.16
     - 0
     - +10.15 (FF)
     - 0
     - 0
     - 7,226
     - SIGNOFF PASS, 30 checks, 28 of 29 steps (floorplan check, mended in 4508c7b with the same DEF), 46.99 mW
   * - S19
     - 01f8654
     - ``make grade22-signoff`` from a clean clone, empty build folder
     - sign-off +6.16
     - 0
     - +10.15 (FF)
     - 0
     - 0
     - 7,226
     - SIGNOFF PASS with record, 31 checks, 29 of 29 steps, 46.99 mW; DEF equal to S18's
   * - S20
     - 01f8654
     - ``make signoff``, ``grade-signoff``, ``grade21-signoff`` and ``lowpower-signoff`` in two more clean clones, and CI
     - sign-off +29.7 / +7.4 / +7.4 / +21.7
     - 0
     - +12.3 / +9.85 / +9.85 / +10.9 (FF)
     - 0
     - 0
     - 5,725 / 6,447 / 6,447 / 6,524
     - all SIGNOFF PASS with record; DEFs equal to S8's, S10's, S13's and S16's; CI 33 of 33
   * - D1
     - 255f9d3
     - area by kind and global-route congestion of releases 1.2 and 2.2, read from their layouts
     - 
     - 
     - 
     - first routes 6,907 and 5,475 tracks, cleared
     - 
     - 6,586 / 7,287 with taps
     - growth from placement to the routed layout 362.0 and 353.7 um2
   * - W3
     - 9dc1f96
     - trial synthesis of release 3.0 at four settings, floorplan in the compact core, placement of two
     - +30.0 / +115.3 / +119.6 (1.2's netlist), +37.0 / +104.0 / +105.7 (3.0's), placed
     - 0
     - not run
     - 3 tracks left at placement (3.0's), none after the tree
     - not routed
     - 5,867 and 5,813 at the scan flops' area
     - 32,588 and 32,172 cells, 66.70% and 66.27% starting utilization; every netlist proved equal to release 1.2's RTL
   * - V1
     - 222b46c
     - release 3.0's layout attempt, judged at placement, after the tree and at global route, then routed
     - +31.5 / +48.0 / +33.0 (flow, routed)
     - 0
     - +9.0 (FF, flow)
     - 1 track over the adjusted capacity, on an edge with free tracks
     - 0
     - 6,441
     - placed 69.07%, routed 71.74% of the 12,484 um2 core
   * - K8
     - e598840
     - release 3.0's checks on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - every check failed on its bad input
   * - S21
     - 9dc1f96
     - ``make compact-signoff`` with ``--record``
     - sign-off +38.94
     - 0
     - +9.22 (FF)
     - as V1
     - 0
     - 6,441
     - SIGNOFF PASS, 30 checks, 27 of 28 steps (bad inputs, mended in e598840), 43.66 mW, die 13,490 um2
   * - S22
     - 511b967
     - ``make compact-signoff`` from a clean clone, empty build folder
     - sign-off +38.94
     - 0
     - +9.22 (FF)
     - as V1
     - 0
     - 6,441
     - SIGNOFF PASS with record, 31 checks, 29 of 29 steps, 43.66 mW, die 13,490 um2; DEF equal to S21's
   * - S23
     - 511b967
     - ``make signoff``, ``grade-signoff``, ``grade21-signoff``, ``lowpower-signoff`` and ``grade22-signoff`` in three more clean clones, and CI
     - sign-off +29.7 / +7.4 / +7.4 / +21.7 / +6.16
     - 0
     - +12.3 / +9.85 / +9.85 / +10.9 / +10.15 (FF)
     - 0
     - 0
     - 5,725 / 6,447 / 6,447 / 6,524 / 7,226
     - all SIGNOFF PASS with record; DEFs equal to S8's, S10's, S13's, S16's and S18's; CI 34 of 34 in 941 s
   * - X1
     - ef7d1fc
     - release 4.0's trial floorplan and placement on the first netlist of its RTL patch, not routed
     - +30.8 / +107.6 / +82.9 (placement, ideal clocks)
     - 0
     - not run
     - 8,627 tracks at first, 1 after the extra iterations (global route of the placement)
     - not routed
     - 6,677
     - 41,891 cells (122 spare groups), 2,939 taps, 14 SRAMs; start 54.00%, placed 56.51% of the 17,906 um2 core; the second netlist starts at 53.93%, and with the AXI pins beside the upper half of the shape SRAM (828ce96) places at 56.31% with +35.4 / +109.7 / +122.7 ps, 2 tracks left, tightest 96% in place of 104% over the shape SRAM
   * - C4
     - ef7d1fc
     - release 4.0's core tree, trial on run X1's floorplan
     - core insertion 297.2 ps at SS (stock tree 335.9 ps); +25.8 / +44.4 functional setup after the tree
     - 0
     - +5.5 (FF, clk_div4)
     - 6,980 tracks at first, 1 after the extra iterations (global route after the tree)
     - not routed
     - 
     - 221 core tree buffers, 128 trunk nets on M6 and M7; skew 22.8 ps within clk_core, 37.8 ps to clk_div2; on the second netlist without the tree builder's root cell (3e62016), 257.9 ps core insertion and 52.1 ps to clk_div2; on the final trial floorplan (828ce96) 254.5 ps, 37.6 ps to clk_div2, hold +5.2 ps at FF
   * - K9
     - 4cfac56
     - release 4.0's floorplan check on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - every new rule failed on its bad input
   * - W4
     - fae030e
     - trial synthesis of release 4.0, proved equal to its RTL
     - synthesis's estimate met with 2 ps to spare
     - n/a
     - not run
     - n/a
     - n/a
     - 5,690.9 (6,431.9 at scan-flop area)
     - 35,467 cells, 8,639 flops, 14 SRAMs; starts at 53.93% in the outline of 3,055 sites by 402 rows
   * - Y1
     - 885c9e7
     - release 4.0's first full pass: GDS and the sign-off in both modes (SIGNOFF OPEN, power, drop and power goal open with 'tool:' rows)
     - +36.4 at SS (slice 2's multiplier)
     - 0
     - +12.2 (FF, scan path in slice 7)
     - 1 track over the adjusted capacity on one gcell edge with free tracks
     - 0
     - 7,168.4
     - 44,436 cells (732 spare, 127 clock gates), 14 SRAMs; core insertion 250.6 ps, divided 275.0 ps; power estimate 48.48 mW, drop estimate 1.23%; latency 28, regeneration 364
   * - K10
     - 0a4999f
     - release 4.0's power and drop estimates on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - every bad input failed with its line
   * - B2
     - c29eef6
     - bench with wave files: sample latency traced register by register on releases 1.2 and 4.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - latency 25 (release 1.2), 26 (release 1.2 with pairs at 8 cycles), 28 (release 4.0); no fault found; the trace failed on its three bad inputs
   * - K11
     - 388069f
     - drop estimate against the sign-off's solution, releases 3.0 and 4.0
     - 
     - 
     - 
     - 
     - 
     - 
     - VDD 0.885% and 0.867% against the sign-off's 0.897% and 0.878%; both bad inputs failed with their lines
   * - Y2
     - cc461fd
     - the sign-off's power and drop checks alone on run Y1's layout, with the corrected limits
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power 48.48 mW, the estimate's figure; drop 0.878% on VDD against the estimate's 1.226%
   * - Y3
     - f0e4eb7
     - release 4.0 signed off with the corrected limits, functional scenes with scan_en held low (SIGNOFF PASS, 30 checks, with record rows)
     - +34.4 at SS (slice 5's multiplier)
     - 0
     - +9.0 (FF, shift, scan_in[0] to the head of chain 0)
     - none after the second extra iteration
     - 0
     - 7,086.1
     - 43,912 cells (624 spare, 127 clock gates), 14 SRAMs; core insertion 254.9 ps, divided 276.7 ps; power 48.41 mW, drop 0.878%; latency 28, regeneration 364
   * - Y4
     - 32d7c0a
     - release run of release 4.0 from a clean clone (SIGNOFF PASS, 31 checks, record check passed), with releases 3.0 and 2.2 signed off again beside it
     - +34.4 at SS (slice 5's multiplier)
     - 0
     - +9.0 (FF, shift)
     - none after the second extra iteration
     - 0
     - 7,086.1
     - final DEF equal to Y3's; releases 3.0 and 2.2 with the final DEFs of S22 and S19
   * - B3
     - 00d5fa9, 2649eb1
     - benches with wave files: sample latency by input spacing on releases 1.0 to 2.2 and 4.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 34, 35 and 36 cycles less the spacing (eight slices, the grades, nine slices): worst 26, 27 and 28 at 8 cycles
   * - Y5
     - 031266d
     - release 4.0 repeated from a clean clone with the power and drop estimates retired (SIGNOFF PASS, 31 checks, record check passed, 28 of 28 steps)
     - +34.4 at SS (slice 5's multiplier)
     - 0
     - +9.0 (FF, shift)
     - none after the second extra iteration
     - 0
     - 7,086.1
     - final DEF equal to Y3's
   * - M1
     - 3f7f78d to 5630be9
     - the mend's tests on releases 1.2, 1.3, 4.0 and 4.1; trial layouts of releases 1.3, 2.3, 3.1 and 4.1 with record rows (1.3 and 2.3 SIGNOFF PASS); placement trials of release 4.1
     - +31.0 (1.3), +14.0 (2.3, sample input), +41.9 (first 4.1)
     - 0
     - +11.0 (1.3), +8.9 (2.3), +11.3 (first 4.1)
     - 1 track after the extra iterations (first 4.1)
     - 0
     - 6,600.0 (1.3), 7,080.3 (2.3)
     - each new test fails on 1.2 and 4.0 and passes on 1.3 and 4.1; the derivatives' pins moved by a track, 3.1's clk_div2 skew reached 80.5 ps and 4.1's averager logic went behind its SRAM, each mended before run M2
   * - M2
     - 439ce15, 5630be9, da9fcfb
     - release runs of releases 1.3 and 2.3 (SIGNOFF PASS, 31 checks, record check passed) and of 3.1 and 4.1 with record rows (SIGNOFF PASS, 30 checks); CI 38 of 38
     - +31.0 (1.3), +14.0 (2.3), +30.2 (3.1), +31.8 (4.1)
     - 0
     - +11.0, +8.9, +13.0, +10.1 (FF)
     - none left by detailed routing
     - 0
     - 6,600.0, 7,080.3, 6,493.5, 7,051.5
     - 1.3 and 2.3 with run M1's final DEFs; 3.1 at 78.5 ps from clk_core to clk_div2; 2.3's floorplan check fails its orientation rule on slice 7's SRAM
   * - M3
     - 5bde5f9, 0ce7654
     - releases 3.1 and 4.1 repeated from clean clones with the record check (SIGNOFF PASS, 31 checks, record 18 of 18, 29 of 29 steps each)
     - +30.2 (3.1), +31.8 (4.1)
     - 0
     - +13.0, +10.1 (FF)
     - none left by detailed routing
     - 0
     - 6,493.5, 7,051.5
     - final DEFs and pictures equal to run M2's

Records:

- S1, first synthesis and the choice of ``SLICES``: ``s1_first_synthesis.rst``
- P1, first placement: ``p1_first_placement.rst``
- C1 to C3, clock tree trials: ``c1_divider_flops_on_root.rst``, ``c2_sram_clock_pins.rst``, ``c3_divided_trees_slvt.rst``
- R1, port buffers: ``r1_port_buffers.rst``
- R2, routed run to GDS: ``r2_routed_run.rst``
- E1, ECO stage exercised: ``e1_eco_trial.rst``
- I1, static drop at the coefficient SRAMs: ``i1_sram_straps.rst``
- S2, the whole sign-off run that passed: ``s2_signoff.rst``
- S3, the final sign-off run: ``s3_signoff_final.rst``
- K1, the clock report and Vt check seen to fail: ``k1_checks_seen_to_fail.rst``
- K2, the floorplan, scan and views checks seen to fail: ``k2_checks_seen_to_fail.rst``
- T1, the chip-side constraints timed on a small top: ``t1_chip_side_constraints.rst``
- S4a to S4c and S5, the sign-off runs after the RTL change: ``s4_after_rtl_change.rst``
- S6, the release run of release 1.0, with the clock reports and the worst-path table: ``s6_release.rst``
- E2, the functional ECO of release 1.1 and its attempts: ``e2_functional_eco.rst``
- S7, the sign-off of release 1.1, with the clock reports and figures against S6: ``s7_eco_signoff.rst``
- K3, the checks of release 1.1 seen to fail: ``k3_checks_seen_to_fail.rst``
- S8, the release run of release 1.1, with the clock reports and the worst-path table: ``s8_release_1_1.rst``
- G0, the release RTL at the grade's period, and the make fault that it found: ``g0_release_rtl_at_grade.rst``
- G1, the first placed run of the grade's RTL, and the endpoint families: ``g1_grade_placement.rst``
- G2, the grade's first routed layout, with spares, and its moved pins: ``g2_first_grade_layout.rst``
- G3, the grade in release 1.0's floorplan: ``g3_grade_layout_release_floorplan.rst``
- K4, the checks added for the grade seen to fail: ``k4_checks_seen_to_fail.rst``
- S9, the sign-off of speed grade 2.0, with the clock reports, the spare report and the worst-path table: ``s9_grade_signoff.rst``
- S10, the release run of speed grade 2.0, with the clock reports, the spare report and the worst-path table: ``s10_release_grade_2_0.rst``
- S11, release 1.1 signed off again by ``make signoff`` beside the grade: ``s11_release_1_1_beside_grade.rst``
- F1, the rounding case on releases 1.1, 2.0 and 2.1, and the lines that fail on 2.0: ``f1_round_case_on_grade_2_0.rst``
- E3, the metal-only ECO of release 2.1: ``e3_metal_eco.rst``
- K5, the checks added for release 2.1 seen to fail: ``k5_checks_seen_to_fail.rst``
- S12, the sign-off of release 2.1: ``s12_grade21_signoff.rst``
- S13, the release run of release 2.1, with the clock reports, the spare report and the worst-path table: ``s13_release_2_1.rst``
- S14, releases 1.1 and 2.0 signed off again beside release 2.1: ``s14_releases_beside_2_1.rst``
- W1, the trial synthesis of release 1.2 and its starting utilization: ``w1_trial_synthesis.rst``
- L1 to L4, the layout attempts of release 1.2, with the power split: ``l1_lowpower_layouts.rst``
- K6, release 1.2's checks seen to fail: ``k6_checks_seen_to_fail.rst``
- S15, the sign-off of release 1.2, with the power split, the clock reports, the spare report and the worst-path table: ``s15_lowpower_signoff.rst``
- S16, the release run of release 1.2: ``s16_release_1_2.rst``
- S17, releases 2.1, 2.0 and 1.1 signed off again beside release 1.2, and CI: ``s17_releases_beside_1_2.rst``
- W2, the trial synthesis of release 2.2 and its starting utilization: ``w2_trial_synthesis.rst``
- A0 to A3, release 2.1 read before, and the layout attempts of release 2.2: ``a1_grade22_layouts.rst``
- K7, release 2.2's checks seen to fail: ``k7_checks_seen_to_fail.rst``
- S18, the sign-off of release 2.2, with the power split, the clock reports and the spare report: ``s18_grade22_signoff.rst``
- S19, the release run of release 2.2: ``s19_release_2_2.rst``
- S20, releases 1.1, 2.0, 2.1 and 1.2 signed off again beside release 2.2, and CI: ``s20_releases_beside_2_2.rst``
- D1, where releases 1.2 and 2.2 spend their area and where their global routes are tight: ``d1_area_and_congestion.rst``
- W3, the trial synthesis of release 3.0 and its starting utilization: ``w3_trial_synthesis.rst``
- V1, the layout attempt of release 3.0: ``v1_compact_layouts.rst``
- K8, release 3.0's checks seen to fail: ``k8_checks_seen_to_fail.rst``
- S21, the sign-off of release 3.0, with the area by kind, the power split, the clock reports, the spare report and the worst-path table: ``s21_compact_signoff.rst``
- S22, the release run of release 3.0: ``s22_release_3_0.rst``
- S23, releases 1.1, 2.0, 2.1, 1.2 and 2.2 signed off again beside release 3.0, and CI: ``s23_releases_beside_3_0.rst``
- X1, release 4.0's trial floorplan and placement, with its outline, zones and register families: ``x1_taps72_trial_layout.rst``
- C4, release 4.0's core tree, trial on the trial floorplan: ``c4_taps72_core_tree.rst``
- K9, release 4.0's floorplan check seen to fail: ``k9_checks_seen_to_fail.rst``
- W4, the trial synthesis of release 4.0 and its outline: ``w4_taps72_trial_synthesis.rst``
- Y1, release 4.0's first full pass, with the clock report, the sign-off's lines and the estimates that stand in for its power and drop checks: ``y1_taps72_first_pass.rst``
- K10, release 4.0's power and drop estimates seen to fail: ``k10_checks_seen_to_fail.rst``
- B2, the sample latency of releases 1.2 and 4.0 traced cycle by cycle, and release 1.2 at the closest pair spacing: ``b2_latency_trace.rst``
- K11, the drop estimate's excess at the SRAM pins found and removed: ``k11_drop_estimate_sram_pins.rst``
- Y2, the sign-off's power and drop on run Y1's layout with the corrected limits: ``y2_taps72_power_drop.rst``
- Y3, release 4.0 signed off, with the scan-enable comparison, the clock report, power by group, the hand-off checks and the worst-path table: ``y3_taps72_signoff.rst``
- Y4, the release run of release 4.0, with releases 3.0 and 2.2 beside it: ``y4_release_4_0.rst``
- B3, the sample latency of every release by input spacing, which corrects the specification's statement for the closest spacing: ``b3_latency_by_spacing.rst``
- Y5, release 4.0 repeated with the power and drop estimates retired: ``y5_release_4_0_repeat.rst``
- M1, the mend's tests before and after, and the trial layouts of releases 1.3, 2.3, 3.1 and 4.1: ``m1_mend_trial_layouts.rst``
- M2, the release runs of releases 1.3, 2.3, 3.1 and 4.1, and CI, with M3, the repeat of releases 3.1 and 4.1 with the record check: ``m2_release_runs.rst``
