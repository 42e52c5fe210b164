Myna-GBF interface
==================

This is what is seen at the ports and registers of ``myna_gbf``. Behaviour behind them is in the Myna-GBF specification.

Ports
-----

Every input is captured by a port register, and every output comes from one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Budget
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south
     -
     - 1.125 GHz core clock from the chip PLL
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     -
     - 100 MHz scan shift clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - 0.889 ns max delay
     - block reset, active low
   * - ``rst_div2_n``
     - in
     - 1
     - async
     - south
     - 0.889 ns max delay
     - clk_div2 domain reset, active low
   * - ``rst_div4_n``
     - in
     - 1
     - async
     - south
     - 0.889 ns max delay
     - clk_div4 domain reset, active low
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - south
     - 445 ps input
     - divider phase pulse
   * - ``smp_in_valid``
     - in
     - 1
     - clk_core
     - west
     - 580 ps input
     - input sample valid
   * - ``smp_in_data``
     - in
     - 32
     - clk_core
     - west
     - 580 ps input
     - I in bits 31:16, Q in bits 15:0
   * - ``smp_out_valid``
     - out
     - 1
     - clk_core
     - west
     - 580 ps output
     - output sample valid, one cycle
   * - ``smp_out_data``
     - out
     - 32
     - clk_core
     - west
     - 580 ps output
     - I in bits 31:16, Q in bits 15:0, held until the next output
   * - ``slot_start``
     - in
     - 1
     - clk_core
     - north
     - 445 ps input
     - one-cycle pulse at each slot boundary
   * - ``slot_dl``
     - in
     - 1
     - clk_core
     - north
     - 445 ps input
     - 1 while the current symbol is downlink
   * - ``leak_valid``
     - in
     - 1
     - clk_div4
     - north
     - 1.6 ns input
     - leakage report valid, one clk_div4 cycle
   * - ``leak_power``
     - in
     - 24
     - clk_div4
     - north
     - 1.6 ns input
     - leakage power, unsigned
   * - ``leak_prb``
     - in
     - 9
     - clk_div4
     - north
     - 1.6 ns input
     - PRB index
   * - ``s_axi_*``
     - both
     - 106
     - clk_div2
     - east
     - 710 ps input and output
     - AXI4-Lite slave, listed below
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - 5 ns in shift
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 5 ns in shift
     - scan mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - 5 ns in shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - 5 ns in shift
     - chain outputs, 0 while ``scan_mode`` is 0

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The protection signals are not used and have no ports. Every response is OKAY.

Sample ports
~~~~~~~~~~~~

There is no backpressure. Input samples are accepted, ignored or dropped as the specification's section on input and pairing says. The sample in the same cycle as ``slot_start`` belongs to the new slot. ``smp_out_valid`` is high for one core cycle per output, and outputs come in order, at most one every 8 core cycles.

Slot timing
~~~~~~~~~~~

``slot_start`` is a one-cycle pulse, at least 16 core cycles apart. At a slot boundary ``slot_dl`` takes the new slot's first symbol direction in the same cycle as ``slot_start``. Within a slot it may fall once, at the switch from downlink to uplink symbols.

Leakage reports
~~~~~~~~~~~~~~~

One report per ``leak_valid`` cycle. Reports must be at least two clk_div4 cycles apart. Of two reports in adjacent cycles the second is dropped and counted, and has no effect at all (it can't end a symbol).

AXI4-Lite
~~~~~~~~~

The slave serves one transaction at a time.

- A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high. ``s_axi_awready`` and ``s_axi_wready`` are then high together for one cycle. The slave does not take an address before its data.
- A read is accepted with ``s_axi_arready`` when no write is being accepted in the same cycle. When a read and a write are offered in the same cycle, the write is served first, so a read of the same register returns the written value.
- The next transaction is accepted only after the response of the last has been taken (``s_axi_bready`` or ``s_axi_rready``).
- The response of a write to ``SHAPE_CMD`` or ``DIRECT_WR`` waits until the command has been carried out, as described below.
- Bytes are written as ``s_axi_wstrb`` selects. ``DIRECT_WR`` and ``SHAPE_CMD`` act only on a write with all four strobes set, and ignore any other write.
- Reads of unmapped addresses and of the write-only registers return 0, and writes to them or to read-only fields are ignored. Bits outside a field read as 0. The low two address bits are ignored.
- Any write to ``DROP_COUNT``, ``SKIP_COUNT`` or ``REGEN_COUNT`` clears it, whatever the strobes. ``WEIGHT`` registers read back zero-extended.
- While the clk_div2 domain is in reset all ready and valid outputs are low, whatever the order in which ``rst_core_n`` and ``rst_div2_n`` are released. A transaction offered in the first clk_div2 cycle after the reset ends is accepted, so one held through the reset is accepted then and answered once.
- A write to a read-write register reaches it at the clk_div2 edge at which ``s_axi_bvalid`` rises.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D47_0100
     - block identifier and version 1.0
   * - 0x004
     - ``BUILD``
     - RO
     - 0x0000_4008
     - [3:0] ``SLICES``, [15:8] taps ``T``
   * - 0x008
     - ``CTRL``
     - RW
     - 0x3
     - [0] ``regen_enable``, [1] ``swap_enable``
   * - 0x010
     - ``SETTING``
     - RW
     - 0
     - [1:0] bandwidth setting used by the filter
   * - 0x014
     - ``OUT_SHIFT``
     - RW
     - 19
     - [4:0] output shift ``s``
   * - 0x018
     - ``SUBBAND``
     - RW
     - 0x00AB_0064
     - [8:0] first uplink PRB ``lo`` (100), [24:16] last uplink PRB ``hi`` (171)
   * - 0x01C
     - ``AVG_CFG``
     - RW
     - 0x0000_0804
     - [3:0] ``alpha`` (4), [15:8] edge width ``N`` (8)
   * - 0x020
     - ``LAST_PRB``
     - RW
     - 272
     - [8:0] PRB index ``L`` that ends a symbol
   * - 0x024, 0x028, 0x02C
     - ``THRESH0`` to ``THRESH2``
     - RW
     - 0xFFFF_FFFF
     - level thresholds, 24.8 unsigned like the averages
   * - 0x040 + 0x20r + 4j
     - ``WEIGHT_r_j``
     - RW
     - 0
     - [11:0] signed weight ``j`` (0 to 7) of level ``r`` (0 to 3)
   * - 0x0C0
     - ``DIRECT_WR``
     - WO
     -
     - [19:0] coefficient, [25:20] tap, [27:26] setting, [30] invert parity, [31] commit
   * - 0x0D0
     - ``SHAPE_ADDR``
     - RW
     - 0
     - [7:0] shape memory address
   * - 0x0D4
     - ``SHAPE_WDATA0``
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x0D8
     - ``SHAPE_WDATA1``
     - RW
     - 0
     - bits 63:32 of the word to write
   * - 0x0DC
     - ``SHAPE_CMD``
     - WO
     -
     - [0] write, [1] read
   * - 0x0E0
     - ``SHAPE_RDATA0``
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x0E4
     - ``SHAPE_RDATA1``
     - RO
     - 0
     - bits 63:32 of the last word read
   * - 0x100
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - 0x104
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - [15:0] dropped reports, saturating
   * - 0x108
     - ``SKIP_COUNT``
     - RO, write clears
     - 0
     - [15:0] skipped swaps, saturating
   * - 0x10C
     - ``REGEN_COUNT``
     - RO, write clears
     - 0
     - [15:0] regenerations completed, saturating, counted at the clk_div2 edge at which each completes (a regeneration and its restart count once)
   * - 0x110
     - ``REGEN_CYCLES``
     - RO
     - 0
     - [15:0] clk_div2 cycles of the last completed regeneration, counted from the edge at which the trigger that began or restarted it reached the regenerator to the edge at which it completed. One that held triggers began counts from the edge at which it began.
   * - 0x114
     - ``PEAK_LOWER``
     - RO
     - 0
     - lower-edge peak taken at the last level select
   * - 0x118
     - ``PEAK_UPPER``
     - RO
     - 0
     - upper-edge peak taken at the last level select

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Meaning
   * - 0
     - ``active_bank``
     - RO
     - bank that the filter reads
   * - 1
     - ``shadow_complete``
     - RO
     - the shadow bank is complete
   * - 2
     - ``coef_valid``
     - RO
     - a swap has happened since the core reset
   * - 3
     - ``regen_running``
     - RO
     - a regeneration is running
   * - 5:4
     - ``level``
     - RO
     - level chosen at the last level select
   * - 6
     - ``avg_clearing``
     - RO
     - the averager is clearing its memories
   * - 8
     - ``overrun``
     - W1C
     - an input sample was dropped for spacing
   * - 9
     - ``phase_error``
     - W1C
     - a ``div_sync`` disagreed with the running phase
   * - 23:16
     - ``parity_error``
     - W1C
     - a coefficient read with bad parity, one bit per slice

Status fields from other domains are read as they stand at the clk_div2 edge that samples them. The core keeps ``active_bank``, ``shadow_complete``, ``coef_valid``, ``overrun``, ``phase_error``, ``parity_error`` and ``SKIP_COUNT`` in copies that change only at core edges that are not clk_div2 edges, and a read returns them as they stood after the core edge four core edges before the clk_div2 edge at which ``s_axi_rvalid`` rises. A slot boundary or sample captured at core edge E changes ``active_bank``, ``coef_valid``, ``SKIP_COUNT`` and ``overrun`` at edge E + 1, and so does a disagreeing ``div_sync`` captured at E for ``phase_error``. A read shows the change if E is at least five core edges before that clk_div2 edge, and otherwise shows the value before it. A clear written in the same cycle as a new event may lose either one, and the order is free. A read accepted after a clear's write response shows the clear, unless a new event has come since, and this holds for ``DROP_COUNT`` too.

After a lone ``rst_div2_n``, ``regen_running``, ``level``, the sticky bits, ``PEAK_LOWER`` and ``PEAK_UPPER`` read 0, because the reset clears them or the registers that hold them. ``active_bank``, ``coef_valid`` and ``avg_clearing`` are kept in the core and clk_div4 domains, which the reset does not touch, so they read the same as before it. ``shadow_complete`` is neither set nor cleared by the reset. It reads 0 when the reset stopped a regeneration after one of its writes was taken, and otherwise keeps its value.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AXI read and write offered in one cycle, same or different register
     - The write is served first. The read then returns the written value.
   * - ``SHAPE_CMD`` while a regeneration runs
     - The command waits until the regeneration completes, then reads or writes the shape memory before a held trigger begins the next regeneration. The write response is sent after that. A regeneration that starts while a command is executing waits for that one access.
   * - Regeneration triggered while a ``SHAPE_CMD`` access executes
     - The regeneration starts after that access. Software can't tell which of the two reached the shape memory first, so a regeneration that meets a ``SHAPE_CMD`` write uses either the old or the new word, and every other word as stored. A read returns the stored word either way, and the response always follows the access.
   * - ``SHAPE_CMD`` with both bits set
     - Only the write is done.
   * - ``DIRECT_WR`` while a regeneration runs
     - The write waits until the regeneration completes, then enters the write channel before a held trigger begins the next regeneration. Its response is sent when the core side has taken it.
   * - ``DIRECT_WR`` data write
     - Writes tap ``t`` of setting ``n`` in the shadow bank (slice ``t >> 3``, address ``32b + 8n + (t mod 8)``), with parity, inverted if bit 30 is set. It clears ``shadow_complete``. Taps ``T`` or above are dropped. The write waits while an output still reads the shadow bank.
   * - ``DIRECT_WR`` with bit 31 (commit)
     - No data is written. The shadow bank becomes complete once every earlier write has landed, so that it can be swapped in at the next slot boundary.
   * - Regeneration write against an output in flight on the shadow bank
     - The write waits until no output in flight reads that bank.
   * - ``slot_start`` against an output in flight
     - The output keeps the bank, setting and shift of its tag. Outputs whose pair starts at or after the ``slot_start`` use the new ones.
   * - ``slot_start`` while a pair is open
     - The open pair is abandoned and produces no output.
   * - ``slot_start`` while a regeneration runs or a write is in flight
     - The swap is skipped and counted. The setting and shift copies are still taken. For a trigger from a report captured at clk_div4 edge D, a ``slot_start`` captured at core edge D + 10 or later skips the swap, and one captured at D + 9 or earlier is not skipped for that trigger.
   * - ``slot_start`` within a few core cycles of a ``DIRECT_WR`` or its commit
     - The order is free, but the swap always takes the shadow bank whole, never a mix. A ``slot_start`` captured before the data write is taken swaps in the shadow contents without it, and the write then goes into the new shadow bank. One captured while the write or commit is in the write channel or the core write pipeline, or after the write and before the commit has landed, skips the swap and counts it. One captured after the commit has landed swaps in the written contents. ``STATUS.active_bank`` and ``SKIP_COUNT`` show which happened.
   * - Trigger while a regeneration runs, up to the edge at which it completes
     - The trigger restarts the regeneration or is held for one more after it, by the rule of the specification's section Regenerator. A regeneration and its restart count once. ``STATUS`` can show the shadow bank complete with ``regen_running`` still 1 while a restart or a held trigger is taken.
   * - End-of-symbol report near the end of a downlink period
     - With the report captured at clk_div4 edge D and the period end (``slot_start`` after a downlink symbol, or the fall of ``slot_dl``) captured at core edge E, the report starts the regeneration of that period if E is D + 6 or earlier. If E is D + 7 or later, that report starts nothing for this period end, and the next end-of-symbol report starts its regeneration. The shadow bank and ``STATUS.shadow_complete`` follow the regeneration that ran.
   * - Reports in adjacent clk_div4 cycles
     - The second is dropped and counted.
   * - Report in the same clk_div4 cycle as a ``DROP_COUNT`` clear
     - Either order is possible.
   * - A write to a configuration register near a ``slot_start`` captured at core edge E
     - The core takes ``SETTING`` and ``OUT_SHIFT`` at edge E + 1, so a write whose response rose at E or earlier is taken at that boundary. The averager copies ``SUBBAND``, ``AVG_CFG`` and ``LAST_PRB`` at the first clk_div4 edge from E + 2 on, and takes a write whose response rose before that edge.

Speed grade 2.0
---------------

Speed grade 2.0 has the ports, pins, edges, budgets, register map and rules of this document, with these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade 2.0
   * - ``clk_core``
     - 1.125 GHz (888.9 ps)
     - 1.2288 GHz (813.8 ps), ten core cycles per input sample at 122.88 Msps
   * - clk_div2 and clk_div4
     - 562.5 and 281.25 MHz
     - 614.4 and 307.2 MHz
   * - ``scan_clk``
     - 100 MHz
     - 100 MHz
   * - Sample latency (the specification's definition), at the closest input spacing of 8 cycles, and on the locked workload, whose pairs are 9 or 10 cycles apart
     - 26 and 25 core cycles
     - 27 and 26 core cycles
   * - Arrival of ``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` at the block's synchronizers
     - within 888.9 ps
     - within 813.8 ps

The port budgets are in picoseconds and are not scaled with the period. Every rule above that counts core cycles or clk_div4 edges (the period end against an end-of-symbol report, the register read against a status change) counts the same cycles at the grade.

Erratum of speed grade 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``OUT_SHIFT`` = 31 speed grade 2.0 truncates instead of rounding: it adds no bias, so every output whose accumulation has bit 30 set is one LSB low (accumulation 2^30 gives 0 for 1, and -1 or -2^30 give -1 for 0). Every other shift rounds as specified. Release 2.1 corrects it, with the ports, pins, timing, latency and register map of speed grade 2.0, and is the grade to integrate. A chip that holds 2.0 must not use ``OUT_SHIFT`` = 31.


Release 4.0
-----------

Release 4.0 has nine slices and 72 taps. Its ports, pin edges, pin order, port budgets, clocks, resets and AXI4-Lite behaviour are release 1.2's, and so is every register, field, reset value and outcome of this document, with the differences given here. Its pin positions and abstract are its own, and the integration notes give them.

Input samples
~~~~~~~~~~~~~

Samples are accepted, ignored or dropped as the specification's section Release 4.0 (Input spacing) says. The sample rule of 8 core cycles between accepted samples stands, and a pair rule adds at least 18 core cycles between the edges that capture the first samples of two pairs. A sample that breaks either rule is dropped, produces nothing and sets ``STATUS.overrun``. Any spacing of 9 or more core cycles, and spacings of 10 then 8 or 8 then 10, are never dropped.

Register map
~~~~~~~~~~~~

These registers and fields differ from the register map above. Every other register is as given there.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x004
     - ``BUILD``
     - RO
     - 0x0000_4809
     - [3:0] ``SLICES`` (9), [15:8] taps ``T`` (72)
   * - 0x0C0
     - ``DIRECT_WR``
     - WO
     -
     - [19:0] coefficient, [25:20] tap bits 5:0, [27:26] setting, [28] tap bit 6, [30] invert parity, [31] commit
   * - 0x0D0
     - ``SHAPE_ADDR``
     - RW
     - 0
     - [7:0] shape memory address
   * - 0x0D4
     - ``SHAPE_WDATA0``
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x0D8
     - ``SHAPE_WDATA1``
     - RW
     - 0
     - bits 63:32 of the word to write
   * - 0x0E0
     - ``SHAPE_RDATA0``
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x0E4
     - ``SHAPE_RDATA1``
     - RO
     - 0
     - bits 63:32 of the last word read
   * - 0x0E8
     - ``SHAPE_WDATA2``
     - RW
     - 0
     - bits 95:64 of the word to write
   * - 0x0EC
     - ``SHAPE_WDATA3``
     - RW
     - 0
     - bits 127:96 of the word to write
   * - 0x0F0
     - ``SHAPE_RDATA2``
     - RO
     - 0
     - bits 95:64 of the last word read
   * - 0x0F4
     - ``SHAPE_RDATA3``
     - RO
     - 0
     - bits 127:96 of the last word read
   * - 0x100
     - ``STATUS``
     - RO, W1C
     - 0
     - as above, with ``parity_error`` in bits 24:16, one bit per slice (W1C)

A ``SHAPE_CMD`` write stores all 128 bits of ``SHAPE_WDATA0`` to ``SHAPE_WDATA3`` at ``SHAPE_ADDR``, and a read loads all four ``SHAPE_RDATA`` registers. The regenerator reads tap ``8g+q`` of shape ``j`` in setting ``n`` from bits ``16q+15:16q`` of address ``64n + 8j + g``, for ``g`` = 0 to 4 and ``q`` = 0 to 7, with ``g`` = 4 holding only taps 32 to 35 (``q`` = 0 to 3). The other words and bits are stored and read back through the window but never used.

A ``DIRECT_WR`` data write addresses tap ``t`` = {bit 28, bits 25:20}, in slice ``t >> 3`` at address ``32b + 8n + (t mod 8)``. Taps 72 to 127 are dropped and leave ``shadow_complete`` as it is. A regeneration writes taps ``t`` and ``71-t`` of each setting.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

Every outcome in the section Concurrent requests stands. These are the cases that release 4.0 adds or that its changes touch:

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``SHAPE_CMD`` while a regeneration runs
     - The command waits until the regeneration ends, then writes or reads all 128 bits. The write response is sent after that. A regeneration that starts while a command executes waits for that one access, and a regeneration that meets a ``SHAPE_CMD`` write uses either the old or the new word, as in release 1.2.
   * - Writes to ``SHAPE_WDATA0`` to ``SHAPE_WDATA3`` while a ``SHAPE_CMD`` write waits
     - Not possible: the slave serves one transaction at a time and the command's response comes after its access, so the word written is the one the registers held when the command was accepted.
   * - ``DIRECT_WR`` while a slice fills its coefficient register
     - The write goes into the shadow bank, and waits while an output in flight reads that bank. A fill copies taps of the bank that its output reads, so no output sees a mix, and a write that lands in the bank of a slice's register while it is valid or filling clears it (specification, section Release 1.2). Every output is as if the register did not exist.
   * - Sample that breaks the pair rule
     - The sample is dropped and sets ``STATUS.overrun``. It starts no pair and restarts no count. The next sample captured at least 18 core cycles after the first sample of the last pair, and at least 8 after the last accepted sample, starts the next pair.
   * - Sample that breaks the pair rule in the cycle of a ``slot_start``
     - The ``slot_start`` is applied first, as in release 1.2. It abandons an open pair, but restarts no count, so the sample is still dropped and the next one that keeps both rules starts the slot's first pair.
   * - A pair abandoned by ``slot_start`` or by the 48-cycle rule
     - Its first sample still counts for both rules, as the first sample of the last pair. A ``slot_start`` inside a pair of a steady stream therefore drops the next sample as well and sets ``STATUS.overrun``.
