G0: release RTL at the grade's period
=====================================

``make grade-synth`` and then ``make grade-place`` from the working tree on commit 7232933, before the grade's first commit and the fix that this run led to, with ``constraints/myna_gbf_grade_func.sdc`` (813.8 ps). This run did not do what it was meant to, and is kept because it decided two things.

What ran
--------

- ``make grade-synth`` synthesized the patched copy in ``build/grade/src`` with an empty ``grade/rtl.patch``, so release 1.1's RTL, at 813.8 ps. The worst slack in synthesis (sign-off derate, estimated wires) was -33.3 ps, on ``g_slice[6].u_slice.partial_high[24]`` from ``coef_word[9]``; the next 19 endpoints were all multiplier stage 1 (``partial_high``, ``partial_low``). No other family failed in synthesis.
- ``make grade-place`` was then started with the grade's patch in place. Its floorplan rule called the sub-make without the grade's file list, so the sub-make's synthesis rule saw the release's list (``rtl/``) and synthesized release 1.0's RTL at 813.8 ps. That netlist was placed: clk_core +30.2 ps, clk_div2 +64.2 ps, clk_div4 +54.3 ps, no failing endpoint (placement parasitics, ideal clocks).

What it decided
---------------

- The grade's make rules now pass the grade's file list with every sub-make call, and every grade target makes the patched sources first (``tools/grade.mk``; tools/README.rst, section Speed grade 2.0).
- Release 1.1's failures at the grade come mostly from a netlist sized for 888.9 ps: synthesis and placement repair at 813.8 ps close most of the 185 endpoints of the plan's table on their own, and multiplier stage 1 is the one family that synthesis could not close. The RTL changes of the plan (three multiplier stages, carry-select accumulate and cascade adders, rounding bias in a register) were made all the same, since the specification calls for them and they leave margin for the tree and routing; run G1 measures the result.
