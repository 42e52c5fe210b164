C3: divided trees in SLVT
=========================

Cause
-----

With the divider flops on the root, a divided sink still saw the root buffer,
the divider flop, the divided mux and then a tree as deep as the core tree's:

::

    clk_core_root/Y                 58.8 ps
    u_clk_gen.u_div2_flop/QN       140.3 ps   (clock to output 80.6 ps, RVT)
    u_clk_gen.u_mux_div2.u_cell/Y  172.5 ps
    u_regen.weight_row[79]/CLK     379.9 ps   (207 ps of tree: 2 buffers, clock gate, 2 buffers)

The divided sinks landed 128 ps (div2) and 114 ps (div4) after the core sinks
at SS, and 51 and 44 ps at FF. The gap differs by corner because the divided
path has more cell delay in it. Delay cells on the core path are ruled out
(review row R5), and the core tree was already at its natural depth.

Fix
---

After the trees are built, the clock generator cells and every buffer and
clock gate of the two divided trees are swapped to their SLVT versions (86
cells, same footprint, no new routing). The core tree stays RVT. SLVT cells
are faster and vary less between corners, so the gap shrinks at both
corners together.

==============================  ==============  ==============
placement estimates, func       RVT trees       SLVT divided
==============================  ==============  ==============
SS core sinks                   239-261 ps      239-261 ps
SS clk_div2 sinks               375-380 ps      266-283 ps
SS clk_div4 sinks               363-365 ps      258-270 ps
SS worst core/div2 skew         141.1 ps        43.9 ps
SS worst core/div4 skew         126.3 ps        31.5 ps
FF worst core/div2 skew         65.9 ps         33.8 ps
FF worst core/div4 skew         59.9 ps         27.8 ps
SS clk_div2 insertion           379.9 ps        282.7 ps
==============================  ==============  ==============

Shift mode follows func mode within 6 ps at SS and 5 ps at FF, so the
matched cell of review row R6 holds its balance with the SLVT divider flop
too, since the matched cells went to SLVT with it. The SLVT share of the
whole design rose by 86 cells (0.2 points). The last full run swapped 110.
