B3: sample latency by input spacing, releases 1.0 to 4.0
==========================================================

The specification (section Throughput and latency) said that the RTL takes 25 cycles "at the closest input spacing" and cited a run B1 that has no record. Run B2 found 26 at the closest pair spacing of 8 cycles on releases 1.0 and 1.2. This run measures the latency at each spacing that the benches give, on every RTL that the project releases, so that the specification can state it.

The rule of run B2 ran first, at commit 00d5fa9, in the main build folder:

::

  make taps72-latency-trace

It writes the copy of release 1.2's workload with 552 of its 2,212 pairs moved to 8 cycles (``build/taps72/latency/closest/workload``), and prints the latency by spacing of ``x[2m]`` after ``x[2m-1]`` for release 4.0, release 1.2 and release 1.2 on the moved copy. The other releases ran by hand at commit 2649eb1, whose RTL, bench, cases and trace script equal 00d5fa9's, on the same two workloads, each with a wave file (``SRC`` is ``eco`` for release 1.1, ``grade`` for 2.0, ``grade21`` for 2.1 and ``grade22`` for 2.2; the grades at ``BENCH_PERIOD=0.8138``):

::

  make SRC-src
  make bench-wave DESIGN_JSON=build/SRC/src/design.json BENCH_DIR=build/SRC/tb WAVE_NAME=workload
  make bench-wave DESIGN_JSON=build/SRC/src/design.json BENCH_DIR=build/SRC/tb WAVE_NAME=closest \
       WAVE_RUN="+test=case +case=workload +casedir=build/taps72/latency/closest"
  make bench-wave WAVE_NAME=workload10
  make bench-wave WAVE_NAME=closest10 WAVE_RUN="+test=case +case=workload +casedir=build/taps72/latency/closest"
  python3 scripts/latency_trace.py build/grade22/tb/wave/closest.vcd --slices 8
  python3 scripts/latency_trace.py build/grade22/tb/wave/workload.vcd --slices 8

The last two ``bench-wave`` runs are release 1.0's own bench. Every bench run passed. Release 3.0's RTL is release 1.2's, so it was not run again.

Latency by spacing, from the trace, which pairs each output with its two newest samples (core cycles; every output at one spacing had the same latency):

.. list-table::
   :header-rows: 1

   * - Spacing of ``x[2m]`` after ``x[2m-1]``
     - Release 1.2, workload
     - Release 1.2, moved copy
     - Release 2.2, workload
     - Release 2.2, moved copy
     - Release 4.0, workload
   * - 8 cycles
     - (none)
     - 26 (552 outputs)
     - (none)
     - 27 (552)
     - 28 (443)
   * - 9 cycles
     - 25 (1,868)
     - 25 (1,399)
     - 26 (1,868)
     - 26 (1,399)
     - 27 (1,329)
   * - 10 cycles
     - 24 (344)
     - 24 (261)
     - 25 (344)
     - 25 (261)
     - 26 (329)
   * - Worst and mean
     - 25, 24.84
     - 26, 25.13
     - 26, 25.84
     - 27, 26.13
     - 28, 27.05

The trace reads the coefficient register of releases 1.2, 2.2 and 4.0, so it stops on the wave files of releases 1.0, 1.1, 2.0 and 2.1 (``FAIL: the wave file has no signal myna_gbf_tb.dut.g_slice[0].u_slice.read_miss``). For those only the bench's own worst latency was read:

.. list-table::
   :header-rows: 1

   * - Release
     - Workload (spacings 9 and 10)
     - Moved copy (spacings 8, 9 and 10)
   * - 1.0
     - 25
     - 26
   * - 1.1
     - 25
     - 26
   * - 2.0
     - 26
     - 27
   * - 2.1
     - 26
     - 27

What sets it: the schedule of an output starts in the cycle after ``x[2m-1]`` is accepted and issues one step a cycle, so slice 0's second step issues ``2 * SLICES`` cycles after ``x[2m-1]``, whatever the spacing of ``x[2m]`` (run B2). From that step on an output takes a fixed number of cycles: 18 for releases 1.0 to 1.2, 3.0 and 4.0, and 19 for the speed grades 2.0 to 2.2, whose multiplier has one more stage. The latency is therefore ``2 * SLICES + 18`` less the spacing for releases 1.0 to 1.2 and 3.0 (34 less the spacing), one more for the grades (35 less the spacing), and 36 less the spacing for release 4.0. Every measured point above fits that rule. The largest latency of each release is at the closest spacing that the pair rule allows, 8 cycles: 26 for releases 1.0 to 1.2 and 3.0, 27 for the grades and 28 for release 4.0, all within 32.

Not checked:

- Spacings above 10 cycles were not run. The rule holds while slice 0's second step still waits behind the schedule, which by the same count is up to ``2 * SLICES - 1`` cycles (15 for eight slices); what a wider spacing gives was not measured.
- The moved copy is release 1.2's workload; the grades ran it at 0.8138 ns, where its spacings in core cycles are the same.
- Release 3.0 was not run, since its RTL is release 1.2's. The netlists were not run.
- The hand runs are not a make rule; the commands above repeat them.
