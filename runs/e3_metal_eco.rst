E3: the metal-only ECO of release 2.1
=====================================

The first attempt of ``make grade21-layout`` (commit 73cc858, ``grade21/metal_eco.tcl`` on the grade's final database of run S10, sha256 4dc0ad52...) met timing, hold and routing, so no second attempt was needed and no all-layer fallback was made.

Cause and fix
-------------

Speed grade 2.0 never sets ``round_bias[30]`` (design review H1). Its scan mux's functional input ``A1`` is the net ``_14383_`` = ``Q & !last_step``. The fix makes it ``_14383_ | (last_step & last_shift == 31)``, which equals ``last_step ? (last_shift == 31) : Q``. Reading the cone of the neighbouring bias bits in the final netlist gave four decode nets that the new term can share, so five spare gates suffice in place of the plan's eight (specification, section Release 2.1):

::

    eco: spare_023_nand2 NAND2x1_ASAP7_75t_R at 18630 26730: A step_shift4 B shift3_shift2 -> eco_bias30_upper_n
    eco: spare_012_nand2 NAND2x1_ASAP7_75t_R at 18360 16200: A shift1 B shift0 -> eco_bias30_lower_n
    eco: spare_012_nor2 NOR2x1_ASAP7_75t_R at 18360 16470: A eco_bias30_upper_n B eco_bias30_lower_n -> eco_bias30_set
    eco: spare_001_nor2 NOR2x1_ASAP7_75t_R at 19278 6750: A hold B eco_bias30_set -> eco_bias30_next_n
    eco: spare_001_inv INVx2_ASAP7_75t_R at 18900 6750: A eco_bias30_next_n -> eco_bias30_next
    eco: scan_mux_u_fir_out.round_bias[30]$_DFFE_PP0P_/A1 -> eco_bias30_next
    eco: 12 nets touched, 5 new
    eco: detailed route left 0 violations

Groups 001 (y = 6.75 um) and 012 (16.2 um) stand beside the flop (16.7, 9.7 um), and group 023 (26.7 um) beside the decode at about 28 to 31 um. The two NAND2 take the decode nets where they are, so only their outputs cross to the flop.

The stage frees the five spares' inputs from their tie nets, connects them, destroys the wires of every net that gained or lost a pin (the five shared nets and the ties of groups 001, 012 and 023), and routes incrementally. It fails on any cell added, removed, moved or resized against the start, fill included, on a routing or antenna violation, on a negative slack at SS or FF, or on a slew, load or fanout violation. It took 12 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade 2.0 (S10)
     - Release 2.1 (E3, sign-off S12)
   * - Setup at SS, whole design
     - +7.4 ps
     - +7.4 ps
   * - Hold at FF, whole design
     - +9.85 ps
     - +9.85 ps
   * - Hold at SS in shift mode
     - +31.29 ps
     - +31.27 ps
   * - ``round_bias[30]`` setup at SS, through the new input (flow extraction)
     - none (constant)
     - +229.2 ps, from ``last_step``
   * - ``round_bias[30]`` hold at FF, through the new input (flow extraction)
     - none (constant)
     - +93.8 ps, its own loop
   * - ``round_bias[30]`` worst setup and hold, any input
     - +53.3 ps (``scan_en``), +20.8 ps (chain predecessor)
     - the same paths and slacks
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells_added, cells_removed, cells_moved, cells_resized (sign-off's frozen check)
     - not an ECO
     - 0, 0, 0, 0
   * - nets_rerouted
     - not an ECO
     - 13 (5 new nets, 5 shared, 3 tie nets)
   * - Wire length
     - 228,755 um
     - 228,823 um
   * - Power at TT, workload
     - 84.045 mW
     - 84.045 mW

The flow's timing summary at every clock and scene is the grade's to the tenth of a picosecond. The new path is ``last_step`` through its three buffers of the grade, the NOR2 that makes ``_14364_``, then ``spare_023_nand2``, ``spare_012_nor2``, ``spare_001_nor2``, ``spare_001_inv`` and the scan mux: an arrival of 789.0 ps (531 ps after the launching clock edge) against 1,018.2 ps required at SS. A comparison of the two final DEFs showed that only the 8 touched nets changed their wiring and the 5 new nets were added, and that no component line changed; sign-off's frozen check gives the same 13 nets.

The spare report after the ECO (``make grade21-spare-report``) lists the five spares used and leaves 95 of 98 groups whole:

::

    5 spares used
      spare_001_inv      INVx2_ASAP7_75t_R      A=eco_bias30_next_n -> eco_bias30_next
      spare_001_nor2     NOR2x1_ASAP7_75t_R     A=_14383_ B=eco_bias30_set -> eco_bias30_next_n
      spare_012_nand2    NAND2x1_ASAP7_75t_R    A=_14335_ B=_14330_ -> eco_bias30_lower_n
      spare_012_nor2     NOR2x1_ASAP7_75t_R     A=eco_bias30_upper_n B=eco_bias30_lower_n -> eco_bias30_set
      spare_023_nand2    NAND2x1_ASAP7_75t_R    A=_14364_ B=_14357_ -> eco_bias30_upper_n
    groups left whole: 95 of 98
      group 001 (used: inv, nor2)
      group 012 (used: nand2, nor2)
      group 023 (used: nand2)

The largest distance from any point of the core to a free spare of each kind is unchanged (29.5 to 30.6 um). ``doc/grade21_eco.png`` (``make grade21-pictures``) shows the changed nets and the used spares.

Equivalence took two tries. Guided by the grade's synthesis stages, the equivalence checker had found nothing after 30 minutes and was stopped, since the first step of that ladder (the grade's RTL) differs from 2.1's RTL at ``round_bias[30]``. Guided by the stages of 2.1's own synthesis it proved the final netlist equal to 2.1's RTL in 10 s, and ``make grade21-eq`` now uses those.
