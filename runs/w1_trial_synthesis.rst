W1: trial synthesis of release 1.2
==================================

``make lowpower-place`` at commit 6a706b8's sources, with the group and tap gates still fed from the slice's gated clock (the RTL of attempt L1). Synthesis at 888.9 ps, then the floorplan, which swaps the flops to the kit's scan flops and gives the starting utilization in the frozen outline.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.1
     - Trial (L1's RTL)
     - Release 1.2 (L4's RTL)
   * - Standard cells
     - 31,428
     - 32,499
     - 32,588
   * - Cell area after synthesis
     - 4,798.3 um2
     - 5,173.5 um2
     - 5,199.5 um2
   * - Flops
     - 6,256
     - 7,768
     - 7,800
   * - Cell area at the scan flops' area
     - 5,303.5 um2 (release 1.0)
     - 5,837.2 um2
     - 5,867.4 um2
   * - Starting utilization (cells and 2,460.0 um2 of SRAMs in 14,371 um2)
     - 54.0%
     - 57.7%
     - 57.9%

The 1,512 new flops of the trial are the eight slices' tap registers (1,344) and the register's tag, mask, fill and hit flags. Release 1.2's RTL adds 32 more (the delayed tap write of each slice). The plan's estimate by cell area was about 59%. The grade, the densest layout shown to fit this outline before, started at 58.1%, so the layout went ahead, and ``expected_start_utilization`` in release 1.2's settings holds the floorplan check to 58%.

Scan swap: 6,095 flops swapped, 1,666 muxed, 7 left out. The trial's placement met timing with ideal clocks: clk_core +36.8 ps, clk_div2 +114.4 ps, clk_div4 +99.2 ps.
