# The settings of the layout that is checked: flow/ or the grade's copy
if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}

set def $::env(WORST_PATHS_DEF)
set spef $::env(WORST_PATHS_SPEF)
set corner $::env(WORST_PATHS_CORNER)
set mode $::env(WORST_PATHS_MODE)
set report $::env(WORST_PATHS_FILE)
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]

# PATH GROUPS
# Each group has a name, the paths it keeps (registers: no port at either
# end, inputs: from an input port, any: every path), whether paths are
# expected (paths or none), and its search as {option kind pattern} triples.
# Registers include the SRAMs.
set clock_pairs {
    clk_core clk_core paths
    clk_core clk_div2 paths
    clk_div2 clk_core paths
    clk_core clk_div4 paths
    clk_div4 clk_core paths
    clk_div2 clk_div4 paths
    clk_div4 clk_div2 paths
    clk_div2 clk_div2 paths
    clk_div4 clk_div4 paths
}
set groups {}
if {$mode eq "func"} {
    foreach {launch capture expect} $clock_pairs {
        lappend groups "$launch to $capture" registers $expect [list -from registers $launch -to clocks $capture]
    }
    lappend groups \
        "sample inputs" any paths {-from inputs smp_in_*} \
        "sample outputs" any paths {-to outputs smp_out_*} \
        "slot and phase inputs" any paths {-from inputs {slot_start slot_dl div_sync}} \
        "leakage inputs" any paths {-from inputs leak_*} \
        "AXI4-Lite inputs" any paths {-from inputs s_axi_*} \
        "AXI4-Lite outputs" any paths {-to outputs s_axi_*}
    # The resets have a max-delay bound and no hold check
    set reset_expect [dict get {setup paths hold none} $check]
    foreach port {rst_core_n rst_div2_n rst_div4_n} {
        lappend groups "$port" any $reset_expect [list -from inputs $port]
    }
} else {
    # In shift mode the timer's search from register pins finds nothing or
    # never ends, likely because the inputs that select or gate the clocks
    # count from a register behind those clocks. These groups search by
    # clock, and the ends are tested afterwards.
    lappend groups \
        "scan_clk to scan_clk" registers paths {-from clocks scan_clk -to clocks scan_clk} \
        "inputs on scan_clk" inputs paths {-from clocks scan_clk} \
        "outputs on scan_clk" any paths {-to outputs *}
}
lappend groups "all groups" any paths {}

# DESIGN
# Sign-off times scan_en at its mode value, so it is not left free here.
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
foreach file [list $def $spef] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
set_thread_count 4
suppress_message STA 1212            ;# timing groups from output pins in the kit
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def

# The constraints measure the clock arrivals for the port budgets as they
# are read, so the parasitics must be in place first.
read_spef $spef
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Those arrivals leave a reduced load model on every net, which the output
# loads set after them never reach. The parasitics are read again to drop
# these models, as sign-off does.
read_spef $spef
sta::with_output_to_variable annotation {
    report_parasitic_annotation
}

# PATH NUMBERS
# Times in ps. The launch latency is the arrival at the clock pin of the
# first register, late for setup and early for hold, so its clock-to-output
# delay is the first cell of the path.
proc is_sram {pin} {
    expr {![$pin is_top_level_port] && [get_property [$pin instance] is_memory]}
}

proc clock_pin_arrival {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_${::delay}_rise]
        }
    }
    return ""
}

proc path_numbers {path} {
    # The path is read in full before the first pin query, because reading
    # a pin's arrival leaves the path invalid and the timer then crashes.
    set points [get_property $path points]
    set pins [lmap point $points {get_property $point pin}]
    set arrivals [lmap point $points {get_property $point arrival}]
    set start [lindex $pins 0]
    set end [get_property $path endpoint]
    set numbers [dict create cells 0 logic 0.0 sram 0.0 wire 0.0 launch "" capture "" port ""]
    dict set numbers check [expr {[$path margin] * 1e12}]
    # The max-delay bounds of the resets ignore the clock latency
    if {[get_property $path endpoint_clock] ni {"" NULL} && ![$path is_path_delay]} {
        dict set numbers capture [expr {[$path target_clk_delay] * 1e12}]
    }

    # Launch
    if {[$start is_top_level_port]} {
        dict set numbers port [lindex $arrivals 0]
    } else {
        set launch [clock_pin_arrival [$start instance]]
        if {$launch ne ""} {
            dict set numbers launch $launch
            dict incr numbers cells
            dict set numbers [expr {[is_sram $start] ? "sram" : "logic"}] [expr {[lindex $arrivals 0] - $launch}]
        }
    }

    # Cells and wires
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set from [lindex $pins [expr {$i - 1}]]
        set to [lindex $pins $i]
        set step [expr {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]]}]
        set term wire
        if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
            dict incr numbers cells
            set term [expr {[is_sram $to] ? "sram" : "logic"}]
        }
        dict set numbers $term [expr {[dict get $numbers $term] + $step}]
    }
    if {[is_sram $end]} {
        dict set numbers sram [expr {[dict get $numbers sram] + [dict get $numbers check]}]
    }

    return $numbers
}

# Skew left after pessimism removal, counted where it costs slack. This
# timer gives no path its CRPR as a figure, so it is read from the report.
proc with_skew {numbers text} {
    dict set numbers crpr 0.0
    if {[regexp {(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> crpr]} {
        dict set numbers crpr [expr {abs($crpr)}]
    }
    dict set numbers skew ""
    dict set numbers adverse 0.0
    if {[dict get $numbers launch] ne "" && [dict get $numbers capture] ne ""} {
        set skew [expr {[dict get $numbers capture] - [dict get $numbers launch]}]
        dict set numbers skew $skew
        set sign [expr {$::check eq "setup" ? -1 : 1}]
        dict set numbers adverse [expr {max(0.0, $sign * $skew - [dict get $numbers crpr])}]
    }
    return $numbers
}

# Setup is limited by the largest of logic, SRAM, wire and adverse skew.
# Hold is limited by skew where it exceeds the hold time, by the SRAM where
# one ends the path, and otherwise by a path too short for the hold time.
proc limited_by {numbers} {
    dict with numbers {
        if {$::check eq "setup"} {
            set terms [list [list $logic "logic depth"] [list $sram "SRAM access"] [list $wire wire] [list $adverse "clock skew"]]
            return [lindex [lsort -real -decreasing -index 0 $terms] 0 1]
        }
        if {$skew ne "" && $adverse > $check} {
            return "clock skew"
        }
        if {$sram > 0.0} {
            return "SRAM access"
        }
        return "logic depth"
    }
}

proc numbers_text {numbers} {
    dict with numbers {
        set text [format "cells %d %.1f, wire %.1f" $cells $logic $wire]
        if {$sram > 0.0} {
            append text [format ", SRAM %.1f" $sram]
        }
        if {$port ne ""} {
            append text [format ", port arrival %.1f" $port]
        }
        if {$skew ne ""} {
            append text [format ", skew %+.1f (launch %.1f, capture %.1f, CRPR %.1f)" $skew $launch $capture $crpr]
        } elseif {$capture ne ""} {
            append text [format ", capture %.1f" $capture]
        }
        append text [format ", %s %.1f" [expr {$::check eq "setup" ? "setup" : "hold"}] $check]
    }
    return $text
}

# An unclocked end gives NULL in this timer
proc clock_name {clock} {
    expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

proc objects {kind pattern} {
    switch $kind {
        clocks {return [get_clocks -quiet $pattern]}
        registers {
            if {![llength [get_clocks -quiet $pattern]]} {
                return {}
            }

            # The master clock also lists the registers of its generated
            # clocks, so each clock pin is held to the clocks that reach it.
            return [lmap pin [all_registers -clock $pattern -clock_pins] {
                set names [lmap clock [get_property $pin clocks] {get_name $clock}]
                expr {$pattern in $names ? $pin : [continue]}
            }]
        }
        inputs {
            set data_inputs [all_inputs -no_clocks]
            return [lmap port [get_ports -quiet -filter "direction == input" $pattern] {
                expr {$port in $data_inputs ? $port : [continue]}
            }]
        }
        outputs {return [get_ports -quiet -filter "direction == output" $pattern]}
    }
}

# SEARCH
proc start_kept {keep start} {
    switch $keep {
        registers {return [expr {![$start is_top_level_port]}]}
        inputs {return [$start is_top_level_port]}
        default {return 1}
    }
}

proc end_kept {keep end} {
    expr {$keep ne "registers" || ![$end is_top_level_port]}
}

proc without_to {options} {
    set at [lsearch -exact $options -to]
    expr {$at < 0 ? $options : [lreplace $options $at [expr {$at + 1}]]}
}

# Paths of the group to the given ends, up to per_end for each end, sorted
# by slack
proc paths_to {options ends per_end} {
    find_timing_paths {*}[without_to $options] -to $ends -path_delay $::delay -sort_by_slack \
        -group_path_count [expr {$per_end * [llength $ends]}] -endpoint_path_count $per_end
}

# Worst path of a group, as its slack, end and the paths per end that reach
# it, or nothing. The timer's filters narrow the search and the group's own
# test drops what they cannot express. First every end shows its worst path,
# and the first that passes is the candidate. An end whose worst path
# failed ahead of it may hide a worse passing path, so those ends are
# searched again with twice the paths each, until each has passed, run out
# of paths, or fallen behind the best so far.
proc worst_path {options keep} {
    set listed [expr {[llength [all_outputs]] + 1}]
    while {1} {
        set paths [find_timing_paths {*}$options -path_delay $::delay -sort_by_slack \
            -group_path_count $listed -endpoint_path_count 1]
        set best {}
        set open {}
        foreach path [lrange $paths 0 [expr {$listed - 1}]] {
            set end [get_property $path endpoint]
            if {![end_kept $keep $end]} {
                continue
            }
            if {[start_kept $keep [get_property $path startpoint]]} {
                set best [list [get_property $path slack] $end 1]
                break
            }
            lappend open $end
        }
        if {$best ne "" || [llength $paths] < $listed} {
            break
        }
        set listed [expr {$listed * 4}]
        if {$listed > 10000000} {
            error "no passing path among the worst $listed"
        }
    }

    set per_end 1
    while {[llength $open]} {
        set per_end [expr {$per_end * 2}]
        if {$per_end > 4096} {
            error "[llength $open] ends still show only failing paths at $per_end paths each"
        }
        set passed {}
        set counts {}
        set last {}
        foreach path [paths_to $options $open $per_end] {
            set end [get_property $path endpoint]
            if {[dict exists $passed $end]} {
                continue
            }
            set slack [get_property $path slack]
            if {[start_kept $keep [get_property $path startpoint]]} {
                dict set passed $end 1
                if {$best eq "" || $slack < [lindex $best 0]} {
                    set best [list $slack $end $per_end]
                }
                continue
            }
            dict incr counts $end
            dict set last $end $slack
        }
        set open [lmap end $open {
            expr {![dict exists $passed $end] && [dict exists $counts $end] && [dict get $counts $end] == $per_end
                && ($best eq "" || [dict get $last $end] < [lindex $best 0]) ? $end : [continue]}
        }]
    }
    return $best
}

# The worst passing path to one end
proc passing_path {options keep end per_end} {
    foreach path [paths_to $options [list $end] $per_end] {
        if {[start_kept $keep [get_property $path startpoint]]} {
            return $path
        }
    }
    return ""
}

# The report of the worst path from one start to one end. The group's search
# is repeated towards that end and the block of that start is kept, since a
# search from a register pin fails in shift mode.
proc path_report {options from end per_end args} {
    sta::with_output_to_variable text [list report_checks {*}[without_to $options] -to $end -path_delay $::delay \
        -group_path_count $per_end -endpoint_path_count $per_end -format full_clock_expanded {*}$args]
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        if {[lindex [split $block] 0] eq [get_full_name $from]} {
            return "Startpoint: [string trimright $block]"
        }
    }
    return ""
}

set failures {}
set rows {}
set details {}
foreach {name keep expect search} $groups {
    set options {}
    set missing 0
    foreach {option kind pattern} $search {
        set found [objects $kind $pattern]
        if {![llength $found]} {
            lappend failures "$name: no $kind match $pattern"
            set missing 1
        }
        lappend options $option $found
    }
    if {$missing} {
        continue
    }

    if {[catch {worst_path $options $keep} found]} {
        lappend failures "$name: $found"
        continue
    }
    if {$found eq ""} {
        if {$expect eq "paths"} {
            lappend failures "$name: no $check path found"
        }
        lappend rows [list $name - - - - none "no paths" ""]
        continue
    }
    if {$expect eq "none"} {
        lappend failures "$name: listed without paths, yet has a $check path"
    }
    lassign $found slack end per_end
    set worst [passing_path $options $keep $end $per_end]
    if {$worst eq "" || abs([get_property $worst slack] - $slack) > 0.001} {
        lappend failures "$name: the worst path to [get_full_name $end] was not found again"
        continue
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set launch_clock [clock_name [get_property $worst startpoint_clock]]
    set capture_clock [clock_name [get_property $worst endpoint_clock]]
    set slack [get_property $worst slack]
    set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
    if {$keep eq "registers" && [list $launch_clock $capture_clock] ne [list [lindex $search 2] [lindex $search 5]]} {
        lappend failures "$name: the worst path runs from $launch_clock to $capture_clock"
    }
    set numbers [path_numbers $worst]
    if {![$start is_top_level_port] && [dict get $numbers launch] eq ""} {
        lappend failures "$name: no clock arrival at the start of the worst path"
    }

    # The reports replace the timer's path results, so they come last
    set exact [path_report $options $from $end $per_end -digits 4]
    set text [path_report $options $from $end $per_end -fields {fanout capacitance slew} -digits 1]
    if {![regexp {(-?[0-9.]+)\s+slack \(} $exact -> reported] || abs($reported - $slack) > 0.001 || $text eq ""} {
        lappend failures "$name: the report of the worst path does not show its slack of $slack ps"
    }
    if {[dict get $numbers capture] ne "" && ![string match "*clock reconvergence pessimism*" $exact]} {
        lappend failures "$name: the report of the worst path shows no CRPR"
    }
    set numbers [with_skew $numbers $exact]
    lappend rows [list $name [get_full_name $from] [get_full_name $end] $launch_clock $capture_clock \
        [format %.2f $slack] [limited_by $numbers] [numbers_text $numbers]]
    lappend details $name $text
}

# REPORT
set title "worst $check paths, $mode mode, [dict get {slow SS fast FF} $corner], [file tail $def], [file tail $spef]"
set lines [list $title [string trim $annotation] ""]
set table [list [format "%-24s %9s  %-12s %s" group "slack ps" "limited by" "start > end (launch > capture)"]]
foreach row $rows {
    lassign $row name start end launch capture slack limit numbers
    lappend table [format "%-24s %9s  %-12s %s > %s (%s > %s)" $name $slack $limit $start $end $launch $capture]
    if {$numbers ne ""} {
        lappend table [format "%-24s %9s  %-12s %s" "" "" "" $numbers]
    }
}
lappend lines {*}$table ""
foreach failure $failures {
    lappend lines "FAIL: $failure"
}
foreach {name text} $details {
    lappend lines "" "$name" [string repeat - [string length $name]] $text
}
# Line by line, because a long string comes out garbled in the log
foreach line $table {
    puts $line
}

set file [open $report w]
puts $file [join $lines \n]
close $file

set file [open [file rootname $report].tsv w]
foreach row $rows {
    puts $file [join [list $mode [dict get {slow SS fast FF} $corner] $check {*}$row] \t]
}
close $file

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
