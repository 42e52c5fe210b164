Y2: power and drop of release 4.0 with the corrected limits
===========================================================

Release 4.0's locked limits were copied in again at commit cc461fd. They no longer name an estimate for the fakeram_256x64, which release 4.0 does not hold, so the sign-off's power and drop checks run. We ran them alone on run Y1's layout, in a clone of cc461fd whose build folder held run Y1's results:

::

    signoff run -j 4 --only power,ir,goals --out <own folder> signoff/myna_gbf_taps72.toml

::

    PASS  power        3 of 3 items passed, 294 s
    PASS  ir           2 of 2 items passed, 406 s
    ERROR goals        1 of 5 items passed, 0 s
    figures: power_mw=48.48

The goals error is expected in a run of three checks: the bench and layout figures come from checks that were not run. The power goal passed at 48.48 mW against 50.0. A run with ``--only`` is no sign-off, and run Y3 gives the sign-off of the closed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - The project's estimate (run Y1)
     - Sign-off (this run)
   * - Power on the workload at TT
     - 48.48 mW
     - 48.48 mW (32.50 mW in the SRAMs, 24.50 mW of them estimates)
   * - Static drop, VDD
     - 1.226%
     - 0.878% (6.15 mV), at ``g_slice[7].u_slice.u_coef_ram.u_ram``
   * - Static drop, VSS
     - 1.116%
     - 0.859% (6.01 mV), at the same SRAM

The power estimate gives the sign-off's total to the digit, as it did on release 3.0. The drop estimate reads 40% high at the same SRAM pin, as it did on release 3.0 (1.245% against 0.897%). The sign-off feeds VDD over its 15 pin shapes on M9 and VSS over its 16.

Retired (2026-12-25): the power and drop estimates named here are retired, with their make rules, bad inputs and steps, because the sign-off's own power and drop checks run on release 4.0 and the project keeps no copy of a check that the sign-off makes (run Y5).
