A0 to A3: release 2.1 read before, and the layout attempts of release 2.2
=======================================================================

Each attempt is ``make grade22-layout`` from the stage that changed, at 813.8 ps with the grade's constraints, judged at placement, after the clock tree and after global routing with the flow's reports, and once routed with a sign-off run of its own (``--out build/signoff/a2_try``), the clock report, the power split (``scripts/power_split.py``) and the endpoint slacks by register family (``make grade22-families``, ``scripts/endpoint_families.py``). A whole attempt from synthesis to GDS takes about six minutes at eight threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Sources
     - Reached
     - Setup (flow / sign-off)
     - Hold at FF (flow / sign-off)
     - What it showed
   * - A0
     - release 2.1 (``make grade21-layout``, equal to run S12's)
     - read only
     - / +7.4 ps
     - / +9.85 ps
     - the before column: 84.045 mW, and the slack of the paths that release 2.2 touches
   * - A1
     - d7f9d01 with the layout patch of 556a369 and the grade's constraints
     - clock tree
     - -23.6 ps / not run
     - +6.0 ps / not run
     - the tree stage's repair stopped at ``scan_en`` paths it could not mend, and left 14 slice paths short
   * - A2
     - 556a369
     - GDS
     - +5.6 ps / +3.97 ps
     - +10.6 ps / +10.25 ps
     - 47.762 mW; every check of its own sign-off run passed but the frozen and record checks, which needed files that only the release steps build; the release steps' abstract check then found ten south-edge pins moved
   * - A3
     - 1db5797
     - GDS
     - +8.4 ps / +6.16 ps
     - +10.5 ps / +10.15 ps
     - pins from release 1.1's pin table; the frozen check passed, and run S18 signed this layout off

A0: release 2.1 before the change
---------------------------------

``make power-split-2.1`` runs the sign-off's power and parasitics checks on release 2.1's final layout (its DEF equals run S12's) and splits the power by group. It gives the before column of the power table: 84.045 mW, with every SRAM clock pin toggling in nearly every cycle of its domain (coefficient SRAMs 1.880 toggles a cycle, the others 2.000).

The paths that release 2.2 changes, from the endpoint slacks of the routed layout on the same sign-off parasitics (SS, func, the layout tool's timer in ``scripts/endpoint_families.tcl``, which gives the sample inputs 1.8 ps less than the sign-off):

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst slack (ps)
   * - SRAM read data into the coefficient hold register (``coef_word``)
     - 336
     - +321.2
   * - Multiplier stage 1 (``nibble_0`` to ``nibble_3``)
     - 1,536
     - +29.5 (``nibble_3``) to +38.0
   * - Multiplier stage 2 (``partial_low``, ``partial_high``)
     - 893
     - +47.4, +48.3
   * - Multiplier stage 3 (``product``)
     - 576
     - +22.1
   * - Accumulators (``acc_q``, ``acc_i``)
     - 1,279
     - +28.3, +41.1
   * - Cascade adders (``cascade_out_q``, ``cascade_out_i``)
     - 1,279
     - +37.8, +39.4

The hold register's SRAM path has over 300 ps in hand, so the tap multiplexer in front of it costs nothing that matters. The third stage is the tightest of the slice, as the plan says.

A1: the tree stage stuck at scan_en
-----------------------------------

Placement met timing with ideal clocks (clk_core +37.3 ps, clk_div2 +38.3 ps, clk_div4 +46.3 ps, no failing endpoint; release 2.1's placement gave +25.3 ps) and the picture showed no hole or pile-up. After the tree all three clocks failed setup: clk_core -23.6 ps over 123 endpoints, clk_div2 -24.1 ps over 422, clk_div4 -35.8 ps over 267. Of the 200 failing register families, 186 start at ``scan_en``. The flow's variant leaves ``scan_en`` free with the grade's south-edge budget of 445 ps, and it now reaches the test enables of 114 clock gates, whose clock pins arrive up to 130 ps before the registers' mean. At the worst, the averager's upper SRAM gate, the input delay, eight buffers and their wire, the uncertainty (85 ps on clk_div4), the setup and the gate's early clock (114.2 ps) add up to 849.6 ps against the 813.8 ps period.

The repair works from the worst end, and it stopped once its steps at those ends gained less than they cost (its log: 2,680 ends left, "some ... may be within reach"). The 14 slice paths left short were the first multiplier stage (-21.2 ps), the second (-15.8 ps), the accumulators (-12.6 ps) and one cascade path (-1.4 ps). On release 2.2 the hold register's output also loads the eight tap registers, so its net carries about twice release 2.1's fanout (17 loads on the flop, 22 on the inverter after it), and the first stage needed the repair more than release 2.1's did.

``scan_en`` is low in functional use and changes only under ``scan_clk``, where the shift mode times it against a 10 ns period, and the sign-off holds it low in the functional mode. The 445 ps was the grade's choice for its flow, not a budget of the specification. Release 2.2's layout reads ``constraints/myna_gbf_grade22_func.sdc``, the grade's constraints with ``scan_en`` counted from the registers' mean clock arrival with no outside delay in the flow's variant only. The averager gate's path then has +409 ps on A1's tree database, and the worst slack there is the slice's -21.2 ps.

A2: routed
----------

Placement: clk_core +32.5 ps, clk_div2 +251.0 ps, clk_div4 +177.9 ps. After the tree every scene met: clk_core +0.7 ps setup and +6.9 ps hold at FF. The first global routes overflowed 5,146 tracks on 1,832 gcell edges, and the router's extra iterations cleared them: the final congestion report has no overflow on any layer, with the tightest area at (30.8, 51.3) um beside slice 1's SRAM at 94% of what detailed routing can fill. After the repair on global routes clk_core had +0.5 ps. Detailed routing ended with no violation, and the ECO stage found nothing to mend (``eco: 0 rounds, nothing left``). Flow at the end: clk_core +5.6 ps, clk_div2 +33.2 ps, clk_div4 +45.3 ps at SS, hold +10.6 ps at FF.

The sign-off run ``--out build/signoff/a2_try`` passed 29 checks. ``frozen`` could not run, because release 1.1's final DEF had not been built in that folder, and ``record`` had no rows yet; both are the release steps' work (run S18). Figures: setup +3.97 ps, hold +10.25 ps, 47.762 mW, 37,560 synthesized cells, period 0.8138 ns.

The worst setup path is the sample input ``smp_in_valid`` into its reset flop's scan mux (cells 150.5 ps, wire 1.9 ps, port arrival 885.9 ps, capture 257.5 ps, setup 3.9 ps), then ``sample_data`` (+18.8 ps). Inside clk_core the tightest slice families are the Q accumulator (+31.1 ps), stage 1 (+33.5 ps), stage 2 (+39.5 ps) and the Q cascade (+39.7 ps). The third stage has +70.9 ps, where the plan expected +7 to +10 ps (design review M4): with the columns sized from release 2.2's own areas each slice column is 11.7% wider than release 2.1's.

The clock report (SS, func) gives skew 14.8 ps (clk_core), 16.3 ps (clk_div2) and 16.6 ps (clk_div4) within each domain, at most 34.2 ps across domains (FF, func), and insertion 310.6 ps (core), 316.9 ps and 310.5 ps (divided). The 12 core SRAM clock pins land at 303.9 to 310.4 ps, at the late end of the core tree (295.8 to 310.6 ps). The floorplan check passed at 62.79% start and 65.42% placed, and the equivalence checker proved the final netlist equal to the RTL.

The first release steps on this layout (``make grade22-signoff --record``, stopped before its sign-off) failed the abstract check: ten pins on the south edge (``clk_core``, ``scan_clk``, ``div_sync``, ``rst_div2_n``, ``scan_in[1]`` and five ``scan_out`` bits) lay up to 0.58 um from release 1.1's. Release 1.0's pin rows keep each pin clear of every M5 strap across the whole height of the die, the straps that the SRAMs' own grids lay over the coefficient SRAMs included, and those moved with the wider columns. The same pins would have failed the sign-off's frozen check.

A3: pins from release 1.1's table
---------------------------------

The floorplan of release 2.2 now places the signal pins from a table of release 1.1's pins (``grade22/frozen_pins.tcl``), written from release 1.1's final DEF by ``scripts/pin_table.py``. ``make grade22-pin-table`` writes it again and compares. Everything else is A2's. The pins moved the port buffers and registers a little, and the layout came out slightly different:

- placement: clk_core +25.6 ps, clk_div2 +210.7 ps, clk_div4 +168.4 ps;
- after the tree: clk_core +8.8 ps, hold +5.2 ps at FF;
- global route: first routes 5,444 tracks over on 2,053 gcell edges, none at the end, the tightest area at (73.0, 51.3) um beside slice 5's SRAM at 97%;
- detailed routing without violation, the ECO stage with nothing to mend;
- flow at the end: clk_core +8.4 ps, clk_div2 +101.9 ps, clk_div4 +58.6 ps, hold +10.5 ps at FF.

A sign-off run of the frozen check alone (``--out build/signoff/a3_frozen``) passed, with pins, pin order and outline equal to release 1.1's. Run S18 is the release steps and the recording sign-off on this layout.

Correction: this record first said that ``scan_en`` reaches 129 clock gates. No file of the run gives that figure, and it is wrong. The count is 114, read with ``python3 scripts/clock_gate_enables.py`` from release 2.2's synthesized netlist (``build/grade22/synth/myna_gbf.synth.v``: 114 ``ICGx1`` cells) and from its final netlist (``build/grade22/pnr/6_final.v`` of the layout whose DEF equals run S18's: 3 ``ICGx2``, 19 ``ICGx6p67DC`` and 92 ``ICGx8DC``); in both, every gate's test enable traces back through buffers alone to ``scan_en``. The 114 include the 15 SRAM clock gates, as the specification's gate table does. 129 would be 114 with those 15 counted twice, but how it was reached is not on record. The comment in ``constraints/myna_gbf_grade22_func.sdc`` was corrected with it.
