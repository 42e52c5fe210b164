R2: routed run to GDS
=====================

The clock tree stage (port buffers, clock generator at the root, divided
trees in SLVT), global and detailed routing, the ECO stage and the finish
stage ran from the placed database to GDS in 79 s of wall time on 8 threads,
floorplan and placement included. Routing left nothing for the ECO stage.

Slack by stage (ps), flow's own figures: setup at SS, hold at FF, func mode
unless named. Placement and the clock tree stage use placement estimates,
global route its own estimates, routing and finish the extraction.

=============  ==================  ==================  ======  =====  =======
stage          setup core/d2/d4    hold core/d2/d4     shift   cells  area um2
=============  ==================  ==================  ======  =====  =======
placement      37.8 / 123 / 117    (ideal clocks)      n/a     35117  5519
clock trees    14.7 / 18.1 / 30.5  6.3 / 8.8 / 8.5     6.3     36424  5675
global route   23.6 / 22.3 / 24.3  6.3 / 13.6 / 14.3   6.3     36930  5715
routed         29.9 / 32.5 / 35.1  6.3 / 14.3 / 14.3   6.3     36930  5715
=============  ==================  ==================  ======  =====  =======

TNS is 0 everywhere. Cells exclude taps (2117) and fillers (161,105);
the design area with macros and taps is 8237 um2, 57% of the core. Global
route ended with no overflow (the first routes had 3135 tracks over, the last
0). Detailed routing ended with 0 violations and no antenna violations.

Sign-off, --only slack,electrical,clocks, on the same layout::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.88889 setup_slack_ns=0.03701 hold_slack_ns=0.006212

The project's clock report on the routed trees:

=======  =====  ===========  ===========  ===========  ================  ================
corner   mode   core skew    div2 skew    div4 skew    core-div2 worst   core-div4 worst
=======  =====  ===========  ===========  ===========  ================  ================
SS       func   14.1         21.0         14.8         36.2              20.0
SS       shift  14.1         21.0         14.8         28.4              16.6
FF       func   13.0         19.5          9.7         38.0              26.2
FF       shift  13.0         19.5          9.7         32.3              20.7
=======  =====  ===========  ===========  ===========  ================  ================

Insertion at SS is 259.6 ps (clk_core), 281.6 ps (clk_div2) and 265.5 ps
(clk_div4). The divided sinks land 5 to 22 ps after the core sinks in
func mode (middle to middle), and 2 ps before to 16 ps after in shift mode.

Not run: the sign-off checks other than slack, electrical and clocks, among
them routing, drc, lvs, antenna, grid and ir. The routed netlist was proved
equal to the RTL (scan_en held at 0, 13 SRAMs compared at their pins).
