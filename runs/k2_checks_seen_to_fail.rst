K2: floorplan, scan and views checks seen to fail
=================================================

Each check was run once on every bad input below and again on the
signed-off layout. The bad inputs are copies under ``build/faults/``, made
from ``build/pnr/`` and ``build/views/`` by

::

    bash scripts/make_bad_inputs.sh

which edits the placed database in the layout tool that ``tools/pnr.mk``
names (``scripts/make_bad_layout.tcl``, one session a fault) and writes
``build/faults/layouts/NAME.odb``, with a DEF and netlist for the two scan
faults. It then copies the view folder once for each view fault and edits the
copy. Every run was held to four cores. Make exits 2 where the check under it
exits 1.

Three bad inputs passed at first, one for each check. Each check was fixed
and rerun on the bad and the good input.

Floorplan and scan check
------------------------

::

    make -o build/pnr/3_place.odb check-floorplan CHECK_DB=build/faults/layouts/NAME.odb

The rule depends on the placed database, and in this checkout the synthesis
inputs are newer than its netlist, so without ``-o`` make would redo
synthesis and layout before the check.

- ``macro_turned``: the shape SRAM turned from R0 to MY in place, so that its
  pins face east, away from its logic.
- ``pin_edge``: ``smp_in_data[0]`` moved to the east edge at the same height.
- ``pin_m8``: ``s_axi_awaddr[0]`` moved onto M8.
- ``wire_m8``: a routed 10 um segment of ``slot_start`` on M8.
- ``swire_m8``: the same segment as a special wire.
- ``layers_m8``: the database's signal routing limit raised to M8.
- ``chain_count``: ``scan_in[7]`` and ``scan_out[7]`` removed, which leaves
  seven chains.
- ``chain_domains``: the scan inputs of flop 400 of chain 4 (clk_core) and of
  chain 5 (clk_div2) exchanged, so both chains cross domains.
- ``utilization``: the recorded starting cell area raised to 60% of the core.
- ``scan_broken``: the layout of the broken chain below.

::

    macro_turned: exit 2
    FAIL: u_regen.u_shape_ram.u_ram (MY) has its pins east but most of its logic on the other side

    pin_edge: exit 2
    FAIL: pin smp_in_data[0] is on the east edge, not west

    pin_m8: exit 2
    FAIL: pin s_axi_awaddr[0] is on M8, above M7

    wire_m8: exit 2 (exit 0 before the fix)
    FAIL: signal net slot_start has a wire on M8

    swire_m8: exit 2
    FAIL: signal net slot_start has a special wire on M8

    layers_m8: exit 2
    FAIL: the database allows signal routing up to layer level 8

    chain_count: exit 2, 12 failures
    FAIL: 7 scan chains, expected 8
    FAIL: u_axi_regs.s_axi_arready$_DFFE_PP0P_ is on no chain
    (9 more flops named)
    FAIL: 765 more flops are on no chain

    chain_domains: exit 2
    FAIL: chain 4 is not within one clock domain: clk_core clk_div2
    FAIL: scan_out[4] is not the last flop gated by scan_mode
    FAIL: chain 5 is not within one clock domain: clk_core clk_div2
    FAIL: scan_out[5] is not the last flop gated by scan_mode

    utilization: exit 2
    FAIL: starting utilization 60.00% is not 54%

    scan_broken: exit 2, 12 failures
    FAIL: scan_out[2] is not the last flop gated by scan_mode
    FAIL: g_slice\[2\].u_slice.lane2_count\[1\]$_DFF_PP0_ is on no chain
    (9 more flops named)
    FAIL: 573 more flops are on no chain

    build/pnr/3_place.odb: exit 0
    floorplan check: passed

The routed segment on M8 passed at first. The layer section read only the
special wires of signal nets and the database's routing limit, never their
routed wires. It now walks the wire shapes of every signal net, vias by
their top layer, and fails on any layer above M7. The placed database has no
routed wires, so the walk costs nothing in CI. On ``6_final.odb`` it finds
nothing above M7. That run still fails, on placed utilization (88.92%
against 70%), because fillers count there.

The reordered chain of the next section passes this check, as it should,
since it is still one chain within one domain.

Scan chain tracer and shift run
-------------------------------

::

    make scan-shift SCAN_DIR=build/faults/scan_NAME SCAN_NETLIST=NETLIST SCAN_DEF=DEF SCAN_THREADS=4

- Broken chain, netlist only: ``scan_broken.v`` with the signed-off
  ``3_place.def``. The scan input of ``g_slice[3].u_slice.operand[15]`` (flop
  297 of chain 2) is moved from the previous flop's QN onto its own D net.
- Broken chain, whole layout: ``scan_broken.v`` with ``scan_broken.def``.
- Chain order, netlist only: ``scan_order.v`` with the signed-off DEF. Flops
  400 to 402 of chain 2 are restitched in the order 401, 400, 402.
- Chain order, whole layout: ``scan_order.v`` with ``scan_order.def``.

::

    broken chain, netlist only: exit 2
    ERROR at 2999.9 ns: chain 2, shift 298: flop 297 (g_slice[3].u_slice.operand[15]$_DFF_P_) has QN x, expected 0
    chain 2: 880 flops, non-inverting, 912 bits checked, 912 errors, 701349 flop errors
    SCAN FAIL

    broken chain, whole layout: exit 2 (the tracer stops)
    scan chains: chain 2: g_slice[3].u_slice.step_active$_DFFE_PP0P_ reaches 0 scan inputs (nothing)

    chain order, netlist only: exit 2 (exit 0 and SCAN PASS before the fix)
    ERROR at 4059.9 ns: chain 2, shift 404: flop 400 (g_slice[3].u_slice.samples[124]$_DFFE_PP_) has QN 0, expected 1
    ERROR at 4059.9 ns: chain 2, shift 404: flop 401 (g_slice[3].u_slice.samples[108]$_DFFE_PP_) has QN 1, expected 0
    chain 2: 880 flops, non-inverting, 912 bits checked, 0 errors, 1389 flop errors
    SCAN FAIL

    chain order, whole layout: exit 0, SCAN PASS

    3_place.v and 3_place.def: exit 0, SCAN PASS, 0 flop errors
    6_final.v and 6_final.def: exit 0, SCAN PASS, 0 flop errors

The reordered netlist passed at first. A flush compares only ``scan_out``,
and what leaves a chain depends on its length and inversion alone, not on
the order of its flops. The tracer now also writes one check for every flop
in chain order, with the parity of the inversions from ``scan_in`` to its
scan input, and the testbench compares each flop's QN with the bit that its
place should hold before every shift edge. A swapped pair shows at about
half the edges. The run takes about 2 s against 1 s before. The whole-layout order
fault passes, as it should, because the chain table follows the layout.

Views check
-----------

::

    make -o views -o build/pnr/6_final.def views-check VIEWS_DIR=build/faults/views_NAME

The rule depends on ``views``, which remakes a missing model in the copy
before the check reads it, so ``-o views`` is needed for the missing view to
reach the check.

- ``no_ff``: ``myna_gbf_ff.lib`` deleted.
- ``no_sample_arcs_ss``: the setup and hold arcs of the 33 ``smp_in_*`` pins
  (66 timing groups) removed from the SS model.
- ``no_sample_arcs``: the same arcs removed from all three models.
- ``no_lef_pin``: ``PIN smp_in_data[0]`` removed from ``myna_gbf.lef``.

::

    no_ff: exit 2
    FAIL: build/faults/views_no_ff/myna_gbf_ff.lib is missing
    FAIL: the SS and FF models are not both there to compare

    no_sample_arcs_ss: exit 2 (one line before the fix, the last one)
    FAIL: myna_gbf_ss has no setup_rising arc on 33 ports, such as smp_in_data[0]
    FAIL: myna_gbf_ss has no hold_rising arc on 33 ports, such as smp_in_data[0]
    FAIL: the SS and FF models have different arcs

    no_sample_arcs: exit 2 (exit 0 before the fix)
    FAIL: myna_gbf_ss has no setup_rising arc on 33 ports, such as smp_in_data[0]
    FAIL: myna_gbf_ss has no hold_rising arc on 33 ports, such as smp_in_data[0]
    FAIL: myna_gbf_ff has no setup_rising arc on 33 ports, such as smp_in_data[0]
    FAIL: myna_gbf_ff has no hold_rising arc on 33 ports, such as smp_in_data[0]
    FAIL: myna_gbf_tt has no setup_rising arc on 33 ports, such as smp_in_data[0]
    FAIL: myna_gbf_tt has no hold_rising arc on 33 ports, such as smp_in_data[0]

    no_lef_pin: exit 2
    FAIL: LEF lacks port smp_in_data[0]

    copy of build/views: exit 0
    views check: passed

Models without the sample arcs at every corner passed at first. The check
compared the models with each other and reported their worst arcs, and other
ports still gave those. Each model must now carry setup and hold arcs on
every input, and a clock-to-output arc on every output, of the sample, slot,
leakage and AXI interfaces and ``div_sync``. The two low bits of each AXI
address and both response buses are left out, because they have no arcs in
the signed-off models. The address bits are unused, since every register is
a 32-bit word, and every response is OKAY.

Before and after
----------------

The runs before the fixes used the scripts of the previous commit, unpacked
with ``git archive HEAD`` into ``build/faults/head`` and run there with the
same make targets and absolute paths.

=============================  ==========  ==============  ==========================
Bad input                      Check       Before          After
=============================  ==========  ==============  ==========================
``wire_m8``                    floorplan   exit 0, passed  exit 2, 1 FAIL
chain order, netlist only      scan shift  exit 0, PASS    exit 2, 1389 flop errors
``no_sample_arcs``             views       exit 0, passed  exit 2, 6 FAIL
``no_sample_arcs_ss``          views       exit 2, 1 FAIL  exit 2, 3 FAIL
signed-off layout and views    all three   pass            pass
=============================  ==========  ==============  ==========================

Not covered
-----------

- Through plain make, ``views-check`` remakes a missing view and
  ``check-floorplan`` redoes a stale placement before checking. Both runs here
  used ``-o``, and both rules are unchanged.
- The views check finds the ports that need arcs by name. A new interface
  port outside its patterns would need none. It does not compare the LEF pin
  positions or layers with the DEF, and the TT model is held to the port
  list but not compared arc by arc with SS.
- The shift run is at zero delay and does not simulate capture, so it shows
  connections and order, not shift timing.
- The flow settings that the floorplan check reads (chain count, layers,
  utilization target) were not edited, because they come from the flow's
  own settings file.
