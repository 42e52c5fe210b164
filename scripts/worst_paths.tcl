source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(WORST_PATHS_DB)
set spef $::env(WORST_PATHS_SPEF)
set corner $::env(WORST_PATHS_CORNER)
set mode $::env(WORST_PATHS_MODE)
set report $::env(WORST_PATHS_FILE)
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]

# PATH GROUPS
# Each group has a name, the ends it keeps (registers: no port at either
# end, any: every path), whether paths are expected (paths or none), and its
# search as {option kind pattern} triples. Registers include the SRAMs.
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
    lappend groups \
        "scan_clk to scan_clk" registers paths {-from registers scan_clk -to clocks scan_clk} \
        "inputs on scan_clk" any paths {-from inputs *} \
        "outputs on scan_clk" any paths {-to outputs *}
}
lappend groups "all groups" any paths {}

# DESIGN
# Sign-off times scan_en at its mode value, so it is not left free here.
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
set_thread_count 4
foreach lib $libs {
    read_liberty $lib
}
read_db $database
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
source $rc_script
read_spef $spef
sta::with_output_to_variable annotation {
    report_parasitic_annotation
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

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
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set end [get_property $path endpoint]
    set numbers [dict create cells 0 logic 0.0 sram 0.0 wire 0.0 launch "" capture "" port ""]
    dict set numbers check [expr {[$path margin] * 1e12}]
    dict set numbers crpr [expr {abs([$path crpr]) * 1e12}]

    # Launch
    if {[$start is_top_level_port]} {
        dict set numbers port [get_property [lindex $points 0] arrival]
    } else {
        set launch [clock_pin_arrival [$start instance]]
        if {$launch ne ""} {
            dict set numbers launch $launch
            set access [expr {[get_property [lindex $points 0] arrival] - $launch}]
            dict incr numbers cells
            dict set numbers [expr {[is_sram $start] ? "sram" : "logic"}] $access
        }
    }
    if {[get_property $path endpoint_clock] ne ""} {
        dict set numbers capture [expr {[$path target_clk_delay] * 1e12}]
    }

    # Cells and wires
    for {set i 1} {$i < [llength $points]} {incr i} {
        set from [get_property [lindex $points [expr {$i - 1}]] pin]
        set to [get_property [lindex $points $i] pin]
        set step [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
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

    # Skew left after pessimism removal, counted where it costs slack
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
set path_count [expr {[llength [all_outputs]] + 1}]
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

    # Register groups start at registers, so only an output port can end a
    # path that is skipped. One path more than there are outputs per group
    # therefore always reaches the worst register endpoint.
    set worst ""
    foreach path [find_timing_paths {*}$options -path_delay $delay -sort_by_slack \
            -group_path_count $path_count -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {$keep eq "registers" && ([$start is_top_level_port] || [$end is_top_level_port])} {
            continue
        }
        set worst $path
        break
    }

    if {$worst eq ""} {
        if {$expect eq "paths"} {
            lappend failures "$name: no $check path found"
        }
        lappend rows [list $name - - - - none "no paths" ""]
        continue
    }
    if {$expect eq "none"} {
        lappend failures "$name: listed without paths, yet has a $check path"
    }
    if {$keep eq "registers"} {
        set clocks [list [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]]
        if {$clocks ne [list [lindex $search 2] [lindex $search 5]]} {
            lappend failures "$name: the worst path runs from [join $clocks { to }]"
        }
    }

    set numbers [path_numbers $worst]
    if {![[get_property $worst startpoint] is_top_level_port] && [dict get $numbers launch] eq ""} {
        lappend failures "$name: no clock arrival at the start of the worst path"
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set launch_clock [get_property $worst startpoint_clock]
    set capture_clock [get_property $worst endpoint_clock]
    set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
    lappend rows [list $name [get_full_name $from] [get_full_name $end] \
        [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
        [format %.2f [get_property $worst slack]] [limited_by $numbers] [numbers_text $numbers]]

    sta::with_output_to_variable text {
        report_checks -from $from -to $end -path_delay $delay -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1
    }
    lappend details $name $text
}

# REPORT
set title "worst $check paths, $mode mode, [dict get {slow SS fast FF} $corner], [file tail $database], [file tail $spef]"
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
puts [join $table \n]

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
