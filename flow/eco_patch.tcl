source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_thread_count
set stage_input $::env(ECO_START_DB)
set eco_dir $::env(ECO_DIR)
source [file join [file dirname [info script]] scenes.tcl]
read_constraints_again
set report_dir $eco_dir/reports
file mkdir $report_dir
source [file join [file dirname [info script]] eco_settings.tcl]
source $::env(ECO_PATCH_TCL)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst names} {
    set best NULL
    set best_distance 0
    foreach name $names {
        set other [$::block findInst $name]
        if {$other eq "NULL"} {
            error "no instance $name"
        }
        set d [distance $inst $other]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getName] in $::filler_masters}
}

# START STATE
array set start_master {}
array set start_place {}
array set start_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_master($name) [[$inst getMaster] getName]
    set start_place($name) [concat [$inst getLocation] [$inst getOrient]]
    set start_status($name) [$inst getPlacementStatus]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wires_before [$net getName] 1
    }
}

# NETLIST UPDATE
# The patched netlist is the start's own with the changed cones copied in.
# The hook brings the database to it, and keeps every cell that still
# serves.
if {![info exists ::env(ECO_NETLIST_HOOK)]} {
    error "no netlist update hook is given"
}
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)

set added {}
set removed {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)]} {
        lappend added $inst
    } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
foreach name [array names start_master] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
if {[llength $resized]} {
    error "the netlist update changed start cells: [lrange $resized 0 9]"
}
foreach name $eco_new_registers {
    if {[$block findInst [lindex $name 0]] eq "NULL"} {
        error "new register [lindex $name 0] is missing after the update"
    }
}

# PLACEMENT OF NEW CELLS
# Only new cells move. The fillers are lifted while the patch is placed and
# repaired, and put back as they were wherever no new cell stands.
set fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[info exists ::start_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[info exists ::start_place($name)] && [concat [$inst getLocation] [$inst getOrient]] ne $::start_place($name)} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "start cells moved: [lrange $moved 0 9]"
    }
}
legalize_new_cells
set moved {}

# CLOCKS OF NEW REGISTERS
# Each takes the leaf net of the nearest start register on its clock.
foreach entry $eco_new_registers {
    lassign $entry name kind mux peers
    set flop [$block findInst $name]
    set peer [nearest $flop $peers]
    set clock_net [net_of $peer CLK]
    [$flop findITerm CLK] connect $clock_net
    puts "eco: clock of $name from [$clock_net getName] at [$peer getName]"
}

# SCAN
# A new register goes into its own domain's chain after the nearest start
# register of its clock that feeds the next cell of a chain. Enables come
# from the nearest scan cells.
proc scan_input {inst} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        return [$inst findITerm SI]
    }
    set mux [$::block findInst "$::scan_mux_prefix[$inst getName]"]
    if {$mux eq "NULL"} {
        return NULL
    }
    return [$mux findITerm B1]
}

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])
                || ($pin eq "B1" && [string match "$::scan_mux_prefix*" [$inst getName]])} {
            lappend found $iterm
        }
    }
    return $found
}

set scan_flops {}
set scan_muxes {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops [$inst getName]
    } elseif {[string match "$scan_mux_prefix*" [$inst getName]] && [info exists start_master([$inst getName])]} {
        lappend scan_muxes [$inst getName]
    }
}
set stitched 0
foreach entry $eco_new_registers {
    lassign $entry name kind mux peers
    set flop [$block findInst $name]
    set candidates {}
    foreach peer_name $peers {
        set peer [$block findInst $peer_name]
        set out [net_of $peer QN]
        if {$out ne "NULL" && [llength [scan_loads $out]] == 1} {
            lappend candidates $peer_name
        }
    }
    if {![llength $candidates]} {
        error "no chain of the clock of $name to join"
    }
    set peer [nearest $flop $candidates]
    set peer_out [net_of $peer QN]
    set next [lindex [scan_loads $peer_out] 0]
    set flop_out [net_of $flop QN]
    $next disconnect
    $next connect $flop_out
    [scan_input $flop] connect $peer_out
    set nearest_flop [nearest $flop $scan_flops]
    set nearest_mux [nearest $flop $scan_muxes]
    if {$kind eq "flop"} {
        [$flop findITerm SE] connect [net_of $nearest_flop SE]
    } else {
        set mux_inst [$block findInst $mux]
        [$mux_inst findITerm A2] connect [net_of $nearest_mux A2]
        [$mux_inst findITerm B2] connect [net_of $nearest_mux B2]
    }
    incr stitched
    puts "eco: scan of $name after [$peer getName], before [[$next getInst] getName]"
}

# ROUTE
proc route_changes {} {
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $::report_dir/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1]
    set count [detailed_route_num_drvs]
    if {$count > 0} {
        error "eco routing left $count violations"
    }
}

proc extract_routed {} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::eco_dir/eco_patch.spef
    read_spef $::eco_dir/eco_patch.spef
}

proc violations {} {
    set found {}
    foreach scene $::scenes {
        set hold [worst_slack -min -scene $scene]
        if {$hold < $::eco_patch_hold_gate} {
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

global_connect
route_changes
extract_routed
timing_summary eco_patch_routed $report_dir/eco_patch_routed_timing.rpt
set left [violations]

# REPAIR
# Start cells keep their size and place, so repair buffers and sizes only
# the new logic and the nets that it reaches.
foreach inst [$block getInsts] {
    if {[info exists start_master([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
set round 0
while {$left ne {} && $round < $eco_rounds} {
    incr round
    puts "eco round $round: [join $left {, }]"
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_patch_hold_margin
    legalize_new_cells
    route_changes
    extract_routed
    set left [violations]
}
foreach inst [$block getInsts] {
    if {[info exists start_master([$inst getName])]} {
        $inst setDoNotTouch 0
    }
}

# FILL
# A filler is put back unless a new cell now stands on its sites.
set new_cells [dict create]
foreach inst [$block getInsts] {
    if {![info exists start_master([$inst getName])]} {
        set box [$inst getBBox]
        dict lappend new_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set clash 0
    if {[dict exists $new_cells [$box yMin]]} {
        foreach span [dict get $new_cells [$box yMin]] {
            if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
    } else {
        incr restored
    }
}
filler_placement -prefix eco_FILLER_ $filler_masters
global_connect
check_placement -verbose
puts "eco: [llength $fillers] fillers lifted, $restored put back"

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
set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_violations > 0} {
    lappend failures "$antenna_violations antenna violations"
}

# FIGURES
# Start cells that are gone, new cells, and start cells that changed size
# or place, fillers apart.
set cells_added 0
set cells_removed {}
foreach inst [$block getInsts] {
    if {![info exists start_master([$inst getName])] && ![is_filler $inst]} {
        incr cells_added
    }
}
foreach name [array names start_master] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" && $start_master($name) ni $filler_masters} {
        lappend cells_removed $name
    }
}
set figures [open $report_dir/eco_figures.rpt w]
puts $figures "cells_added $cells_added"
puts $figures "cells_removed [llength $cells_removed]"
puts $figures "cells_resized [llength $resized]"
puts $figures "cells_moved [llength $moved]"
puts $figures "new_registers_stitched $stitched"
puts $figures "repair_rounds $round"
foreach name [lsort $cells_removed] {
    puts $figures "removed $name"
}
close $figures
puts "eco: $cells_added cells added, [llength $cells_removed] removed, [llength $resized] resized, [llength $moved] moved, $round repair rounds"

# OUTPUTS
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $eco_dir/6_final.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
timing_summary 6_final $report_dir/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.rpt
report_design_area

if {$failures ne {}} {
    file delete $eco_dir/6_final.odb
    error "final checks failed:\n[join $failures \n]"
}
