# LIBRARIES
# Slow and fast Liberty of every cell. The SRAM views are typical only and
# serve both corners, so they are read once.
foreach lib $libs {
    read_liberty $lib
}
foreach lib $fast_libs {
    if {$lib ni $libs} {
        read_liberty $lib
    }
}

# DESIGN
read_db $stage_input
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# MODES AND SCENES
# Setup is judged at the slow scenes and hold at all four.
sta::with_output_to_variable sdc_messages {
    read_sdc -mode func $sdc_func
    read_sdc -mode shift $sdc_shift
}
puts -nonewline $sdc_messages
define_scene func_slow -mode func -liberty $libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $libs
define_scene shift_fast -mode shift -liberty $fast_libs
set scenes {func_slow func_fast shift_slow shift_fast}
set scene_clocks {func {clk_core clk_div2 clk_div4} shift {scan_clk}}

source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Both SDC files are read again once the trees stand, so that the clocks
# are propagated and the port budgets count from the mean clock arrival.
proc read_constraints_again {} {
    set ::clock_tree_built 1
    sta::with_output_to_variable messages {
        read_sdc -mode func $::sdc_func
        read_sdc -mode shift $::sdc_shift
    }
    puts -nonewline $messages
    append ::sdc_messages $messages
}

# TIMING SUMMARY
# Worst and total slack of each clock in each scene, setup and hold, to the
# log and to FILE.
proc timing_summary {stage file} {
    set out [open $file w]
    puts $out [format "%-11s %-9s %-6s %9s %11s %6s" scene clock check "WNS ps" "TNS ps" ends]
    foreach scene $::scenes {
        set mode [lindex [split $scene _] 0]
        set_mode $mode
        foreach clock [dict get $::scene_clocks $mode] {
            foreach {check delay} {setup max hold min} {
                if {$check eq "setup" && [string match *_fast $scene]} {
                    continue
                }
                set failing [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay \
                    -group_path_count 100000 -slack_max 0]
                set tns 0.0
                foreach path $failing {
                    set tns [expr {$tns + [get_property $path slack]}]
                }
                set worst [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay \
                    -group_path_count 1]
                set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
                set line [format "%-11s %-9s %-6s %9s %11.1f %6d" $scene $clock $check \
                    [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $tns [llength $failing]]
                puts $out $line
                puts "$stage: $line"
            }
        }
    }
    set_mode func
    close $out
}
