W3: trial synthesis of release 3.0
==================================

Release 3.0's RTL is release 1.2's (``lowpower/rtl.patch`` on release 1.1's), unchanged, so the trial synthesis asks only how much cell area the synthesis settings can give back (design review N4). Four settings were built from the same sources with ``tools/synth_compact.tcl``, which runs ``tools/synth.tcl`` with the aimed late derate and the goal from the environment (commit 9dc1f96):

.. code-block:: sh

   SYNTH_AIM_DERATE=1.10 SYNTH_GOAL=balanced make SYNTH_SCRIPT=tools/synth_compact.tcl \
       SYNTH_DIR=build/trials/w3/base/synth RTL_FILES="..." build/trials/w3/base/synth/myna_gbf.synth.v

and then the floorplan of release 3.0 (``compact/flow.patch``) on each, which swaps the flops to the kit's scan flops and gives the starting utilization in the compact core of 2,556 sites by 335 rows (12,484.2 um2). ``make eq-placed PLACED_NETLIST=...`` with each build's own stages proved every one of the four netlists equal to release 1.2's RTL (the equivalence checker: EQUIVALENT, exit 0, about 10 s each).

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2's (aim 1.10, balanced)
     - Aim 1.10, goal area
     - Aim 1.05, goal area
     - Aim 1.05, balanced (release 3.0)
   * - Netlist (sha256, first 16)
     - 62f22add1c600dfc, release 1.2's byte for byte
     - 01d92977417be3d4
     - 933faa9389523de1
     - b6f3a0493c70f331
   * - Standard cells
     - 32,588
     - 32,479
     - 32,240
     - 32,172
   * - Cell area after synthesis
     - 5,199.5 um2
     - 5,192.9 um2
     - 5,155.2 um2
     - 5,145.0 um2
   * - Flops
     - 7,800
     - 7,800
     - 7,800
     - 7,800
   * - Cell area at the scan flops' area
     - 5,867.4 um2
     - 5,860.8 um2
     - 5,823.1 um2
     - 5,812.9 um2
   * - Starting utilization (cells and 2,460.0 um2 of SRAMs in 12,484.2 um2)
     - 66.70%
     - 66.65%
     - 66.35%
     - 66.27%
   * - Vt mix L / R / SL
     - 21.7 / 72.6 / 5.7%
     - 20.2 / 74.3 / 5.5%
     - 15.0 / 79.7 / 5.3%
     - 15.7 / 79.0 / 5.3%
   * - Synthesis's own estimate of the clock
     - met with 12 ps to spare
     - 1 ps
     - 1 ps
     - 2 ps

Where the area came back, from the floorplan's unit areas (scan-flop area, um2):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2's
     - Release 3.0's
     - Recovered
   * - Slices (clk_core)
     - 3,915.7
     - 3,865.9
     - 49.8
   * - West: sample ports, history, sequencer, output, clock and reset (clk_core)
     - 355.3
     - 353.8
     - 1.5
   * - Averager (clk_div4)
     - 222.7
     - 221.2
     - 1.5
   * - Registers and regenerator (clk_div2)
     - 1,363.7
     - 1,360.7
     - 3.0

Every flop keeps its cell at the floorplan (2,868.0 um2 in both), so the 54.5 um2 (0.93%) that aiming at the sign-off derate gives back is all logic, and 91% of it is in the slices' multipliers and adders on clk_core. The divided-clock logic gives back 4.5 um2: it was built near its smallest already, since its clocks are two and four times as long, and the plan's example of area in the divided-clock logic is not borne out (design review N4). The goal ``area`` gives back 6.6 um2 at 1.10 and costs 10.2 um2 at 1.05 against the balanced build.

Placement in the compact outline (release 3.0's flow patch, ideal clocks, the route stage's global route on the placed database by ``scripts/congestion_probe.tcl``):

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2's netlist
     - Release 3.0's netlist
   * - Placed utilization (cells, taps and macros over the core)
     - 69.81%, over release 3.0's limit of 69.6%
     - 69.07%
   * - Flops after placement repair
     - 2,928.9 um2 (+60.9)
     - 2,882.1 um2 (+14.0)
   * - Setup WNS clk_core / clk_div2 / clk_div4
     - +30.0 / +115.3 / +119.6 ps
     - +37.0 / +104.0 / +105.7 ps
   * - After the tree: setup clk_core, hold at FF
     - +22.1 ps, +0.9 ps
     - +27.8 ps, +5.9 ps
   * - Global route on the placed database
     - 6,396 tracks over at first, none after 2 extra iterations, tightest 91%
     - 7,397 tracks over at first, 3 tracks left after 6 extra iterations, tightest 95%
   * - Global route after the tree
     - 6,105 tracks over at first, none after 2 extra iterations, tightest 92%
     - 6,792 tracks over at first, none after 2 extra iterations, tightest 94%

Release 1.2's netlist fails the floorplan check's placed limit for release 3.0 (specification, section Release 3.0) by 0.21 points, so release 3.0 synthesizes with ``tools/synth_compact.tcl`` at 1.05 and balanced. Its placement repair upsizes far fewer flops, so at placement it is 92.7 um2 smaller, not 54.5. Its global routes carry slightly more overflow at first, and both clear after the tree, so the layout went ahead (attempt V1). ``expected_start_utilization`` in release 3.0's layout settings is 0.663, and the floorplan check holds the start to it within half a point.

Scan swap, every build: 6,095 flops swapped, 1,698 muxed, 7 left out.
