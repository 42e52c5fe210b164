S4: sign-off runs after the RTL change
======================================

The bench's ``config_copy`` run failed on the frozen RTL: a ``slot_start`` captured in the last core cycle of a clk_div4 cycle toggled the slot boundary flag towards the averager at a common edge, which a zero-delay simulation hands to the clk_div4 registers as the new value, so the averager kept its old configuration for a slot. The RTL change (commit 41fea71) moves such a toggle one core cycle later. It adds one flop and 139 cells after synthesis (31,224 against 31,085), so the layout was rebuilt, and three sign-off runs followed on the way to the release candidate. Each was a whole sign-off run from the working tree with its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Drop VDD / VSS
     - Result
   * - S3
     - 50965fd
     - signed-off layout before the RTL change
     - +36.0
     - +7.5
     - 2.39% (worst rail)
     - SIGNOFF PASS
   * - S4a
     - 41fea71
     - RTL change, outline sized from the new netlist
     - +23.8
     - +6.4
     - 2.33% / 2.39%
     - goal ``die_area_um2`` 15,459 over 15,450
   * - S4b
     - 68e4502
     - outline set to the frozen 2,738 sites by 360 rows
     - +32.7
     - +6.6
     - 2.33% / 2.93%
     - only the record check failed (figures moved)
   * - S4c
     - 3de256d
     - hold repaired to 16 ps at global route, run with ``--record``
     - +36.4
     - +10.2
     - 2.33% / 2.94%
     - SIGNOFF PASS, chip check failed

S4a. The floorplan sized the core from each netlist, so the 11.6 um2 that the change added made the core 0.108 um wider. The outline is now set to the frozen core, and the floorplan prints the outline that the netlist alone would give for comparison.

S4b. The sign-off passed apart from the record check. The FF hold margin had fallen to 6.6 ps, and the VSS drop had risen to 2.93%, at one clock leaf buffer.

S4c. A block's hold reads 4 to 6 ps worse in the chip's flat timing than alone, and in this flow the global-route estimate of hold is about 6 ps higher than the extracted figure. Two trials of the whole layout gave +9.8 ps at a 12 ps global-route target and +10.4 ps at 16 ps (1,051 hold buffers, no routing violations), so the route stage now repairs to 16 ps. Sign-off gave +10.2 ps. The step runner then failed the new chip check at FF: a report input missed hold by 6 ps with no wire, because the small top clocked its flops straight from its own divider, about 130 ps before the block's registers. The check now balances the top's divided clocks to the block's trees (run T1).

The VSS drop of 2.94% was the next weakness. All 174 nodes above 17 mV lie on one rail, at y 44.28 um and x 35.8 to 57.1 um, under the coefficient SRAM row:

.. code-block:: text

   clkbuf_leaf_5__06658_ 42.3360 44.2800 0.020584
   FILLER_155_759        43.2000 44.2800 0.020342
   FILLER_155_761        43.3080 44.2800 0.020342

The SRAMs sit at y 45.36 um with a halo of 1.08 um, four rows, and the macro grid took the same halo, so the core's M5 straps stopped exactly on that rail and it had no via to M5 for 20 um. With the macro grid's halo at 0.945 um the edge lies off the rails. A sign-off run of the grid, slack, DRC, routing, electrical, clock and drop checks alone on that layout passed, with the drop at 2.33% (VDD) and 2.37% (VSS), both at a coefficient SRAM, setup +29.7 ps and hold +13.2 ps. Run S5 is the whole sign-off of that layout.

S5 is ``make signoff SIGNOFF_ARGS=--record`` on that layout (commit 053b74b), from the working tree. All 14 steps passed, and the sign-off wrote the figures that the release run is held to:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 12 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS myna_gbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   14 passed, 0 failed

Setup is +29.7 ps at SS and hold +13.2 ps at FF, the outline 15,449 um2 against its goal of 15,450, and the drop 2.33% (VDD) and 2.37% (VSS).
