P1: first placement
===================

Synthesis, floorplan, power grid, scan swap, global placement, chain stitching, repair and detailed placement of commit 1444bd0, 4 threads.

Floorplan. The outline is 152.17 x 101.52 um (1.50:1), with a core of 147.85 x 97.20 um. The cells counted at scan-flop area (5,292 um2) and the SRAMs (2,460 um2) fill 53.9% of the core at the start. The swap turned 4,751 flops into scan flops and put a scan mux in front of 1,468 flops with an asynchronous clear. Seven were left out: the two divider flops and five first stages of reset synchronizers.

Result:

.. code-block:: text

   clk_core   WNS    34.4 ps  TNS      0.0 ps  failing endpoints 0
   clk_div2   WNS   139.4 ps  TNS      0.0 ps  failing endpoints 0
   clk_div4   WNS   127.9 ps  TNS      0.0 ps  failing endpoints 0
   Design area 8039 um^2 56% utilization.

Every clock is met with ideal clocks, clk_core by 3.9% of its period. The worst clk_core paths are the second multiplier stage of the slices (``partial_low`` to ``product``), a carry chain of about 25 full-adder and majority cells, nearly all SLVT. If the clock tree takes that margin, this stage is the one to split in the RTL.

The eight chains hold 847 to 848 flops on clk_core (five chains), 774 and 775 on clk_div2 and 271 on clk_div4. The floorplan check passed. Global routing was not part of this run.

Not checked here: hold (no tree yet), IR drop, and routing.
