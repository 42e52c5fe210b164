K3: checks of release 1.1 seen to fail
======================================

Each check that release 1.1 added was given a bad input once, and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make crossing-list`` (``scripts/crossing_table.py``)
     - a copy of the specification without the ``wr_full`` row of the crossing table
     - ``MISSING clk_core > clk_div2  wr_full (u_regen)``, ``FAIL: 1 launching signals are not in the specification's crossing table``, exit 1
   * - ``make eco-base-check``, sources
     - a line added to ``rtl/myna_regen.v`` (the layout rebuild held off with ``make -o build/pnr/6_final.def``)
     - ``FAIL: layout sources differ from release 1.0:`` with ``rtl/myna_regen.v | 1 +``
   * - ``make eco-base-check``, history
     - a release commit that the history lacks
     - ``FAIL: release commit 0000000000000000000000000000000000000000 is not in this history``
   * - ``make eco-base-check``, layout
     - a changed checksum of the 1.0 final DEF
     - ``6_final.def: FAILED``
   * - ``scripts/eco_netlist.py``
     - a copy of the 1.0 final netlist without ``u_coef_bank.skip_count[1]``
     - ``register u_coef_bank.skip_count[1] of both syntheses has 0 matches in the start netlist``, exit 1 (before the guard was added, the script took that register for a new one)
   * - ``flow/eco_patch.tcl``
     - a patched netlist without the new register ``st_overrun``
     - ``new register st_overrun$_DFFE_PP0P_ is missing after the update``, exit 1
   * - ``make worst-paths``
     - a parasitics folder that does not exist, and a DEF that does not exist
     - ``FAIL: .../SS.spef is missing`` (and FF), ``FAIL: .../6_final.def is missing``, make exits 2
   * - ``scripts/clock_gate_liberty.py``
     - a Liberty file without a clock gate
     - ``FAIL: ...: no clock gate``, exit 1
   * - ``period_end`` and ``status_edge`` (bench)
     - the release 1.0 RTL, and copies of the 1.1 RTL without the phase guard of ``period_pending`` or with the status copies taken at every core edge or only at clk_div2 edges
     - the positions that ``tb/README.rst`` lists (section Release 1.1 runs)

Not provoked: the ECO stage's guards against start cells that change size or move. The netlist update keeps a start cell's size even where the patched netlist names another size of the same function (tried with ``_34215_`` as ``INVx2``, which stayed ``INVx1``), and every start cell is locked while new cells are placed. Sign-off's frozen check counts resized and moved cells on its own.
