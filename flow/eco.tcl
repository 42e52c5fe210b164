source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_thread_count
set stage_input $pnr_dir/5_route.odb
source [file join [file dirname [info script]] scenes.tcl]
read_constraints_again
set report_dir $pnr_dir/reports
file mkdir $report_dir

proc extract_routed {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::pnr_dir/$name.spef
    read_spef $::pnr_dir/$name.spef
}

# What is left to mend: setup and hold in every scene, and the limits on
# slew, load and fanout
proc violations {} {
    set found {}
    foreach scene $::scenes {
        set hold [worst_slack -min -scene $scene]
        if {$hold < 0} {
            lappend found [format "%s hold %.1f ps" $scene $hold]
        }
        if {[string match *_slow $scene]} {
            set setup [worst_slack -max -scene $scene]
            if {$setup < 0} {
                lappend found [format "%s setup %.1f ps" $scene $setup]
            }
        }
    }
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
            fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} {
            lappend found "$count $kind limit violations"
        }
    }
    return $found
}

# ROUTED TIMING
extract_routed 5_eco
timing_summary 5_eco_start $report_dir/5_eco_start_timing.rpt
set left [violations]

# ROUNDS
# Each round repairs on extracted parasitics, reroutes what changed and
# extracts again. Cells that the repair left alone are locked while the
# placement is legalized, so that only new and resized cells move.
set round 0
while {$left ne {} && $round < $eco_rounds} {
    incr round
    puts "eco round $round: [join $left {, }]"
    array unset master_before
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
                && $master_before($name) eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $report_dir/5_eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    set drc_count [detailed_route_num_drvs]
    if {$drc_count > 0} {
        error "eco round $round left $drc_count routing violations"
    }
    extract_routed 5_eco
    set left [violations]
}

# REPORTS
timing_summary 5_eco $report_dir/5_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_eco_limits.rpt
puts "eco: $round rounds, [expr {$left eq {} ? {nothing left} : [join $left {, }]}]"

# OUTPUTS
# What an ECO cannot mend stays in the reports and goes on to the sign-off
# run, which judges it.
write_db $pnr_dir/5_eco.odb
write_def $pnr_dir/5_eco.def
