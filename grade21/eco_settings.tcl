# METAL-ONLY ECO OF RELEASE 2.1
# The functional input of round_bias[30]'s scan mux becomes
# last_step ? (last_shift == 31) : Q. While last_step is high the old input
# Q & !last_step is 0, so the new input is that net ORed with
# last_step & last_shift[4:0] == 31, which the decode of the other bias bits
# already holds in part.
set eco_target_mux {scan_mux_u_fir_out.round_bias[30]$_DFFE_PP0P_}
set eco_target_pin A1

# SHARED NETS
# role, net of the grade's final database, function there
set eco_shared_nets {
    hold          _14383_ {Q & !last_step, the present input}
    step_shift4   _14364_ {last_step & last_shift[4]}
    shift3_shift2 _14357_ {last_shift[3] & last_shift[2]}
    shift1        _14335_ {last_shift[1]}
    shift0        _14330_ {last_shift[0]}
}

# SPARE GATES
# spare, its inputs by pin (a shared role or a new net), its new output net.
# The NAND2 of group 023 sits beside the decode, groups 012 and 001 beside
# the flop.
set eco_gates {
    spare_023_nand2 {A step_shift4 B shift3_shift2} eco_bias30_upper_n
    spare_012_nand2 {A shift1 B shift0}             eco_bias30_lower_n
    spare_012_nor2  {A eco_bias30_upper_n B eco_bias30_lower_n} eco_bias30_set
    spare_001_nor2  {A hold B eco_bias30_set}       eco_bias30_next_n
    spare_001_inv   {A eco_bias30_next_n}           eco_bias30_next
}
set eco_target_net eco_bias30_next

# CHECKS
# The new path and every other path keep the sign-off's sign: setup at SS,
# hold at FF, from the flow's own extraction.
set eco_setup_gate 0.0
set eco_hold_gate 0.0
