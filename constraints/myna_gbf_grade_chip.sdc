# Chip-side constraints of speed grade 2.0. The grade keeps release 1.1's
# ports, clocks and their relations, so these lines are those of release
# 1.1's chip-side constraints; the chip's clocks carry the grade's periods.
# The chip sets these before it sources this file, after its own clocks, or
# the defaults below apply:
#   myna_gbf_instances   names or patterns of the block's instances (default: every myna_gbf)
#   myna_gbf_clk_core    the chip's clock at the block's clk_core pin (default clk_core)
#   myna_gbf_clk_div2    the chip's clock in phase with the block's clk_div2 (default clk_div2)
#   myna_gbf_clk_div4    the chip's clock in phase with the block's clk_div4 (default clk_div4)
if {![info exists myna_gbf_instances]} {
    set myna_gbf_instances {}
    foreach cell [get_cells -hierarchical -filter "ref_name == myna_gbf" *] {
        lappend myna_gbf_instances [get_full_name $cell]
    }
}
foreach {name default} {clk_core clk_core clk_div2 clk_div2 clk_div4 clk_div4} {
    if {![info exists myna_gbf_$name]} {
        set myna_gbf_$name $default
    }
}
if {$myna_gbf_instances eq {}} {
    error "myna_gbf: no instance of the block"
}

foreach instance $myna_gbf_instances {
    set clock_pin [get_pins $instance/clk_core]
    set axi_inputs [get_pins -filter "direction == input" $instance/s_axi_*]
    set axi_outputs [get_pins -filter "direction == output" $instance/s_axi_*]
    set leak_inputs [get_pins [list $instance/leak_valid $instance/leak_power* $instance/leak_prb*]]
    set block_div2 $instance/clk_div2
    set block_div4 $instance/clk_div4

    # BLOCK'S DIVIDED CLOCKS
    # The timing model relates every arc to clk_core, but the block launches
    # and samples its AXI4-Lite pins only on clk_div2 edges and its report
    # pins only on clk_div4 edges. Both are put on the clk_core pin beside the
    # core clock, from the same master edge as the chip's own divided clocks,
    # which is the phase that div_sync sets.
    create_generated_clock -add -name $block_div2 -master_clock $myna_gbf_clk_core \
        -source $clock_pin -divide_by 2 $clock_pin
    create_generated_clock -add -name $block_div4 -master_clock $myna_gbf_clk_core \
        -source $clock_pin -divide_by 4 $clock_pin
    set_propagated_clock [get_clocks [list $block_div2 $block_div4]]

    # REGISTER INTERFACE (CLK_DIV2)
    # The block captures these inputs and launches these outputs on clk_div2
    # alone, so the core clock's odd edges at the pin never time them.
    set_false_path -from [get_clocks $myna_gbf_clk_div2] -through $axi_inputs -to [get_clocks $myna_gbf_clk_core]
    set_false_path -from [get_clocks $myna_gbf_clk_core] -through $axi_outputs -to [get_clocks $myna_gbf_clk_div2]

    # LEAKAGE REPORT (CLK_DIV4)
    # The block samples the report pins on clk_div4 alone.
    set_false_path -from [get_clocks $myna_gbf_clk_div4] -through $leak_inputs -to [get_clocks $myna_gbf_clk_core]

    # OTHER PINS
    # The divided clocks on the clk_core pin stand only for the two ports
    # above. Every other pin of the block is a clk_core pin, and the chip's
    # core and divided clocks meet them only through these ports.
    foreach block_clock [list $block_div2 $block_div4] {
        set_false_path -from [get_clocks $myna_gbf_clk_core] -to [get_clocks $block_clock]
        set_false_path -from [get_clocks $block_clock] -to [get_clocks $myna_gbf_clk_core]
    }
    set_false_path -from [get_clocks $myna_gbf_clk_div2] -to [get_clocks $block_div4]
    set_false_path -from [get_clocks $block_div4] -to [get_clocks $myna_gbf_clk_div2]
    set_false_path -from [get_clocks $myna_gbf_clk_div4] -to [get_clocks $block_div2]
    set_false_path -from [get_clocks $block_div2] -to [get_clocks $myna_gbf_clk_div4]
}
