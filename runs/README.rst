Runs
====

One row per run that decided something. Each run is named by its stage and a number, and has a record beside this table. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derate and the specification's uncertainty. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / div2 / div4 (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
   * - S1
     - cf621e1
     - synthesis at SLICES 6, 7, 8
     - -41.4 / +29.8 / +127.6 (SLICES 8)
     - -320
     - not run
     - n/a
     - n/a
     - 4,752 (SLICES 8)
     - 31,203 (SLICES 8)
   * - P1
     - 1444bd0
     - detailed placement with scan
     - +34.4 / +139.4 / +127.9
     - 0
     - not run
     - not routed
     - not routed
     - 5,518
     - 37,497 (2,117 taps)

Records:

- S1, first synthesis and the choice of ``SLICES``: ``s1_first_synthesis.rst``
- P1, first placement: ``p1_first_placement.rst``
