G2: first routed layout of the grade
====================================

``make grade-layout`` from the working tree on commit d57edab, whose ``grade/flow.patch`` adds the spare cells: the grade's RTL, floorplan columns of its own, spares after global placement, clock trees, routing, ECO stage and GDS. Then ``signoff run signoff/myna_gbf_grade.toml --only slack,electrical,clocks,frozen,goals,sdc,constrained,exceptions``.

Layout
------

- Placement: clk_core +22.9 ps, clk_div2 +27.5 ps, clk_div4 +34.2 ps, none failing. Spares: 96 groups (``INVx2``, ``NAND2x1``, ``NOR2x1``, ``BUFx2``, ``DFFHQNx1``, ``TIELOx1``), 61.6 um2.
- Clock trees: after the tree, the flow's own timing showed four clock gates' ``SE`` pins failing by up to 11.5 ps from ``scan_en``. The flow leaves ``scan_en`` free with the south-edge budget of 445 ps (design review R14), so that path exists in the flow only; sign-off holds ``scan_en`` at 0 in func and gives it 5 ns in shift. Repair closed it.
- Routing and ECO stage: the flow's final timing was +2.6 ps setup (clk_core) and +6.8 ps hold at FF; the ECO stage found nothing to do.
- Spare report: 96 of each kind, largest distance from the core to a spare 29.9 to 30.6 um. Vt mix: SLVT 9.1% of 42,576 cells. The floorplan check failed on its 54% utilization target, which the grade's netlist cannot meet in the frozen outline (58.1%); the grade's settings now give the check the 58% that the specification plans.

Sign-off (partial)
------------------

::

   FAIL  frozen       2 of 3 items passed
         fail pins: 44 changes: div_sync (was M5 78.432 0.0 78.456 0.084, is M5 77.856 0.0 77.88 0.084), leak_power[0] ... and 39 more
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   ERROR goals        1 of 5 items passed (the bench figures, which this partial run did not make)

Setup +1.1 ps at SS (``smp_in_data[2]`` to ``u_smp_in.sample_data[2]``), hold +13.3 ps at FF (``smp_in_data[31]`` to ``u_smp_in.sample_data[31]``). The setup path is the sample-input window of design review G3: the input buffer and three hold buffers give 139.6 ps from pin to D at SS, within the window's 143.5 ps.

What it decided
---------------

The floorplan sizes its slice columns from the grade's own areas, so the columns, and with them the north and south pin rows that follow the column edges, moved: 44 pins were one or more tracks off release 1.1's, and the grade would not drop into release 1.1's slot. The grade's settings now give the floorplan release 1.0's areas (``floorplan_column_areas``), so that release 1.0's macro placement, columns and pins stand (run G3).
