# The settings of the layout that is checked: flow/ or the grade's copy
if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corners [expr {[info exists ::env(VIEW_CORNERS)] ? $::env(VIEW_CORNERS) : {ss ff tt}}]
set clock_port clk_core

# Ports that every model must time. The two low address bits are unused,
# since every register is a 32-bit word, and every response is OKAY.
set timed_ports {smp_in_* smp_out_* slot_* leak_* div_sync s_axi_*}
set untimed_ports {{s_axi_araddr\[[01]\]} {s_axi_awaddr\[[01]\]} s_axi_bresp* s_axi_rresp*}
set port_arcs {INPUT {setup_rising hold_rising} OUTPUT {rising_edge}}

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

# Largest value of each arc's tables, by pin and timing type. Constraint
# tables count for checks and delay tables for clock-to-output; transition
# tables are left out.
proc liberty_arcs {file} {
    set arcs {}
    set pin ""
    set type ""
    set table ""
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
            set pin [expr {$kind eq "pin" ? $name : ""}]
            set type ""
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> value]} {
            set type $value
        } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
            set table $group
        }
        if {$pin eq "" || $type eq ""
                || $table ni {rise_constraint fall_constraint cell_rise cell_fall}} {
            continue
        }
        foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
                [join [regexp -all -inline {"[^"]*"} $line]]] {
            set key [list $pin $type]
            if {![dict exists $arcs $key] || $number > [dict get $arcs $key]} {
                dict set arcs $key $number
            }
        }
    }
    close $in
    return $arcs
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Worst arc of one timing type: {value pin}
proc worst_arc {arcs type} {
    set worst {}
    dict for {key value} $arcs {
        if {[lindex $key 1] eq $type && ($worst eq {} || $value > [lindex $worst 0])} {
            set worst [list $value [lindex $key 0]]
        }
    }
    return $worst
}

# FINAL LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $pnr_dir/6_final.def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
}
puts [format "DEF: die %.3f x %.3f um, %d signal ports" $die_width $die_height [dict size $ports]]

# ABSTRACT
set lef_file $views_dir/$top.lef
set master ""
if {![file exists $lef_file]} {
    fail "$lef_file is missing"
} elseif {[catch {read_lef $lef_file} message]} {
    fail "$lef_file does not read: $message"
} else {
    set master [$db findMaster $top]
}
if {$master eq "NULL"} {
    fail "$lef_file has no macro $top"
} elseif {$master ne ""} {
    set lef_dbu [[$master getLib] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($lef_dbu)}]
    set height [expr {[$master getHeight] / double($lef_dbu)}]
    puts [format "LEF: %.3f x %.3f um, %d pins" $width $height [llength [$master getMTerms]]]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fail [format "LEF size %.3f x %.3f differs from the die, %.3f x %.3f" \
            $width $height $die_width $die_height]
    }
    if {[$master getType] ne "BLOCK"} {
        fail "LEF macro is of class [$master getType], not BLOCK"
    }
    dict for {name direction} $ports {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "LEF lacks port $name"
        } elseif {[$mterm getIoType] ne $direction} {
            fail "LEF port $name is [$mterm getIoType], the DEF has $direction"
        } elseif {[llength [$mterm getMPins]] == 0} {
            fail "LEF port $name has no shape"
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
            fail "LEF has port [$mterm getName], which the DEF lacks"
        }
    }
    foreach supply {POWER GROUND} {
        if {[lsearch -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] $supply] < 0} {
            fail "LEF has no $supply pin"
        }
    }
}

# TIMING MODELS
set models {}
foreach corner $corners {
    set file $views_dir/${top}_$corner.lib
    set library ${top}_$corner
    if {![file exists $file]} {
        fail "$file is missing"
        continue
    }
    if {[catch {read_liberty $file} message]} {
        fail "$file does not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet $library/$top]
    if {$cell eq ""} {
        fail "$file has no cell $top in library $library"
        continue
    }
    set directions {}
    foreach pin [get_lib_pins $library/$top/*] {
        if {![$pin is_bus]} {
            dict set directions [get_name $pin] [string toupper [get_property $pin direction]]
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $directions $name]} {
            fail "$library lacks port $name"
        } elseif {[dict get $directions $name] ne $direction} {
            fail "$library port $name is [dict get $directions $name], the DEF has $direction"
        }
    }
    foreach name [dict keys $directions] {
        if {![dict exists $ports $name]} {
            fail "$library has port $name, which the DEF lacks"
        }
    }
    set clock [get_lib_pins -quiet $library/$top/$clock_port]
    if {$clock eq "" || ![get_property $clock is_clock]} {
        fail "$library: $clock_port is not a clock pin"
    }

    set arcs [liberty_arcs $file]
    dict set models $corner $arcs
    set missing {}
    dict for {name direction} $ports {
        if {![matches $name $timed_ports] || [matches $name $untimed_ports]} {
            continue
        }
        foreach type [dict get $port_arcs $direction] {
            if {![dict exists $arcs [list $name $type]]} {
                dict lappend missing $type $name
            }
        }
    }
    dict for {type names} $missing {
        fail "$library has no $type arc on [llength $names] ports, such as [lindex $names 0]"
    }
    set setup [worst_arc $arcs setup_rising]
    set output [worst_arc $arcs rising_edge]
    set period [worst_arc $arcs minimum_period]
    if {$setup eq {} || $output eq {} || $period eq {}} {
        fail "$library lacks setup, clock-to-output or period arcs"
        continue
    }
    puts [format "%s: worst setup %.1f ps (%s), slowest clock-to-output %.1f ps (%s), minimum period %.1f ps" \
        $library {*}$setup {*}$output [lindex $period 0]]
}

# SLOW AGAINST FAST
# Setup at a port can be negative where the clock tree is longer than the
# data path, and then it grows more negative at SS, so only the worst setup
# arc is compared. Every clock-to-output arc must be slower at SS.
if {[dict exists $models ss] && [dict exists $models ff]} {
    set slow [dict get $models ss]
    set fast [dict get $models ff]
    if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
        fail "the SS and FF models have different arcs"
    }
    foreach type {setup_rising minimum_period} {
        set slow_worst [lindex [worst_arc $slow $type] 0]
        set fast_worst [lindex [worst_arc $fast $type] 0]
        if {$slow_worst ne {} && $fast_worst ne {} && $slow_worst <= $fast_worst} {
            fail "worst $type is $slow_worst ps at SS, not above $fast_worst ps at FF"
        }
    }
    dict for {key value} $slow {
        if {[lindex $key 1] eq "rising_edge" && [dict exists $fast $key]
                && $value <= [dict get $fast $key]} {
            fail "clock-to-output of [lindex $key 0] is $value ps at SS, not above [dict get $fast $key] ps at FF"
        }
    }
} else {
    fail "the SS and FF models are not both there to compare"
}

if {$failures} {
    puts "views check: $failures failures"
    exit 1
}
puts "views check: passed"
