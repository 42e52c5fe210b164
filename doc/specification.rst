Myna-GBF specification
======================

Myna-GBF is the guard-band receive filter of one receive antenna in a subband-full-duplex radio unit. It takes the 100 MHz carrier as complex samples at 122.88 Msps, filters out the uplink subband with a polyphase decimate-by-2 FIR, and returns it at 61.44 Msps. Once per downlink slot it regenerates the filter coefficients from the downlink leakage that the radio unit's FFT block measured, and the new coefficients take effect at a later slot boundary.

The block is built in ASAP7 at 1.125 GHz and is hardened once, flat, as ``myna_gbf``. The radio unit's ASIC places four copies, one per receive antenna. Ports and registers are given in the interface specification (Myna-GBF interface, all sections). Integration rules are in the integration notes.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - MAC slices (parameter ``SLICES``)
     - 8 (the RTL supports 6, 7 and 8)
   * - Taps ``T``
     - 8 x ``SLICES`` (64)
   * - Sample, coefficient, accumulator
     - 16, 20 and 40 bits, two's complement
   * - Unique taps (even symmetry)
     - ``T``/2 (32)
   * - Bandwidth settings
     - 4
   * - SRAMs
     - 13: 2 x ``fakeregfile_128x64``, 8 x ``fakeram7_64x21``, 2 x ``fakeram7_256x32``, 1 x ``fakeram_256x64``

Nine slices would need 36 unique taps per setting, which the 256-word shape memory can't hold (4 settings x 8 shapes x 8 groups of four taps), so the RTL stops at eight.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - clk_core
     - pin
     - 888.889 ps
     - sample ports, history, sequencer, slices, output stage, coefficient banks, slot timing
   * - clk_div2
     - divider on clk_core
     - 1777.778 ps
     - registers (AXI4-Lite), regenerator, shape memory
   * - clk_div4
     - divider on clk_core
     - 3555.556 ps
     - leakage report port, averager and its memories
   * - scan_clk
     - pin
     - 10 ns
     - every register, in scan shift only

All three functional clocks are synchronous. Every path among them is timed in one core cycle where their edges align, and none has a false path, multicycle path or clock group.

Divider phase
~~~~~~~~~~~~~

The dividers are a free-running two-bit phase count on clk_core, with no reset. We number the core cycles of one clk_div4 period by the phase ``p`` from 0 to 3. A cycle with ``p`` = 0 begins on a common rising edge of clk_div2 and clk_div4, and clk_div2 also rises at the start of ``p`` = 2. The core logic keeps its own copy of ``p``, and uses it to take each signal from a divided domain once and to hold each signal to a divided domain for a whole divided cycle.

``div_sync`` is registered at the port. When it is captured high at core edge E, edge E+1 is a common rising edge of both divided clocks. The ASIC's clock controller sends this pulse to all four receive chains, to the report source and to the register master, which keeps their divided clocks in phase.

- While the core domain is in reset, every captured ``div_sync`` loads the phase.
- After the core reset has been released, a ``div_sync`` that agrees with the running phase changes nothing. One that disagrees is not applied, and sets the sticky phase error (``STATUS.phase_error``).
- The dividers keep running through every reset. After power-up the phase is unknown until ``div_sync`` has been pulsed once while ``rst_core_n`` is asserted, which the integration notes require.

Crossings to slower clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

At a common edge the silicon gives a slower-clock register the value that a faster-clock register held before the edge. A zero-delay simulation of the RTL or a netlist makes the divided clocks from the divider flops, so the core registers change first and the divided-clock registers take the new value. No outcome may depend on that difference. The two divided clocks come from divider flops on the same core edge, so between them the simulation takes the old value, as the silicon does.

The table lists every signal that a faster clock launches and a slower clock captures. ``make crossing-list`` finds the launching and capturing registers of every such path in the synthesized netlist of release 1.1, and fails unless the table names each launching signal.

.. list-table::
   :header-rows: 1

   * - Signal
     - Launch, capture
     - Changes at a common edge
     - Why no outcome depends on it
   * - ``st_phase_error``
     - clk_core, clk_div2 (``STATUS``)
     - no
     - copied at core edges that start ``p`` = 1 and 3
   * - ``active_bank``, ``coef_valid``, ``shadow_complete``, ``overrun``, ``parity_error``, ``skip_count``, and since release 1.1 their copies ``st_active_bank``, ``st_coef_valid``, ``st_shadow_complete``, ``st_overrun``, ``st_parity``, ``st_skip_count``
     - clk_core, clk_div2 (``STATUS``, ``SKIP_COUNT``)
     - release 1.0: yes, at any swap, skip, write or event; release 1.1: no
     - since release 1.1 the registers read core copies (``st_*``) that change only at core edges that start ``p`` = 1 and 3
   * - ``shadow_complete``, since release 1.1 ``st_shadow_complete``
     - clk_core, clk_div2 (regenerator's end of run)
     - release 1.0: yes, when the last write lands; release 1.1: no
     - since release 1.1 the regenerator reads the same copy as ``STATUS``
   * - ``wr_full``
     - clk_core, clk_div2 (write channel)
     - release 1.0: yes, when a waiting write drains; release 1.1: no
     - since release 1.1 it changes only at core edges that start ``p`` = 1 and 3, which are also the edges after a take
   * - ``slot_toggle``
     - clk_core, clk_div4 (averager's slot boundary and its clock gate)
     - no
     - toggles only at core edges that are not clk_div4 edges (since the RTL change of release 1.0)
   * - ``period_pending``
     - clk_core, clk_div4 (regeneration trigger)
     - release 1.0: yes, when a period end is captured in cycle ``p`` = 3; release 1.1: no
     - since release 1.1 it is set only at core edges that are not clk_div4 edges, and it is cleared at the edge that starts ``p`` = 1
   * - ``cfg_lo``, ``cfg_hi``, ``cfg_alpha``, ``cfg_n``, ``cfg_last_prb``
     - clk_div2, clk_div4 (averager's configuration copy)
     - yes, at a register write
     - both divided clocks take the old value, and the copy is taken only at a slot boundary or during the memory clear, where a write in the same cycle may give either value
   * - ``cfg_regen_enable``
     - clk_div2, clk_div4 (regeneration trigger)
     - yes, at a register write
     - both divided clocks take the old value
   * - ``clr_drop_count``
     - clk_div2, clk_div4 (``DROP_COUNT``)
     - yes
     - held for two clk_div2 cycles, so exactly one clk_div4 edge takes it in simulation and in silicon

Release 1.1 was made as a functional ECO on the routed database of release 1.0, and the RTL change of release 1.1 is the patch in ``eco/``. Release 1.0 behaved as the silicon does at each of these edges, and its zero-delay simulations did not.

Scan
~~~~

In scan shift, ``scan_mode`` selects ``scan_clk`` at the core clock mux, and the divided clock muxes take the core mux output through a cell matched to the divider flop, so all three trees carry ``scan_clk`` with the same balance as in functional mode. ``scan_mode`` also holds the three domain resets inactive. Clock gates take ``scan_en`` as their test enable. Eight scan chains are stitched after placement, each within one clock domain. ``scan_out`` is gated by ``scan_mode``, so it is constant (zero) in functional mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Assertion
     - Minimum length
   * - ``rst_core_n``
     - the whole block, every domain
     - asynchronous, at once
     - 16 clk_core cycles
   * - ``rst_div2_n``
     - registers and regenerator (clk_div2 domain) alone
     - synchronized, registers reset at the third clk_div2 rising edge after assertion at the latest
     - 4 clk_div2 cycles
   * - ``rst_div4_n``
     - averager and report port (clk_div4 domain) alone
     - synchronized, registers reset at the third clk_div4 rising edge after assertion at the latest
     - 4 clk_div4 cycles

Each domain has a two-flop synchronizer for ``rst_core_n``, and each divided domain a second one for its lone reset. ``rst_core_n`` clears every domain asynchronously and is released through each domain's synchronizer, so the domains leave reset in a fixed order: clk_core at its second rising edge after release, then clk_div2 at its second rising edge, then clk_div4 at its second rising edge. The two lone resets act synchronously in their own domain, so every change they cause in a register that feeds another domain is a timed path. In scan modes ``scan_mode`` holds all three inactive.

While ``rst_core_n`` is asserted it also holds each lone-reset synchronizer in the asserted state. A divided domain therefore leaves reset only once both its synchronizers have passed a release, and a lone reset that is still asserted when ``rst_core_n`` is released keeps its domain in reset, whichever synchronizer takes that release first. The resets may be released in any order.

Control registers, and every ready and valid facing a port, are reset. Datapath registers and SRAM contents are not. A port accepts no transfer while the logic behind it is in reset, and accepts one in the first cycle of its clock after the reset ends. A domain's reset ends at the synchronizer's second rising edge after release, and the first transfer can be taken in the cycle that this edge starts.

For the leakage report port the averager's memory clear is part of its reset. The clear takes the 256 clk_div4 cycles that start at the edge at which the domain's reset ends (edge R), after ``rst_div4_n`` or ``rst_core_n`` alike:

- A report captured at R or earlier, while the domain is in reset, is ignored and not counted.
- A report captured at R + 1 to R + 255 (in clk_div4 edges) falls in the clear, and is dropped and counted in ``DROP_COUNT``.
- The first report that can be accepted is the one captured at R + 256.

What a lone reset does to the other domains:

- ``rst_div2_n`` returns every register of the interface specification's register map to its reset value, including the counts and sticky status bits that are kept in the other domains (``SKIP_COUNT``, ``DROP_COUNT``, overrun, phase error and parity error). These are held at zero for the whole reset, so events during it are not recorded. Their clears are released one clk_div2 edge after the reset ends (``DROP_COUNT``'s two), so an event in that first cycle, or for ``DROP_COUNT`` the first clk_div4 cycle, may be lost as well. The reset stops a running regeneration and drops a held trigger, and a trigger that reaches the regenerator while the domain is in reset is lost. The core domain discards a coefficient write that was waiting for it in the write channel. Writes already in the core pipeline land. Because the regeneration did not finish, the shadow bank stays incomplete and is not swapped in. The averager and core keep their configuration copies until the next slot boundary, when they take the reset values.
- ``rst_div4_n`` clears the averager. ``DROP_COUNT`` is a register of the map and is kept. A report in flight is lost. A regeneration that is running has already copied the peaks and goes on. After the reset the averager reloads its configuration copy from the registers and clears both memories, as described above.
- The events that cross between domains (regeneration trigger, slot boundary, downlink period end) are carried by registers that only ``rst_core_n`` clears, so a lone reset never creates a false event in another domain.

Sample path
-----------

Input and pairing
~~~~~~~~~~~~~~~~~

``smp_in_valid`` and ``smp_in_data`` are captured by the port register at every core edge. A captured sample is accepted unless one of these holds, in this order:

1. The core domain is in reset. The sample is ignored.
2. No ``slot_start`` has been captured since the core reset ended. The sample is ignored, so that all four chains start on a common event.
3. Fewer than 8 core cycles have passed since the edge that captured the previous accepted sample. The sample is dropped and sets the sticky overrun flag (``STATUS.overrun``). The first sample of a pair that is later abandoned counts as accepted here, and a ``slot_start`` does not restart the count.

Accepted samples are paired into 64-bit history words. Word ``m`` holds ``x[2m-1]`` (first of the pair, bits 63:32) and ``x[2m]`` (second, bits 31:0). Word indices count completed pairs since the core reset, from 0.

- A ``slot_start`` captured at an edge is applied before a sample captured at the same edge. The first accepted sample at or after each ``slot_start`` starts a pair. If a pair is open (first sample accepted, second not) when ``slot_start`` is captured, that pair is abandoned. This realigns every chain to the same decimation phase at each slot, whatever was dropped or missed before.
- If the second sample of a pair has not been accepted within 48 core cycles of the first (captured at edge E, abandoned at edge E+48), the pair is abandoned. A sample captured at E+48 or later starts a new pair. The nominal spacing is 9.155 cycles, so this happens only when the stream stops.
- An abandoned pair produces no output and writes no history word. Its output's place in the schedule is released with the coefficient bank that it held. The next pair takes the same word index.

History
~~~~~~~

Word ``m`` is written to history SRAM A when ``m`` is even and to SRAM B when ``m`` is odd, at address ``(m >> 1) mod 128``. Each is a ``fakeregfile_128x64`` with one write and one read port, both on clk_core. Any two consecutive words are in different SRAMs, so one read step returns two words, four complex samples. The sequencer counts the words written since the core reset, saturating at 32, and reads every word with an index below 0 as zero.

Filter
~~~~~~

Output ``m`` is

``y[m] = sum over k = 0 .. T-1 of h[k] * x[2m-k]``

computed separately for I (bits 31:16 of a sample) and Q (bits 15:0), where ``x[j]`` is the second or first sample of word ``(j+1) >> 1`` as above and zero for a word that was never written. The coefficients are real and even-symmetric, ``h[k] = h[T-1-k]``. Each product is 36 bits and the sum is kept modulo 2^40 (two's complement wrap).

The output stage rounds and saturates with the output shift ``s`` (0 to 31) of the output's tag:

``r = acc + (s > 0 ? 2^(s-1) : 0)`` (41-bit), ``q = r >> s`` (arithmetic), ``out = min(max(q, -32768), 32767)``

and returns ``{I, Q}`` on ``smp_out_data``. Until the first bank swap after the core reset, every output is zero.

Schedule
~~~~~~~~

Slice ``s`` holds taps ``8s`` to ``8s+7``. The schedule of output ``m`` starts when ``x[2m-1]`` is accepted and issues 2 x ``SLICES`` read steps, one a cycle: slices ``SLICES-1`` down to 0 read their older two words, then slices ``SLICES-1`` down to 0 read their newer two words. Slice ``s`` reads words ``m-4s-3`` and ``m-4s-2`` in the first pass and ``m-4s-1`` and ``m-4s`` in the second. Slice 0's second step is the last, and it waits until word ``m`` has been written, no earlier than the cycle after the write.

Each slice has one 16 x 20 multiplier with two pipeline stages and two 40-bit accumulators. It works on I and Q in alternate cycles, so the four samples of a step take eight cycles. It reads one coefficient every second cycle into a register that holds it for both products, so the other cycles are free for coefficient writes. When both its steps are done, the slice adds its sum to the partial sum from slice ``s+1`` and passes the result to slice ``s-1``. Slice 0 passes it to the output stage.

Per-output tag
~~~~~~~~~~~~~~

When a schedule starts, the sequencer takes the active bank, whether any swap has happened since reset, the bandwidth setting and the output shift into a tag that travels with that output. Every slice and the output stage use the tag, so a change at a slot boundary never splits an output. Because a ``slot_start`` abandons an open pair, every output's samples were accepted within one slot, and its tag holds the configuration of that slot.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

At 122.88 Msps and 1.125 GHz one sample arrives every 9.155 core cycles. The block needs 8 cycles between accepted samples and sustains any spacing of 8 or more indefinitely, one output for every two samples.

Sample latency is counted from the newest sample that an output uses, ``x[2m]``. It is the number of core edges from the edge that captures ``x[2m]`` in the port register to the edge that launches ``smp_out_valid`` for output ``m``. It must be at most 32. The planned budget is about 22:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - History write
     - 1
   * - Last read step issued, SRAM read, data registered
     - 7
   * - Coefficient register
     - 1
   * - Slice 0 multiplies and accumulates its last four samples
     - 10
   * - Cascade add, rounding and saturation
     - 2
   * - Output port register
     - 1
   * - Total, against 32
     - 22

The RTL's latency follows the spacing of ``x[2m]`` after ``x[2m-1]`` (runs B2 and B3). The schedule of output ``m`` starts in the cycle after ``x[2m-1]`` is accepted and issues one step a cycle, so slice 0's second step issues 16 cycles after ``x[2m-1]`` is captured, whatever the spacing. From that step the output takes 18 cycles, one of them for the register on the multiplier's operands, which is there for timing. The latency is therefore 34 cycles less the spacing: 26 at the closest spacing of 8 cycles, 25 at 9 and 24 at 10. Run B3 measured these by spacing on release 1.2, whose schedule this is, and the worst latency of releases 1.0 and 1.1: 26 on a copy of the workload with pairs moved to 8 cycles, and 25 on the workload itself. The locked workload has no pair closer than 9 cycles, so its figure is 25. Spacings above 10 were not run; by the same count the rule holds while slice 0's second step still waits behind the schedule, up to a spacing of 15, and that was not measured. At ``SLICES`` below 8 the sequencer leaves 8 - ``SLICES`` idle cycles between the two passes, because a slice takes its second step only when it has finished its first.

Coefficients
------------

Banks
~~~~~

Each slice's ``fakeram7_64x21`` holds two banks of four settings of eight taps. Tap ``k`` of setting ``n`` in bank ``b`` is in slice ``k >> 3`` at address ``32b + 8n + (k mod 8)``. Each word is the 20-bit coefficient in bits 19:0 and an even parity bit in bit 20 (the XOR of bits 19:0). Every coefficient read for an output whose tag holds a valid bank checks parity, and a mismatch sets the slice's sticky parity error bit (``STATUS.parity_error``). Reads before the first swap after the core reset are not checked, because the active bank has never been written. The coefficient is used as read.

One bank is active and the filter reads it. The other is the shadow, into which all writes go. The shadow bank has a complete flag, kept in the core domain:

- Every data write into the shadow bank clears it. A direct write to a tap of ``T`` or above writes nothing and leaves it as it is.
- A write or marker flagged as last sets it once every earlier write has landed in its slice's SRAM.
- A swap clears it.

Bank swap
~~~~~~~~~

At every captured ``slot_start`` the active bank toggles if all of these hold: ``CTRL.swap_enable``, the shadow bank is complete, no regeneration is running, and no write is in the write channel or the core write pipeline. Otherwise the swap is skipped and ``SKIP_COUNT`` is incremented. In a DDDSU pattern the swap at the start of D0 is normally skipped, because no regeneration runs in U. The setting and output shift copies are also taken at every ``slot_start``, swapped or not.

Writes wait for a bank that an output in flight still reads. An output reads its bank from the start of its schedule until slice 0 has read its last coefficient, or until the output is abandoned. After a swap the old active bank is the shadow, and writes into it wait until the outputs still reading it are done.

Write channel
~~~~~~~~~~~~~

The regenerator and the direct shadow write of the register map share one write channel from clk_div2 into the core domain. It carries at most one write every clk_div2 cycle, and the core holds one write in a register on its side, which the clk_div2 side sees as full. The full flag changes only at core edges that start ``p`` = 1 and 3. From there a core pipeline runs west along the slices, and each slice stages one write until a free cycle of its SRAM, which comes within two core cycles.

Leakage averager
----------------

Reports arrive on the leakage report port (clk_div4): a 24-bit power ``P`` and a 9-bit PRB index ``k``. The averager accepts at most one report every two clk_div4 cycles. A report in the cycle after an accepted report is dropped and counted in ``DROP_COUNT``, and has no other effect. Only an accepted report blocks the next cycle, so of reports in four adjacent cycles the second and fourth are dropped.

With the averager's configuration copy (subband first PRB ``lo``, last PRB ``hi``, ``alpha``, edge width ``N``, last PRB ``L``), an accepted report is placed as follows, in this order:

1. ``k < lo``: lower edge, distance ``d = lo - 1 - k``.
2. ``k > hi``: upper edge, distance ``d = k - hi - 1``.
3. Otherwise it is inside the subband and not averaged.

A report with ``d`` of 256 or more is not averaged. Otherwise entry ``d`` of that edge's ``fakeram7_256x32`` is updated by read-modify-write:

``avg' = avg + (((P << 8) - avg) >>> alpha)``

where ``avg`` is 32 bits unsigned (24 integer and 8 fraction bits), the difference is taken as a 33-bit signed number and shifted arithmetically, and ``alpha`` is 0 to 15. For each edge the averager keeps a peak, the largest ``avg'`` written since the last trigger at an entry with ``d < N``. ``N`` = 0 keeps the peak at zero.

After ``rst_core_n`` or ``rst_div4_n`` the averager clears every entry of both memories to zero, one address a cycle, and reloads its configuration copy from the registers during the clear. At other times the copy is taken at each slot boundary.

Regeneration trigger
~~~~~~~~~~~~~~~~~~~~

A downlink period ends in the core cycle in which ``slot_dl`` falls, or in which ``slot_start`` is captured while ``slot_dl`` was high in the previous core cycle. The previous cycle's value is used because ``slot_dl`` changes in the same cycle as ``slot_start`` at a slot boundary, so the start of a downlink slot after an uplink slot is not the end of a downlink period. A period end sets a pending flag in the core domain at the next core edge. The averager reads the flag on clk_div4, so where that edge is a clk_div4 edge the flag is set one core edge later.

An accepted report whose PRB index equals ``L`` ends a symbol. A ``slot_start`` in the same cycle as a fall of ``slot_dl`` ends one period, not two. If ``CTRL.regen_enable`` is 0, an end-of-symbol report starts nothing and leaves the pending flag and the peaks as they are. If the pending flag is set and ``CTRL.regen_enable`` is 1, the averager first applies that report, then copies both edge peaks into a snapshot, clears the peaks, clears the pending flag and starts one regeneration. In a DDDSU pattern each of D0, D1, D2 and S is regenerated once, and U is not.

The averager reads the flag at the second clk_div4 edge after the edge that captures the report. A report captured at clk_div4 edge D therefore finds the flag set if the period end is captured at core edge D + 6 or earlier, and starts the regeneration of that period. A period end captured at D + 7 or later is not seen by that report, and its regeneration starts with the next end-of-symbol report. The interface specification gives this as a concurrent request.

Regenerator
-----------

The regenerator runs on clk_div2. A trigger from a report captured at clk_div4 edge D reaches it at core edge D + 10, which is a clk_div2 edge. From that edge a regeneration counts as running (``STATUS.regen_running``, and the swap rule of section Bank swap) until the edge at which it completes with no trigger held.

A trigger that reaches the regenerator while it is idle begins a regeneration. A trigger that reaches it during a regeneration, up to and including the edge at which that regeneration completes, is handled as follows:

- If the regeneration was begun by a trigger that found the regenerator idle and has not been restarted, the trigger restarts it at level select with the new snapshot. The two count as one regeneration.
- Otherwise the trigger is held. All triggers held behind one regeneration begin one new regeneration at idle, with the last snapshot, in the cycle after the running one completes or after a waiting register access (below). That regeneration can't be restarted, so a trigger that meets it is held for the next one.

A ``SHAPE_CMD`` access or ``DIRECT_WR`` write that is waiting is served at idle before a held trigger begins its regeneration. Direct writes wait only while a regeneration runs. A regeneration completes at the clk_div2 edge at which the regenerator leaves its wait for the shadow bank to read complete.

The steps of a regeneration:

1. Level select. It copies the three thresholds, takes the larger of the two snapshot peaks, and counts the thresholds that the peak exceeds (unsigned compare, 0 to 3; a peak equal to a threshold does not exceed it). That count is the level, and it copies the weight row of that level (eight signed 12-bit weights). Register writes during the regeneration therefore affect only the next one.
2. Sums. The shape memory (``fakeram_256x64``) holds 4 settings x 8 shapes x ``T``/8 groups of four unique taps, 16-bit signed, tap ``4g+q`` in bits ``16q+15:16q`` of the word at address ``64n + 8j + g`` (setting ``n``, shape ``j``, group ``g``). For each setting and group it reads the eight shape words and forms four sums

   ``c[t] = sat20((sum over j of w[j] * shape[n][j][t] + 64) >>> 7)``

   for ``t = 4g .. 4g+3``, where the sum is exact and ``sat20`` saturates to the signed 20-bit range.
3. Writes. Each ``c[t]`` is written to taps ``t`` and ``T-1-t`` of setting ``n`` in the shadow bank, with parity. The last write is flagged as last.

Within 1,024 clk_div2 cycles of every triggering report, a regeneration that began at or after that trigger must complete with its last write landed. The plan gives about 310 cycles for one regeneration: 10 for the report update and trigger transfer, 4 for level select, 262 for the 256 shape reads and sums, and 32 for the last writes to drain. A held trigger waits at most for the rest of one regeneration and one register access before its own begins, so the bound holds for every spacing of triggers while a regeneration takes under about 500 clk_div2 cycles (release 4.0's measured figure is 364). A ``DIRECT_WR`` or ``SHAPE_CMD`` that meets a regeneration is answered within the same bound and the write channel.

Registers
---------

The AXI4-Lite registers run on clk_div2. Configuration used in another domain takes effect there at the next slot boundary (setting, output shift, subband edges, ``alpha``, ``N`` and ``L``). Control bits act at once. The thresholds and weights are copied at each level select. The full map is in the interface specification.

Verification figures
--------------------

The testbench prints three figures from its sustained workload run, which the specification's goals bound:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``cycles_per_sample``
     - core cycles between the first and last accepted input sample, divided by their number less one
     - at most 9.16
   * - ``latency_cycles``
     - the largest sample latency over all outputs, as defined above
     - at most 32
   * - ``regen_cycles``
     - the largest number of clk_div2 cycles from the edge that captures a triggering report to the shadow bank reading complete
     - at most 1,024

Clock trees
-----------

The clock root sits at the middle of the south edge. A root buffer beside the core clock mux drives the core tree and, directly, the two divider flops and the cells matched to them, so the three trees start within a few microns of each other. A divided clock's insertion includes the divider flop and its mux, so its tree is built shallower: after the trees are built, the buffers and clock gates of the two divided trees and the clock generator cells are swapped to SLVT. No delay cell is put on any clock path (design review R5).

The targets are skew within 80 ps in each domain and between clk_core sinks and divided sinks, and insertion from the ``clk_core`` pin of at most 350 ps (clk_core) and 420 ps (divided clocks). Run R2 reached about 260 ps on clk_core and 265 to 282 ps on the divided clocks at SS, with the divided sinks 5 to 22 ps after the core sinks. The SRAM clock pins stay on the trees that the tree builder makes for them with their registers (run C2). The project's clock report measures all of this at SS and FF in both modes.

Hold is closed at FF in both modes. The flow leaves ``scan_en`` free and holds only ``scan_mode``, so that registers behind the clock gates are timed and shift paths get hold repair (design review R14).

Floorplan
---------

The outline is fixed from the first synthesis mapped to scan flops (run S1 and P1). Synthesis gives 4,752 um2 of standard cells with 6,226 flops, and every flop is counted at its scan flop's area, because the flops are swapped after the floorplan (design review R7). That is 5,292 um2 of cells, plus 2,460 um2 of SRAMs:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 562
   * - ``fakeram7_64x21``
     - 5.51 x 11.2
     - 8
     - 494
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2
     - 702
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 702

At 54% starting utilization the core needs about 14,350 um2. With the 1.5:1 aspect this is 147.85 x 97.20 um (53.9%), on the row and track grid, and the die adds a 2.16 um margin on each side: 152.17 x 101.52 um.

This outline was frozen with the RTL, as 2,738 sites by 360 rows, and a later netlist keeps it. The one RTL change before release 1.0 added 11.6 um2 of cells, which puts the starting utilization at 54.02%. Release 1.1 is an ECO on the routed layout of release 1.0, which keeps every placed cell and adds its new cells in the gaps.

The layout follows the data flow, west to east:

- West, middle: the sample ports and their registers, the two history SRAMs stacked on the west edge (MY), and the sequencer and output stage beside them.
- Middle band: the eight coefficient SRAMs in one row in slice order, each at the west side of its slice's column. Read data runs east along the row and the cascade runs west.
- North-east: the averager and its two SRAMs under the leakage report pins.
- East: the registers and the regenerator at the AXI pins, with the shape SRAM in the south-east corner (R0).
- South, middle: clock, reset, ``div_sync`` and scan pins, the clock muxes and dividers.

Every SRAM has its pins on its left edge (M4), and is turned to face its logic. Macros have a 1.08 um halo and a further 2.16 um channel on the pin edge, and soft blockages keep logic out of narrow channels. Port registers are placed next to their pins.

The grid has M1 and M2 rails, straps on M5 (0.12 um at 5.4 um) and M6 (0.288 um at 5.4 um), M7 straps that join M6 to M8, and M8 and M9 straps (1.6 um at 10.8 um) that carry only power. Signals stay on M2 to M7.

Test
----

Flops are swapped to the kit's scan flop after the floorplan, and those with an asynchronous clear get a scan mux in front. The two divider flops and the first stages of the reset synchronizers stay out of the chains. After global placement the flops are stitched by location into eight chains, each within one clock domain, in proportion to its flops: five on clk_core, two on clk_div2 and one on clk_div4. The kit's scan flop has only an inverted output, so a chain inverts at each flop, and the scan shift simulation follows each chain's parity. The ECO of release 1.1 puts each of its 29 new registers into the chain of the nearest register on its clock, after it, so all of them join clk_core chains.

Speed grade 2.0
---------------

Speed grade 2.0 is a faster grade of the same block: the same function, memories, eight slices, die and pins as release 1.1, so that the chip can take it into release 1.1's slot. It is a new layout, not an ECO. Its RTL is release 1.1's with the changes below, kept as a patch (``grade/rtl.patch``) so that ``rtl/`` stays that of the releases before it.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1
     - Grade 2.0
   * - ``clk_core``
     - 1.125 GHz (888.9 ps)
     - 1.2288 GHz (813.8 ps), ten core cycles per input sample at 122.88 Msps
   * - ``clk_div2``
     - 562.5 MHz (1,777.8 ps)
     - 614.4 MHz (1,627.6 ps)
   * - ``clk_div4``
     - 281.25 MHz (3,555.6 ps)
     - 307.2 MHz (3,255.2 ps)
   * - ``scan_clk``
     - 100 MHz
     - 100 MHz

Every other limit stands as written, with no scaling: port budgets of 580, 445, 1,600 and 710 ps; uncertainty of 25, 45 and 85 ps for setup and 8 ps for hold; skew at most 80 ps within each domain and from clk_core to each divided clock; insertion at most 350 ps (core) and 420 ps (divided); SLVT at most 25% of instances; static drop at most 3% per rail; signals on M7 and below; latency at most 32 core cycles; throughput at most 9.16 core cycles per sample; regeneration within 1,024 clk_div2 cycles. No clock groups or false paths go between the three clocks, and no multicycle path is added. The period cut is 75.1 ps on clk_core, 150.2 ps on clk_div2 and 300.4 ps on clk_div4. The port budgets do not scale, so the sample ports lose the whole 75.1 ps. The reset inputs' maximum delay is one grade period, 813.8 ps (design review G4), so that the stated order of the domain releases still holds.

The grade's functional constraints are ``constraints/myna_gbf_grade_func.sdc``; the shift constraints are release 1.1's, since no run gave a reason to change them. Its chip-side constraints are ``constraints/myna_gbf_grade_chip.sdc``, whose lines are release 1.1's, since the ports and their clocks are.

Budget
~~~~~~

Release 1.1's worst paths (run S8, SS, func), moved by the cut on the same layout, gave the plan: 185 clk_core endpoints have less than 75.1 ps there.

.. list-table::
   :header-rows: 1

   * - Group or family (release 1.1, S8)
     - Endpoints
     - S8 slack (ps)
     - At the grade (ps)
     - Change
   * - slice multiplier stage 1 (``partial_high``, ``partial_low``)
     - 123
     - +29.7
     - -45.4
     - three multiplier stages
   * - slice accumulate loop (``acc_q``, ``acc_i``)
     - 15
     - +46.4
     - -28.7
     - carry-select adder, first product selected behind it; still one cycle
   * - slice multiplier stage 2 (``product``)
     - 23
     - +49.1
     - -26.0
     - three multiplier stages
   * - slice cascade adder (``cascade_out_q``, ``cascade_out_i``)
     - 6
     - +68.0
     - -7.1
     - carry-select adder
   * - output rounding (``u_fir_out.round_i``)
     - 1
     - +70.8
     - -4.3
     - bias decoded at the tag, into a register
   * - sample inputs (``u_smp_in.sample_data``)
     - 17
     - +71.6
     - -3.5
     - a window: pin to D at most 143.5 ps at SS, at least 32.3 ps at FF (design review G3)

The grade's first placed run (run G1: the grade's RTL, synthesis at 813.8 ps, placement with repair, placement parasitics, ideal clocks) left no failing endpoint. The table below is derived from every endpoint of that run under 50 ps, by register family (slice and bit indices folded), for clk_core; the divided clocks' worst families were ``u_regen.weight_row`` (+56.4 ps, clk_div2) and ``u_leak_avg.clear_address`` (+52.2 ps, clk_div4), with none under 50 ps. ``make`` does not keep this table; ``scripts/endpoint_families.tcl`` and ``scripts/endpoint_families.py`` made it from the run's placed database.

.. list-table::
   :header-rows: 1

   * - Family (grade, run G1)
     - Endpoints under 75.1 ps
     - Worst (ps)
     - Under 50 ps
   * - ``u_fir_out.round_i``
     - 40
     - +25.3
     - 17
   * - ``g_slice[*].u_slice.mul1_quadrature``
     - 8
     - +32.6
     - 2
   * - ``g_slice[*].u_slice.partial_low``
     - 158
     - +33.1
     - 16
   * - ``g_slice[*].u_slice.acc_i``
     - 165
     - +34.7
     - 21
   * - ``g_slice[*].u_slice.nibble_0``
     - 160
     - +34.7
     - 16
   * - ``g_slice[*].u_slice.nibble_1``
     - 139
     - +34.8
     - 18
   * - ``g_slice[*].u_slice.acc_q``
     - 169
     - +34.8
     - 25
   * - ``g_slice[*].u_slice.product``
     - 138
     - +34.9
     - 28
   * - ``g_slice[*].u_slice.cascade_out_q``
     - 203
     - +35.1
     - 34
   * - ``g_slice[*].u_slice.nibble_2``
     - 96
     - +35.2
     - 16
   * - ``g_slice[*].u_slice.cascade_out_i``
     - 208
     - +35.2
     - 44
   * - ``u_fir_out.round_q``
     - 41
     - +35.6
     - 18
   * - ``g_slice[*].u_slice.partial_high``
     - 117
     - +35.9
     - 9
   * - ``u_smp_in.word_index``
     - 8
     - +40.2
     - 2
   * - ``u_fir_out.smp_out_data``
     - 32
     - +41.9
     - 14
   * - ``g_slice[*].u_slice.nibble_3``
     - 95
     - +43.4
     - 10
   * - ``g_slice[*].u_slice.samples``
     - 783
     - +45.0
     - 31
   * - ``u_smp_in.sample_data``
     - 32
     - +45.1
     - 16
   * - ``u_fir_seq.read_data``
     - 128
     - +45.6
     - 43
   * - twelve other families (slice lane and flag registers, ``stage_word``, pairing, sequencer, ``st_parity``, ``div_sync_q``), 1 to 78 endpoints each
     - 172
     - +43.5 to +49.2
     - 34

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

- Multiplier: three stages of about equal depth. The operand is split into a signed high nibble and three unsigned nibbles; stage one forms the four 20 x 4 products (``nibble_3`` to ``nibble_0``, 24 bits each), stage two adds them in pairs into the products of the high and the low byte (``partial_high``, ``partial_low``), and stage three adds those two (``product``). The result is the same 36-bit product.
- Accumulators: each is still a one-cycle loop. The first product of an output is selected behind the adder (``acc <= first ? product : acc + product``), not cleared ahead of it, and the 40-bit adder is split into carry-select halves of 20 bits.
- Cascade adder: carry-select halves, as the accumulators.
- Rounding: the bias ``2^(s-1)`` is decoded from the shift when the tag is taken, into a register, so that the rounding adder starts from registers. The shift and the valid flag of the tag go on with the rounded sum, so that the next output's tag may replace the tag in the cycle after the sum.

The multiplier stage adds one cycle at every spacing: the grade's latency is 35 core cycles less the spacing of ``x[2m]`` after ``x[2m-1]``, 27 at the closest spacing of 8 cycles (release 1.1: 26) and 26 on the locked workload, whose pairs are 9 or 10 cycles apart (release 1.1: 25), against 32 (run B3). The throughput is unchanged: 8 cycles between accepted samples, one output for every two samples.

Size, floorplan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 813.8 ps gives 35,136 cells, 5,285 um2, with 7,093 flops (release 1.1: 31,428 cells, 4,798 um2, 6,256 flops). The 837 new flops are the 100 of each slice's first multiplier stage and its flags, and 37 of the output stage. At the scan flops' area the cells are 5,894 um2, so the starting utilization in the frozen outline is 58.1% (release 1.0: 54.0%).

The outline (2,738 sites by 360 rows, die 152.17 x 101.52 um), the macro placement, the slice columns, the power grid, the pin shapes and the pin order are those of release 1.0 and 1.1. The floorplan sizes its columns from release 1.0's areas (``floorplan_column_areas`` in the grade's settings), so the grade's slices are 16% fuller in the same columns. The clock structure is release 1.0's. As in release 1.0, the floorplan puts every port register on the free sites nearest its pin, so the sample-port registers stand at the west pins (139 port registers). Scan stitching gives the chains in proportion to the flops of each domain: six on clk_core, one on clk_div2 and one on clk_div4.

The grade carries spare cells for later metal-only changes: 98 groups, each an ``INVx2``, a ``NAND2x1``, a ``NOR2x1``, a ``BUFx2``, a non-scan ``DFFHQNx1`` and the ``TIELOx1`` that ties their inputs low, at the centres of a regular grid over the core, leaving out points within 2.16 um of a macro. The flops are clocked from the core clock's root net, so the core tree clocks them. They are 62.9 um2, about 1% of the standard-cell area. Their names start with ``spare_``, which the floorplan and chain check, the scan chain tracer and the Vt check know; the spare flops stay off the chains (design review G5). ``make grade-spare-report`` gives their count by kind and the largest distance from any point of the core to a spare of each kind.

Power
~~~~~

The locked bench's cases are indexed in core cycles at 9.155 cycles a sample, so at 0.8138 ns the workload runs at about 134 Msps, not at the grade's 122.88 Msps. The grade's measured power and static drop are therefore upper bounds for its operating point (design review G6).

Release 2.1
-----------

Release 2.1 is speed grade 2.0 with one fault mended by a metal-only ECO on the grade's routed database. Function, clocks, latency, pins and every figure of the grade stand, and so do its base layers.

Fault
~~~~~

The grade decodes the rounding bias as ``(31'd1 << last_shift) >> 1``, which is evaluated in 31 bits. At shift 31 the intermediate 2^31 is lost, so ``round_bias[30]`` is never set and the output stage computes ``r = acc`` in place of ``acc + 2^30`` (section Filter). Every output whose accumulation has bit 30 set comes out one LSB low at ``OUT_SHIFT`` = 31: 2^30 gives 0 for 1, and -1 and -2^30 give -1 for 0. Release 1.1 decodes in 41 bits and is right. The locked bench's cases use shifts 17 to 20 only, and line and branch coverage cannot see a register bit that stays 0, so nothing caught it (design review H1).

In the grade's netlist ``u_fir_out.round_bias[30]`` is an asynchronous-clear flop with a scan mux in front (``AO22x1``), and it already feeds bit 30 of both rounding adders. The mux's functional input is ``Q & !last_step``, which is 0 from reset on.

Gate-level change
~~~~~~~~~~~~~~~~~

The RTL fix decodes the bias in 32 bits (``grade21/rtl.patch``, on top of the grade's patch). In the netlist only the functional input of the scan mux changes, to

``D = last_step ? (last_shift == 31) : Q``

While ``last_step`` is high the old input is 0, so the new input is the old one ORed with ``last_step & last_shift == 31``. The grade's decode of the other bias bits already holds ``last_step & last_shift[4]`` (read for bias bits 15 to 29), ``last_shift[3] & last_shift[2]`` (bits 11 to 14 and 27 to 29), ``last_shift[1]`` and ``last_shift[0]`` on nets beside the output stage, so five spare gates suffice:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``spare_023_nand2``
     - ``last_step & last_shift[4]`` (``_14364_``), ``last_shift[3] & last_shift[2]`` (``_14357_``)
     - ``eco_bias30_upper_n``
   * - ``spare_012_nand2``
     - ``last_shift[1]`` (``_14335_``), ``last_shift[0]`` (``_14330_``)
     - ``eco_bias30_lower_n``
   * - ``spare_012_nor2``
     - ``eco_bias30_upper_n``, ``eco_bias30_lower_n``
     - ``eco_bias30_set``, high at the last step of a shift-31 output
   * - ``spare_001_nor2``
     - ``Q & !last_step`` (``_14383_``, the old input), ``eco_bias30_set``
     - ``eco_bias30_next_n``
   * - ``spare_001_inv``
     - ``eco_bias30_next_n``
     - ``eco_bias30_next``, on the scan mux's ``A1``

Groups 001 and 012 lie beside the flop and group 023 beside the decode. The ECO (``grade21/metal_eco.tcl``, settings in ``grade21/eco_settings.tcl``) frees the five spares' inputs from their tie cells, connects them, and routes only the eight nets that gained or lost a pin and the five new ones. No cell is added, removed, moved or resized, fill included, and the scan mux keeps its place on its chain, so the chain order stands. The new path is one core cycle from the ``last_shift`` and ``last_step`` registers, as the other bias bits' paths are.


Release 1.2
-----------

Release 1.2 is release 1.1's function at 1.125 GHz with less power, as a new layout in release 1.1's outline, pins and pin order. Function, register map, interface, latency (25 core cycles on the locked workload, 26 at the closest spacing of 8 cycles), throughput (9.155 core cycles a sample) and every limit of release 1.1 stand. The RTL is release 1.1's with the changes below, kept as a patch (``lowpower/rtl.patch``), so that ``rtl/`` stays that of the releases before it, and the layout scripts are release 1.1's with ``lowpower/flow.patch``.

The chip carries four instances, so the block's power counts four times. In release 1.1 the kit's SRAM Liberty charges about 1.35 pJ on each edge of each SRAM clock pin, whatever ``ce_in`` does, and every SRAM clock pin toggles in nearly every cycle of its domain. SRAM clock pins that stop are what saves power.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each of the 15 SRAM clock pins (13 SRAMs, the history SRAMs with a read and a write clock) has its own clock gate, in the SRAM's wrapper, enabled only in the cycles in which that port reads or writes. The enable is the port's own enable (``ce_in``, ``ren_in`` or ``wen_in``), which comes from registers through a few gates. The gate is fed from the ungated clock of its domain, not from the slice's root gate, since its enable already implies activity. In the RTL it is the project's clock gate wrapper with the smallest cell (``ICGx1``). An ``ICGx1`` driving a 25 fF SRAM clock pin gives about 291 ps of transition at SS, over the SRAM's limit of 227 ps, so the layout takes each one to ``ICGx4`` and places it just outside the SRAM's halo in front of its clock pin (design review J1). The SRAM clock pin is then the sink that the tree balances, through the gate.

Coefficient register
~~~~~~~~~~~~~~~~~~~~

Each slice keeps the eight taps of one (bank, setting), 21 bits each with the parity bit, in a register with a valid bit and the (bank, setting) that it holds, its tag. A read whose step has the tag while the register is valid is served from the register, and the SRAM is not enabled, so its clock pin stays still. Otherwise the SRAM is read. The tap goes into the coefficient hold register in the same cycle either way, so the slice's timing and every output are those of release 1.1.

- A fill belongs to one output. It starts only at the output's first tap read (the first read of its first pass), takes that output's tag, and writes each tap that is read from the SRAM under that tag. The register becomes valid only after all eight taps are written and no clear came in between. A read under another tag ends the fill.
- A clear ends a fill in progress and wins over a set in the same cycle. A core reset and an abort clear. A write into the slice's SRAM (regenerator or direct write) clears only when it addresses the bank of the tag while the register is valid or filling, in the cycle in which the SRAM is written. Writes into the shadow bank during traffic therefore cause no refill, and a bank swapped back after it was rewritten as the shadow bank is never served stale (design review J2).
- A tap is written from the hold register in the second cycle after its read, so that the SRAM's read data drives only the hold register, as in release 1.1. Two reads of a slice are at least two cycles apart, so no read comes before the tap is written.

Parity faults
~~~~~~~~~~~~~

Parity is checked on every use of a tap, from the register or the SRAM, as in section Coefficients. A word with bad parity in the SRAM is therefore reported at the fill that reads it and at every later use of its copy. This is how faults are injected (a direct write with bit 30 set), so injected faults are reported as in release 1.1. An upset in the SRAM array after a fill is not seen while the copy is valid: it is reported at the next fill of that (bank, setting), after the next swap, setting change, write into the bank, abort or core reset (design review J3).

Register group gates
~~~~~~~~~~~~~~~~~~~~

Groups of 16 or more flops whose enable is high in fewer than about half the cycles get their own gates: each slice's sample register (128 flops, loaded in one cycle of each step), the two halves of its cascade register (40 flops each, loaded once an output), and each of its eight taps (21 flops, loaded once a fill). Like the SRAM gates these are fed from the slice's ungated clock, so that no register sits behind two gates and the core tree keeps one gate level. The slice's root gate stays, and its enable also covers an abort and a pending tap write. Every gate has ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Clock
     - Enable
   * - Slice root gate (release 1.1)
     - 8
     - clk_core
     - slice busy, abort or tap write pending
   * - Coefficient SRAM
     - 8
     - clk_core
     - SRAM read (register missed) or write
   * - History SRAM write and read clocks
     - 4
     - clk_core
     - ``wen_in``, ``ren_in``
   * - Averager SRAMs
     - 2
     - clk_div4
     - ``ce_in``
   * - Shape SRAM
     - 1
     - clk_div2
     - ``ce_in``
   * - Tap registers
     - 64
     - clk_core
     - tap write from the hold register
   * - Sample registers
     - 8
     - clk_core
     - step count 1
   * - Cascade registers, I and Q
     - 16
     - clk_core
     - ``finish_i``, ``finish_q``
   * - Averager, regenerator, registers (release 1.1)
     - 3
     - clk_div4, clk_div2, clk_div2
     - as in release 1.1

That is 103 new gates and 114 in all.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The trial synthesis, mapped to scan flops by the floorplan, gives 32,588 standard cells (5,200 um2) and 7,800 flops, and 5,867 um2 of standard cells at the scan flops' area, so the starting utilization in the frozen outline is 57.9% (release 1.1: 31,428 cells, 6,256 flops, 54.0%; speed grade 2.0: 58.1%). The floorplan check holds the start to 58% (design review J4). The outline, macro placement, slice columns, power grid and pins are release 1.1's, sized from release 1.0's areas as for the speed grade, and the layout carries the grade's spare cells (96 groups, 0.94% of the cell area).

Layout and clocks
~~~~~~~~~~~~~~~~~

Release 1.2 is a new layout with release 1.1's floorplan, constraints (``constraints/myna_gbf_func.sdc`` and ``constraints/myna_gbf_shift.sdc``) and chip-side constraints. The layout patch adds three steps to release 1.1's flow: the grade's spare cells, the SRAM clock gates sized and placed in front of their pins after global placement (``sram_gates.tcl``), and the buffer at every input port kept through the tree stage's repair. The tree builder takes each gate as a clock cell and the SRAM pin behind it as a sink. In run S15 the 15 SRAM clock pins land within 6.4 ps of each other on clk_core (304.4 to 310.8 ps at SS), at the late end of the core tree, whose sinks span 288.6 to 310.8 ps, and within every skew and insertion limit.

Power
~~~~~

On the locked workload at TT, run S15 gives 43.4 mW against release 1.1's 76.6 mW, within the goal of 50.0. The coefficient SRAMs fall from 23.9 to 1.1 mW, the history SRAMs from 12.5 to 5.5 mW (their read clocks still run in 82% of cycles) and the averager and shape SRAMs from 3.4 to 0.6 mW. The specification's SRAM estimates (22.0 mW) stand, and the standard cells draw 14.2 mW against 14.8. The static drop falls with the power, to 0.88%.

Release 2.2
-----------

Release 2.2 is release 2.1's function at the grade's 1.2288 GHz (813.8 ps) with release 1.2's power changes, as a new layout in release 1.1's outline, pins and pin order. Function (rounding at shift 31 included), register map, interface, latency (26 core cycles on the locked workload, 27 at the closest spacing of 8 cycles), throughput (9.155 core cycles a sample) and every limit of release 2.1 stand. The RTL is release 2.1's with ``grade22/rtl.patch``, which carries release 1.2's SRAM clock gates, coefficient register, tap gates and group gates into the grade's slice, so that ``rtl/`` and the earlier releases' patches stay as they are. The layout scripts are release 1.1's with ``grade22/flow.patch``.

RTL
~~~

Only the slice file meets both the grade's patch and release 1.2's. The grade's three multiplier stages and its carry-select accumulate and cascade adders stay. The coefficient register, its fill and clear rules and the parity rule are those of section Release 1.2 (design review J2, J3), and they act on the coefficient hold register, ahead of the multiplier, so the added stage does not change them: a tap read in cycle r is in the hold register at r + 1 and in its tap register at r + 2, and the earliest read that can hit it is at r + 3. The gated cascade registers load the grade's carry-select sums in the cycle after the last accumulate, as the grade's ungated ones did. The gate table is that of section Release 1.2, with 103 new gates and 114 in all, each with ``scan_en`` as its test enable and each fed from the ungated clock of its domain.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The trial synthesis at 813.8 ps, mapped to scan flops by the floorplan, gives 37,560 standard cells (5,831 um2) and 8,637 flops, and 6,564 um2 of standard cells at the scan flops' area, so the starting utilization in the frozen outline is 62.8% (release 2.1: 35,136 cells, 58.1%; release 1.2: 57.9%). The floorplan check held release 2.2 to its own start, 62.8% (run W2, design review M5). Release 2.3's synthesis gives 36,257 standard cells, and the check holds it to its own start, 62.0% (run M1).

Sized from release 1.0's areas, as the grade's and release 1.2's are, the slice columns would start near 70%. The columns and the macros are therefore sized from release 2.2's own areas, with release 1.0's data flow: history SRAMs west, coefficient SRAMs across the middle in slice order, averager SRAMs north-east and the shape SRAM south-east. Each slice column is 10.314 um wide, against 9.234 um before. The pins stay release 1.1's. The floorplan places them from a table of release 1.1's pins (``grade22/frozen_pins.tcl``), which ``scripts/pin_table.py`` writes from release 1.1's final DEF and ``make grade22-pin-table`` checks against it, because the pin rows of release 1.0's floorplan avoid the M5 straps of the macros, and those move with the columns (run A2). The layout carries the grade's spare cells: 106 groups, 636 cells, 0.94% of the cell area (run S18).

Constraints
~~~~~~~~~~~

Release 2.2 is timed with the grade's constraints (``constraints/myna_gbf_grade_func.sdc`` and ``constraints/myna_gbf_shift.sdc``) in sign-off. The layout reads ``constraints/myna_gbf_grade22_func.sdc``, which sources the grade's and changes one thing in the flow's variant, where ``scan_en`` is free: ``scan_en`` counts from the registers' mean clock arrival with no outside delay, in place of the grade's 445 ps. It reaches the test enables of 114 clock gates, whose clock pins arrive up to 130 ps before the registers', and at 813.8 ps the grade's budget could not be met there, which stopped the tree stage's repair (run A1). ``scan_en`` is low in functional use and changes only under ``scan_clk``, so the specification sets no budget on it in the functional mode.

Timing
~~~~~~

Every limit stands at the grade's period. The paths that release 2.2 adds or moves, at SS in run S18:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 2.1 (A0)
     - Release 2.2 (S18)
   * - SRAM read data or tap register into the coefficient hold register
     - +321.2 ps
     - +187.2 ps
   * - Multiplier stage 1, 2, 3
     - +29.5, +47.4, +22.1 ps
     - +27.4, +38.4, +67.0 ps
   * - Accumulators (Q, I)
     - +28.3, +41.1 ps
     - +38.2, +40.5 ps
   * - Cascade adders (Q, I)
     - +37.8, +39.4 ps
     - +37.5, +34.4 ps
   * - Gate enables: slice root, coefficient SRAM, history read, taps, samples, cascade
     -
     - +121.4, +205.1, +219.1, +307.2, +351.4, +393.7 ps

The slice slacks are by register family, from the layout's endpoint slacks on the sign-off parasitics (``make grade22-families``). The hold register loses 134 ps to the tap multiplexer and its select. The gate enables are the clock-gating setup checks at the gates' enable pins, read on the same parasitics, and they keep over 120 ps in hand (design review M3). The third stage, which the plan expected at +7 to +10 ps (design review M4), gains from slice columns 11.7% wider than release 2.1's, and the first stage is now the slice's tightest.

Sample-input window
~~~~~~~~~~~~~~~~~~~

The port delays count from the registers' mean clock arrival, and an input path gets no CRPR, so OCV acts on the whole reference latency and the whole capture latency (design review M2). Pin to D must be at most 813.8 - 25 - 580 - (late reference latency - early capture latency) - setup at SS, and at least 8 + (late capture latency - early reference latency) + hold at FF. From release 2.2's own tree (run S18, func), with a late reference latency of 276.2 ps at SS and an early one of 133.8 ps at FF:

.. list-table::
   :header-rows: 1

   * - Flop
     - Setup window at SS
     - Pin to D at SS
     - Hold window at FF
     - Pin to D at FF
   * - ``sample_valid`` (asynchronous-clear flop behind a scan mux)
     - at most 141.3 ps (capture 231.8 ps, setup 23.1 ps)
     - 117.9 ps, +23.4 ps
     - at least 42.7 ps (capture 154.7 ps, hold 13.8 ps)
     - 57.8 ps, +15.1 ps
   * - ``sample_data`` (scan flop)
     - at most 149.0 ps (capture 232.9 ps, setup 16.5 ps)
     - 142.8 ps, +6.2 ps
     - at least 39.0 ps (capture 156.7 ps, hold 8.0 ps)
     - 53.4 ps, +14.5 ps

``sample_data`` setup is the layout's worst slack.

Clocks
~~~~~~

The 12 core SRAM gates drive their pins directly, as ``ICGx8DC`` after repair, and the three divided ones through a buffer, and the pins see 21 to 32 ps of transition at SS. In run S18 the 12 core SRAM clock pins land at 275.0 to 283.6 ps at SS, at the late end of the core tree (265.6 to 283.6 ps). Skew within each domain is at most 18.7 ps, across domains at most 27.7 ps, and insertion 283.6 ps (core) and 282.0 ps (divided), within 80, 350 and 420 ps.

Power
~~~~~

On the locked workload at TT, run S18 gives 47.0 mW against release 2.1's 84.0 mW, within the goal of 50.0:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1 (A0)
     - Release 2.2 (S18)
   * - Coefficient SRAMs
     - 26.0 mW
     - 1.1 mW
   * - History SRAMs
     - 13.6 mW
     - 6.0 mW
   * - Averager and shape SRAMs
     - 3.7 mW
     - 0.6 mW
   * - The specification's SRAM estimates
     - 22.0 mW
     - 22.0 mW
   * - Flops, clock buffers and muxes, clock gates, other logic
     - 18.8 mW
     - 17.2 mW
   * - Total
     - 84.0 mW
     - 47.0 mW

The history SRAMs' read clocks still run in 82% of core cycles (1.642 toggles a cycle), the largest clocked SRAM power left. The static drop falls from 2.52% to 0.87%. Both are upper bounds for the grade's operating point, since the locked workload runs at 9.155 cycles a sample (design review G6).

Release 3.0
-----------

Release 3.0 is release 1.2's function, power and clock (1.125 GHz) in the compact slot of the radio unit's next ASIC, which gives each of its four receive chains at most 13,500 um2 for this block, against release 1.1's 15,449 um2. It is a derivative for a new slot, not a drop-in for release 1.1: its outline, pin positions and abstract are new, and every pin keeps release 1.1's edge and its order along that edge, so that the chip's bus routes keep theirs. Function, register map, interface, latency (25 core cycles on the locked workload, 26 at the closest spacing of 8 cycles), throughput (9.155 core cycles a sample), power goal (at most 50.0 mW) and every other limit of release 1.2 stand. The RTL, the bench patch with ``coef_reg``, the cases and the constraints are release 1.2's, unchanged. The layout scripts are release 1.1's with ``compact/flow.patch``, which carries release 1.2's SRAM gate placement, kept port buffers and spare cells.

Changed outline requirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements fix the block's outline at RTL freeze as a 1.5:1 rectangle at 54% starting utilization, which is release 1.1's 15,449 um2, and releases 1.0 to 2.2 keep it. Release 1.2's netlist at 54% needs a core of about 15,420 um2, so no outline of 13,500 um2 can start at 54%. For release 3.0 only, the chip replaces that one target with its slot: a 1.5:1 rectangle, long west to east, of at most 13,500 um2, and the starting utilization follows from it. This is a changed requirement of the derivative, made for the chip's area, and not a relaxed limit: the sign-off holds release 3.0 to the goal ``die_area_um2`` at most 13,500 beside the locked 15,450 (design review N1).

Outline
~~~~~~~

On the row and site grid the slot gives 2,556 sites by 335 rows: a core of 138.024 x 90.450 um (12,484.2 um2) and, with the 2.16 um margin, a die of 142.344 x 94.770 um, 13,490.3 um2, aspect 1.502 (design review N2). 336 rows would give 95.04 um and 13,524 um2, over the goal.

Synthesis and start
~~~~~~~~~~~~~~~~~~~

Release 1.2's netlist starts at 66.70% in this core and places at 69.81%. Synthesis aimed at the sign-off's 5% late derate, in place of the 10% that the other releases aim at, gives 32,172 cells and 5,145.0 um2, 54.5 um2 (0.93%) less than release 1.2's, all of it logic and 49.8 um2 of it in the slices; the divided-clock logic gives back 4.5 um2, since it was built near its smallest already (design review N4). This netlist starts at 66.27% (its cells at scan-flop area and the SRAMs over the core, without the 55.7 um2 of tap and end cap cells, which run V1's area table counts in its 66.71%) and places at 69.07%, and its placement repair upsizes fewer flops, so at placement it is 92.7 um2 smaller than release 1.2's. Every trial netlist is proved equal to release 1.2's RTL (run W3). Release 3.0 synthesizes with ``tools/synth_compact.tcl``, and the floorplan check holds its start to 66.3% within half a point.

Placed limit
~~~~~~~~~~~~

The floorplan check fails a placed utilization (cells, taps and macros over the core) above 70%, the room that it keeps for the clock tree and hold buffers. For release 1.2 that rule allows a routed layout of up to 72.5% of the core: release 1.2 grew 362.0 um2 from placement to its routed layout, 2.52 points of its 14,371 um2 core (run D1). Release 3.0 keeps that ceiling. The same growth is 2.90 points of its 12,484 um2 core, so its placed limit is 72.5% - 2.9% = 69.6% (design review N3). Release 1.2's own netlist fails it at 69.81% (run K8); release 3.0's netlist passes at 69.07%, 0.53 points under it, and grew 333.6 um2 from placement to the routed layout, to 71.74% (run V1).

Floorplan
~~~~~~~~~

Release 1.0's data flow stands, with columns and macros sized from release 3.0's own areas as for release 2.2:

- West, middle: the sample ports and their registers, the two history SRAMs stacked on the west edge (MY), and the sequencer and output stage beside them.
- Middle band: the eight coefficient SRAMs in one row in slice order, each at the west side of its slice column (MY). The columns are about 9.03 um wide (release 1.2: 9.234 um).
- North-east: the averager and its two SRAMs under the leakage report pins, facing each other across the averager's channel.
- South-east: the shape SRAM (R0), its pins west to the regenerator, with the registers and the regenerator beside it at the AXI pins.
- South, middle: clock, reset, ``div_sync`` and scan pins, the clock muxes and dividers.

The core is 90.45 um high, and the averager SRAMs and the shape SRAM are each 42.0 um high. Stacked in one x range, as in the frozen outline, they would leave 5.52 um between them and 3.36 um between their keep-outs, which the flow fills with a soft blockage. The averager pair therefore stands west of the shape SRAM's x range (``floorplan_averagers_beside_shape``): the upper averager SRAM ends 4.32 um west of the shape SRAM, its halo and the shape SRAM's halo and pin channel, so the two kinds take x ranges that do not overlap, and the AXI strip above the shape SRAM is 21.07 um wide (design review N5). The floorplan check fails two macros of different kinds that share an x range with more than two halos and less than an 8.0 um channel between them. The east zone is 49.8 um wide, and the arrangement needs 47.5 um of it.

Pins
~~~~

Each of the 232 signal pins is on release 1.1's edge, in release 1.1's order along it: 66 west (samples), 36 north (slot timing and leakage report), 106 east (AXI4-Lite) and 24 south (clocks, resets, ``div_sync`` and scan). The pin rows of release 1.0's floorplan place them over the shorter edges: west at 0.214 and 0.229 um steps, east at 0.416 um, north in the averager's channel and beside the history SRAMs, south over 40 um about the middle. North and south pins are on M5 and stand clear of every M5 strap in x, those over the SRAMs included, since those straps move with the macros (run A2); the floorplan check holds release 3.0 to that. ``make compact-pin-table`` writes the pin table from the final layout and compares it with the committed ``compact/pins.tcl``, and the abstract check holds the abstract to that table and to the die. The integration notes give the table by edge.

Power grid
~~~~~~~~~~

The strap pitches are release 1.0's, so each rail has 13 M9 straps across the width, against 14. The SRAMs keep their own M5 straps.

Layout, clocks and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

One attempt met every target (run V1), and run S21 signed it off. Global route after the tree cleared after two extra iterations; the route stage's global route left one track over the adjusted capacity of one gcell edge that still had free tracks, detailed routing ended with no violation, and the ECO stage had nothing to mend. The tightest area is beside slice 5's coefficient SRAM, at 97% of what detailed routing can fill.

In run S21 the tree's insertion is 278.6 ps on clk_core and 306.6 ps on the divided clocks at SS (release 1.2: 310.8 and 329.9 ps), with the 15 SRAM clock pins among the sinks: the 12 core SRAM pins land at 270.9 to 278.6 ps, at the late end of the core tree (267.1 to 278.6 ps). Skew within each domain is at most 17.5 ps (clk_div2, SS), and across domains at most 42.4 ps (clk_div4 against clk_core, FF, func), within 80 ps.

Setup at SS is +38.9 ps at worst, on slice 6's multiplier (``coef_word`` to ``partial_high``, 20 cells). Hold at FF is +9.2 ps at worst, on the crossing from ``st_coef_valid`` (clk_core) to its clk_div2 copy in the registers, limited by the skew between the trees, against +10.9 ps in release 1.2. The sample inputs keep +43.2 ps setup and +23.0 ps hold. The worst path of each clock pair and interface is in run S21's worst-path table. By register family on the sign-off's SS parasitics (``make compact-families``, in the layout tool's timer, which reads a few ps below the sign-off's): multiplier partial products +36.6 and +38.8 ps, product +38.8 ps, accumulators +51.4 and +52.4 ps, cascade +81.4 and +81.7 ps, ``sample_data`` +49.0 ps, and every clock gate's enable +168.0 ps or more.

Power
~~~~~

On the locked workload at TT, run S21 gives 43.66 mW against release 1.2's 43.39 mW, within the goal of 50.0. The SRAMs draw the same (1.13, 5.55, 0.36 and 0.21 mW, and the specification's 22.0 mW of estimates); flops draw 6.03 mW against 5.90, clock buffers and muxes 3.58 mW against 3.28 (498 cells against 469, for a tree of 6,084 core sinks in a smaller core), clock gates 0.27 mW, and other logic 4.54 mW against 4.72. The shorter wires (224,728 um against 228,780) gave back less than the plan's estimate. The static drop is 0.90% (release 1.2: 0.88%), against 3%.

Release 4.0
-----------

Release 4.0 is release 1.2's function at 1.125 GHz with nine MAC slices and 72 taps, the longest filter that the requirements accept. The radio unit's next product narrows the guard band between its downlink and uplink subbands, so its chip asks for the steepest filter this block can give. Release 4.0 is a derivative for a new slot: its outline, pin positions and abstract are new, every pin keeps release 1.1's edge and its order along that edge, and the outline is solved at the requirements' 54% starting utilization. Register map, interface, clocks, constraints and every limit of release 1.2 stand, with the changes below. The RTL is release 1.2's with ``taps72/rtl.patch``, the bench release 1.2's with ``taps72/tb.patch``, and the layout scripts release 1.1's with ``taps72/flow.patch``, each applied to a copy, so that releases 1.0 to 3.0 rebuild unchanged.

Changed requirement
~~~~~~~~~~~~~~~~~~~

The requirements plan eight slices, 64 taps and 13 SRAMs, and accept 6 to 9 slices. Nine slices need a ninth coefficient SRAM and a shape memory of 36 unique taps a setting, 18,432 bits against the ``fakeram_256x64``'s 16,384, so release 4.0 has 14 SRAMs and its shape memory is a ``fakeram_256x128``. This is a changed requirement of the derivative, made for the product's filter length, and nothing else in the requirements changes. The requirements give no power estimate for the 256x128, so its estimate is the 256x64's 1 mW scaled by its data width, 2.0 mW. Release 4.0's locked limits carry that figure, and every power figure that includes it is an estimate.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Change from release 1.2
   * - Coefficients
     - ``fakeram7_64x21``
     - 9
     - 5.51 x 11.2
     - one more, same map: tap ``t`` in slice ``t >> 3``
   * - History
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - none, the filter reads 36 of its 256 words
   * - Averages
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - none
   * - Shapes
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - replaces the ``fakeram_256x64``, eight taps a word

The macros take 3,224 um2. The 256x128 has the 256x64's pins with twice the data width. Every SRAM clock pin has its own gate as in release 1.2, 16 in all. The SRAM estimates come to 24.5 mW against release 1.2's 22.0 mW.

Schedule
~~~~~~~~

Slice ``s`` holds taps ``8s`` to ``8s+7`` and slice 8 holds taps 64 to 71. The schedule of output ``m`` issues 18 read steps, one a cycle: slices 8 down to 0 read their older two words (``m-4s-3`` and ``m-4s-2``), then slices 8 down to 0 their newer two (``m-4s-1`` and ``m-4s``). Slice 0's second step is step 17. It reads words ``m-1`` and ``m`` and waits until word ``m`` has been written, no earlier than the cycle after the write. A slice has 9 cycles between its two steps against 8 of work, and the cascade reaches each slice one cycle ahead of it, with slice 8's input at zero. The sequencer counts the words written since the core reset up to 36 and reads every word with an index below 0 as zero.

Input spacing
~~~~~~~~~~~~~

A pair's schedule takes 18 cycles, and at 122.88 Msps a pair arrives every 18.31 core cycles, so the schedule has 0.31 cycles to spare. Release 4.0 therefore keeps release 1.2's sample rule and adds a pair rule. A captured sample is accepted unless one of these holds, in this order:

1. The core domain is in reset. The sample is ignored.
2. No ``slot_start`` has been captured since the core reset ended. The sample is ignored.
3. Fewer than 8 core cycles have passed since the edge that captured the previous accepted sample. The sample is dropped and sets ``STATUS.overrun``.
4. The sample would start a pair, and fewer than 18 core cycles have passed since the edge that captured the first sample of the previous pair. The sample is dropped and sets ``STATUS.overrun``.

In rules 3 and 4 the first sample of a pair that is later abandoned counts as accepted, a dropped sample restarts no count, and a ``slot_start`` does not restart them. The second sample of a pair may follow the first after 8 cycles: it is written by cycle 9 of the schedule and read at step 17. Spacings of 10 then 8 and 8 then 10 are therefore never dropped, nor is a stream at any spacing of 9 or more, and a 122.88 Msps stream retimed to clk_core, which arrives 9 or 10 cycles apart, never loses a sample. A pair that starts 17 cycles after the last loses its first sample, and the next sample that is at least 18 cycles after the last pair's first starts the pair (design review P5). Pairing, the 48-cycle abandon rule and the realignment at ``slot_start`` are release 1.2's.

Because a ``slot_start`` restarts no count, one that abandons an open pair costs one more sample: the next sample, about 9 cycles after the abandoned first, breaks the pair rule, is dropped and sets ``STATUS.overrun``, and the one after it starts the slot's first pair. A stream whose slot boundaries fall between pairs, as those of a stream aligned to its slots do, loses nothing. The release 1.2 workload has five boundaries inside a pair, so release 4.0's workload moves each of them up to 10 cycles later, to just after the open pair's second sample, and shortens some pairs to the closest spacing of 8 cycles (the reference model's notes on the nine-slice cases). The integration notes state both rules.

Shape memory and regenerator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shape memory holds 4 settings x 8 shapes x 5 groups of eight unique taps, 16-bit signed. Tap ``8g+q`` (``q`` = 0 to 7) is in bits ``16q+15:16q`` of the word at address ``64n + 8j + g`` (setting ``n``, shape ``j``, group ``g`` = 0 to 4). The fifth group holds taps 32 to 35 in its low half. That is 160 of the 256 words, and the regenerator reads no other word or bits.

The regenerator keeps release 1.2's four multipliers and takes each word in two halves. For each setting ``n`` and half group ``h`` = 0 to 8 it reads the eight words of group ``h >> 1`` (the low half for even ``h``, the high half for odd) and forms

``c[t] = sat20((sum over j of w[j] * shape[n][j][t] + 64) >>> 7)``

for ``t = 4h .. 4h+3``, as in release 1.2. Each ``c[t]`` is written to taps ``t`` and ``71-t`` of setting ``n`` in the shadow bank, with parity, and the last write is flagged as last. A regeneration forms 288 half-word sums and makes 288 writes, against 256 and 256 in release 1.2. The trigger rule, level select, the write channel and the shadow bank's complete flag are those of section Regenerator.

Registers
~~~~~~~~~

The register map is release 1.2's with these changes. The interface specification (section Release 4.0) gives them in full.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``BUILD``
     - reads 0x0000_4809, nine slices and 72 taps
   * - ``DIRECT_WR``
     - every field stays where it is, and bit 28 is tap bit 6
   * - ``SHAPE_WDATA2``, ``SHAPE_WDATA3``
     - new at 0x0E8 and 0x0EC, bits 95:64 and 127:96 of the word to write
   * - ``SHAPE_RDATA2``, ``SHAPE_RDATA3``
     - new at 0x0F0 and 0x0F4, bits 95:64 and 127:96 of the last word read
   * - ``STATUS.parity_error``
     - bits 24:16, one bit per slice

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run S15)
     - Release 4.0, planned
     - Limit or goal
   * - Sample latency, core cycles
     - 25
     - about 26, one more step before slice 0's last
     - at most 32
   * - Regeneration, clk_div2 cycles
     - 329
     - about 400 (288 half-word sums and 288 writes)
     - at most 1,024
   * - Throughput, core cycles a sample
     - 9.155
     - 9.155, at 18 of 18.31 cycles a pair
     - at most 9.16
   * - Power on the workload, mW
     - 43.4
     - about 48 (2.5 more of SRAM estimates, a ninth slice, history reads in 18 of 18.31 cycles)
     - at most 50.0
   * - Core insertion at SS, ps
     - 310.8
     - about 330 or less, by a designed tree
     - at most 350

Release 1.2's standard cells take 5,867 um2 at scan-flop area, the slices 3,916 um2 of it (about 490 um2 each). With a ninth slice and the wider indices we expect about 6,390 um2 of cells and 3,224 um2 of macros, so 54% needs a core near 17,800 um2. The outline is solved for a 1.5:1 die, not core, on the site and row grid with the 2.16 um margins. For example 3,046 sites by 401 rows give a core of 164.484 x 108.270 um (17,809 um2, 54.0%) and a die of 168.804 x 112.590 um (19,006 um2, aspect 1.499), where a 1.5:1 core would give a die of aspect 1.481 and fail the floorplan check (design review P4). The trial synthesis sets the figures, and the outline is fixed at the RTL freeze below.

Floorplan
~~~~~~~~~

Release 1.0's data flow stands, with nine columns:

- West, middle: the sample ports and their registers, the history SRAMs stacked on the west edge (MY), the sequencer and the output stage.
- Middle band: the nine coefficient SRAMs in slice order, each at the west side of its column.
- East: the shape SRAM on the south edge (R0, pins west to the regenerator), a strip of the registers between it and the east edge at the AXI pins, and the averager pair north, west of the shape SRAM's x range, over the regenerator and under the leakage report pins.
- South, middle: clock, reset, ``div_sync`` and scan pins, the clock muxes and dividers.

The shape SRAM is 84 um high in a core of about 108 um, so it can't stand under the averager pair, and against the east edge it would leave about 23 um of that edge for the 106 AXI pins, which need 44 to 51 um at release 1.1's pitches. Its upper 46 pins (``clk``, the address and the controls among them) lie at the height of the averager pair, so a channel of at least 8 um separates the averager bodies from the shape SRAM's body, and the shape SRAM's clock gate stands in it (design review P2).

By the flow's sizing rules the west zone takes its minimum of about 15.9 um and the east zone about 67.5 um: the averager pair with its channel and halos 28.7 um, the shape SRAM with its halo and pin keep-out 21.0 um, 3.7 um more to widen the gap between them from 4.3 to 8 um, and the register strip 14.0 um. That leaves about 81 um of the core for nine columns of about 9.0 um. Each coefficient SRAM stands 1.08 um into its column and its pin keep-out ends 9.83 um in, so a pitch under 8.75 um would put the next SRAM inside it. The floorplan check holds the column pitch to at least 8.75 um and the channel to at least 8 um, and any east width that grows comes out of the columns (design review P1). Pins stand clear of every M5 strap, as in release 3.0, and the 16 SRAM clock gates stand at their pins.

Core tree
~~~~~~~~~

The core tree's insertion grows with the core: 278.6 ps in release 3.0's 138 x 90 um core (run S21) and 310.8 ps in release 1.2's 148 x 97 um core (run S15), latest at the history SRAMs' read-clock gates on the west edge. Scaled to a core of 164 x 108 um that is about 347 to 365 ps against the 350 ps limit. The core tree is therefore designed, not left to the builder's defaults: its trunk runs on the upper signal layers with a wider rule, and strong drivers leave the root at the south middle. A trial tree on the trial floorplan, before the outline is fixed, must show about 330 ps or less at SS with every SRAM clock pin among the sinks (design review P3). The divided trees land up to 60 ps later, against 420 ps, and skew stays within 80 ps within and across domains at both corners.

RTL freeze
~~~~~~~~~~

Release 4.0's RTL is frozen at ``taps72/rtl.patch`` as of commit fae030e, and its outline with it: 3,055 sites by 402 rows, a core of 164.970 x 108.540 um (17,905.8 um2) and a die of 169.290 x 112.860 um (19,106.1 um2), aspect 1.500, solved by the floorplan from the trial netlist (run W4) and now fixed in the layout settings. The netlist starts at 53.93%. The sign-off holds the die to the goal ``die_area_um2`` at most 19,107, and the floorplan check holds the aspect, the start within half a point of 54%, the column pitch and the channel.

The first full pass (run Y1) routed it with no violation and passed every check of the sign-off but power and drop. Those stopped because the locked limits named an estimate for the fakeram_256x64, a macro that release 4.0 does not hold. The limits were corrected, and the sign-off run Y3 gave SIGNOFF PASS with every check, on a layout whose functional scenes hold ``scan_en`` low (subsection Scan enable in the layout below). Its figures against the budgets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - First pass (run Y1)
     - Signed off (run Y3)
     - Limit or goal
   * - Sample latency, core cycles
     - about 26
     - 28
     - 28
     - at most 32
   * - Regeneration, clk_div2 cycles
     - about 400
     - 364
     - 364
     - at most 1,024
   * - Throughput, core cycles a sample
     - 9.155
     - 9.155
     - 9.155
     - at most 9.16
   * - Power on the workload, mW
     - about 48
     - 48.48 (the project's estimate, and the sign-off's in run Y2)
     - 48.41, with 24.50 of SRAM estimates
     - at most 50.0
   * - Static drop, VDD
     - under 3%
     - 0.878% (run Y2)
     - 0.878%
     - at most 3%
   * - Core and divided insertion at SS, ps
     - about 330 or less, 390
     - 250.6 and 275.0
     - 254.9 and 276.7
     - 350 and 420
   * - Setup at SS and hold at FF, ps
     - slice multiplier about +20
     - +36.4 and +12.2
     - +34.4 and +9.0 (shift, ``scan_in[0]``)
     - 0

The latency is two cycles over the plan and three over release 1.2's 25. It is reached where the second sample of a pair follows the first after 8 cycles, which the nine-slice workload has and release 1.2's did not.

We traced the worst output of each workload register by register from a wave file of its four-state run (run B2). The schedule of output ``m`` starts in the cycle after ``x[2m-1]`` is accepted (``pair_start``) and issues one step a cycle, so slice 0's second step is issued ``2 * SLICES`` cycles after ``x[2m-1]`` is captured, whatever the spacing of ``x[2m]``. Word ``m`` is written at the edge after the one that captures ``x[2m]``, and the step could issue in the cycle that this edge begins, but it waits for the steps still ahead of it. From its command on, both releases take the same 17 cycles. The sample latency is therefore ``2 * SLICES + 18`` less the spacing of ``x[2m]`` after ``x[2m-1]``:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.2 (core cycles)
     - Release 4.0 (core cycles)
   * - History write: ``x[2m]`` from the port register into the history SRAM, ``word_written``
     - 1
     - 1
   * - Earliest issue of slice 0's second step
     - 1
     - 1
   * - Wait for the steps of the schedule still ahead of it
     - 6
     - 9
   * - History SRAM read and the ``read_data`` register
     - 2
     - 2
   * - Slice 0's ``samples`` register
     - 1
     - 1
   * - Operand sequence, eight operands, to the last ``operand``
     - 8
     - 8
   * - Multiplier, two stages (``partial_high`` and ``partial_low``, ``product``)
     - 2
     - 2
   * - Accumulator (``acc_q``)
     - 1
     - 1
   * - Cascade add in slice 0 (``cascade_out_q``)
     - 1
     - 1
   * - Rounding (``round_q``)
     - 1
     - 1
   * - Shift, saturation and output port register (``smp_out_valid``)
     - 1
     - 1
   * - Total, against 32
     - 25
     - 28

The three extra cycles are all in the wait:

- Two come from the ninth slice. Slice 8 adds one step to each pass, and both are ahead of slice 0's second step, which is step 17 against step 15. The plan counted one of them.
- One comes from the spacing. Release 4.0's worst outputs have ``x[2m]`` 8 cycles after ``x[2m-1]``, and release 1.2's workload has no pair closer than 9. On a copy of release 1.2's workload with 552 of its 2,212 pairs moved to 8 cycles, release 1.2 gives 26 (run B2), and so does release 1.0.
- The cascade over nine slices adds nothing, because slice 1's sum is registered in the cycle in which slice 0 accumulates its last product, as in release 1.2.

The sequencer issues its 18 steps in 18 consecutive cycles with no cycle lost to a slice that is not ready, and the coefficient of the last product is registered a cycle ahead of its operand. We found no cycle that the RTL spends against its specification: the order of the steps and the wait of step 17 are those of section Schedule above. The latency follows the pair spacing, and release 4.0's workload gives 28, 27 and 26 at spacings of 8, 9 and 10 cycles (mean 27.05, against 24.84 for release 1.2). Section Throughput and latency gives the same count for eight slices: release 1.2 takes 26, 25 and 24 cycles at spacings of 8, 9 and 10, and releases 1.0 and 1.1 have the same worst latency at 8 and at 9 (run B3).

After the freeze an RTL change needs a reason from a report, a review or a failing test, and is made as a change to ``taps72/rtl.patch`` with its run.

Scan enable in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout times both modes in scenes of its own and repairs hold in all four (functional and shift, slow and fast). Release 4.0's functional scenes read the functional constraints with ``scan_en`` and ``scan_in`` held low, as the sign-off's functional mode does, so that setup repair no longer spends buffers on scan paths to the clock gates' test enables and the scan muxes. The shift scenes keep ``scan_en`` free: held high, it leaves the clock gates passing no rising edge in the timer, and the registers behind them would get no hold repair in shift. Releases 1.0 to 3.0 keep ``scan_en`` free in both, and release 2.2 changes only its budget (run A1).

Against the first pass, with both free (run Y1), the layout of run Y3 has 69 um2 fewer repair buffers and 3.5 points less SLVT. Hold buffers rose by 7.5 um2, because the scan paths' hold is set by the skew between neighbouring flops, the same under ``scan_clk`` as under ``clk_core``. The least hold is now the shift mode's +9.0 ps from ``scan_in[0]`` to the head of chain 0, whose only hold budget is ``scan_clk``'s, against +12.2 ps in run Y1.
