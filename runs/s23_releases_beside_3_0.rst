S23: releases 1.1, 2.0, 2.1, 1.2 and 2.2 signed off again beside release 3.0, and CI
====================================================================================

Release 3.0 changed files that every release reads: the synthesis rule takes its script as a setting (``tools/flow.mk``), the floorplan check gained release 3.0's placed limit, the stacked-macro rule and the M5 pin rule (``scripts/check_floorplan.tcl``), the pin table writer gained a header setting, and a comment of release 2.2's layout constraints was corrected. Three more clean clones of the release commit 511b967, each with ``build/`` an empty folder, therefore signed off every earlier release again. From 07:42 UTC the first ran ``make grade22-signoff`` and then ``make grade21-signoff``, and the second ``make lowpower-signoff`` and then ``make grade-signoff``, beside run S22; the third ran ``make signoff`` from 08:27. Every run gave SIGNOFF PASS with 31 applicable checks, the record check against its own rows included, every step passed, and each final DEF equals the release run's.

.. list-table::
   :header-rows: 1

   * - Target
     - Steps
     - Time (sum of steps)
     - Sign-off
     - Final DEF, sha256
   * - ``make signoff`` (release 1.1)
     - 18 of 18
     - 1,957 s
     - SIGNOFF PASS ``myna_gbf``, 31 checks
     - 34b163fb2026d3b0..., equal to S8's
   * - ``make grade-signoff`` (speed grade 2.0)
     - 19 of 19
     - 1,672 s
     - SIGNOFF PASS ``myna_gbf-grade``, 31 checks
     - 4dc0ad528e2dea08..., equal to S10's
   * - ``make grade21-signoff`` (release 2.1)
     - 24 of 24
     - 1,608 s
     - SIGNOFF PASS ``myna_gbf-grade21``, 31 checks
     - 0464072d19415c21..., equal to S13's
   * - ``make lowpower-signoff`` (release 1.2)
     - 27 of 27
     - 2,403 s
     - SIGNOFF PASS ``myna_gbf-lowpower``, 31 checks
     - 1a288fb3bec7675d..., equal to S16's
   * - ``make grade22-signoff`` (release 2.2)
     - 29 of 29
     - 2,676 s
     - SIGNOFF PASS ``myna_gbf-grade22``, 31 checks
     - 256acb7293051c08..., equal to S18's

The base checks of releases 1.0 and 2.0 passed in every run, so ``tools/synth.tcl`` and the other base sources are as released. The floorplan checks of releases 1.2 and 2.2 passed under the changed check, as did release 1.0's placement in CI. The times are those of runs that shared the machine's 15 cores with each other and with S22.

CI
--

``bash .ci/run`` in a fresh clone of commit d65ad83 (release 3.0's code with its first documents) with an empty ``HOME``, from 09:09 UTC, when no other run was left on the machine: 34 passed, 0 failed, in 941 s. The list is that of ``scripts/ci_steps.sh`` as release 3.0 changed it: release 3.0's layout through global placement with its floorplan check and early sign-off, and the check of its pin table by edge, in place of release 1.2's layout through placement, which ``make lowpower-signoff`` runs.

::

   === model: PASS (1 s)
   === cases: PASS (3 s)
   === signoff_function: PASS (120 s)
   === reset_four_state: PASS (1 s)
   === synth: PASS (16 s)
   === floorplan: PASS (2 s)
   === place: PASS (11 s)
   === equivalence: PASS (9 s)
   === scan_shift: PASS (2 s)
   === early: PASS (75 s)
   === floorplan_check: PASS (1 s)
   === eco_synth: PASS (18 s)
   === crossing_list: PASS (2 s)
   === round_case: PASS (5 s)
   === unit_compare: PASS (3 s)
   === unit_compare_bad: PASS (4 s)
   === lowpower_function: PASS (153 s)
   === lowpower_reset_four_state: PASS (1 s)
   === coef_case: PASS (5 s)
   === unit_compare_coef: PASS (9 s)
   === unit_compare_coef_bad: PASS (9 s)
   === grade22_function: PASS (154 s)
   === grade22_reset_four_state: PASS (1 s)
   === grade22_cases: PASS (6 s)
   === unit_compare_grade22: PASS (17 s)
   === unit_compare_grade22_bad: PASS (57 s)
   === grade22_place: PASS (39 s)
   === grade22_floorplan_check: PASS (3 s)
   === grade22_early: PASS (89 s)
   === grade22_crossing_list: PASS (3 s)
   === compact_place: PASS (32 s)
   === compact_floorplan_check: PASS (3 s)
   === compact_early: PASS (86 s)
   === compact_pin_doc: PASS (1 s)
