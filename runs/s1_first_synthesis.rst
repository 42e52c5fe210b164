S1: first synthesis and the slice count
=======================================

The first synthesis of the full RTL (commit cf621e1) was run at each slice count that the architecture allows, at the SS corner with LVT, RVT and SLVT cells, 4 threads.

.. list-table::
   :header-rows: 1

   * - SLICES
     - Std cells
     - Std-cell area (um2)
     - Macros
     - Flops
     - SLVT
   * - 8
     - 31,203
     - 4,752
     - 13
     - 6,226
     - 5.4%
   * - 7
     - 28,658
     - 4,352
     - 12
     - 5,740
     - 5.7%
   * - 6
     - 26,040
     - 3,967
     - 11
     - 5,254
     - 5.7%

No setting reaches 50,000 instances at synthesis. Scan muxes, repair buffers, taps, the clock tree and hold buffers come on top (P1 already has 37,497 instances before the tree), so 8 slices, the largest the shape memory allows, is the nearest. We keep ``SLICES`` = 8.

The worst synthesis path was in the slice's multiplier, ``g_slice[2].u_slice.operand[15]`` to ``partial_high[26]``, 41 ps short with ideal clocks and fan-out wires. Synthesis's own layout estimate put it at 0 ps. After placement the same stage met with 34 ps (P1), so we left the multiplier as it is for now and watch it through the clock tree.
