# SPARE CELLS
# Groups of spare gates for later metal-only changes, one group at each
# point of a regular grid over the core that no macro covers. A group is an
# inverter, a NAND2, a NOR2, a buffer and a flop, with their inputs on one
# tie-low cell of the group. The flop's clock is on the core clock's root
# net, so that the core tree clocks it and it can be wired in without a new
# clock branch. The names start with $spare_prefix, which the scan, chain,
# floorplan and Vt checks know, and the flops stay off the scan chains.
#
# Sourced by the grade's placement after global placement, so that the
# spares find their places among the placed cells, and before repair and
# detailed placement, which legalize them. The gates are dont_touch, so
# that repair does not remove them; the flops are left free, since the tree
# builder stops on a dont_touch sink.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# Area of one group and of the standard cells placed so far
set spare_group_masters [concat $spare_masters [list $spare_tie_master]]
set spare_group_area 0.0
foreach name $spare_group_masters {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    set spare_group_area [expr {$spare_group_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
set spare_cell_area 0.0
set spare_blocked {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($spare_macro_clearance * $spare_dbu)}]
        lappend spare_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set spare_cell_area [expr {$spare_cell_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
set spare_groups_wanted [expr {int(ceil($spare_area_share * $spare_cell_area / $spare_group_area))}]

proc spare_point_free {x y} {
    foreach box $::spare_blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Grid: as many columns and rows, in the core's proportions, as give at
# least the wanted number of free points. The points are the centres of
# equal tiles.
set core_w [expr {[$spare_core xMax] - [$spare_core xMin]}]
set core_h [expr {[$spare_core yMax] - [$spare_core yMin]}]
set spare_points {}
for {set total $spare_groups_wanted} {$total < 4 * $spare_groups_wanted + 16} {incr total} {
    set columns [expr {max(1, round(sqrt($total * double($core_w) / $core_h)))}]
    set rows [expr {max(1, int(ceil(double($total) / $columns)))}]
    set spare_points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$spare_core xMin] + round(($column + 0.5) * $core_w / $columns)}]
            set y [expr {[$spare_core yMin] + round(($row + 0.5) * $core_h / $rows)}]
            if {[spare_point_free $x $y]} {
                lappend spare_points [list $x $y]
            }
        }
    }
    if {[llength $spare_points] >= $spare_groups_wanted} {
        break
    }
}

# Supplies, the tie cell's output and the core clock's root net
set spare_power [$spare_block findNet $power_net]
set spare_ground [$spare_block findNet $ground_net]
set root_inst [$spare_block findInst [lindex $spare_clock_root 0]]
if {$root_inst eq "NULL"} {
    error "spares: no clock root [lindex $spare_clock_root 0]"
}
set spare_clock_net [[$root_inst findITerm [lindex $spare_clock_root 1]] getNet]
if {$spare_clock_net eq "NULL"} {
    error "spares: the clock root drives no net"
}

proc spare_supplies {inst} {
    foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
            POWER {$iterm connect $::spare_power}
            GROUND {$iterm connect $::spare_ground}
        }
    }
}

set spare_index 0
set spare_gates {}
foreach point $spare_points {
    lassign $point x y
    set group [format "%s%03d" $spare_prefix $spare_index]
    set tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie_master] ${group}_tie]
    set tie_net [odb::dbNet_create $spare_block ${group}_tie_lo]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    spare_supplies $tie
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set offset [[$tie getMaster] getWidth]
    foreach name $spare_masters {
        set master [$spare_db findMaster $name]
        regexp {^([A-Z]+[0-9]*)} $name -> kind
        set inst [odb::dbInst_create $spare_block $master ${group}_[string tolower $kind]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $spare_clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        spare_supplies $inst
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        if {![regexp {^DFF} $name]} {
            lappend spare_gates [$inst getName]
        }
    }
    lappend spare_gates [$tie getName]
    incr spare_index
}
set_dont_touch [get_cells $spare_gates]
puts [format "spares: %d groups of %s, %.1f um2 (%.2f%% of %.1f um2 of standard cells)" \
    $spare_index [join $spare_masters {, }] [expr {$spare_index * $spare_group_area}] \
    [expr {100.0 * $spare_index * $spare_group_area / $spare_cell_area}] $spare_cell_area]
