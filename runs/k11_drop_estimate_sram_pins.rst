K11: the drop estimate's excess at the SRAM pins
================================================

The drop estimate (``make taps72-ir-estimate``, run K10) read about a third above the sign-off's static drop on release 3.0, and the same on release 4.0 once the sign-off's drop check ran there. We compared its solution with the sign-off's result files (the per-pin voltages, the per-resistor currents and the instance power table) on release 3.0's run S22 and on release 4.0's final layout, copied into the build folder.

What agreed
-----------

- Total current. Both solutions carry 62.37 mA through the M8 to M9 vias on release 3.0's VDD, which is 43.66 mW at 0.70 V.
- Current per SRAM. 2.345 mA passes through the M4 to M5 vias of slice 6's coefficient SRAM in both.
- Sources. Each rail has one pin shape on every M9 strap (13 on release 3.0, 15 on VDD and 16 on VSS on release 4.0), and the current along M9 sums to under 4 nA in both solutions, so both feed the whole of M9.
- Resistances. The technology LEF gives no layer resistance. The estimate takes the platform's RC values (M1 1.27 ohm per square, V1 to V3 17.2 ohm per cut, V8 6.3 ohm per cut) and the grid stage's M8 and M9 values (0.336 and 0.356 ohm per square). Solved with these values in OpenROAD, the grid has exactly the sign-off's resistor count (312,478 on VDD and 314,900 on VSS for release 3.0) and its drop within 0.1 mV.
- Standard cells. Over the 84,797 pins that drop more than 0.5 mV, the estimate is 0.025 mV above the sign-off on average.

Cause
-----

The excess sits at the coefficient SRAMs, whose pins read 2.4 to 2.9 mV above the sign-off's. The layout tool's solver spreads an SRAM's current evenly over the 70 nodes of its 14 M4 bars (32 to 35 uA at every M4 to M5 via) and leaves the bars apart. The SRAM LEF gives all 14 bars in one port, so they are one terminal. The sign-off's solution joins them at the bar centres, and there the current divides by conductance, from 0.03 mA on the bar farthest from the M6 vias to 0.50 mA on the nearest.

Fix
---

The estimate now solves the final DEF in OpenROAD, which keeps a macro pin as one terminal (tools page, section Release 4.0). OpenROAD adds a cell's Liberty power to the power set for it, which had given 68 times the current and the 66% seen before. The script therefore checks the cell views for their supply but loads none of them, and a library without cells gives the kit's units. The inputs are unchanged: the table's powers with the SRAM estimates, the same layer values and the same pins. A layout that is not a DEF now fails (``FAIL: build/z0/6_final.odb is not a DEF``).

Release 4.0 after the fix::

    power: 48.48 mW (23.98 mW of the table and 24.50 mW of estimates for 14 SRAMs)
    VDD: worst static drop 6.07 mV, 0.867% of 0.70 V (at most 3%), at g_slice[7].u_slice.u_coef_ram.u_ram VDD (86.1310, 57.2640) on M1, 236803 pins
    VSS: worst static drop 6.01 mV, 0.858% of 0.70 V (at most 3%), at g_slice[7].u_slice.u_coef_ram.u_ram VSS (86.1310, 57.2640) on M1, 236803 pins

.. list-table::
   :header-rows: 1

   * - Release, rail
     - Sign-off
     - Estimate before
     - Estimate after
   * - 3.0, VDD
     - 0.897% (6.28 mV)
     - 1.245%
     - 0.885% (6.19 mV)
   * - 3.0, VSS
     - 0.847% (5.93 mV)
     - 1.099%
     - 0.846% (5.92 mV)
   * - 4.0, VDD
     - 0.878% (6.15 mV)
     - 1.226%
     - 0.867% (6.07 mV)
   * - 4.0, VSS
     - 0.859% (6.01 mV)
     - 1.116%
     - 0.858% (6.01 mV)

``make taps72-ir-estimate-bad`` still passes. The table cut at line 100 fails with ``instances.tsv:100: cannot read``, and the limit of 0.5% fails with ``FAIL: VDD: worst static drop 6.07 mV, 0.867% ... (at most 0.5%)``.

Not checked
-----------

- The remaining 0.08 to 0.09 mV on VDD is not explained. The sign-off's own layer values and SRAM powers were not read.
- Joining the bars is exact only if the SRAM's internal grid ties them firmly. The abstract gives no internal grid, so the figure can be optimistic at the SRAM pins.
- Release 4.0 was solved from its layout's ``6_final.def``. That file differs in bytes from the DEF that the sign-off exported, but the two give the same resistor counts.
- The runs used copies of both layouts in the build folder and were not repeated from a clean clone. The cases that K10 failed by hand were not run again.

Retired (2026-12-25): the power and drop estimates named here are retired, with their make rules, bad inputs and steps, because the sign-off's own power and drop checks run on release 4.0 and the project keeps no copy of a check that the sign-off makes (run Y5).
