K10: release 4.0's estimates seen to fail
=========================================

The two checks that stand in for the sign-off's power and drop checks on release 4.0 (sign-off pending list) were each run on bad inputs made from run Y1's sign-off run, and failed with the lines below. Each make rule succeeds only when the check exits 1 with its line, and both rules passed in the same clone as run Y1, at commit 0a4999f.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Power estimate (``make taps72-power-estimate-bad``)
     - A goal of 40.0 mW, under the total
     - ``FAIL: power 48.48 mW is over 40.0 mW``
   * - Power estimate
     - The per-instance table with line 100 cut short by one field
     - ``FAIL: build/faults/taps72/power/cut/power/instances.tsv:100: cannot read: ...``
   * - Power estimate
     - The power session's log without its last line (``SCRIPT FINISHED``)
     - ``FAIL: build/faults/taps72/power/unfinished/power/power.log is missing or has no line SCRIPT FINISHED``
   * - Drop estimate (``make taps72-ir-estimate-bad``)
     - The per-instance table with line 100 cut short
     - ``FAIL: build/faults/taps72/ir/cut/power/instances.tsv:100: cannot read: FILLER_0_1200 ...``
   * - Drop estimate
     - A limit of 0.5%, under the drop
     - ``FAIL: VDD: worst static drop 8.58 mV, 1.226% of 0.70 V (at most 0.5%), at g_slice[7].u_slice.u_coef_ram.u_ram VDD ...``

The drop estimate was also seen to fail by hand, with no make rule kept, on a table with one line deleted (``1 placed instances with a supply pin are not in ...``), on a power log without its last line, on release 3.0's table against release 4.0's layout, on an SS Liberty in the list (``characterized at 0.63 V, not at the supply of 0.7 V``) and on a solver error (``FAIL: VDD: the solver stopped: PSM-0021``).

Both estimates were also run on release 3.0's run S22, where the sign-off's own checks ran: the power estimate gave the sign-off's 43.66 mW, and the drop estimate 1.245% (VDD) and 1.099% (VSS) against the sign-off's 0.897% and 0.847%, at the same SRAM pin. The drop estimate therefore reads about a third high there, and the cause was not found.

Run K11 later found the cause: the solver that the estimate first ran in spread each SRAM's current over its supply bars as separate terminals. Solved in OpenROAD, which keeps the pin as one terminal, the estimate gives 0.885% on release 3.0 against the sign-off's 0.897%.

Retired (2026-12-25): the power and drop estimates named here are retired, with their make rules, bad inputs and steps, because the sign-off's own power and drop checks run on release 4.0 and the project keeps no copy of a check that the sign-off makes (run Y5).
