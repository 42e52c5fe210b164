G1: first placed run of the grade's RTL
=======================================

``make grade-place`` at commit d57edab with an empty ``grade/flow.patch``: the grade's RTL (``grade/rtl.patch``), synthesized at 813.8 ps, in a floorplan whose columns follow the grade's own areas, with no spare cells.

Synthesis
---------

35,136 cells, 5,285.2 um2, 7,093 flops (release 1.1: 31,428 cells, 4,798.3 um2, 6,256 flops). Vt: LVT 24.1%, RVT 67.5%, SLVT 8.4%. Worst slack in synthesis -13.2 ps (``u_regen.product[1][26]``, clk_div2) and -8.7 ps on ``nibble_2`` of slice 3; estimated wires.

Floorplan and placement
-----------------------

Starting area 5,894.0 um2 of cells at the scan flops' area and 2,460.0 um2 of SRAMs in the frozen core: utilization 58.13% (release 1.0: 54.02%). Scan swap: 5,519 flops swapped, 1,567 muxed, 7 left out. Port registers placed: 139.

After placement and repair: clk_core +25.3 ps, clk_div2 +56.4 ps, clk_div4 +52.2 ps, no failing endpoint (placement parasitics, ideal clocks).

Every endpoint under 75.1 ps (4,188) was written by ``scripts/endpoint_families.tcl`` from the placed database and grouped by ``scripts/endpoint_families.py``. The clk_core families under 50 ps are the table of the specification's section Speed grade 2.0. The worst is the output rounding (``u_fir_out.round_i``, +25.3 ps), then the multiplier stages, the accumulators and the cascade, all between +32.6 and +35.9 ps, then the sample port and sequencer registers from +40 ps.

What it decided
---------------

The grade's RTL closes at placement with about the margin that release 1.0 had there (+27.4 ps), so the layout went on to the clock tree and routing with the spare cells added (run G2).
