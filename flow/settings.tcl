# DESIGN
set top myna_gbf
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/myna_gbf.synth.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/myna_gbf_func.sdc"}]
set thread_count 4

# The functional constraints leave scan_en free in the flow, so that shift
# paths and registers behind the clock gates stay timed.
set ::env(SCAN_EN_FREE) 1

# PLATFORM
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_64x21 fakeram7_256x32 fakeram_256x64}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $kit_dir/lef/$master.lef
}
set libs [expr {[info exists ::env(PNR_LIBS)] ? $::env(PNR_LIBS) : {}}]
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# FLOORPLAN
# The core was sized from the first synthesized netlist with every flop at
# its scan flop's area, so the swap after the floorplan does not raise
# utilization. That outline is frozen, so a later netlist keeps it.
set site asap7sc7p5t
set start_utilization 0.54
set aspect_ratio 1.5                ;# width over height, long west to east
set core_margin 2.16                ;# 8 rows, 40 sites, 45 M4 tracks
set row_height 0.270
set site_width 0.054
set frozen_core_sites 2738          ;# 147.852 um
set frozen_core_rows 360            ;# 97.200 um

# Units by instance name, first match, for the column widths
set floorplan_units {
    west {u_smp_in* u_hist_* u_fir_seq* u_fir_out* u_coef_bank* u_clk_gen* u_rst_*}
    slices {g_slice*}
    averager {u_leak_avg*}
    east {u_regen* u_axi_regs*}
}

# MACROS
set macro_halo 1.08                 ;# rows are cut this far around every macro
set pin_channel 2.16                ;# extra keep-out on the pin edge, for fan-out
set history_gap 2.16
set sequencer_strip 4.32            ;# east of the history SRAMs, before slice 0
set averager_axi_strip 14.04        ;# east of the averager SRAMs, for AXI pins
set macro_pitch_y 2.16              ;# rows (0.27) and M4 tracks (0.048) coincide
set averager_channel_min 8.64
set channel_mouth 2.16              ;# soft blockage beyond the ends of a channel
set narrow_channel 8.0              ;# gaps narrower than this get a soft blockage

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 4.32

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.7}
set strap_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 2.7}
set strap_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 2.7}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.54}   ;# over each SRAM
# The core straps stop at the macro grid's halo. At the macros' own halo of
# four rows that edge lies on a rail, which then got no via to M5 along the
# coefficient SRAM row and dropped 2.94% on VSS. Half a row less keeps the
# edge off the rails.
set macro_grid_halo 0.945
set cut_pitch_m6_m7 0.078           ;# V6 spacing rule, 45 nm between cuts
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set power_pin_layer M9
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}
set layer_adjustment {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.20}

# PLACEMENT
set place_density 0.60
set setup_margin 0.0
set max_displacement 20

# SCAN
# Scan flops have QN alone, like the DFFHQN cells they replace. A flop with
# an asynchronous clear keeps its cell and gets a mux in front of D.
set scan_chain_count 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_mux_flops {DFFASRHQNx1}
set scan_mux_master AO22x1_ASAP7_75t_L
set scan_inverter_master INVx3_ASAP7_75t_L
set scan_gate_master AND2x2_ASAP7_75t_L
set scan_mux_prefix scan_mux_
set scan_domains {clk_core clk_div2 clk_div4}
set scan_clock_roots {
    u_clk_gen.u_mux_core.u_cell clk_core
    u_clk_gen.u_mux_div2.u_cell clk_div2
    u_clk_gen.u_mux_div4.u_cell clk_div4
}
set scan_band 2.7                   ;# row band of the serpentine, 10 rows

# The divider flops make the divided clocks, and a synchronizer's first
# stage must not take a chain's data, so neither is swapped.
set scan_excluded {u_clk_gen.u_div2_flop u_clk_gen.u_div4_flop *.u_sync_*.stage1*}

# CLOCK TREE
set route_thread_count 8           ;# clock tree, routing, ECO and finish
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/myna_gbf_shift.sdc"}]
set fast_libs [expr {[info exists ::env(PNR_FAST_LIBS)] ? $::env(PNR_FAST_LIBS) : {}}]
set clock_wire_layer M5

# The divider flops and the matched cells are taken off the core clock while
# the trees are built, then hung on the core root, so that the divided trees
# start beside the root and not at a leaf of the core tree.
set clock_generator_cells {
    u_clk_gen.u_div2_flop u_clk_gen.u_div4_flop
    u_clk_gen.u_match_div2 u_clk_gen.u_match_div4
    u_clk_gen.u_mux_div2.u_cell u_clk_gen.u_mux_div4.u_cell
    u_clk_gen.u_mux_div2.u_select_inv u_clk_gen.u_mux_div4.u_select_inv
}
set root_loads {
    u_clk_gen.u_div2_flop/CLK u_clk_gen.u_div4_flop/CLK
    u_clk_gen.u_match_div2/A u_clk_gen.u_match_div4/A
}
set clock_generator_pitch 1.512    ;# 28 sites between clock generator cells
set clock_root_buffer BUFx16f_ASAP7_75t_R
set cts_options {}
set cts_setup_margin 10.0
set cts_hold_margin 5.0
set cts_max_skew 30.0

# GLOBAL AND DETAILED ROUTE
set extraction_rules $kit_dir/rcx_patterns.rules
set route_setup_margin 5.0
set route_hold_margin 16.0          ;# about 10 ps once extracted, for the chip's flat timing
set route_setup_gate -10.0          ;# an ECO can take back about 1% of the core period
set route_hold_gate 0.0

# ECO
set eco_rounds 3
set eco_setup_margin 2.0
set eco_hold_margin 2.0

# FINISH
set filler_masters {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
