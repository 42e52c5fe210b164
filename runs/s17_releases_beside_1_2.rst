S17: releases 2.1, 2.0 and 1.1 signed off again beside release 1.2
==================================================================

In a second clean clone of commit 05607df with an empty build folder, run beside S16 on the same machine: ``make grade21-signoff``, then ``make grade-signoff`` and ``make signoff`` in the same clone. Release 1.2 added files and rules of its own and changed none of the sources, flow files or configurations of the earlier releases; the clock report gained a line that lists the SRAM clock pins among each tree's sinks, with its pass and fail rules unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Steps
     - Sign-off
     - Final DEF
     - Time of the steps
   * - ``make grade21-signoff``
     - 24 of 24
     - SIGNOFF PASS myna_gbf-grade21, 31 checks, record 18 of 18
     - 2.1: 0464072d19415c21..., equal to S12's; 2.0: 4dc0ad52..., equal to S10's; 1.1: 34b163fb..., equal to S8's; 1.0: 46b11ea8..., equal to S6's
     - 1,810 s
   * - ``make grade-signoff``
     - 19 of 19
     - SIGNOFF PASS myna_gbf-grade, 31 checks, record 18 of 18
     - 4dc0ad52..., equal to S10's
     - 1,235 s
   * - ``make signoff``
     - 18 of 18
     - SIGNOFF PASS myna_gbf, 31 checks, record 18 of 18
     - 34b163fb..., equal to S8's
     - 1,643 s

The figures of each run equal its release run's (power 76.573, 84.045 and 84.045 mW; setup +29.7, +7.4 and +7.4 ps; hold +12.3, +9.85 and +9.85 ps).

CI, ``bash .ci/run`` in a third fresh clone of 05607df with an empty HOME, beside S17: 32 passed, 0 failed, in 1,084 s. Release 1.2's steps added about 7 minutes, most of it the sign-off of 1.2's function (197 s) and its early sign-off (114 s).
