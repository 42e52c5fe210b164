K5: the checks added for release 2.1, seen to fail
==================================================

Each check that release 2.1 added or changed was run once on an input that it must reject, in the build folder of run S12.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Rounding case on each release (``make round-case``)
     - speed grade 2.0's RTL, on which the case must fail (run F1)
     - the case fails with 9 errors, so the target passes only because 2.0 is expected to fail
   * - The same target, its expected failure
     - ``make round-case-2.0`` with ``grade21/rtl.patch`` added to 2.0's patch list, so that "2.0" passes
     - exit 2: ``release 2.0: pass, expected fail, 0 error lines``
   * - The case generator's own check (``check_round_shift``)
     - a copy of the generator whose last targets are 2^39 - 2
     - ``ValueError: round_shift: no accumulation of [549755813887] at shift 31``; ``model/test_round_shift.py`` feeds it six more bad sets of outputs, each refused
   * - Unit comparisons (``make unit-compare-bad``)
     - 2.0's output stage, and two broken copies of the slice (the upper half's carry dropped when it is all ones, ``mul3_first`` taken one stage early)
     - each fails with mismatches: 793 (all at shift 31), 4,625 and 12,096; the target passes only when all three fail
   * - Spare report, used spares
     - 2.1's final database with ``spare_012_nand2/B`` put back on its tie (``BAD_LAYOUT=spares_used`` of ``scripts/make_bad_layout.tcl``)
     - exit 1: ``FAIL: spare_012_nand2/B is still tied low, though spare_012_nand2 drives eco_bias30_lower_n``
   * - Spare report, free spares, after the change
     - the bad grade database of K4 (``BAD_LAYOUT=spares``)
     - exit 1 with the same four failures as in K4
   * - Base check of the grade (``make grade21-base-check``), sources
     - ``GRADE_BASE_COMMIT`` set to d57edab, whose ``grade/flow.patch`` differs
     - ``FAIL: the grade's sources differ from release 2.0: grade/flow.patch | 37 ++-``
   * - The same, commit
     - a commit name that is not in the history
     - ``FAIL: release commit ... is not in this history``
   * - The same, final DEF
     - ``GRADE_BASE_LAYOUT_SHA256`` set to release 1.0's DEF checksum (``eco/base_layout.sha256``)
     - ``6_final.def: FAILED``
   * - Abstract against 2.0's (``make grade21-abstract-check``)
     - a copy of 2.0's LEF with the first pin of ``clk_core`` moved by one site
     - exit 2: ``differ: byte 328, line 18``
   * - Equivalence of the final netlist with 2.1's RTL (``make grade21-eq``)
     - the grade's final netlist, without the ECO, against 2.1's RTL with 2.1's stages
     - exit 2, ``INCONCLUSIVE: no relation between the registers was found``, after 15 minutes

The equivalence run on the bad netlist fails, as any answer but a proof does, but it gives no counterexample: the equivalence checker could not pair the registers once ``round_bias[30]`` differed, so it does not name the fault. The rounding case and the unit comparison name it. The floorplan check's change (fill left out of the placed utilization) was not run on a new bad input: the utilization rule itself is unchanged, and its bad layouts of K2 have no fill.
