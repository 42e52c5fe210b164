# The settings of the layout that is checked: flow/ or the grade's copy
if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}

# LIMIT
# The specification's share of SLVT instances, in percent
set slvt_limit 25.0

set database [expr {[info exists ::env(VT_MIX_DB)] ? $::env(VT_MIX_DB) : "$pnr_dir/6_final.odb"}]
if {![file exists $database]} {
    puts "FAIL: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# COUNT
# Fillers, decaps and taps have no logic and are left out of both counts, so
# that they cannot dilute the share. Macros have no Vt.
array set count {L 0 R 0 SL 0 SRAM 0}
set cells 0
set spares 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Spare cells are instances like any other and count in the share
    if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
        incr spares
    }
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [string match DECAP* [$master getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] || ![info exists count($flavor)]} {
        lappend unknown [$master getName]
        continue
    }
    incr count($flavor)
    incr cells
}

set failures {}
if {$unknown ne {}} {
    lappend failures "cells of no known Vt: [lsort -unique $unknown]"
}
if {$cells == 0} {
    lappend failures "no standard cells in $database"
} else {
    puts [format "Vt mix of %d cells in %s" $cells [file tail $database]]
    foreach {flavor name} {L LVT R RVT SL SLVT SRAM SRAM} {
        puts [format "  %-5s %7d  %5.1f%%" $name $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
    }
    if {[info exists spare_prefix]} {
        puts [format "  of which %d spare cells (%s*)" $spares $spare_prefix]
    }
    set share [expr {100.0 * $count(SL) / $cells}]
    if {$share > $slvt_limit} {
        lappend failures [format "SLVT share %.1f%% is over %.1f%%" $share $slvt_limit]
    }
}
foreach failure $failures {
    puts "FAIL: $failure"
}
if {$failures ne {}} {
    exit 1
}
puts "Vt mix: passed"
