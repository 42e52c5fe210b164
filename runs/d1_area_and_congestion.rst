D1: where releases 1.2 and 2.2 spend their area, and where their global routes are tight
========================================================================================

Read at commit 255f9d3 from the databases of the layouts whose final DEFs equal run S15's (release 1.2, sha256 1a288fb3...) and run S18's (release 2.2, sha256 256acb72...), before release 3.0's layout. Area by kind is ``scripts/area_by_kind.py`` on each stage's DEF (``make lowpower-area`` for release 1.2); the kinds come from the cell masters and the names that the flow gives the cells it adds (``hold*``, ``clkbuf*``, ``rebuffer*``, ``input*``/``output*``, ``spare_*``, ``TAP_*``/``PHY_*``). Points are of the core, 14,371.2 um2 in both. The global routes are ``scripts/congestion_probe.tcl`` (the route stage's layers and adjustments, congestion allowed) on each layout's clock-tree database, and the maps are OpenROAD's routing heat map of the same stage's DEF (``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py``).

Release 1.2 (run S15's layout)
------------------------------

====================================  ===============  ===============  ===============  ===============  ===============
Kind                                  floorplan        place            cts              route            final
====================================  ===============  ===============  ===============  ===============  ===============
SRAMs                                 2,460.0 (17.12)  2,460.0 (17.12)  2,460.0 (17.12)  2,460.0 (17.12)  2,460.0 (17.12)
taps and end caps                     61.7 (0.43)      61.7 (0.43)      61.7 (0.43)      61.7 (0.43)      61.7 (0.43)
flops (scan flops after the swap)     2,868.0 (19.96)  2,874.7 (20.00)  2,875.4 (20.01)  2,870.6 (19.97)  2,870.6 (19.97)
clock gates                           29.9 (0.21)      30.6 (0.21)      73.0 (0.51)      73.0 (0.51)      73.0 (0.51)
logic                                 2,745.9 (19.11)  2,765.6 (19.24)  2,767.8 (19.26)  2,766.1 (19.25)  2,766.1 (19.25)
scan muxes and gates                  222.9 (1.55)     223.6 (1.56)     223.7 (1.56)     223.7 (1.56)     223.7 (1.56)
port buffers                          0.0 (0.00)       0.0 (0.00)       18.2 (0.13)      18.2 (0.13)      18.2 (0.13)
repair buffers (placement and later)  0.0 (0.00)       205.8 (1.43)     211.4 (1.47)     192.5 (1.34)     192.5 (1.34)
clock tree buffers                    0.0 (0.00)       0.0 (0.00)       104.8 (0.73)     104.8 (0.73)     104.8 (0.73)
hold buffers                          0.0 (0.00)       0.0 (0.00)       94.2 (0.66)      213.4 (1.48)     213.4 (1.48)
spare cells                           0.0 (0.00)       61.6 (0.43)      61.6 (0.43)      61.6 (0.43)      61.6 (0.43)
fill                                  0.0 (0.00)       0.0 (0.00)       0.0 (0.00)       0.0 (0.00)       3,730.7 (25.96)
cells, taps and macros                8,388.4 (58.37)  8,683.5 (60.42)  8,951.9 (62.29)  9,045.5 (62.94)  9,045.5 (62.94)
standard cells and taps               5,928.4 (41.25)  6,223.6 (43.31)  6,491.9 (45.17)  6,585.6 (45.82)  6,585.6 (45.82)
====================================  ===============  ===============  ===============  ===============  ===============

Release 2.2 (run S18's layout)
------------------------------

====================================  ===============  ===============  ===============  ===============  ===============
Kind                                  floorplan        place            cts              route            final
====================================  ===============  ===============  ===============  ===============  ===============
SRAMs                                 2,460.0 (17.12)  2,460.0 (17.12)  2,460.0 (17.12)  2,460.0 (17.12)  2,460.0 (17.12)
taps and end caps                     61.2 (0.43)      61.2 (0.43)      61.2 (0.43)      61.2 (0.43)      61.2 (0.43)
flops (scan flops after the swap)     3,175.2 (22.09)  3,186.3 (22.17)  3,185.9 (22.17)  3,185.4 (22.17)  3,185.4 (22.17)
clock gates                           29.9 (0.21)      30.6 (0.21)      78.5 (0.55)      78.5 (0.55)      78.5 (0.55)
logic                                 3,126.3 (21.75)  3,154.7 (21.95)  3,157.6 (21.97)  3,156.1 (21.96)  3,156.1 (21.96)
scan muxes and gates                  231.9 (1.61)     232.8 (1.62)     232.8 (1.62)     232.8 (1.62)     232.8 (1.62)
port buffers                          0.0 (0.00)       0.0 (0.00)       18.9 (0.13)      19.0 (0.13)      19.0 (0.13)
repair buffers (placement and later)  0.0 (0.00)       200.0 (1.39)     180.5 (1.26)     182.5 (1.27)     182.5 (1.27)
clock tree buffers                    0.0 (0.00)       0.0 (0.00)       76.7 (0.53)      76.7 (0.53)      76.7 (0.53)
hold buffers                          0.0 (0.00)       0.0 (0.00)       115.5 (0.80)     227.0 (1.58)     227.0 (1.58)
spare cells                           0.0 (0.00)       68.0 (0.47)      68.0 (0.47)      68.0 (0.47)      68.0 (0.47)
fill                                  0.0 (0.00)       0.0 (0.00)       0.0 (0.00)       0.0 (0.00)       2,925.5 (20.36)
cells, taps and macros                9,084.5 (63.21)  9,393.5 (65.36)  9,635.5 (67.05)  9,747.2 (67.82)  9,747.2 (67.82)
standard cells and taps               6,624.5 (46.10)  6,933.5 (48.25)  7,175.5 (49.93)  7,287.3 (50.71)  7,287.3 (50.71)
====================================  ===============  ===============  ===============  ===============  ===============

What grows, and by how much
---------------------------

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2
     - Release 2.2
   * - Start (floorplan, scan flops counted at their area)
     - 8,388.4 um2, 58.37%
     - 9,084.5 um2, 63.21%
   * - Placement: repair buffers, spares, resized flops and logic
     - +295.1 um2 (+2.05 points), 60.42%
     - +309.0 um2 (+2.15 points), 65.36%
   * - Clock tree: tree buffers, SRAM gates sized up, port buffers, first hold buffers
     - +268.4 um2 (+1.87 points), 62.29%
     - +242.0 um2 (+1.69 points), 67.05%
   * - Routing: hold buffers on the global routes, less repair
     - +93.6 um2 (+0.65 points), 62.94%
     - +111.7 um2 (+0.77 points), 67.82%
   * - Growth from placement to the routed layout
     - +362.0 um2 (+2.52 points)
     - +353.7 um2 (+2.46 points)
   * - Growth from the start to the routed layout
     - +657.1 um2 (+4.57 points)
     - +662.7 um2 (+4.61 points)

Of the routed layout's standard cells and taps (6,585.6 and 7,287.3 um2), logic and flops are 85.6% and 87.0%, scan muxes 3.4% and 3.2%, hold buffers 3.2% and 3.1%, repair buffers 2.9% and 2.5%, clock tree buffers and clock gates 2.7% and 2.1%, taps 0.9% and 0.8%, spares 0.9% and 0.9%, and port buffers 0.3%. The growth is almost the same in both layouts, about 360 um2 from placement to the routed layout, although release 2.2 has 8,637 flops against 7,800. Hold buffers take the largest share of it, 213.4 and 227.0 um2, held by the route stage's 16 ps hold margin for the chip's flat timing.

Hot spots of the global router
------------------------------

Both layouts' first global routes overflow (6,907 and 5,475 tracks after the tree), as every layout of this block has, and clear with the router's extra iterations: release 1.2 after 2 (31, then 3 tracks), release 2.2 after 4 (51, 13, 1 and 1 tracks). The tightest area is 93% of what detailed routing can fill in both: beside slice 3's coefficient SRAM at (50.2, 51.3) um for release 1.2, and beside slice 5's at (73.0, 45.6) um for release 2.2.

.. list-table::
   :header-rows: 1

   * - Share of the core outside the SRAMs, by use of the tracks
     - Release 1.2
     - Release 2.2
   * - under 70%
     - 81.4%
     - 75.9%
   * - 70 to 90%
     - 18.3%
     - 23.6%
   * - 90 to 100%
     - 0.32%
     - 0.53%
   * - 100% and over
     - 0.02%
     - 0.02%

The hottest gcells outside the SRAMs are at the coefficient SRAMs' pin edges along the middle band (y = 45.0 um, slices 1, 2, 3, 5 and 7 in release 1.2, slices 2 and 5 in release 2.2), at the shape SRAM's west pin edge (x = 132.8 um, where the regenerator meets it), and in release 2.2 also south of the regenerator beside the shape SRAM (x = 120.8 to 123.7 um, y = 18.8 um) and at the upper averager SRAM's north edge under the leakage pins. The 70 to 90% band runs along the north edge over the slice columns, where the slices' upper halves meet the slot and leakage pins, and down the channel east of the history SRAMs, where the samples enter.

.. image:: ../doc/congestion_1_2.png
   :width: 450
   :alt: Global-route congestion of release 1.2 after the clock tree

.. image:: ../doc/congestion_2_2.png
   :width: 450
   :alt: Global-route congestion of release 2.2 after the clock tree

The maps: under 70% dark grey, 70 to 90% blue, 90 to 100% yellow, 100% and over red; SRAMs outlined in white, over which the lower layers are blocked. Release 1.2 (run S15's layout) above, release 2.2 (run S18's) below, both after the clock tree.
