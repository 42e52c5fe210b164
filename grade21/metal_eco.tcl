source [file join $::env(FLOW_DIR) settings.tcl]
set_thread_count $route_thread_count
set stage_input $::env(ECO_START_DB)
set eco_dir $::env(ECO_DIR)
source [file join $::env(FLOW_DIR) scenes.tcl]
read_constraints_again
set report_dir $eco_dir/reports
file mkdir $report_dir
source [file join [file dirname [info script]] eco_settings.tcl]

# START STATE
# Every cell, fill included, with its master, place and orientation
array set start_cell {}
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    return $iterm
}

proc is_tie_net {net} {
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::spare_tie_master}
}

# NETS
set nets [dict create]
foreach {role name function} $eco_shared_nets {
    dict set nets $role [find_net $name]
    puts "eco: shared net $name ($function)"
}
set target [find_iterm $eco_target_mux $eco_target_pin]
if {[$target getNet] ne [dict get $nets hold]} {
    error "$eco_target_mux/$eco_target_pin is on [[$target getNet] getName], not on the hold net"
}

# The spares must be free: inputs on their tie, output unconnected
foreach {spare pins output} $eco_gates {
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || ![string match "${spare_prefix}*" $spare]} {
        error "$spare is no spare cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "$spare/[[$iterm getMTerm] getName] already drives [[$iterm getNet] getName]"
        }
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
            error "$spare/[[$iterm getMTerm] getName] is not on a tie"
        }
    }
    dict set nets $output [odb::dbNet_create $block $output]
}

# CONNECTIONS
# Spare inputs leave their tie for the shared or new nets, the outputs
# drive the new nets, and the mux input takes the last one. A spare is
# dont_touch from the grade's placement on, so it is freed while its pins
# change, and held again after. The wires of
# every net that gained or lost a pin go, so that the router draws them
# again.
global_route -start_incremental
set touched [dict create]
foreach {spare pins output} $eco_gates {
    set inst [$block findInst $spare]
    $inst setDoNotTouch 0
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect [dict get $nets $source]
        dict set touched [[dict get $nets $source] getName] 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect [dict get $nets $output]
        }
    }
    $inst setDoNotTouch 1
    puts "eco: $spare [[$inst getMaster] getName] at [$inst getLocation]: [join $pins { }] -> $output"
}
dict set touched [[$target getNet] getName] 1
$target disconnect
$target connect [dict get $nets $eco_target_net]
puts "eco: $eco_target_mux/$eco_target_pin -> $eco_target_net"

foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets touched, [expr {[llength $eco_gates] / 3}] new"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set drc_count [detailed_route_num_drvs]
puts "eco: detailed route left $drc_count violations"

# FINAL CHECKS
# No cell added, removed, moved or resized, fill included
set failures {}
set cell_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists start_cell($name)]} {
        lappend cell_changes "added $name"
    } elseif {$start_cell($name) ne $now} {
        lappend cell_changes "changed $name: $start_cell($name) -> $now"
    }
}
foreach name [array names start_cell] {
    if {[$block findInst $name] eq "NULL"} {
        lappend cell_changes "removed $name"
    }
}
if {[llength $cell_changes]} {
    lappend failures "[llength $cell_changes] cells changed: [lrange $cell_changes 0 9]"
}
if {$drc_count > 0} {
    lappend failures "$drc_count routing violations"
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    lappend failures "$unrouted nets have no wire"
}
set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_violations > 0} {
    lappend failures "$antenna_violations antenna violations"
}

# TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
timing_summary 6_final $report_dir/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.rpt

set endpoint [get_pins "u_fir_out.round_bias\\\[30\\\]\$_DFFE_PP0P_/D"]
set paths [open $report_dir/eco_paths.rpt w]
foreach {scene delay} {func_slow max func_fast min} {
    sta::with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay -through [get_pins "$eco_target_mux/$eco_target_pin"] \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    }
    puts $paths $text
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay \
        -through [get_pins "$eco_target_mux/$eco_target_pin"] -to $endpoint] 0]
    puts [format "eco: round_bias\[30\] %s slack %.1f ps at %s through the new input" $check [get_property $path slack] $scene]
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to $endpoint] 0]
    puts [format "eco: round_bias\[30\] %s slack %.1f ps at %s, worst, from %s" $check [get_property $path slack] $scene \
        [get_full_name [get_property $path startpoint]]]
}
close $paths
foreach scene $scenes {
    set hold [worst_slack -min -scene $scene]
    if {$hold < $eco_hold_gate} {
        lappend failures [format "%s hold %.1f ps" $scene $hold]
    }
    if {[string match *_slow $scene]} {
        set setup [worst_slack -max -scene $scene]
        if {$setup < $eco_setup_gate} {
            lappend failures [format "%s setup %.1f ps" $scene $setup]
        }
    }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
        lappend failures "$count $kind limit violations"
    }
}

# OUTPUTS
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $eco_dir/6_final.v
report_design_area

if {$failures ne {}} {
    file delete $eco_dir/6_final.odb
    error "final checks failed:\n[join $failures \n]"
}
puts "eco: passed"
