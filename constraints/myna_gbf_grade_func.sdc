# Functional constraints of speed grade 2.0: clk_core at 1.2288 GHz
# (813.8 ps), clk_div2 at 614.4 MHz and clk_div4 at 307.2 MHz. Uncertainty,
# port budgets, derates and exceptions are those of release 1.1's functional
# constraints, which stay as they are for that release. Only the period and
# the reset bound differ (specification, section Speed grade 2.0).
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCK CLK_CORE
create_clock -name clk_core -period 813.8 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLOCKS CLK_DIV2 AND CLK_DIV4
# Defined on the divided clock muxes, one gate after each divider flop, so
# that their latency includes the flop. The tree builder crashes on a
# generated clock placed on a register output.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_pins u_clk_gen.u_mux_div2.u_cell/Y]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [get_pins u_clk_gen.u_mux_div4.u_cell/Y]
set_clock_uncertainty -setup 45 [get_clocks clk_div2]
set_clock_uncertainty -setup 85 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks {clk_div2 clk_div4}]

# Paths between two clocks take the larger setup uncertainty of the pair
set_clock_uncertainty -setup 45 -from [get_clocks clk_core] -to [get_clocks clk_div2]
set_clock_uncertainty -setup 45 -from [get_clocks clk_div2] -to [get_clocks clk_core]
set_clock_uncertainty -setup 85 -from [get_clocks clk_core] -to [get_clocks clk_div4]
set_clock_uncertainty -setup 85 -from [get_clocks clk_div4] -to [get_clocks clk_core]
set_clock_uncertainty -setup 85 -from [get_clocks clk_div2] -to [get_clocks clk_div4]
set_clock_uncertainty -setup 85 -from [get_clocks clk_div4] -to [get_clocks clk_div2]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the three clock muxes pass clk_core and the dividers, the
# domain resets are live and the scan outputs are held at zero.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is low in functional use. The flow sets SCAN_EN_FREE=1 to leave
# it free, so that shift paths get hold repair and registers behind the clock
# gates stay timed.
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]

    # With scan enable low no scan input is selected, so scan data has no
    # functional path. It is held at 0 to keep the chain heads out of timing.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM models have a typical view only, so they get twice the margin
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before.
source /opt/signoff/sdc.tcl

# Sample ports, slot timing and divider phase (clk_core)
set core_edge [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_in_valid smp_in_data[*]}]
set_input_delay {*}$core_edge -max 580 $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs
set sample_outputs [get_ports {smp_out_valid smp_out_data[*]}]
set_output_delay {*}$core_edge -max 580 $sample_outputs
set_output_delay {*}$core_edge -min 0 $sample_outputs
set south_north_inputs [get_ports {slot_start slot_dl div_sync}]
set_input_delay {*}$core_edge -max 445 $south_north_inputs
set_input_delay {*}$core_edge -min 0 $south_north_inputs

# Leakage report (clk_div4)
set div4_edge [at_mean_arrival clk_div4]
set leak_inputs [get_ports {leak_valid leak_power[*] leak_prb[*]}]
set_input_delay {*}$div4_edge -max 1600 $leak_inputs
set_input_delay {*}$div4_edge -min 0 $leak_inputs

# Register interface (clk_div2)
set div2_edge [at_mean_arrival clk_div2]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$div2_edge -max 710 $axi_inputs
set_input_delay {*}$div2_edge -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$div2_edge -max 710 $axi_outputs
set_output_delay {*}$div2_edge -min 0 $axi_outputs

# Scan pins (clk_core)
# In the flow variant scan_en is free and reaches the scan enables and clock
# gates, and scan_in reaches the first flop of each chain through its scan
# input, so both get the south-edge budget.
if {$scan_en_free} {
    set scan_inputs [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$core_edge -max 445 $scan_inputs
    set_input_delay {*}$core_edge -min 0 $scan_inputs
}

# RESETS
# rst_core_n clears the reset synchronizer of every domain asynchronously,
# and their outputs clear the domain registers. The bound keeps its arrival
# at the synchronizers within one core cycle of the grade, 813.8 ps (release
# 1.1 bounds it at 888.9 ps, which is longer than a grade cycle, so that a
# divided synchronizer could release one core edge out of the stated order). Hold is not checked because the
# release is resynchronized in each domain.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_div2_n only feeds the first stage of its clk_div2 synchronizer, which
# takes it at any time. The bound keeps its arrival within one core cycle,
# and hold is not checked. The zero input delay only ties the port to the
# synchronizer's clock, so that the timer counts that stage as constrained.
set_input_delay 0 -clock clk_div2 [get_ports rst_div2_n]
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_div2_n]
set_false_path -hold -from [get_ports rst_div2_n]

# rst_div4_n likewise feeds only the first stage of its clk_div4
# synchronizer, with the same bound and the same zero input delay.
set_input_delay 0 -clock clk_div4 [get_ports rst_div4_n]
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_div4_n]
set_false_path -hold -from [get_ports rst_div4_n]
