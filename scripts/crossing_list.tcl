# The settings of the layout that is checked: flow/ or the grade's copy
if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}

# Every path from a register of a faster clock to a register or clock gate
# of a slower one, on the synthesized netlist with ideal clocks.
set report $::env(CROSSING_LIST_FILE)
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc_func

proc clock_pins {clock} {
    lmap pin [all_registers -clock $clock -clock_pins] {
        expr {$clock in [lmap c [get_property $pin clocks] {get_name $c}] ? $pin : [continue]}
    }
}

set out [open $report w]
foreach {launch capture} {clk_core clk_div2 clk_core clk_div4 clk_div2 clk_div4} {
    set starts [clock_pins $launch]
    if {![llength $starts]} {
        error "no register on $launch"
    }
    set pairs [dict create]
    foreach path [find_timing_paths -from $starts -to [get_clocks $capture] -group_path_count 1000000 \
            -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_full_name [[get_property $path startpoint] instance]]
        set end [get_full_name [get_property $path endpoint]]
        dict set pairs "$launch\t$capture\t$start\t$end" 1
    }
    puts "$launch to $capture: [dict size $pairs] register pairs"
    foreach line [lsort [dict keys $pairs]] {
        puts $out $line
    }
}
close $out
