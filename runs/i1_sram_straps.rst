I1: static drop at the coefficient SRAMs
========================================

The first whole sign-off run, on the routed design of commit 09fe8c3, passed every check but static IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 397 s
           fail drop/VDD: 3.6906 % (at most 3), 25.8 mV at g_slice[5].u_slice.u_coef_ram.u_ram (69.445, 50.784)
           fail drop/VSS: 3.4411 % (at most 3), 24.1 mV at g_slice[5].u_slice.u_coef_ram.u_ram (69.445, 50.784)

The voltage map showed the six worst points on the coefficient SRAMs (2.9% to 3.7%), while the cells within 8 um of the worst one dropped at most 1.4%, so the mesh itself was sound and the loss was in the SRAM's own connection. Each SRAM has fourteen M4 supply bars across its width. The core's M5 straps, at a 5.4 um pitch, crossed a 5.5 um wide coefficient SRAM once or twice per net, so its 1.5 mW went through a few M4 to M5 vias. How many straps crossed depended on where the SRAM fell against the strap pitch, which is why the drop varied from slice to slice.

The macro grid now puts M5 straps of its own over every SRAM, 0.12 um wide at a 1.08 um pitch, joined to the M4 bars and to the M6 mesh. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run S2)
   * - Static drop, VDD
     - 3.69% (25.8 mV)
     - 2.39% (16.7 mV)
   * - Setup slack at SS, sign-off
     - +37.0 ps
     - +36.0 ps
   * - Hold slack at FF, sign-off
     - +6.2 ps
     - +7.5 ps
   * - Routing, DRC, LVS
     - pass
     - pass
