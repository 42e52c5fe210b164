K8: release 3.0's checks seen to fail
=====================================

Each check that release 3.0 added or changed was run once on a bad input and failed, and passes on release 3.0's own inputs (runs S21 and S22). The rows marked "release steps" run again in every release run of release 3.0 (``make compact-checks-bad``, ``scripts/compact_bad_inputs.sh``); the others were run once, at the commits named.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan check, release 3.0's placed limit (``expected_placed_utilization_limit``)
     - The placement of release 1.2's own netlist in release 3.0's outline (trial synthesis W3, commit 222b46c's flow patch)
     - ``FAIL: placed utilization 69.81% is over 69.6%``
   * - Floorplan check, macros of two kinds stacked in one x range
     - Release 3.0's floorplan with the averager pair over the shape SRAM, as in the frozen outline (``make compact-stacked-floorplan``; release steps)
     - ``FAIL: u_leak_avg.u_ram_upper.u_ram stands 5.52 um above u_regen.u_shape_ram.u_ram: more than two halos and less than a 8.0 um channel``
   * - Floorplan check, M5 pins clear of every M5 strap (``pins_clear_of_macro_straps``)
     - Release 2.2's placement (pins from release 1.1's table, SRAMs where release 2.2's columns put them) checked under release 3.0's rule, at commit 222b46c
     - ``FAIL: pin clk_core at x 75.600 um lies on an M5 strap`` and the same for ``scan_out[7]`` at 95.280 um. Under the rule of releases 1.0 to 2.2, the straps that reach the pin edge, the same placement passes, as do those of releases 1.0 and 1.2.
   * - Release 3.0's synthesis script (``tools/synth_compact.tcl``), which must change the one derate call of ``tools/synth.tcl``
     - A copy of ``tools/synth.tcl`` whose derate reads 1.11, at commit 9dc1f96
     - ``synth_compact: 1 of the 2 expected calls of tools/synth.tcl were changed``, exit 1 after synthesis
   * - Abstract against the pin table (``scripts/pin_table_check.py``; release steps)
     - Release 3.0's abstract with the first pin's shape moved 0.216 um; the pin table with its first pin left out; the right files against a die one row too high
     - ``FAIL: pin clk_core: no M5 shape holds (70.668, 0.000)``; ``FAIL: pin clk_core of the abstract is not in the table``; ``FAIL: size 142.344 x 94.77 is not 142.344 x 95.04``
   * - Pin table writer (``scripts/pin_table.py``; release steps)
     - Release 3.0's final DEF with its PINS count raised by one
     - ``FAIL: PINS says 235 pins, 234 found`` (the count includes the two supply pins)
   * - Area by kind (``scripts/area_by_kind.py``)
     - Release 3.0's final DEF with a flop's master renamed to one that no LEF gives (release steps); a file with no UNITS or ROW line
     - ``area_by_kind: ... masters without a LEF size: DFFHQNx9_ASAP7_75t_R``; ``area_by_kind: ... no UNITS or ROW lines``, exit 1
   * - Power split (``scripts/power_split.py``; release steps)
     - A copy of release 3.0's sign-off run with one instance row cut short
     - ``FAIL: .../power/instances.tsv:113470: cannot read: u_hist_a.u_ram ...``
   * - Congestion map (``scripts/congestion_map.py``)
     - A map with its header and no data; a map with a word in place of a coordinate
     - ``congestion_map: ... has no data``; ``congestion_map: unparsed line ['1', '2', 'three', '4', '5']``, exit 1
   * - Clock gate count (``scripts/clock_gate_enables.py``)
     - A netlist with an empty module
     - ``FAIL: no instance read from ...``, exit 1
   * - Pin table by edge (``make compact-pin-doc-check``)
     - The committed ``doc/compact_pins.rst`` with one position changed
     - ``diff`` shows the line (9.999 against 4.428 um), and make stops with Error 1

The release steps' rows are seen to fail again in each release run's ``checks_bad`` step.
