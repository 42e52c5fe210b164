source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_thread_count
set stage_input $pnr_dir/3_place.odb
source [file join [file dirname [info script]] scenes.tcl]
if {[info exists ::env(CTS_HOOK)]} {
    source $::env(CTS_HOOK)
}
set report_dir $pnr_dir/reports
file mkdir $report_dir

# PORT BUFFERS
# Every port that switches gets a buffer of its own between the pin and the
# logic. Clock pins and scan_mode, which case analysis holds, get none.
buffer_ports -inputs -outputs
detailed_placement -max_displacement $max_displacement

# CLOCK GENERATOR
# The root buffer goes one row above the core clock mux, and the divider
# flops, matched cells and divided muxes in the two rows above it, so that
# all three trees start at the south edge.
set root_mux [$block findInst [lindex $scan_clock_roots 0]]
set root_box [$root_mux getBBox]
set root_x [expr {[$root_box xMin] / double($dbu)}]
set root_y [expr {[$root_box yMin] / double($dbu)}]
set index 0
foreach name $clock_generator_cells {
    set column [expr {$index % 4 - 2}]
    set row [expr {2 + $index / 4}]
    place_inst -name $name -location [list [expr {$root_x + $column * $clock_generator_pitch}] \
        [expr {$root_y + $row * $row_height}]]
    incr index
}

# ROOT BUFFER
# One strong buffer drives the core tree and the divider flops, so that the
# flops see a sharp edge. The tree builder keeps it.
insert_buffer -buffer_cell $clock_root_buffer -net [[$root_mux findITerm Y] getNet] \
    -location [list $root_x [expr {$root_y + $row_height}]] \
    -buffer_name clk_core_root -net_name clk_core_root
foreach iterm [[[$root_mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
set_dont_touch [$root_buffer getName]
detailed_placement -max_displacement $max_displacement

# ROOT LOADS
# The divider flops and matched cells leave the core clock while the trees
# are built. Left on it, they would become leaves of the core tree, and the
# divided trees would start some 250 ps late.
set trunk [[$root_buffer findITerm Y] getNet]
set held {}
foreach name $root_loads {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $trunk} {
        error "root load $name is not on the core clock"
    }
    $iterm disconnect
    lappend held $iterm
}

# TREES
# The SRAM clock pins stay on their trees. The tree builder balances them
# with the registers, within the skew of the tree.
clock_tree_synthesis {*}$cts_options
foreach iterm $held {
    $iterm connect $trunk
}

# DIVIDED TREES IN SLVT
# A divided sink sees the divider flop and the divided mux ahead of its own
# tree, about 110 ps at SS. The clock generator cells and the buffers and
# gates of the divided trees are taken to SLVT, which brings the divided
# sinks to 0 to 40 ps after the core sinks at both corners.
proc to_flavor {inst flavor} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavor" wanted
    set master [$::db findMaster $wanted]
    if {$master eq "NULL"} {
        error "no $flavor version of $name"
    }
    if {$wanted ne $name} {
        $inst swapMaster $master
        return 1
    }
    return 0
}

proc tree_cells_below {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[tree_cells_below [$output getNet]]
            }
        }
    }
    return $cells
}

set swapped 0
foreach name $clock_generator_cells {
    incr swapped [to_flavor [$block findInst $name] SL]
}
foreach {mux domain} [lrange $scan_clock_roots 2 end] {
    foreach inst [tree_cells_below [[[$block findInst $mux] findITerm Y] getNet]] {
        incr swapped [to_flavor $inst SL]
    }
}
puts "clock tree: $swapped cells taken to SLVT"
detailed_placement -max_displacement $max_displacement

# PROPAGATED CLOCKS
read_constraints_again

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
timing_summary 4_cts $report_dir/4_cts_timing.rpt
foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 > $report_dir/4_cts_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_limits.rpt
report_design_area
if {[info exists ::env(CTS_REPORT_HOOK)]} {
    source $::env(CTS_REPORT_HOOK)
}

# OUTPUTS
write_db $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def

# CHECKS
# STA-1556 only says that the mean clock arrival of the port budgets was
# read with both corners loaded.
set failures {}
foreach line [split $sdc_messages \n] {
    if {[string match {*STA-1556*} $line]} {
        continue
    }
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "constraints: $line"
    }
}
if {$failures ne {}} {
    file delete $pnr_dir/4_cts.odb
    error "clock tree checks failed:\n[join $failures \n]"
}
