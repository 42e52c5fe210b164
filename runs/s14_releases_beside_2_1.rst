S14: releases 1.1 and 2.0 signed off again beside release 2.1
=============================================================

In the clone and build folder of run S13 (commit c267c68), ``make signoff`` and then ``make grade-signoff`` were run after ``make grade21-signoff``, to show that the work of release 2.1 leaves the two earlier releases as they were signed off.

.. list-table::
   :header-rows: 1

   * - Target
     - Configuration (name)
     - Steps
     - Verdict
     - Final DEF
   * - ``make signoff``
     - ``signoff/myna_gbf_eco.toml`` (``myna_gbf``)
     - 18 of 18 passed
     - SIGNOFF PASS, 31 checks, record 18 of 18
     - release 1.1's, sha256 34b163fb..., equal to S8's
   * - ``make grade-signoff``
     - ``signoff/myna_gbf_grade.toml`` (``myna_gbf-grade``)
     - 19 of 19 passed
     - SIGNOFF PASS, 31 checks, record 18 of 18
     - speed grade 2.0's, sha256 4dc0ad52..., equal to S10's

Neither run rebuilt a layout that S13 had made, since their inputs' content was unchanged. Release 1.1's patch list now names ``eco/rtl.patch`` and ``eco/tb.patch``, so the new test patch in ``eco/`` reaches neither release 1.1's nor 2.0's sources, and their benches are the ones they were signed off with. Speed grade 2.0 still fails the case ``round_shift`` when it is applied (run F1); that is its erratum, not a change of its sign-off.
