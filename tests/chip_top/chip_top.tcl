set corner $::env(CHIP_CORNER)
# Release 1.1's periods, or the speed grade's core period from make
set core_period [expr {[info exists ::env(CHIP_CORE_PERIOD)] ? $::env(CHIP_CORE_PERIOD) : 888.89}]
set div2_period [expr {2 * $core_period}]
set div4_period [expr {4 * $core_period}]
set tolerance 0.05

# DESIGN
foreach lib $::env(CHIP_CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(CHIP_MODEL)
read_verilog tests/chip_top/chip_top.v
link_design chip_top

if {[info exists ::env(CHIP_SIDE_SDC)]} {
    set chip_side_sdc $::env(CHIP_SIDE_SDC)
}
source tests/chip_top/chip_top.sdc
puts "chip-check: corner $corner, model $::env(CHIP_MODEL), chip-side lines '$chip_side_sdc'"

# BALANCED CHIP TREE
# The block's port budgets count from the mean arrival of its own register
# clocks, so the chip balances its tree to the block's insertion. The chip's
# divided clocks get a source latency that brings their flops to the middle
# of the block's divided trees, as the clock report of the same layout gives
# it at this corner. Without it the top's flops are clocked about 130 ps
# early, and report inputs miss hold with no wire.
set clock_report $::env(CHIP_CLOCK_REPORT)
if {![file exists $clock_report]} {
    puts "chip-check: FAIL, no clock report $clock_report"
    exit 1
}
set handle [open $clock_report]
set report_text [read $handle]
close $handle
foreach {clock tree flop} {rx_div2 clk_div2 u_master_awvalid rx_div4 clk_div4 u_report_valid} {
    if {![regexp -line "^$tree\\s+\\d+\\s+(\\S+)\\s+(\\S+)" $report_text -> first last]} {
        puts "chip-check: FAIL, no $tree tree line in $clock_report"
        exit 1
    }
    set middle [expr {($first + $last) / 2.0}]
    sta::redirect_string_begin
    report_checks -from [get_pins $flop/CLK] -path_delay max -format full_clock_expanded -digits 2
    set launch_report [sta::redirect_string_end]
    if {![regexp -line "^\\s+\\S+\\s+(\\S+) \\^ $flop/CLK " $launch_report -> own]} {
        puts "chip-check: FAIL, no clock arrival at $flop/CLK"
        exit 1
    }
    set_clock_latency -source [expr {$middle - $own}] [get_clocks $clock]
    puts [format "chip-check: %s flops at %.1f ps, the middle of the block's %s tree (%.1f to %.1f ps)" \
        $clock $middle $tree $first $last]
}

# PORTS UNDER TEST
# Every block pin of the two ports that a chip flop drives or loads, with its
# divided period and the block's budget outside it. The chip's share of a
# setup path is its slack plus its own flop's clock to output (inputs) or
# setup (outputs), since the wire between the flop and the pin is zero here.
proc wired_to_flop {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set other [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
    return [expr {[get_pins -quiet -of_objects $net -filter "direction == $other"] ne ""}]
}

set ports {}
foreach pin [get_pins u_gbf0/s_axi_*] {
    if {![wired_to_flop $pin]} {
        continue
    }
    if {[get_property $pin direction] eq "input"} {
        lappend ports [list [get_full_name $pin] in $div2_period 710]
    } else {
        lappend ports [list [get_full_name $pin] out $div2_period 710]
    }
}
foreach pin [get_pins u_gbf0/leak_*] {
    if {[wired_to_flop $pin]} {
        lappend ports [list [get_full_name $pin] in $div4_period 1600]
    }
}
set kinds [lsort -unique [lmap port $ports {lrange $port 1 2}]]
if {[llength $kinds] != 3} {
    puts "chip-check: FAIL, the top must wire AXI inputs, AXI outputs and report inputs, found: $kinds"
    exit 1
}

# REPORT PARSING
# Returns launch edge, capture edge, required time, arrival, slack and the
# chip's own flop figure (clock to output at launch, or setup and hold at capture).
proc path_figures {pin path_delay} {
    sta::redirect_string_begin
    report_checks -through $pin -path_delay $path_delay -format full_clock -digits 2
    set report [sta::redirect_string_end]
    set edges {}
    set required {}
    set arrival {}
    set slack {}
    set chip_flop {}
    set start {}
    foreach line [split $report "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            set start $name
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            lappend edges $time
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+data required time} $line -> value] && $required eq ""} {
            set required $value
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> value] && $arrival eq ""} {
            set arrival $value
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            set slack $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $line -> value]} {
            if {![string match u_gbf0* $start]} {
                continue
            }
            set chip_flop [expr {abs($value)}]
        } elseif {$start ne "" && [regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[v^\] $start/QN " $line -> value]} {
            set chip_flop $value
        }
    }
    if {[llength $edges] != 2 || $required eq "" || $arrival eq "" || $slack eq "" || $chip_flop eq ""} {
        error "no complete $path_delay path through $pin:\n$report"
    }
    return [list {*}$edges $required $arrival $slack $chip_flop]
}

proc on_edge {time period tolerance} {
    set offset [expr {fmod($time, $period)}]
    return [expr {abs($offset) < $tolerance || abs($offset - $period) < $tolerance}]
}

# CHECKS
set failures 0
set rows {}
foreach port $ports {
    lassign $port pin direction period budget
    foreach path_delay {max min} {
        if {[catch {path_figures $pin $path_delay} figures]} {
            puts "chip-check: $figures"
            incr failures
            continue
        }
        lassign $figures launch capture required arrival slack chip_flop
        set interval [format %.2f [expr {$capture - $launch}]]
        set problems {}

        if {![on_edge $launch $period $tolerance] || ![on_edge $capture $period $tolerance]} {
            lappend problems "edge"
        }

        if {$path_delay eq "max"} {
            set check setup
            set chip_share [expr {$slack + $chip_flop}]
            if {abs($interval - $core_period) < $tolerance} {
                lappend problems "one core cycle"
            } elseif {abs($interval - $period) >= $tolerance} {
                lappend problems "interval"
            }
            if {$chip_share < $budget} {
                lappend problems "budget"
            }
        } else {
            set check hold
            set chip_share {}
            if {abs($interval) >= $tolerance} {
                lappend problems "interval"
            }
        }
        if {$slack < 0} {
            lappend problems "slack"
        }

        if {$problems ne {}} {
            incr failures
        }
        lappend rows [list [string range $pin 7 end] $check $launch $capture $interval \
            [expr {$check eq "setup" ? [format %.2f $chip_share] : "-"}] [expr {$check eq "setup" ? $budget : "-"}] \
            $chip_flop $slack [expr {$problems eq {} ? "ok" : [join $problems ","]}]]
    }
}

# TABLE
set format "%-16s %-5s %8s %8s %8s %9s %8s %7s %8s  %s"
puts [format $format port check launch capture interval chip need flop slack result]
foreach row $rows {
    puts [format $format {*}$row]
}
puts "chip-check: chip is the chip's share of the path, slack plus flop; flop is the chip flop's clock to output (inputs) or setup and hold (outputs)"

if {$failures > 0} {
    puts "chip-check: FAIL at $corner, $failures of [expr {2 * [llength $ports]}] paths"
    exit 1
}
puts "chip-check: PASS at $corner, [expr {2 * [llength $ports]}] paths"
exit 0
