T1: chip-side constraints for the divided-clock ports
=====================================================

The Liberty models that ``make views`` writes have ``clk_core`` as their only
clock. The model writer (``write_timing_model`` in the layout tool) puts every
setup, hold and clock-to-output arc on a clock port of the block, and clk_div2
and clk_div4 are generated inside it, on the divided clock muxes. The AXI4-Lite
and leakage report arcs therefore come out related to ``clk_core``. A chip that
reads the model as it stands times those ports in one core cycle, and launches
the AXI outputs from core edges that are not clk_div2 edges.

We checked briefly whether a divided clock could travel in the model at all.
Stock OpenSTA's model writer keeps only checks whose clock has a port of the
block, and a clock made on an inner pin has none. A ``generated_clock`` group
added by hand to the cell of the SS model was read by OpenSTA 3.1.0 without a
message and changed nothing: the AXI input was still captured at 888.89 ps.
Liberty arcs also need a pin to relate to, and the block has no divided clock
pin. The divided timing therefore has to come from the chip's constraints.

What was built
--------------

- ``constraints/myna_gbf_chip.sdc``, which the chip sources after its own
  clocks. For each block instance it puts the block's clk_div2 and clk_div4
  on the ``clk_core`` pin, as generated clocks beside the core clock and from
  the same master edge as the chip's divided clocks. False paths then take
  the chip's divided clocks off the core clock at the AXI4-Lite and report
  pins, and the block's divided clocks off every other pin. No multicycle
  path is used, so every path is timed between two real divided edges. The
  chip names its clocks in ``myna_gbf_clk_core``, ``myna_gbf_clk_div2`` and
  ``myna_gbf_clk_div4`` and the instances in ``myna_gbf_instances``.
- ``make views`` copies the file to ``myna_gbf_chip.sdc`` beside the models.
  The copy is no input of the models or of ``views-check``.
- ``tests/chip_top``, a top of one block instance from its model, a two-flop
  synchronous divider on ``clk_core`` with generated clocks ``rx_div2`` and
  ``rx_div4``, a register master of ten RVT flops on ``rx_div2`` (six AXI
  inputs, four AXI outputs) and a report source of three flops on ``rx_div4``,
  all wired straight to the block pins. Clocks are propagated. The block's
  port budgets count from the mean arrival of its register clocks, so a chip
  balances its tree to the block's insertion, and the top does the same: its
  divided clocks get a source latency that puts its flops at the middle of
  the block's divided trees, as the clock report of the same layout gives it
  at that corner. There is no wire delay.
- ``make chip-check`` builds the SS and FF models if needed and times the top
  in OpenSTA, one corner a session with the kit's RVT cells of that corner.
  ``CHIP_SIDE_SDC=`` runs it without the chip-side lines.

The check takes the worst setup and hold path through every block pin that a
chip flop drives or loads, and fails a path on any of these:

- a setup path timed over one core cycle, or over anything but one divided
  period (1777.78 ps for AXI, 3555.56 ps for the report port), or a hold path
  over anything but 0 ps
- a launch or capture edge that is not a multiple of the divided period
- a chip's share of a setup path under 710 ps (AXI4-Lite, both directions) or
  1600 ps (report inputs). The share is the slack plus the chip flop's own
  clock to output (inputs) or setup (outputs), since the wire is zero.
- negative slack, which for hold means with no wire
- a path missing from the report, or a report without the lines that it reads

Results
-------

Run S5's views, timed by its ``make chip-check`` step. All 26 paths pass at both corners. ``chip`` is the chip's share of a setup path, and ``flop`` is the chip flop's own clock to output on inputs, and its setup or hold on outputs.

SS (0.63 V, 100 C)::

    chip-check: rx_div2 flops at 269.4 ps, the middle of the block's clk_div2 tree (260.2 to 278.6 ps)
    chip-check: rx_div4 flops at 248.2 ps, the middle of the block's clk_div4 tree (240.6 to 255.8 ps)
    port             check   launch  capture interval      chip     need    flop    slack  result
    s_axi_arvalid    setup     0.00  1777.78  1777.78   1522.79      710   95.38  1427.41  ok
    s_axi_arvalid    hold      0.00     0.00     0.00         -        -   90.01   145.69  ok
    s_axi_awready    setup     0.00  1777.78  1777.78   1492.91      710    7.74  1485.17  ok
    s_axi_awready    hold      0.00     0.00     0.00         -        -   39.37   161.31  ok
    s_axi_awvalid    setup     0.00  1777.78  1777.78   1524.96      710   95.13  1429.83  ok
    s_axi_awvalid    hold      0.00     0.00     0.00         -        -   89.77   144.59  ok
    s_axi_bready     setup     0.00  1777.78  1777.78   1528.15      710   95.70  1432.45  ok
    s_axi_bready     hold      0.00     0.00     0.00         -        -   90.30   148.03  ok
    s_axi_bvalid     setup     0.00  1777.78  1777.78   1477.56      710    7.66  1469.90  ok
    s_axi_bvalid     hold      0.00     0.00     0.00         -        -   39.39   176.93  ok
    s_axi_rready     setup     0.00  1777.78  1777.78   1530.74      710   95.18  1435.56  ok
    s_axi_rready     hold      0.00     0.00     0.00         -        -   89.82   162.80  ok
    s_axi_rvalid     setup     0.00  1777.78  1777.78   1495.79      710    7.73  1488.06  ok
    s_axi_rvalid     hold      0.00     0.00     0.00         -        -   39.38   158.31  ok
    s_axi_awaddr[2]  setup     0.00  1777.78  1777.78    1605.1      710  101.19  1503.91  ok
    s_axi_awaddr[2]  hold      0.00     0.00     0.00         -        -   94.65   162.34  ok
    s_axi_rdata[0]   setup     0.00  1777.78  1777.78   1487.76      710    7.74  1480.02  ok
    s_axi_rdata[0]   hold      0.00     0.00     0.00         -        -   39.38   164.51  ok
    s_axi_wdata[0]   setup     0.00  1777.78  1777.78   1625.41      710  101.30  1524.11  ok
    s_axi_wdata[0]   hold      0.00     0.00     0.00         -        -   95.18   142.31  ok
    leak_valid       setup     0.00  3555.56  3555.56    3415.6     1600   98.67  3316.93  ok
    leak_valid       hold      0.00     0.00     0.00         -        -   95.37   140.70  ok
    leak_power[0]    setup     0.00  3555.56  3555.56   3432.16     1600   93.24  3338.92  ok
    leak_power[0]    hold      0.00     0.00     0.00         -        -   88.18   132.72  ok
    leak_prb[0]      setup     0.00  3555.56  3555.56   3430.16     1600   91.90  3338.26  ok
    leak_prb[0]      hold      0.00     0.00     0.00         -        -   87.86   131.54  ok
    chip-check: PASS at ss, 26 paths

FF (0.77 V, 0 C)::

    chip-check: rx_div2 flops at 165.2 ps, the middle of the block's clk_div2 tree (157.5 to 172.9 ps)
    chip-check: rx_div4 flops at 152.5 ps, the middle of the block's clk_div4 tree (147.4 to 157.6 ps)
    port             check   launch  capture interval      chip     need    flop    slack  result
    s_axi_arvalid    setup     0.00  1777.78  1777.78   1653.37      710   41.81  1611.56  ok
    s_axi_arvalid    hold      0.00     0.00     0.00         -        -   40.16    63.30  ok
    s_axi_awready    setup     0.00  1777.78  1777.78   1622.47      710    3.68  1618.79  ok
    s_axi_awready    hold      0.00     0.00     0.00         -        -   16.54    73.38  ok
    s_axi_awvalid    setup     0.00  1777.78  1777.78   1651.68      710   41.70  1609.98  ok
    s_axi_awvalid    hold      0.00     0.00     0.00         -        -   40.09    63.77  ok
    s_axi_bready     setup     0.00  1777.78  1777.78   1654.54      710   41.95  1612.59  ok
    s_axi_bready     hold      0.00     0.00     0.00         -        -   41.57    68.32  ok
    s_axi_bvalid     setup     0.00  1777.78  1777.78   1615.17      710    3.56  1611.61  ok
    s_axi_bvalid     hold      0.00     0.00     0.00         -        -   16.57    78.54  ok
    s_axi_rready     setup     0.00  1777.78  1777.78   1655.72      710   41.72  1614.00  ok
    s_axi_rready     hold      0.00     0.00     0.00         -        -   41.36    75.12  ok
    s_axi_rvalid     setup     0.00  1777.78  1777.78   1623.46      710    3.68  1619.78  ok
    s_axi_rvalid     hold      0.00     0.00     0.00         -        -   16.55    72.34  ok
    s_axi_awaddr[2]  setup     0.00  1777.78  1777.78   1694.26      710   44.80  1649.46  ok
    s_axi_awaddr[2]  hold      0.00     0.00     0.00         -        -   42.84    71.67  ok
    s_axi_rdata[0]   setup     0.00  1777.78  1777.78   1619.36      710    3.68  1615.68  ok
    s_axi_rdata[0]   hold      0.00     0.00     0.00         -        -   16.55    75.51  ok
    s_axi_wdata[0]   setup     0.00  1777.78  1777.78   1704.92      710   45.78  1659.14  ok
    s_axi_wdata[0]   hold      0.00     0.00     0.00         -        -   42.88    61.09  ok
    leak_valid       setup     0.00  3555.56  3555.56   3484.38     1600   45.82  3438.56  ok
    leak_valid       hold      0.00     0.00     0.00         -        -   43.29    60.72  ok
    leak_power[0]    setup     0.00  3555.56  3555.56   3493.76     1600   43.13  3450.63  ok
    leak_power[0]    hold      0.00     0.00     0.00         -        -   40.43    57.33  ok
    leak_prb[0]      setup     0.00  3555.56  3555.56   3492.61     1600   42.88  3449.73  ok
    leak_prb[0]      hold      0.00     0.00     0.00         -        -   40.17    56.83  ok
    chip-check: PASS at ff, 26 paths

The least figures:

.. list-table::
   :header-rows: 1

   * - Path
     - Need (ps)
     - SS
     - FF
   * - AXI4-Lite inputs, chip's share
     - 710
     - 1522.79
     - 1651.68
   * - AXI4-Lite outputs, chip's share
     - 710
     - 1477.56
     - 1615.17
   * - Report inputs, chip's share
     - 1600
     - 3415.60
     - 3484.38
   * - Hold slack with no wire
     - 0
     - 131.54
     - 56.83

The chip's shares are far above the budgets because the block's own input and output paths are short. The check asks only that the chip keeps at least the budget.

Seen to fail
------------

Without the chip-side lines (``make chip-check CHIP_SIDE_SDC=``) every setup
path is timed in one core cycle, and the run fails. Note that the timer alone
finds no violation here: every slack is positive, and only the check shows
that the ports are held to the wrong edges. Run S5's views, SS, exit 1::

    chip-check: corner ss, model build/views/myna_gbf_ss.lib, chip-side lines ''
    chip-check: rx_div2 flops at 269.4 ps, the middle of the block's clk_div2 tree (260.2 to 278.6 ps)
    chip-check: rx_div4 flops at 248.2 ps, the middle of the block's clk_div4 tree (240.6 to 255.8 ps)
    port             check   launch  capture interval      chip     need    flop    slack  result
    s_axi_arvalid    setup     0.00   888.89   888.89    588.91      710   95.38   493.53  edge,one core cycle,budget
    s_axi_arvalid    hold      0.00     0.00     0.00         -        -   90.01   137.69  ok
    s_axi_awready    setup   888.89  1777.78   888.89    604.02      710    7.74   596.28  edge,one core cycle,budget
    s_axi_awready    hold      0.00     0.00     0.00         -        -   39.37   161.31  ok
    s_axi_awvalid    setup     0.00   888.89   888.89    591.07      710   95.13   495.94  edge,one core cycle,budget
    s_axi_awvalid    hold      0.00     0.00     0.00         -        -   89.77   136.59  ok
    s_axi_bready     setup     0.00   888.89   888.89    594.27      710   95.70   498.57  edge,one core cycle,budget
    s_axi_bready     hold      0.00     0.00     0.00         -        -   90.30   140.03  ok
    s_axi_bvalid     setup   888.89  1777.78   888.89    588.67      710    7.66   581.01  edge,one core cycle,budget
    s_axi_bvalid     hold      0.00     0.00     0.00         -        -   39.39   176.93  ok
    s_axi_rready     setup     0.00   888.89   888.89    596.85      710   95.18   501.67  edge,one core cycle,budget
    s_axi_rready     hold      0.00     0.00     0.00         -        -   89.82   154.80  ok
    s_axi_rvalid     setup   888.89  1777.78   888.89     606.9      710    7.73   599.17  edge,one core cycle,budget
    s_axi_rvalid     hold      0.00     0.00     0.00         -        -   39.38   158.31  ok
    s_axi_awaddr[2]  setup     0.00   888.89   888.89    671.21      710  101.19   570.02  edge,one core cycle,budget
    s_axi_awaddr[2]  hold      0.00     0.00     0.00         -        -   94.65   154.34  ok
    s_axi_rdata[0]   setup   888.89  1777.78   888.89    598.87      710    7.74   591.13  edge,one core cycle,budget
    s_axi_rdata[0]   hold      0.00     0.00     0.00         -        -   39.38   164.51  ok
    s_axi_wdata[0]   setup     0.00   888.89   888.89    691.52      710  101.30   590.22  edge,one core cycle,budget
    s_axi_wdata[0]   hold      0.00     0.00     0.00         -        -   95.18   134.31  ok
    leak_valid       setup     0.00   888.89   888.89    663.93     1600   98.67   565.26  edge,one core cycle,budget
    leak_valid       hold      0.00     0.00     0.00         -        -   95.37   132.70  ok
    leak_power[0]    setup     0.00   888.89   888.89    680.49     1600   93.24   587.25  edge,one core cycle,budget
    leak_power[0]    hold      0.00     0.00     0.00         -        -   88.18   124.72  ok
    leak_prb[0]      setup     0.00   888.89   888.89    678.49     1600   91.90   586.59  edge,one core cycle,budget
    leak_prb[0]      hold      0.00     0.00     0.00         -        -   87.86   123.54  ok
    chip-check: FAIL at ss, 13 of 26 paths

Before the top was balanced, its divided clocks came straight from its own
divider flops, about 130 ps before the block's registers. On run S4c's views
a report input then missed hold at FF with no wire, which is why the check
now balances the top's tree. FF, exit 1::

    leak_valid       hold      0.00     0.00     0.00     78.30        -   44.51     3.77  ok
    leak_power[0]    hold      0.00     0.00     0.00     79.11        -   42.25     0.68  ok
    leak_prb[0]      hold      0.00     0.00     0.00     84.36        -   40.77    -6.04  slack
    chip-check: FAIL at ff, 1 of 26 paths

A first version of the file used multicycle paths instead (setup 2 and
hold 1 on the AXI4-Lite pins, ``-end`` on inputs and ``-start`` on outputs,
setup 4 and hold 3 on the report pins). Its intervals were right, but the
timer applies ``-start`` by moving the capture edge later, so every AXI output
was timed from core edge 888.89 ps to 2666.67 ps, neither of them a clk_div2
edge. The edge test failed those four rows at both corners, and the file was
rewritten with the block's divided clocks on its ``clk_core`` pin. Run S3's
views, SS, setup rows of the outputs (the column then held the required time
from the launch edge)::

    s_axi_awready    setup   888.89  2666.67  1777.78   1824.60  1067.78    7.06  1425.22  edge
    s_axi_bvalid     setup   888.89  2666.67  1777.78   1824.82  1067.78    6.84  1433.58  edge
    s_axi_rvalid     setup   888.89  2666.67  1777.78   1824.76  1067.78     6.9  1441.72  edge
    s_axi_rdata[0]   setup   888.89  2666.67  1777.78   1824.76  1067.78     6.9  1442.15  edge

Limits
------

- The model cannot carry the divided clocks. The model writer keeps only
  checks whose clock has a port of the block, and clk_div2 and clk_div4 are
  made on inner pins. A ``generated_clock`` group added by hand to a copy of
  the SS model was read by OpenSTA without a message and changed nothing: the
  AXI input was still captured at 888.89 ps. The divided clocks therefore
  come from the chip's constraints, on the block's ``clk_core`` pin.
- The top's flops are put at the middle of the block's divided trees from
  the clock report. A real chip tree balances to its own target, and a chip
  flop clocked earlier than the block's registers needs hold margin of its
  own (the integration notes give the model's hold figures).
- The top has one instance, so ``myna_gbf_instances`` was exercised by name
  and by its default (every ``myna_gbf``), but not with several instances.
- Only ten of the 106 AXI4-Lite pins and three of the 34 report pins are wired.
  The two lowest address bits of each channel have no arcs in the model. The
  TT model was not checked.
- The phase between the chip's divided clocks and the block's is set by
  ``create_generated_clock`` from one master edge. That ``div_sync`` gives the
  same phase in silicon is not timed here.
- The chip flops have no derate, and the check ran in OpenSTA, not in the
  layout tool that wrote the models.
- The release run repeats the check on its own views.
