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
  all wired straight to the block pins. Clocks are propagated, so the chip's
  divided clocks carry the delay of their divider flop. There is no clock tree
  and no wire delay.
- ``make chip-check`` builds the SS and FF models if needed and times the top
  in OpenSTA, one corner a session with the kit's RVT cells of that corner.
  ``CHIP_SIDE_SDC=`` runs it without the chip-side lines.

The check takes the worst setup and hold path through every block pin that a
chip flop drives or loads, and fails a path on any of these:

- a setup path timed over one core cycle, or over anything but one divided
  period (1777.78 ps for AXI, 3555.56 ps for the report port), or a hold path
  over anything but 0 ps
- a launch or capture edge that is not a multiple of the divided period
- setup required time, counted from the launch edge, under 710 ps (AXI inputs),
  1600 ps (report inputs) or 1777.78 - 710 = 1067.78 ps (AXI outputs, so that
  the chip uses at most 710 ps after the block's own share)
- negative slack, which for hold means with no wire
- a path missing from the report, or a report without the lines that it reads

Results
-------

All 26 paths pass at both corners. ``flop`` is the chip flop's own clock to
output on inputs, and its setup or hold on outputs.

SS (0.63 V, 100 C)::

    port             check   launch  capture interval  required     need    flop    slack  result
    s_axi_arvalid    setup     0.00  1777.78  1777.78   1625.84      710   95.67  1420.87  ok
    s_axi_arvalid    hold      0.00     0.00     0.00     87.30        -   90.27   101.85  ok
    s_axi_awready    setup     0.00  1777.78  1777.78   1824.60  1067.78    7.06  1425.22  ok
    s_axi_awready    hold      0.00     0.00     0.00    157.06        -   39.76   212.35  ok
    s_axi_awvalid    setup     0.00  1777.78  1777.78   1629.28      710   95.49  1424.48  ok
    s_axi_awvalid    hold      0.00     0.00     0.00     89.10        -   90.11    99.88  ok
    s_axi_bready     setup     0.00  1777.78  1777.78   1625.69      710   95.81  1420.58  ok
    s_axi_bready     hold      0.00     0.00     0.00     87.51        -   90.40   101.77  ok
    s_axi_bvalid     setup     0.00  1777.78  1777.78   1824.82  1067.78    6.84  1433.58  ok
    s_axi_bvalid     hold      0.00     0.00     0.00    157.21        -    39.9   199.92  ok
    s_axi_rready     setup     0.00  1777.78  1777.78   1654.94      710   95.18  1450.46  ok
    s_axi_rready     hold      0.00     0.00     0.00     80.75        -   89.94   108.07  ok
    s_axi_rvalid     setup     0.00  1777.78  1777.78   1824.76  1067.78     6.9  1441.72  ok
    s_axi_rvalid     hold      0.00     0.00     0.00    157.19        -   39.88   193.78  ok
    s_axi_awaddr[2]  setup     0.00  1777.78  1777.78   1694.56      710  101.18  1484.07  ok
    s_axi_awaddr[2]  hold      0.00     0.00     0.00     68.73        -   95.06   125.21  ok
    s_axi_rdata[0]   setup     0.00  1777.78  1777.78   1824.76  1067.78     6.9  1442.15  ok
    s_axi_rdata[0]   hold      0.00     0.00     0.00    157.20        -   39.89   192.45  ok
    s_axi_wdata[0]   setup     0.00  1777.78  1777.78   1747.68      710  101.38  1536.99  ok
    s_axi_wdata[0]   hold      0.00     0.00     0.00     78.39        -   94.83   115.31  ok
    leak_valid       setup     0.00  3555.56  3555.56   3503.92     1600   99.86  3322.24  ok
    leak_valid       hold      0.00     0.00     0.00     46.50        -   95.53   125.33  ok
    leak_power[0]    setup     0.00  3555.56  3555.56   3503.64     1600   98.65  3323.18  ok
    leak_power[0]    hold      0.00     0.00     0.00     56.62        -   93.54   113.22  ok
    leak_prb[0]      setup     0.00  3555.56  3555.56   3498.36     1600   93.96  3322.59  ok
    leak_prb[0]      hold      0.00     0.00     0.00     51.52        -   89.02   113.81  ok
    chip-check: PASS at ss, 26 paths

FF (0.77 V, 0 C)::

    port             check   launch  capture interval  required     need    flop    slack  result
    s_axi_arvalid    setup     0.00  1777.78  1777.78   1738.16      710   41.93  1643.03  ok
    s_axi_arvalid    hold      0.00     0.00     0.00     76.29        -   40.32    13.56  ok
    s_axi_awready    setup     0.00  1777.78  1777.78   1779.19  1067.78    3.12  1557.47  ok
    s_axi_awready    hold      0.00     0.00     0.00     77.87        -   16.66   131.31  ok
    s_axi_awvalid    setup     0.00  1777.78  1777.78   1734.55      710   41.86  1639.49  ok
    s_axi_awvalid    hold      0.00     0.00     0.00     74.54        -   41.49    16.48  ok
    s_axi_bready     setup     0.00  1777.78  1777.78   1737.47      710   41.99  1642.27  ok
    s_axi_bready     hold      0.00     0.00     0.00     73.62        -   41.57    17.49  ok
    s_axi_bvalid     setup     0.00  1777.78  1777.78   1779.42  1067.78    2.89  1561.37  ok
    s_axi_bvalid     hold      0.00     0.00     0.00     77.98        -   16.78   124.88  ok
    s_axi_rready     setup     0.00  1777.78  1777.78   1750.67      710   41.72  1655.74  ok
    s_axi_rready     hold      0.00     0.00     0.00     73.76        -   40.11    15.88  ok
    s_axi_rvalid     setup     0.00  1777.78  1777.78   1779.35  1067.78    2.96  1565.50  ok
    s_axi_rvalid     hold      0.00     0.00     0.00     77.97        -   16.76   122.70  ok
    s_axi_awaddr[2]  setup     0.00  1777.78  1777.78   1769.08      710   44.80  1671.08  ok
    s_axi_awaddr[2]  hold      0.00     0.00     0.00     69.51        -   42.83    22.86  ok
    s_axi_rdata[0]   setup     0.00  1777.78  1777.78   1779.35  1067.78    2.96  1566.05  ok
    s_axi_rdata[0]   hold      0.00     0.00     0.00     77.97        -   16.77   121.69  ok
    s_axi_wdata[0]   setup     0.00  1777.78  1777.78   1798.13      710   45.82  1699.11  ok
    s_axi_wdata[0]   hold      0.00     0.00     0.00     72.05        -   42.88    20.36  ok
    leak_valid       setup     0.00  3555.56  3555.56   3562.76     1600   45.89  3476.78  ok
    leak_valid       hold      0.00     0.00     0.00     64.53        -   43.33    16.35  ok
    leak_power[0]    setup     0.00  3555.56  3555.56   3570.48     1600   45.38  3485.01  ok
    leak_power[0]    hold      0.00     0.00     0.00     62.45        -   42.82    17.92  ok
    leak_prb[0]      setup     0.00  3555.56  3555.56   3567.04     1600   43.43  3483.53  ok
    leak_prb[0]      hold      0.00     0.00     0.00     60.13        -   40.75    18.17  ok
    chip-check: PASS at ff, 26 paths

The worst figures, without and with the chip-side lines:

.. list-table::
   :header-rows: 1

   * - Path (least required time from launch, ps)
     - Need
     - SS without
     - SS with
     - FF without
     - FF with
   * - AXI inputs
     - 710
     - 691.80 (888.89 interval)
     - 1625.69
     - 800.67 (888.89 interval)
     - 1734.55
   * - AXI outputs
     - 1067.78
     - 935.71 (888.89 interval)
     - 1824.60
     - 890.30 (888.89 interval)
     - 1779.19
   * - Report inputs
     - 1600
     - 746.69 (888.89 interval)
     - 3498.36
     - 811.09 (888.89 interval)
     - 3562.76
   * - Worst hold slack
     - 0
     - 91.88
     - 99.88
     - 5.56
     - 13.56

Seen to fail
------------

Without the chip-side lines (``make chip-check CHIP_SIDE_SDC=``) every setup
path is timed in one core cycle, and the run fails at both corners. Note that
the timer alone finds no violation here: every slack is positive, and only the
check shows that the ports are held to the wrong edges. SS, exit 1::

    chip-check: corner ss, model build/chip/views/myna_gbf_ss.lib, chip-side lines ''
    port             check   launch  capture interval  required     need    flop    slack  result
    s_axi_arvalid    setup     0.00   888.89   888.89    691.95      710   95.67   486.98  edge,one core cycle,budget
    s_axi_arvalid    hold      0.00     0.00     0.00     95.30        -   90.27    93.85  ok
    s_axi_awready    setup   888.89  1777.78   888.89    935.71  1067.78    7.06   536.33  edge,one core cycle,budget
    s_axi_awready    hold      0.00     0.00     0.00    157.06        -   39.76   212.35  ok
    s_axi_awvalid    setup     0.00   888.89   888.89    695.39      710   95.49   490.59  edge,one core cycle,budget
    s_axi_awvalid    hold      0.00     0.00     0.00     97.10        -   90.11    91.88  ok
    s_axi_bready     setup     0.00   888.89   888.89    691.80      710   95.81   486.69  edge,one core cycle,budget
    s_axi_bready     hold      0.00     0.00     0.00     95.51        -   90.40    93.77  ok
    s_axi_bvalid     setup   888.89  1777.78   888.89    935.93  1067.78    6.84   544.69  edge,one core cycle,budget
    s_axi_bvalid     hold      0.00     0.00     0.00    157.21        -    39.9   199.92  ok
    s_axi_rready     setup     0.00   888.89   888.89    721.05      710   95.18   516.57  edge,one core cycle
    s_axi_rready     hold      0.00     0.00     0.00     88.75        -   89.94   100.07  ok
    s_axi_rvalid     setup   888.89  1777.78   888.89    935.87  1067.78     6.9   552.83  edge,one core cycle,budget
    s_axi_rvalid     hold      0.00     0.00     0.00    157.19        -   39.88   193.78  ok
    s_axi_awaddr[2]  setup     0.00   888.89   888.89    760.67      710  101.18   550.18  edge,one core cycle
    s_axi_awaddr[2]  hold      0.00     0.00     0.00     76.73        -   95.06   117.21  ok
    s_axi_rdata[0]   setup   888.89  1777.78   888.89    935.87  1067.78     6.9   553.26  edge,one core cycle,budget
    s_axi_rdata[0]   hold      0.00     0.00     0.00    157.20        -   39.89   192.45  ok
    s_axi_wdata[0]   setup     0.00   888.89   888.89    813.79      710  101.38   603.10  edge,one core cycle
    s_axi_wdata[0]   hold      0.00     0.00     0.00     86.39        -   94.83   107.31  ok
    leak_valid       setup     0.00   888.89   888.89    752.25     1600   99.86   570.58  edge,one core cycle,budget
    leak_valid       hold      0.00     0.00     0.00     54.50        -   95.53   117.33  ok
    leak_power[0]    setup     0.00   888.89   888.89    751.98     1600   98.65   571.52  edge,one core cycle,budget
    leak_power[0]    hold      0.00     0.00     0.00     64.62        -   93.54   105.22  ok
    leak_prb[0]      setup     0.00   888.89   888.89    746.69     1600   93.96   570.93  edge,one core cycle,budget
    leak_prb[0]      hold      0.00     0.00     0.00     59.52        -   89.02   105.81  ok
    chip-check: FAIL at ss, 13 of 26 paths

A first version of the file used multicycle paths instead (setup 2 and
hold 1 on the AXI4-Lite pins, ``-end`` on inputs and ``-start`` on outputs,
setup 4 and hold 3 on the report pins). Its intervals were right, but the
timer applies ``-start`` by moving the capture edge later, so every AXI output
was timed from core edge 888.89 ps to 2666.67 ps, neither of them a clk_div2
edge. The edge test failed those four rows at both corners, and the file was
rewritten with the block's divided clocks on its ``clk_core`` pin. SS, setup
rows of the outputs::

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
- The input hold margin at FF is 13.56 ps, and it rests on the chip's divider
  flop, which delays ``rx_div2`` and ``rx_div4`` by about 40 ps. The model's
  hold figures include the block's clock insertion, so a chip flop clocked
  with no more delay than ``clk_core`` at the block pin fails hold with no
  wire. A chip tree balanced to the block's insertion covers this, and the
  integration notes say so.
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
- The models were built from the layout of run S3 as rebuilt on the release
  branch before the release run. The release run repeats the check.
