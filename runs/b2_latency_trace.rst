B2: sample latency traced on releases 1.2 and 4.0
=================================================

Release 4.0's workload gives a sample latency of 28 core cycles, three more than release 1.2's 25 and two more than the plan, and at the RTL freeze its cycles had not been traced. We made a wave file of each workload in the simulator's four-state run and traced the worst output from the edge that captures ``x[2m]`` in the port register to the edge that launches ``smp_out_valid``, at commit c29eef6:

::

  make taps72-latency-trace
  make taps72-latency-trace-bad

The first rule runs the workload of release 4.0 and of release 1.2 with a wave file each. It then runs release 1.2 on a copy of its workload in which ``scripts/closest_pairs_case.py`` moves the second sample of one pair in four (552 of 2,212) to 8 cycles after the first, with the expected outputs moved to the same cycles. Every run passed the bench. ``scripts/latency_trace.py`` pairs each output with its two newest samples, prints the latency by spacing and traces the last output at the worst latency. It fails unless its steps add up to the latency and the latency is the one that the bench printed. The three runs and traces took 19 s at four threads.

Lines of release 4.0's trace (cycle, cycles after the capture of ``x[2m]``, event):

::

  cycle  40450    -8  x[2m-1] in the port register (u_smp_in.sample_valid), take_first
  cycle  40451    -7  step 0 issued: slice 8, pass 0
  cycle  40458    +0  x[2m] in the port register, take_second, word 48 to history a
  cycle  40459    +1  history write done, word_written
  cycle  40459    +1  step 8 issued: slice 0, pass 0
  cycle  40468   +10  step 17 issued: slice 0, pass 1
  cycle  40469   +11  step_valid to slice 0 (pass 1), hist_read
  cycle  40472   +14  slice 0 samples register loaded
  cycle  40480   +22  slice 0 last operand registered (operand)
  cycle  40483   +25  slice 0 accumulator acc_q, finish_q
  cycle  40483   +25  slice 1 cascade_out_q, sum_valid
  cycle  40484   +26  slice 0 cascade_out_q, sum_valid
  cycle  40486   +28  smp_out_valid launched

and of release 1.2's:

::

  cycle  42565    -9  x[2m-1] in the port register (u_smp_in.sample_valid), take_first
  cycle  42574    +0  x[2m] in the port register, take_second, word 162 to history a
  cycle  42575    +1  history write done, word_written
  cycle  42581    +7  step 15 issued: slice 0, pass 1
  cycle  42582    +8  step_valid to slice 0 (pass 1), hist_read
  cycle  42599   +25  smp_out_valid launched

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2
     - Release 1.2, pairs moved to 8
     - Release 4.0
   * - Outputs
     - 2,212
     - 2,212
     - 2,101
   * - Worst latency, core cycles
     - 25
     - 26
     - 28
   * - Mean latency, core cycles
     - 24.84
     - 25.13
     - 27.05
   * - Spacing of ``x[2m]`` after ``x[2m-1]`` at the worst latency
     - 9 (1,868 outputs)
     - 8 (552)
     - 8 (443)
   * - Slice 0's second step issued, cycles after ``x[2m-1]`` is captured
     - 16
     - 16
     - 18
   * - Wait for the schedule after the earliest issue
     - 6
     - 7
     - 9
   * - From slice 0's step command to ``smp_out_valid``
     - 17
     - 17
     - 17

The step table is in the specification (section Release 4.0, RTL freeze). The schedule is timed from ``x[2m-1]``, so the latency is ``2 * SLICES + 18`` less the spacing of ``x[2m]``. Two of the three extra cycles are slice 8's steps, one in each pass ahead of slice 0's second step, and one is the spacing of 8, which release 1.2's workload never has. No cycle is lost to a stall, the cascade adds nothing over nine slices, and we found no fault against the specification, so the RTL stays as frozen.

By hand, release 1.0's bench (``make bench-build``, then ``build/tb/obj/Vmyna_gbf_tb +test=case +case=workload +casedir=build/taps72/latency/closest +period_ns=0.8889``) gave the same 26 and 25.13 on the moved copy and passed. The 25 cycles that the specification (section Throughput and latency) and the interface specification give for the closest input spacing therefore hold only for spacings of 9 or more. Those figures were not changed here. Run B1, which the specification cites for them, has no record in this folder.

The trace was seen to fail on each of its three bad inputs:

::

  FAIL: worst latency 28 in the wave file, the bench printed 27
  FAIL: the wave file has no signal myna_gbf_tb.dut.g_slice[8].u_slice.command (18 missing)
  FAIL: the wave file ends before its definitions

Not checked:

- The trace reads the four-state run, not the two-state bench that the sign-off runs. Both give the same worst and mean latency on both workloads.
- One output of each run is traced. The first output at 28 in release 4.0's workload (cycle 2079) reads its coefficients from the SRAM and not from the coefficient register, and takes the same steps.
- The other bench runs, pairs abandoned at a ``slot_start`` or by the 48-cycle rule, the first outputs after a core reset, releases 1.1, 2.0 to 3.0 and any netlist were not traced.
- The moved copy of release 1.2's workload is made in the build folder and is not kept as a case.

Corrected (2026-12-25): the specification's sentence in section Throughput and latency now gives the latency at each input spacing from run B3, and no longer cites run B1; the interface specification's figures for releases 1.1 and 2.0 were corrected with it.
