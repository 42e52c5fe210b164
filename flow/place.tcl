source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
foreach lib $libs {
    read_liberty $lib
}
read_db $pnr_dir/2_floorplan.odb
sta::with_output_to_variable sdc_messages {
    read_sdc $sdc_func
}
puts -nonewline $sdc_messages
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}
set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# GLOBAL PLACEMENT
# Port registers stay where the floorplan put them, and each slice in its
# column.
global_placement -timing_driven -density $place_density

# The slice regions guide global placement alone. Buffers added later belong
# to no region and would be pushed out of the columns.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
proc clock_summary {clock file} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {![llength $worst]} {
        error "no timed path on $clock"
    }
    set wns [get_property [lindex $worst 0] slack]
    set line [format "%-10s WNS %7.1f ps  TNS %8.1f ps  failing endpoints %d" $clock $wns $tns [llength $paths]]
    puts $line
    puts $file $line
}

set summary [open $report_dir/3_place_timing.rpt w]
foreach clock {clk_core clk_div2 clk_div4} {
    clock_summary $clock $summary
}
close $summary
foreach clock {clk_core clk_div2 clk_div4} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -format end \
        > $report_dir/3_place_$clock.end.rpt
    report_checks -path_delay max -path_group $clock -group_path_count 5 \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/3_place_$clock.rpt
    report_checks -path_delay max -path_group $clock -from [all_registers] -group_path_count 3 \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/3_place_$clock.registers.rpt
}
report_worst_slack -max
report_tns -max
report_design_area
if {[info exists ::env(PLACE_REPORT_HOOK)]} {
    source $::env(PLACE_REPORT_HOOK)
}

# OUTPUTS
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def
write_verilog -remove_cells [list $tap_master] $pnr_dir/3_place.v

# CHECKS
# Every constraint must match, every endpoint be timed and every cell be
# on the supplies. On a failure the database is removed, so that the stage
# runs again, and the DEF stays for inspection.
set failures {}
foreach line [split $sdc_messages \n] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "constraints: $line"
    }
}
sta::with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
foreach line [split [string trim $setup_messages] \n] {
    lappend failures "timing setup: $line"
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    lappend failures "supplies: $unpowered supply pins are unconnected"
}
if {$failures ne {}} {
    file delete $pnr_dir/3_place.odb
    error "placement checks failed:\n[join $failures \n]"
}
