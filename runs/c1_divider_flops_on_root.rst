C1: divider flops on the core root
==================================

Cause
-----

The first tree was built on the placed database as it stood. The tree builder
took the two divider flops (and the matched cells of the test path) as
ordinary sinks of the core tree, so each divided tree started at a core leaf,
about 300 ps down, and added the flop, the divided mux and a tree of its own.
The divider flops had also been placed 35 um from the clock root, in the
middle of the die.

::

    clk_div2  source latency 384-446 ps, network 127-161 ps, latency 511-607 ps
    clk_div4  source latency 404-469 ps, network  93-122 ps, latency 497-591 ps
    worst hold slack -373.6 ps, hold TNS -497,113 ps (SS, placement estimates)

Fix
---

The clock stage now places the divider flops, matched cells and divided muxes
beside the core clock mux, takes the divider flops' clock pins and the matched
cells' inputs off the core clock while the trees are built, and hangs them
on the core root afterwards. A BUFx16f beside the core mux drives the core
tree and these four pins, so that the divider flops see a sharp edge (mux
output slew was 88 ps with the root buffer of the tree 70 um away).

=========================  ==========  ==========  ==========
SS, func, late arrival     first run   root loads  + root buf
=========================  ==========  ==========  ==========
clk_core sinks (ps)        224-281     277-345     239-317
clk_div2 sinks (ps)        511-607     434-457     380-420
clk_div4 sinks (ps)        497-591     427-465     364-399
worst core/div skew (ps)   n/a         188         181
=========================  ==========  ==========  ==========

The divided trees were still 100 to 130 ps behind the core at SS, which
the next two records take up. The middle column also had the SRAM clock pins
moved by hand (next record).
