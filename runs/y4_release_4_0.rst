Y4: the release run of release 4.0
==================================

Release 4.0 is commit 32d7c0a. Run Y4 ran ``make taps72-signoff`` from a clean clone of it with an empty build folder and the lock in place. It rebuilt releases 1.0 and 1.1 and release 4.0 from the committed files, and all 30 steps passed in 3,079 s, beside the two runs below on the same machine (the sign-off 1,183 s, the saturation runs 631 s, the layout 134 s).

::

    PASS  slack        42 of 42 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS myna_gbf-taps72: 31 passed; not applicable: antenna, rebuilt, levels

- The record check passed against run Y3's rows in ``runs/signoff.csv``, 16 figures and both coverage items.
- The final DEF has sha256 ``d0059fe14ccdd85e89c1...``, equal to run Y3's, and the layout pictures came out equal to the committed ones.
- The figures are Y3's: setup +34.4 ps, hold +9.0 ps, power 48.41 mW, drop 0.878%, latency 28, 9.155 core cycles a sample, regeneration 364. Run Y3's record has the clock report, the power by group and the worst-path table.

Beside it, in two more clean clones of 32d7c0a:

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Steps
     - Final DEF
   * - ``make compact-signoff`` (release 3.0)
     - SIGNOFF PASS, 31 checks, record check passed
     - 29 of 29
     - ``31ba9a9dfbbc4d7f...``, run S22's
   * - ``make grade22-signoff`` (release 2.2)
     - SIGNOFF PASS, 31 checks, record check passed
     - 29 of 29
     - ``256acb7293051c08...``, run S19's


CI
--

``bash .ci/run`` in a fresh clone of commit 1407c73, whose files differ from 32d7c0a's only in documents, run records and comments in tools/, with an empty HOME, on a machine with no other run, passed 37 of 37 steps in 1,177 s (19 min 37 s), against 1,236 s at commit cd5372d (run Y1). An earlier pass at commit adb801c, which overlapped the start of these release runs, took 1,182 s.
