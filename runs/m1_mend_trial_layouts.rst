M1: the mend's tests, and the trial layouts of releases 1.3, 2.3, 3.1 and 4.1
=============================================================================

The mend of design review rows Q1 and Q2 is one RTL patch, ``mend/rtl.patch`` (commit 5d0f52f), on the RTL of releases 1.2, 2.2, 3.0 and 4.0, and one test patch, ``mend/tb.patch``. Run M1 covers the tests on the old and new RTL and the first layouts of each mended release, each made by its release target with ``SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder. Up to four of these ran side by side on the 15 cores, so their step times are not those of a quiet machine.

The tests before and after the mend
-----------------------------------

``make mend-tests`` plays the two new bench runs alone on releases 1.2 and 4.0, where each must fail, and on 1.3 and 4.1, where each must pass. All eight expectations were met (commit 8577f5e):

::

    PASS reset_order on release 1.2: fail, expected fail, 11 error lines in build/mend/1.2/reset_order.log, 0.267 s
    ERROR 2942701 edge 3310: AXI ready or valid high while the clk_div2 domain is in reset
    ERROR 10043922 edge 11298: reset_order, rst_div2_n held, first stage late: 1 write handshakes, 0 write responses, 1 read handshakes, 1 read responses, expected one each
    ERROR 11047603 edge 12427: reset_order, rst_div4_n held, first stage late: DROP_COUNT: 0x104 reads 00000001, expected 00000000 under mask ffffffff
    PASS close_triggers on release 1.2: fail, expected fail, 15 error lines in build/mend/1.2/close_triggers.log, 2.387 s
    ERROR 16859885 edge 18965: close_triggers, spacing 32: DIRECT_WR: answered 5948 core cycles after it was taken, over 2080
    ERROR 18143601 edge 20409: close_triggers, spacing 32: 19 of 188 triggers without a regeneration completed within 1024 clk_div2 cycles, the first captured at edge 12393, when REGEN_COUNT read 0 and had to reach 2
    PASS reset_order on release 1.3: pass, expected pass, 0 error lines in build/mend/1.3/reset_order.log, 0.191 s
    PASS close_triggers on release 1.3: pass, expected pass, 0 error lines in build/mend/1.3/close_triggers.log, 1.568 s
    PASS reset_order on release 4.0: fail, expected fail, 11 error lines in build/mend/4.0/reset_order.log, 0.375 s
    PASS close_triggers on release 4.0: fail, expected fail, 18 error lines in build/mend/4.0/close_triggers.log, 1.191 s
    PASS reset_order on release 4.1: pass, expected pass, 0 error lines in build/mend/4.1/reset_order.log, 0.123 s
    PASS close_triggers on release 4.1: pass, expected pass, 0 error lines in build/mend/4.1/close_triggers.log, 0.940 s

On release 1.3 the slowest trigger of ``close_triggers`` was shown complete by a register read 641 clk_div2 cycles after its report was captured (spacings 16 and 18), and on release 4.1 after 718, against the bound of 1,024.

The sign-off's function checks (lock, design, bench, coverage, mutants) passed on releases 1.3, 2.3 and 4.1. The first draw on release 1.3 left the hold decode of the new trigger rule stuck inactive as a survivor, and the last step of ``close_triggers`` was added to catch it (Testbench, section Runs of the mended releases). After it each release keeps release 1.2's four survivors and one new one, the clk_div4 block-reset synchronizer stage stuck at 1, argued invisible at the ports (Testbench, section Surviving mutants of releases 1.3, 2.3, 3.1 and 4.1).

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - Release (clone's commit)
     - Sign-off
     - Steps
     - Setup SS / hold FF (ps)
     - Power, drop
     - What failed
   * - 1.3 (3f7f78d)
     - SIGNOFF PASS, 30 checks
     - 27 of 27 in 4,337 s
     - +31.0 / +11.0
     - 43.64 mW, 0.876%
     - nothing
   * - 2.3 (c372342)
     - SIGNOFF PASS, 30 checks
     - 28 of 29 in 4,671 s
     - +14.0 / +8.9
     - 47.21 mW, 0.867%
     - floorplan check: starting utilization 61.98%, not release 2.2's 62.8%; slice 7's coefficient SRAM faces away from most of its cells
   * - 3.1, first (9ecc99a)
     - SIGNOFF PASS, 30 checks
     - 26 of 29 in 4,095 s
     - not read
     - not read
     - pin table and abstract check: 31 M5 pins one track off release 3.0's; a unit comparison timed out at 60 s under load
   * - 4.1, first (3f7f78d)
     - SIGNOFF PASS, 30 checks
     - 25 of 28 in 4,476 s
     - +41.9 / +11.3
     - 48.28 mW, 0.880%
     - floorplan check (shape SRAM and upper averager SRAM orientation); pin table and abstract check: 42 M5 pins off release 4.0's
   * - 3.1, second (b31793e)
     - stopped during the sign-off
     - clock report failed
     - not read
     - not read
     - 80.5 ps from clk_core to clk_div2 sinks at SS, over 80 ps

Releases 1.3 and 2.3 wrote their record rows in this run, and their release runs (run M2) check against them.

**Release 2.3's synthesis.** At 813.8 ps it gives 36,257 cells where release 2.2's gave 37,560, for an RTL with a few more gates, so the netlist in the frozen outline starts at 61.98%. The floorplan check holds a release of the grade to its own start, so the setting became 62.0% (commit 9fe9107). The orientation miss of slice 7's coefficient SRAM is a placement outcome and is left as a listed miss.

**Pins of the derivatives.** Releases 3.0 and 4.0 size their zones and columns from their own netlist's unit areas, and their pins stand clear of the M5 straps, which follow the macros. With the mended netlists the averager's area fell from 222.7 to 221.3 um2 (4.1) and the columns moved by a fraction of a site, so the straps and with them 42 pins (4.1) and 31 pins (3.1) moved by one track, and the own pin table and abstract checks failed. The chip already holds releases 3.0 and 4.0 in slots with those pin positions, so both derivatives now take their predecessor's unit areas from the settings, as releases 1.2 and 2.0 take release 1.0's (commits b31793e and 35aec37). The floorplans of the new settings were compared with release 3.0's and 4.0's, built again at commits 511b967 and 32d7c0a: every macro and every pin is the same.

**Release 4.1's placement.** In the first layout the register block filled the whole strip east of the shape SRAM, where the AXI pins stand only beside the upper half, and the cells on the shape SRAM's nets stood 230 west (its pin edge) and 355 east, against 439 and 80 in release 4.0 at placement. The register side of the shape data (the read multiplexers and the write data) had gone east. The routed wire grew from 265,192 to 281,153 um. Placement trials, each judged at the floorplan check:

.. list-table::
   :header-rows: 1

   * - Placement
     - Shape SRAM, cells west / east
     - Upper averager SRAM, west / east
     - Setup clk_core at placement
   * - Release 4.0 (commit 32d7c0a)
     - 439 / 80
     - 77 / 6
     - 
   * - First 4.1 layout
     - 230 / 355
     - 9 / 75
     - +35.7 ps
   * - Soft blockage in the strip beside the shape SRAM's lower half
     - 445 / 181
     - 39 / 45
     - +25.9 ps
   * - The same, with release 4.0's unit areas (the layout of the third 4.1 run below)
     - 443 / 186
     - 42 / 42
     - +29.8 ps
   * - The same, with the averager's cells given a region (the layout taken)
     - 506 / 106
     - 84 / 0
     - +21.3 ps

The blockage follows the flow's own aim, that the register block and its nets pass above the shape SRAM (run X1), and it keeps the shape SRAM's logic at its pin edge. The upper averager SRAM's own write-data gates and read multiplexers then stood half in the channel between it and the shape SRAM, behind its back edge, which the floorplan check fails at 42 to 42. That channel is left open on purpose for the shape SRAM's upper pins and its clock gate, so no blockage was put there. The averager's own channel, between the pins of its two SRAMs, was sized for its cells, so they are now given it as a region for global placement, as each slice has its column (commit da9fcfb). Its pin keep-outs leave the channel 127 um2 of rows for 209 um2 of cells, which global placement refused at 164%, so the region runs half the pair's height below the channel.

A third 4.1 run at commit 35aec37 (the blockage and release 4.0's unit areas, before the region) passed every step up to the sign-off but the floorplan check, and its pin table and abstract checks passed. Its sign-off was killed by the machine's memory limit after the bench check, while two other sign-off runs shared the machine, and gave no verdict. The same layout failed CI's floorplan check at commit 5630be9 (37 of 38 steps passed in 1,703 s).

**Release 3.1's clock skew.** With release 3.0's macros and pins, the second 3.1 layout's core tree came out one level shallower than release 3.0's (sinks at depth 5 against 6) and 27 ps earlier, while the tree builder rooted clk_div2 in a BUFx8 that drives a BUFx24 (release 3.0: a BUFx12f into a BUFx16f). The project's clock report gave:

::

    clk_core     6082     239.2     252.1     12.9     80.0
    clk_div2     1554     299.7     319.7     20.0     80.0
    clk_div4      275     258.5     277.4     18.9     80.0
    clk_div2   worst skew to clk_core 80.5 ps (limit 80.0), middle +64.1 ps from clk_core
    FAIL: skew between clk_core and clk_div2 is 80.5 ps

On the routed database, with its parasitics, the same report gave 77.3 ps with that root sized to a BUFx16f and 81.5 ps with a BUFx24, whose larger input slows the divided clock mux ahead of it. Release 3.1's ECO stage now upsizes a divided tree's root that drives a buffer more than twice its width to a BUFx16f, legalizes it and reroutes (commit 5630be9). In a clone of that commit, the stage resized the one root, left nothing to mend and gave 78.5 ps at SS in the functional mode, and at most 70.3 ps in the other three sessions.

**Unit comparison under load.** In the first 3.1 layout the comparison of release 1.2's slice against release 1.1's ran out of its 60 s while three sign-off runs shared the machine, and reported no verdict. It passed in every other run.

Not run or not read: the sign-off of the second 3.1 layout was stopped once the clock report had failed, and the first 3.1 layout's figures were not read, since its pins ruled it out. A fourth 4.1 run, at commit 5630be9 with the third's layout, was stopped in its sign-off once the averager's region had been tried, and the third's sign-off figures were never written. The region was judged at placement only before release 4.1's release run (run M2).

