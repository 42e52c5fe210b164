K1: clock report and Vt mix seen to fail
========================================

Each check was run once on a bad input, from a copy of the script in the
build folder with its limit lowered, on the routed database of run 1.

::

    clock report, skew limit 1 ps (slow corner, func mode): exit 1
    FAIL: skew within the clk_core tree is 13.2 ps
    FAIL: skew within the clk_div2 tree is 20.4 ps
    FAIL: skew within the clk_div4 tree is 13.2 ps
    FAIL: skew between clk_core and clk_div2 is 31.5 ps
    FAIL: skew between clk_core and clk_div4 is 18.5 ps

    Vt mix, SLVT limit 1%: exit 1
    FAIL: SLVT share 8.2% is over 1.0%

    clock report on a missing database: exit 1

    clock report with the clk_div4 tree left out of the walk: exit 1
    FAIL: 275 register clock pins lie on no tree

The placed trials of the clock stage (records 1 to 3) failed the unchanged
report as well, on skew between the trees and on divided insertion
(456.9 ps against 420 ps).
