S2: whole sign-off run, SIGNOFF PASS
====================================

``make signoff`` on commit dfc5313, from an empty build folder: synthesis, layout to GDS (99 s on 8 threads), the project's own checks, then the whole sign-off run with ``--record``, which wrote ``runs/signoff.csv``. Every step passed.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   figures: ... die_area_um2=15449 core_area_um2=14371 cell_area_um2=5684 power_mw=76.54
            period_ns=0.88889 setup_slack_ns=0.036016 hold_slack_ns=0.00745
   SIGNOFF PASS myna_gbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock report on the same layout (late arrivals, 5% derate):

.. code-block:: text

   corner slow, mode func
   clk_core     4412     226.7     242.9     16.1     80.0
   clk_div2     1552     260.9     280.9     20.0     80.0
   clk_div4      275     265.7     278.4     12.7     80.0
   clk_div2   worst skew to clk_core 54.1 ps (limit 80.0), middle +36.1 ps from clk_core
   clk_div4   worst skew to clk_core 51.7 ps (limit 80.0), middle +37.3 ps from clk_core
   clk_core   insertion 242.9 ps (limit 350.0)
   clk_div2   insertion 280.9 ps (limit 420.0)
   clk_div4   insertion 278.4 ps (limit 420.0)
   corner fast, mode func
   clk_div2   worst skew to clk_core 44.8 ps (limit 80.0), middle +27.1 ps from clk_core
   clk_div4   worst skew to clk_core 44.6 ps (limit 80.0), middle +29.8 ps from clk_core
   clk_core   insertion 148.7 ps (limit 350.0)

In shift mode the divided trees stay within 6 ps of their functional arrival at both corners (50.1 and 45.9 ps of worst skew to clk_core at SS). The Vt check counted 6.3% SLVT. The scan shift simulation flushed all eight chains (6,219 flops) on the routed netlist, and the four-state reset run found no unknown control output.

What sign-off left out, by its own notes: the SRAMs have typical timing views only, so paths through them are estimates; the SRAMs have no layout, so DRC and LVS take them as their LEF pins; ASAP7 has no LVS deck, so LVS traced metal to pins without device extraction; the DRC deck ran on 36 of 176 windows, and 23,159 markers in 16 rules that stock blocks also break were not judged. The kit has no antenna rules.
