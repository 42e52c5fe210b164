F1: the rounding case on releases 1.1, 2.0 and 2.1
===================================================

Speed grade 2.0 decodes the rounding bias in 31 bits, so at ``OUT_SHIFT`` = 31 bias bit 30 is never set (design review H1). The case ``round_shift`` was written to show it before any fix was judged: it steps the shift through 31, 30, 0, 1 and 31 across slot boundaries, with accumulations set exactly by two direct-written filters. ``make round-case`` (commit 0f38287 and later) builds each release's sources with the test patch ``eco/round_shift_tb.patch`` and plays the case alone.

.. list-table::
   :header-rows: 1

   * - Release
     - Sources
     - Period
     - Result
   * - 1.1
     - ``eco/rtl.patch``, ``eco/tb.patch``
     - 0.8889 ns
     - BENCH PASS, 160 outputs checked
   * - 2.0
     - the same and ``grade/rtl.patch``
     - 0.8138 ns
     - BENCH FAIL, 9 errors
   * - 2.1
     - the same and ``grade21/rtl.patch``
     - 0.8138 ns
     - BENCH PASS, 160 outputs checked

The failing lines on 2.0, from ``build/round_case/2.0/round_shift.log``:

::

    ERROR 11309003 edge 13893: output 0 is 0000ffff, expected 00010000 (x[2m] captured at edge 13867)
    ERROR 11323655 edge 13911: output 1 is ffff0000, expected 00000000 (x[2m] captured at edge 13885)
    ERROR 11338307 edge 13929: output 2 is ffff0000, expected ffff0001 (x[2m] captured at edge 13903)
    ERROR 11352959 edge 13947: output 3 is 0000ffff, expected 0001ffff (x[2m] captured at edge 13922)
    ERROR 11770541 edge 14460: output 31 is 00ffff00, expected 0100ff00 (x[2m] captured at edge 14434)
    ERROR 13216205 edge 16236: output 128 is ffff0000, expected 00000001 (x[2m] captured at edge 16210)
    ERROR 13231671 edge 16255: output 129 is ffffffff, expected 00000000 (x[2m] captured at edge 16229)
    ERROR 13246323 edge 16273: output 130 is 0000ffff, expected 0001ffff (x[2m] captured at edge 16247)
    ERROR 13678557 edge 16804: output 159 is ff0000ff, expected ff010100 (x[2m] captured at edge 16778)

Outputs 0 to 31 are the first slot at shift 31 and outputs 128 to 159 the last, so output 0 is the first output of the case and output 128 the first after the step back from 1 to 31. Each failing output is one whose accumulation has bit 30 set, in I, Q or both: 2^30 gives 0 for 1 (output 0, I), -1 gives -1 for 0 (output 129), -2^30 gives -1 for 0 (output 128, I), and 2^39 - 1 gives 255 for 256 (outputs 31 and 159). Every output at shifts 30, 0 and 1 agrees with the model on 2.0, as it must, since only bias bit 30 is missing.

With the RTL fix every output passes on 2.1. Sign-off then plays the case, in the averager run of 2.1's list, on 2.1's RTL and on its synthesized and routed netlists (runs S12 and S13).

Not run: the case at 6 and 7 slices, which the generator does not write, and the case in the four-state simulator on its own (sign-off's bench and gate runs are two-state).
