G3: the grade in release 1.0's floorplan
========================================

``make grade-layout`` at commit 7b1967c: run G2 with the grade's settings giving the floorplan release 1.0's column areas (``floorplan_column_areas``) and the floorplan check its 58% target. This is the layout that runs S9 and S10 signed off.

Floorplan
---------

``column areas of release 1.0: cells 5303.5, west 347.5, averager 221.0, registers and regenerator 1348.4 um2``. The 13 macros stand where release 1.1's final DEF has them, and the DEF's pin section equals release 1.1's, line for line (compared after the floorplan; sign-off's frozen check then passed on the final DEF). Starting utilization 58.13%, unchanged; the slices are 16% fuller in release 1.0's columns. The grid and the clock structure are release 1.0's, since no run gave a reason to change them.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core / div2 / div4 setup (ps)
     - Hold at FF (ps)
   * - Placement (placement parasitics, ideal clocks)
     - +26.9 / +60.5 / +46.1
     - not timed
   * - Routing (flow's parasitics)
     - +6.7 / +23.2 / +19.9
     - worst +3.9 (clk_div4)
   * - Final (flow's parasitics)
     - +6.3 / +22.8 / +19.5
     - +12.0 / +9.7 / +3.9

Global routing ended with an overflow of 4 tracks on 4 gcell edges and no edge short of tracks (release 1.0's layout: 20 tracks on 20 edges), setup +5.1 ps and hold met on the global routes, inside the flow's gate for detailed routing (setup no worse than -10 ps, hold met, at every scene). Detailed routing left no violation. The ECO stage found nothing to repair. Spares: 98 groups (the grid points that no macro covers differ from G2's with the columns), 588 cells, 62.9 um2, 0.98% of the final standard-cell area; the largest distance from any point of the core to a spare of a kind is 29.5 to 30.6 um. Vt mix: 42,832 cells, LVT 17.1%, RVT 70.3%, SLVT 12.7%.

The flow's final hold of +3.9 ps at FF on clk_div4 is below sign-off's +9.85 ps worst: the flow times the divided clocks with both corners loaded in one session, which gives a divided clock the slow corner's latency up to its divider, so it sees hold misses that sign-off, one corner at a time, does not.
