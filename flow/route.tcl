source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_thread_count
set stage_input $pnr_dir/4_cts.odb
source [file join [file dirname [info script]] scenes.tcl]
read_constraints_again
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir $pnr_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
# Overflow stops the stage here, with the congestion report left for the
# picture.
global_route -verbose -congestion_report_file $report_dir/5_global_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_summary 5_global $report_dir/5_global_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
timing_summary 5_global $report_dir/5_global_timing.rpt
write_db $pnr_dir/5_1_global.odb

# Detailed routing starts only with setup within reach of an ECO and hold
# met, at every scene.
set gate_failures {}
foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {$setup < $route_setup_gate} {
        lappend gate_failures [format "%s setup %.1f ps" $scene $setup]
    }
    if {$hold < $route_hold_gate} {
        lappend gate_failures [format "%s hold %.1f ps" $scene $hold]
    }
}
if {$gate_failures ne {}} {
    error "timing on global routes is too far off for detailed routing:\n[join $gate_failures \n]"
}

# ANTENNAS
# The kit's LEF has no antenna rules, so the check must come out empty and
# no diodes are placed.
set antenna_violations [check_antennas -report_file $report_dir/5_global_antennas.rpt]

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set drc_count [detailed_route_num_drvs]

# REPORTS
# Slack on the routed wires, extracted with the kit's rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/5_route.spef
read_spef $pnr_dir/5_route.spef
timing_summary 5_route $report_dir/5_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_route_limits.rpt
report_design_area
if {[info exists ::env(ROUTE_REPORT_HOOK)]} {
    source $::env(ROUTE_REPORT_HOOK)
}

# OUTPUTS
write_db $pnr_dir/5_route.odb
write_def $pnr_dir/5_route.def

# CHECKS
set failures {}
if {$drc_count > 0} {
    lappend failures "$drc_count routing violations are left"
}
if {$antenna_violations > 0} {
    lappend failures "$antenna_violations antenna violations"
}
if {$failures ne {}} {
    file delete $pnr_dir/5_route.odb
    error "routing checks failed:\n[join $failures \n]"
}
