# CLOCKS
# core_period comes from tests/chip_top/chip_top.tcl
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_generated_clock -name rx_div2 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_pins u_div_bit0/QN]
create_generated_clock -name rx_div4 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [get_pins u_div_bit1/QN]
set_propagated_clock [all_clocks]

# UNCERTAINTY
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 45 [get_clocks rx_div2]
set_clock_uncertainty -setup 85 [get_clocks rx_div4]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 45 -from [get_clocks clk_core] -to [get_clocks rx_div2]
set_clock_uncertainty -setup 45 -from [get_clocks rx_div2] -to [get_clocks clk_core]
set_clock_uncertainty -setup 85 -from [get_clocks clk_core] -to [get_clocks rx_div4]
set_clock_uncertainty -setup 85 -from [get_clocks rx_div4] -to [get_clocks clk_core]

# BLOCK EXCEPTIONS
# An empty chip_side_sdc leaves them out, so that the check can be seen to fail.
set myna_gbf_instances u_gbf0
set myna_gbf_clk_div2 rx_div2
set myna_gbf_clk_div4 rx_div4
if {![info exists chip_side_sdc]} {
    set chip_side_sdc constraints/myna_gbf_chip.sdc
}
if {$chip_side_sdc ne ""} {
    source $chip_side_sdc
}
