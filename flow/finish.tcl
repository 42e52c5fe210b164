source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_thread_count
set stage_input $pnr_dir/5_eco.odb
source [file join [file dirname [info script]] scenes.tcl]
read_constraints_again
set report_dir $pnr_dir/reports
file mkdir $report_dir

# FILL
# Every gap in the rows gets a filler, as the kit's DRC deck expects, and
# the new cells join the supplies.
filler_placement $filler_masters
global_connect
check_placement -verbose

# FINAL CHECKS
set failures {}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    lappend failures "$unpowered supply pins are unconnected"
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
set antenna_violations [check_antennas -report_file $report_dir/6_final_antennas.rpt]
if {$antenna_violations > 0} {
    lappend failures "$antenna_violations antenna violations"
}

# PARASITICS AND TIMING
# The database and the DEF are written before extraction, which would drop
# the router's patches.
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $pnr_dir/6_final.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/6_final.spef
read_spef $pnr_dir/6_final.spef
timing_summary 6_final $report_dir/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.rpt
report_design_area

if {$failures ne {}} {
    file delete $pnr_dir/6_final.odb
    error "final checks failed:\n[join $failures \n]"
}
