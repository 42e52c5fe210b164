E2: functional ECO of release 1.1
==================================

Cause
-----

The RTL change of release 1.1 (the patch in ``eco/``, reason: the ``period_end`` and ``status_edge`` runs that fail on the 1.0 RTL) goes onto the routed 1.0 database as a functional ECO. The start is the 1.0 final database, rebuilt by make from this tree's unchanged sources. ``make eco-base-check`` holds those sources to release commit ac48026 and the final DEF to the release run's (sha256 46b11ea8...). A rebuild from an empty build folder gave the same DEF, and so did a rebuild from the clock tree stage on.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was done
     - Result
   * - 1
     - the router's netlist update given the new synthesized netlist as it stands
     - rejected: the update brought the database to a netlist without scan, so all 4,751 scan flops went back to plain flops and ``scan_out`` was tied low
   * - 2
     - patched netlist from the 1.0 final netlist, endpoints compared by the structure of their cones
     - rejected before layout: 5,572 of the endpoints differ in structure between two syntheses of nearly the same RTL, so the patch would have rebuilt most of the logic
   * - 3
     - endpoints compared by their function on 8 rounds of 64 random leaf values; 137 changed endpoints, 281 gates copied
     - layout clean, but sign-off's ``equiv`` and ``rtl`` checks found 14 registers whose next state differs (``u_regen.regen_count[15:2]``), and the gate-level runs read ``REGEN_COUNT`` at twice its value. Those upper counter bits change only when every lower bit is one, which random values hardly reach, so they kept the 1.0 cone that reads ``shadow_complete`` while the two lower bits took the new one, which reads the copy
   * - 4
     - as 3, and a cone also counts as changed when it reads other leaves; 16 rounds
     - 152 changed endpoints, 399 gates copied, sign-off passes (run S7)

The hold repair of attempt 3 first ran with a 10 ps margin. The 1.0 paths have 10.0 ps at FF on the flow's own extraction, so the repair put 333 buffers on start nets that the change does not reach. With a 5 ps margin it put 38 on new paths only (44 in attempt 4).

The stage
---------

- ``scripts/eco_netlist.py`` compares every endpoint (register, clock gate and SRAM inputs, output ports) of the 1.0 and 1.1 syntheses. It copies the cones of the changed ones from the new synthesis into the 1.0 final netlist, with leaves taken by register name, adds the 29 new registers as scan flops (each with its scan mux, since they have an asynchronous clear), and removes the gates that drive nothing.
- ``flow/eco_patch.tcl`` brings the database to that netlist through the netlist update hook, which keeps every cell that still serves. It lifts the fillers and places only the new cells, with every start cell locked. Each new register is clocked from the leaf net of the nearest start register on its clock, and stitched into that register's chain after it, with the scan enables of the nearest scan cells.
- The stage then routes what changed and extracts. Repair runs with the start cells held at their size and place, so it can only buffer and size new logic. The changed nets are routed again, and every filler goes back where no new cell stands, the rest by new fillers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
     - Attempt 4 (S7)
   * - Changed endpoints
     - 137
     - 152
   * - Gates copied into the patched netlist
     - 281
     - 399
   * - cells_added (sign-off)
     - 203
     - 206
   * - cells_removed (sign-off)
     - 16
     - 16
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted (sign-off)
     - 355
     - 357
   * - Repair rounds
     - 1 (5 slew buffers, 38 hold buffers)
     - 1 (5 slew buffers, 44 hold buffers)
   * - Routing violations after the stage
     - 0
     - 0
   * - Flow's own worst setup at SS, clk_core
     - +19.8 ps (1.0: +19.8)
     - +19.8 ps
   * - Flow's own worst hold at FF
     - +12.4 ps (1.0: +10.5)
     - +12.5 ps

The netlist update keeps a cell of the start wherever it serves the new netlist unchanged, so the 399 gates copied became 206 new cells, new registers, scan muxes, ties and repair buffers included. The 16 removed cells are the 1.0 gates of ``period_pending`` and ``wr_full`` (4) and the hold buffers of the 1.0 paths from ``skip_count`` to the register block's status copy (12). The sign-off configuration names each under ``[frozen] except``.

The netlist update of attempt 4 changed the pins of 230 nets, and the repair added 49 buffers with their nets. The sign-off counts 357 nets whose wires differ from the start's: besides those, the detailed router moved the wires of neighbours where it needed their tracks, which the stage cannot forbid.

The stage takes about 40 seconds on 8 threads, the netlist patch about 10 seconds.

What was not checked
--------------------

- The equivalence checker of the tools folder, run on the final netlist of attempt 3 against the patched RTL with the 1.1 synthesis stages as hints, gave no answer within 13 minutes ("no relation between the registers was found"). On the final netlist of attempt 4, with the stages of the 1.0 synthesis as hints, it proved the netlist equivalent to the patched RTL in about 5 minutes (``make eco-eq``, exit 0), so that is now a step of ``make signoff``.
- Clock pins of the new registers are taken from a neighbour's leaf net, so they add 29 sinks to leaves that the tree builder sized without them. The project's clock report on the final layout (run S7) measures the skew that results.
