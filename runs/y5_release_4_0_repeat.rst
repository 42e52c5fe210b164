Y5: release 4.0 repeated with the estimates retired
===================================================

Release 4.0 stays commit 32d7c0a. Commits 34fcbff, 5335ba8 and 2649eb1 took release 4.0's power and drop estimates out of the steps, the make include and the scripts, since the sign-off runs its own power and drop checks on release 4.0 and the project keeps no copy of a check that the sign-off makes. The power split now groups the sign-off's own table against the sign-off's own total. Nothing in the design, constraints, layout or limits changed.

Run Y5 ran ``make taps72-signoff`` from a clean clone of commit 031266d with an empty build folder and the lock in place, on a machine with no other run. It rebuilt releases 1.0 and 1.1 and release 4.0 from the committed files, and all 28 steps passed in 2,476 s (the sign-off 793 s, the saturation runs 645 s, the worst-path table 422 s, the layout 140 s). Run Y4 had 30 steps, two of them the power estimate and its bad input, and took 3,079 s beside two other release runs.

::

    PASS  power        3 of 3 items passed, 589 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 22 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS myna_gbf-taps72: 31 passed; not applicable: antenna, rebuilt, levels
    28 passed, 0 failed

- The record check passed against run Y3's rows in ``runs/signoff.csv``.
- The final DEF has sha256 ``d0059fe14ccdd85e89c1...``, equal to runs Y3's and Y4's, and the layout pictures came out equal to the committed ones (the clone's tree stayed clean).
- The power split gives 48.406 mW in its groups, equal to the sign-off's ``power_mw``.

Not run: releases 3.0 and 2.2 use neither estimate, so their release runs were not repeated. The sign-off's other figures were compared with Y3's only by its record check.

CI
--

``bash .ci/run`` in a fresh clone of commit 031266d, with an empty HOME, on a machine with no other run, after run Y5 ended, passed 37 of 37 steps in 1,189 s (19 min 49 s), against 1,177 s at commit 1407c73 (run Y4). CI never ran either estimate, so its steps are the same.
