S3: final sign-off run with the views and planted faults
========================================================

``make signoff`` on commit 50965fd, from an empty build folder, after the hand-off views, the two planted faults and the R16 bench check were added. The RTL, constraints and layout scripts are those of run S2, and every figure came out the same as there, so the layout is reproduced exactly at 8 threads.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS myna_gbf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   9 passed, 0 failed

The nine steps are the layout to GDS, the floorplan check, the clock report, the Vt check, the four-state reset run, the scan shift on the routed netlist, the routed picture, the views with their check, and the sign-off run. Setup slack is +36.0 ps at SS, hold +7.5 ps at FF, the drop 2.39%, and the worst skew between clk_core and a divided clock 54.1 ps.
