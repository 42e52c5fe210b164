L1 to L4: the layout attempts of release 1.2
============================================

Each attempt is ``make lowpower-layout`` from synthesis or from the stage that changed, in release 1.1's floorplan, constraints and pins, judged at placement and after the clock tree with the flow's reports and the clock report, and once routed with sign-off runs of its own (``--out`` folders of their own) and the power split (``scripts/power_split.py``). A whole attempt from synthesis to GDS takes under three minutes at eight threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Sources
     - Reached
     - Setup (flow / sign-off)
     - Hold at FF (flow / sign-off)
     - What it showed
   * - L1
     - 6a706b8 with the tap, sample and cascade gates on the slice's gated clock
     - clock tree
     - +27.2 ps / not run
     - +5.2 ps / not run
     - core insertion 342.9 ps at SS against 350 (placement parasitics)
   * - L2
     - 6a706b8
     - GDS
     - +3.8 ps / +33.0 ps
     - +7.0 ps / +9.3 ps
     - 43.377 mW; ``rst_core_n`` without its port buffer
   * - L3
     - 6a706b8 with 123c6a0's layout patch
     - GDS
     - +28.0 ps / not finished
     - +11.8 ps / not finished
     - floorplan check failed at slice 1's SRAM
   * - L4
     - 123c6a0
     - GDS
     - +19.2 ps / +21.7 ps
     - +8.9 ps / +10.9 ps
     - 43.390 mW; every check but the two that need a release run passed

L1: two gate levels in the core tree
------------------------------------

The first RTL fed the tap, sample and cascade gates from the slice's gated clock, behind its root gate. Those registers then sat behind two gates, and the clock report on the tree's database (placement parasitics, SS, func) gave a core insertion of 342.9 ps, 8 ps under the limit before routing, with the last sink a coefficient SRAM pin. The enables of all these gates already imply that the slice is busy, as the plan says for the SRAM gates, so the group gates moved to the slice's ungated clock and the slice's root gate covers only its own registers. The next tree gave 305.1 ps, skew 13.0 ps, and the attempt was not routed.

L2: a port without its buffer
-----------------------------

Routed with no overflow left after global routing (the first routes overflowed 5,385 tracks and repair cleared them) and no routing violations. A sign-off run of the slack, electrical, power and clock groups (``--out build/signoff/lp_try1``) passed slack and clocks, and gave 43.377 mW, but failed ``port_buffers``: ``rst_core_n`` met an ``OR2x2`` directly. Placement's repair had left a buffer at that port (``rebuffer2384``), so the tree stage's ``buffer_ports`` gave it no new one, and the tree stage's setup repair then removed that buffer. The tree stage of release 1.2 now keeps the buffer at every input port (``set_dont_touch``, 144 buffers).

L3: the SRAM's read data pulled the taps across its back edge
-------------------------------------------------------------

With the port buffers kept the layout met timing in the flow (+28.0 ps, +11.8 ps at FF), but the floorplan check failed: 40 of the cells on slice 1's SRAM nets lay west of the SRAM, whose pins face east, against 36 east. They were tap flops, placed in the one-micron strip between the slice's column edge and the SRAM's west edge, north of it. Every tap of every slice took its data from the SRAM's read data, so the SRAM's 21 read data nets had nine loads each and the taps counted in the check. The taps now load from the coefficient hold register one cycle later (specification, section Release 1.2), so the read data drives only the hold register again. A sign-off run begun on L3 was stopped once the RTL changed.

L4: the layout of release 1.2
-----------------------------

Starting utilization 57.94%, placed 60.42%. Flow: clk_core +19.2 ps, clk_div2 +42.1 ps, clk_div4 +33.8 ps at SS, hold +8.9 ps at FF (clk_div2), no routing violations, global route without overflow. The floorplan check passed, with every coefficient SRAM's nets east of it (at most 1 cell west). The clock report (SS, func): core 288.6 to 310.8 ps, skew 22.2 ps, insertion 310.8 ps, with the 12 core SRAM clock pins at 304.4 to 310.8 ps; the divided trees within 41.2 ps of the core. The equivalence checker proved the final netlist equal to the RTL in 10 s, the scan shift passed on all eight chains, the views check and chip-side check passed, and the abstract has release 1.1's size and 234 pins.

A whole sign-off run (``--out build/signoff/lp_try3``) passed 29 checks and failed two: ``frozen``, because that build folder held no release 1.1 layout yet, and ``record``, which has no rows before a run with ``--record``. Figures: setup +21.7 ps, hold +10.9 ps, 43.390 mW, 32,588 cells, cell area 6,523.8 um2.

Power split of L4 (TT, the locked workload; release 1.1 from its sign-off on S8's layout):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - L4 (mW)
   * - coefficient SRAMs (8)
     - 23.896
     - 1.126
   * - history SRAMs (2)
     - 12.515
     - 5.537
   * - averager SRAMs (2)
     - 1.771
     - 0.355
   * - shape SRAM (1)
     - 1.643
     - 0.206
   * - the specification's SRAM estimates (13)
     - 22.000
     - 22.000
   * - flops
     - 6.964 (6,256)
     - 5.901 (7,896)
   * - clock buffers and muxes
     - 2.973 (294)
     - 3.282 (469)
   * - clock gates
     - 0.174 (11)
     - 0.265 (114)
   * - other logic
     - 4.638
     - 4.718
   * - total
     - 76.573
     - 43.390

The coefficient SRAM clock pins went from 1.880 toggles a core cycle to 0.007 or 0.008, so their power is now almost only leakage. The history SRAMs' read clocks run at 1.642 toggles a cycle (82% of cycles) and their write clocks at 0.051. The flops draw less than in release 1.1 despite 1,640 more, because the sample and cascade registers no longer see the clock in most cycles.
