W2: trial synthesis of release 2.2
==================================

``make grade22-floorplan`` at commit d7f9d01's RTL (release 2.1's RTL with ``grade22/rtl.patch``). Synthesis at 813.8 ps with the grade's constraints, then the floorplan, which swaps the flops to the kit's scan flops and gives the starting utilization in the frozen outline. The later commit 556a369 only moves a declaration in the slice, and its synthesis gave the same netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * -
     - Release 2.1 (the grade's netlist)
     - Release 1.2 (W1)
     - Release 2.2
   * - Standard cells
     - 35,136
     - 32,588
     - 37,560
   * - Cell area after synthesis
     - 5,285.2 um2
     - 5,199.5 um2
     - 5,831.1 um2
   * - Flops
     - 7,093
     - 7,800
     - 8,637
   * - Cell area at the scan flops' area
     - 5,894.0 um2
     - 5,867.4 um2
     - 6,564.0 um2
   * - Starting utilization (cells and 2,460.0 um2 of SRAMs in 14,371 um2)
     - 58.1%
     - 57.9%
     - 62.8% (62.79%)
   * - Slice area (eight slices)
     - 3,907.8 um2
     -
     - 4,558.6 um2

The 1,544 flops over the grade are release 1.2's tap registers, tags, masks and fill flags, as in W1. The plan's estimate was about 62%. ``expected_start_utilization`` in release 2.2's layout settings is 0.628, and the floorplan check holds the start to it within half a point (design review M5).

The slice columns and macros are sized from these areas, not from release 1.0's: each slice column is 10.314 um wide (release 1.0 to 2.1 and 1.2: 9.234 um), and the columns start at 15.92 um from the core's west edge in place of 17.32 um. The averager's lower SRAM moves 0.38 um west, and the history, upper averager and shape SRAMs stay. The pins were first placed from release 1.0's areas, and later from a table of release 1.1's pins (runs A2 and A3).

Scan swap: 6,863 flops swapped, 1,767 muxed, 7 left out. The synthesis's own estimate of the layout put the worst path at the sample output port (``smp_out_valid``), 62 ps short of the period, against 54 ps for the grade's netlist; both layouts met that port with margin (+43.5 ps after routing here, attempt A2).
