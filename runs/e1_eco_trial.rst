E1: ECO stage exercised
=======================

Cause
-----

Routing left nothing to mend (setup +29.9 ps at SS, hold +6.3 ps at FF on
the flow's own extraction), so the ECO stage passed the routed database
through with no round. To see its rounds work once, a copy of the stage
ran on a copy of the routed database with the hold threshold raised to
10 ps and the hold margin to 12 ps.

Result
------

::

    eco round 1: func_fast hold 6.3 ps, shift_fast hold 6.3 ps
    [INFO RSZ-0046] Found 42 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 546 hold buffers.
    detailed route: 17, 3, 1, 0 violations
    eco: 1 rounds, nothing left          (20 s)

======================================  ========  ========
Extracted, flow's own figures           routed    after
======================================  ========  ========
setup WNS func SS clk_core              29.9 ps   29.8 ps
hold WNS func FF clk_core               6.3 ps    14.4 ps
hold WNS shift FF                       6.3 ps    14.4 ps
routing violations                      0         0
======================================  ========  ========

The trial database was not kept and was not signed off. It shows what an
extra 8 ps of hold margin at FF would cost, should the chip's flat timing
need it.
