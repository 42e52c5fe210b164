set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName].scan_out"]
        $iterm connect $net
    }
    return $net
}

# SCAN CELLS
# Each entry is the flop that holds the bit and the pin that takes the
# chain's data: SI of a scan flop, or the B1 input of a flop's scan mux,
# which is named after its flop.
set scan_cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        lappend scan_cells [list $inst [$inst findITerm SI]]
    } elseif {[string match "$scan_mux_prefix*" [$inst getName]]} {
        set flop [$block findInst [string range [$inst getName] [string length $scan_mux_prefix] end]]
        if {$flop eq "NULL"} {
            error "scan mux [$inst getName] has lost its flop"
        }
        lappend scan_cells [list $flop [$inst findITerm B1]]
    }
}

# DOMAINS
# A flop's domain is the clock mux that its clock pin reaches back to,
# through clock gates and buffers.
proc clock_domain {flop} {
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return {}
        }
        set inst [[$net getFirstOutput] getInst]
        if {[dict exists $::scan_clock_roots [$inst getName]]} {
            return [dict get $::scan_clock_roots [$inst getName]]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

array set members {}
foreach cell $scan_cells {
    set flop [lindex $cell 0]
    set domain [clock_domain $flop]
    if {$domain eq {}} {
        error "scan flop [$flop getName] reaches no clock mux"
    }
    lappend members($domain) $cell
}

# CHAIN COUNTS
# Chains are shared out in proportion to each domain's flops, at least one
# each, by largest remainder.
set total [llength $scan_cells]
set domains {}
foreach clock $scan_domains {
    if {[info exists members($clock)]} {
        lappend domains $clock
    }
}
if {[llength $domains] > $scan_chain_count} {
    error "more clock domains than scan chains"
}
set given 0
set remainders {}
foreach clock $domains {
    set share [expr {double($scan_chain_count) * [llength $members($clock)] / $total}]
    set chains($clock) [expr {max(1, int($share))}]
    incr given $chains($clock)
    lappend remainders [list $clock [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $scan_chain_count} {
        break
    }
    incr chains([lindex $entry 0])
    incr given
}
while {$given > $scan_chain_count} {
    foreach entry [lsort -real -index 1 $remainders] {
        set clock [lindex $entry 0]
        if {$chains($clock) > 1 && $given > $scan_chain_count} {
            incr chains($clock) -1
            incr given -1
        }
    }
}

# ORDER
# A domain's flops are cut into as many upright stripes as it has chains,
# with equal counts. Each chain climbs the west half of its stripe and comes
# back down the east half, row band by row band, so that it starts and ends
# near the scan pins on the south edge.
set band [expr {round($scan_band * [[$db getTech] getDbUnitsPerMicron])}]

proc serpentine {cells band upward} {
    set keyed {}
    foreach cell $cells {
        lassign [center [lindex $cell 0]] x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $cell]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set chain_list {}
foreach clock $domains {
    set keyed {}
    foreach cell $members($clock) {
        lappend keyed [list [lindex [center [lindex $cell 0]] 0] $cell]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set count [llength $sorted]
    for {set i 0} {$i < $chains($clock)} {incr i} {
        set first [expr {$i * $count / $chains($clock)}]
        set last [expr {($i + 1) * $count / $chains($clock) - 1}]
        set stripe [lrange $sorted $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
            [serpentine [lrange $stripe $half end] $band 0]]
        lappend chain_list [list [lindex [center [lindex $stripe 0 0]] 0] $clock $order]
    }
}

# STITCH
# Chains are numbered west to east. The last flop reaches scan_out through
# an AND with scan_mode, so that the output is zero in functional mode.
set scan_mode_net [port_net scan_mode]
set gate_master [$db findMaster $scan_gate_master]
set index 0
foreach entry [lsort -integer -index 0 $chain_list] {
    lassign $entry west clock order
    set data [port_net "scan_in\[$index\]"]
    foreach cell $order {
        lassign $cell flop scan_input
        if {[$scan_input getNet] ne "NULL"} {
            error "[$flop getName] is already on a chain"
        }
        $scan_input connect $data
        set data [output_net $flop]
    }

    # The synthesized netlist ties scan_out low through a buffer. A driver
    # that serves nothing else goes with the old net.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        set drivers {}
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
            foreach driver $drivers {
                set used 0
                foreach iterm [$driver getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_$index"]
    }
    $out_port connect $out_net

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $scan_mode_net
    [$gate findITerm B] connect $data
    [$gate findITerm Y] connect $out_net
    set pin [$out_port getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
    $gate setPlacementStatus PLACED

    puts [format "scan chain %d: %s, %d flops" $index $clock [llength $order]]
    incr index
}
global_connect
