R1: port buffers
================

Cause
-----

The first routed database passed slack and clocks but failed the electrical
check, because the flow through placement buffers no ports and repair had
buffered only the ports with heavy loads:

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 68 ports meet logic with no buffer or pad between:
          leak_valid, rst_core_n, s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2] and 63 more

Fix
---

The clock stage starts with buffer_ports on inputs and outputs, before the
trees are built, so that repair and routing see the buffers. It placed 144
input and 78 output buffers (BUFx3, SLVT). Clock pins and scan_mode get none.

==========================================  ===================  ===================
Routed, extracted (flow's own figures)      run 1                run 2
==========================================  ===================  ===================
setup WNS func SS, core / div2 / div4 (ps)  23.3 / 34.2 / 27.6   20.3 / 30.5 / 25.2
hold WNS func FF, core / div2 / div4 (ps)   6.5 / 13.4 / 16.0    6.8 / 10.6 / 15.1
sign-off setup / hold slack (ps)            27.6 / 6.2           27.5 / 6.7
sign-off electrical                         FAIL                 PASS
sign-off slack, clocks                      PASS                 PASS
==========================================  ===================  ===================

Note that the buffers may belong in the placement stage, which sizes the
port paths, rather than in the clock stage.
