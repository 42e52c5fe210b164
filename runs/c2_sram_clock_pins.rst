C2: SRAM clock pins left on their trees
=======================================

Cause
-----

Following the sign-off notes for the stock tree builder, the SRAM clock pins
were disconnected before the tree and hung afterwards on the nearest leaf
net of their own tree. With the router's tree builder this made the SRAMs the
latest sinks of the core tree. Each SRAM clock pin is about 25 fF, and a
history SRAM has two, so a leaf buffer sized for its registers ended up with
twice its load:

::

    clkbuf_leaf_4__06652_/Y (BUFx6f)   fanout 20, 59.14 fF, slew 161.28 ps
    u_hist_a.u_ram/wclk                arrival 1155.2 ps (1143.6 at the leaf)

Fix
---

The SRAM clock pins stay connected. The tree builder clusters them with the
registers and sizes their drivers itself.

=================================  ============  ===========
SS, func, late arrival             pins moved    pins kept
=================================  ============  ===========
clk_core skew within the tree      78.2 ps       22.5 ps
clk_core last sink                 hist_a rclk   hist_b rclk
clk_core insertion                 316.7 ps      261.2 ps
clk_div2 skew within the tree      39.6 ps       4.6 ps
clk_div4 skew within the tree      35.3 ps       2.4 ps
=================================  ============  ===========

Not done: the SRAMs are not given a latency of their own (useful skew for
their 50 ps hold). Hold into them closed by repair.
