set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCK SCAN_CLK
# The core mux selects scan_clk, and the divided muxes take the core mux
# output, so scan_clk reaches every register and no divided clock is created.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 85 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan mode selects scan_clk at all three clock muxes, holds the domain
# resets off and opens the scan outputs.
set_case_analysis 1 [get_ports scan_mode]

# Scan enable is high while shifting. The flow sets SCAN_EN_FREE=1 to leave
# it free, so that the registers behind the clock gates stay timed and the
# shift paths get hold repair.
if {!$scan_en_free} {
    set_case_analysis 1 [get_ports scan_en]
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

# Every data port is timed on scan_clk while shifting. The resets are
# included: scan mode holds their clears off, and the lone resets reach the
# first stage of their synchronizers as ordinary data on scan_clk.
set scan_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" \
    {rst_* div_sync smp_in_* slot_* leak_* s_axi_* scan_en scan_mode scan_in[*]}]
set_input_delay {*}$scan_edge -max 5000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set_output_delay {*}$scan_edge -max 5000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
