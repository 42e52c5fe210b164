S20: releases 1.1, 2.0, 2.1 and 1.2 signed off again beside release 2.2, and CI
===============================================================================

Two more clean clones of the release commit 01f8654, each with ``build/`` an empty folder, ran beside run S19 from 04:04 UTC. The first ran ``make signoff`` and then ``make grade-signoff``, the second ``make grade21-signoff`` and then ``make lowpower-signoff``. Every run gave SIGNOFF PASS with 31 applicable checks, the record check against its own rows included, and every step passed. Each final DEF equals the release run's.

.. list-table::
   :header-rows: 1

   * - Target
     - Steps
     - Time
     - Sign-off
     - Final DEF, sha256
   * - ``make signoff`` (release 1.1)
     - 18 of 18
     - 2,713 s
     - SIGNOFF PASS ``myna_gbf``, 31 checks
     - 34b163fb2026d3b0..., equal to S8's
   * - ``make grade-signoff`` (speed grade 2.0)
     - 19 of 19
     - 1,728 s
     - SIGNOFF PASS ``myna_gbf-grade``, 31 checks
     - 4dc0ad528e2dea08..., equal to S10's
   * - ``make grade21-signoff`` (release 2.1)
     - 24 of 24
     - 2,601 s
     - SIGNOFF PASS ``myna_gbf-grade21``, 31 checks
     - 0464072d19415c21..., equal to S13's
   * - ``make lowpower-signoff`` (release 1.2)
     - 27 of 27
     - 2,329 s
     - SIGNOFF PASS ``myna_gbf-lowpower``, 31 checks
     - 1a288fb3bec7675d..., equal to S16's

The times are those of runs that shared the machine's 15 cores with S19, the other clone and CI.

CI
--

``bash .ci/run`` in fresh clones with an empty ``HOME``, on the list of ``scripts/ci_steps.sh`` that release 2.2 changed (33 steps: speed grade 2.0's bench and layout through placement and release 2.1's bench left to their release runs, release 2.2's taken in):

.. list-table::
   :header-rows: 1

   * - Commit
     - Beside
     - Result
     - Time
   * - 1db5797
     - run S18
     - 32 passed, 1 failed: release 2.2's floorplan check, on the stand-in word that commit 4508c7b replaced
     - 1,117 s
   * - 402d116
     - runs S19 and S20, three release runs at once
     - 33 passed, 0 failed
     - 1,624 s
   * - 402d116
     - run S20's last two release runs
     - 33 passed, 0 failed
     - 1,200 s

The longest steps are the function sign-offs of releases 1.1, 1.2 and 2.2 (about 150 to 270 s each under load) and the early sign-offs (about 100 to 300 s). CI was not timed on an idle machine.
