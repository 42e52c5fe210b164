# The settings of the layout that is checked: flow/ or the grade's copy
if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}

# SPARE CELLS
# Counts the spare cells of a final database by kind, and gives for each
# kind the largest distance, along x plus y, from any point of the core to
# the nearest free spare of that kind, sampled on a 1 um grid. A spare is
# used once its output drives a pin. It fails when a kind has no free
# spare, when an input of a free spare is not on its group's tie-low net,
# when an input of a used spare still is, when a spare flop's clock is not
# on the core clock's root net, or when no spare is found at all.
set failures {}
if {![info exists spare_prefix]} {
    puts "FAIL: the settings name no spare prefix"
    exit 1
}
set database [expr {[info exists ::env(SPARE_REPORT_DB)] ? $::env(SPARE_REPORT_DB) : "$pnr_dir/6_final.odb"}]
set report [expr {[info exists ::env(SPARE_REPORT_FILE)] ? $::env(SPARE_REPORT_FILE) : "$pnr_dir/reports/spares.rpt"}]
if {![file exists $database]} {
    puts "FAIL: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set kinds {}
foreach name [concat $spare_masters [list $spare_tie_master]] {
    lappend kinds $name
    set points($name) {}
    set used_count($name) 0
}
set used_lines {}
array set group_used {}
set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
            && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    set master_name [$master getName]
    if {![info exists points($master_name)]} {
        lappend failures "$name is a $master_name, which is no spare kind"
        continue
    }
    if {![$inst isPlaced]} {
        lappend failures "$name is not placed"
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp "^${spare_prefix}(\\d+)_" $name -> group
    if {![info exists group_used($group)]} {
        set group_used($group) {}
    }

    # Used: the output drives a pin. The tie cell's output is its group's
    # tie net and never counts.
    set used 0
    set output_net NULL
    if {$master_name ne $spare_tie_master} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                set output_net [$iterm getNet]
                if {[llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
                    set used 1
                }
            }
        }
    }
    if {!$used} {
        set box [$inst getBBox]
        lappend points($master_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        incr used_count($master_name)
        lappend group_used($group) [string range $name [string length "${spare_prefix}${group}_"] end]
    }

    # Inputs of a free spare on a tie-low net, of a used one off it, and a
    # flop's clock on the core root
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            lappend failures "$name/$pin is not connected"
            continue
        }
        lappend inputs "$pin=[$net getName]"
        if {$pin eq "CLK"} {
            continue
        }
        set driver [$net getFirstOutput]
        set tied [expr {$driver ne "NULL" && [[$driver getInst] getMaster] eq [[ord::get_db] findMaster $spare_tie_master]}]
        if {!$used && !$tied} {
            lappend failures "$name/$pin is not tied low"
        } elseif {$used && $tied} {
            lappend failures "$name/$pin is still tied low, though $name drives [$output_net getName]"
        }
    }
    if {$used} {
        lappend used_lines [format "%-18s %-22s %s -> %s" $name $master_name [join $inputs " "] [$output_net getName]]
    }
}

# Clock of the spare flops: the tree below the core root, traced through
# buffers and inverters
set root_inst [$block findInst [lindex $spare_clock_root 0]]
set clocked {}
if {$root_inst eq "NULL"} {
    lappend failures "no clock root [lindex $spare_clock_root 0]"
} else {
    set queue [list [[$root_inst findITerm [lindex $spare_clock_root 1]] getNet]]
    array set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match ${spare_prefix}* [$inst getName]]} {
                lappend clocked [$inst getName]
            }
        }
    }
}
foreach kind $kinds {
    if {[regexp {^DFF} $kind]} {
        set flops [llength $points($kind)]
        if {[llength $clocked] != $flops} {
            lappend failures "[expr {$flops - [llength $clocked]}] of $flops spare flops are not clocked from the core root"
        }
    }
}

# Largest distance from a core point to the nearest spare of each kind
set step [expr {round(1.0 * $dbu)}]
set lines {}
lappend lines [format "Spare cells of %s" [file tail $database]]
lappend lines [format "%-24s %6s %6s %12s" "kind" "count" "used" "largest um"]
set total 0
foreach kind $kinds {
    set count [expr {[llength $points($kind)] + $used_count($kind)}]
    incr total $count
    if {[llength $points($kind)] == 0} {
        lappend failures "no free spare $kind"
        lappend lines [format "%-24s %6d %6d %12s" $kind $count $used_count($kind) "-"]
        continue
    }
    set worst 0
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
        for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
            set nearest inf
            foreach point $points($kind) {
                set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$d < $nearest} {
                    set nearest $d
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
            }
        }
    }
    lappend lines [format "%-24s %6d %6d %12.1f" $kind $count $used_count($kind) [expr {double($worst) / $dbu}]]
}
lappend lines [format "%d spare cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $total $area [expr {100.0 * $area / max($cell_area, 1e-9)}] $cell_area]

# Used spares and the groups left
lappend lines "[llength $used_lines] spares used"
foreach line $used_lines {
    lappend lines "  $line"
}
set whole 0
set partial {}
foreach group [lsort [array names group_used]] {
    if {$group_used($group) eq {}} {
        incr whole
    } else {
        lappend partial "$group (used: [join [lsort $group_used($group)] {, }])"
    }
}
lappend lines "groups left whole: $whole of [array size group_used]"
foreach group $partial {
    lappend lines "  group $group"
}
if {$total == 0} {
    lappend failures "no spare cells"
}
file mkdir [file dirname $report]
set file [open $report w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
foreach failure $failures {
    puts "FAIL: $failure"
}
if {$failures ne {}} {
    exit 1
}
puts "spare report: passed"
