if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}

set layout $::env(IR_LAYOUT)
set run $::env(IR_RUN)
set limits_file $::env(IR_LIMITS)
set libs $::env(IR_LIBS)
set out_dir $::env(IR_DIR)
set supply [expr {[info exists ::env(IR_SUPPLY_V)] ? $::env(IR_SUPPLY_V) : 0.70}]
set limit_override [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : ""}]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach path [list $layout $limits_file {*}$libs] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
file mkdir $out_dir

# LIMITS
# Only the keys that this check needs are read: power.macro_mw, the drop limit
# and the top supply layer. A line of those tables in another form fails.
set estimates {}
set section ""
set number {^[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set channel [open $limits_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} {
        continue
    }
    if {[regexp {^\[\[?([^]]+)\]\]?$} $text -> section]} {
        continue
    }
    if {$section eq "power" && [string match macro_mw* $text]} {
        if {![regexp {^macro_mw\.([A-Za-z0-9_]+)\s*=\s*(\S+)$} $text -> name value]
                || ![regexp $number $value]} {
            fail "$limits_file:$line_number: cannot read: $line"
        }
        dict set estimates $name $value
    } elseif {$section eq "power.macro_mw"} {
        if {![regexp {^([A-Za-z0-9_]+)\s*=\s*(\S+)$} $text -> name value] || ![regexp $number $value]} {
            fail "$limits_file:$line_number: cannot read: $line"
        }
        dict set estimates $name $value
    } elseif {$section eq "limits" && [string match ir_drop_pct* $text]} {
        if {![regexp {^ir_drop_pct\s*=\s*(\S+)$} $text -> limit] || ![regexp $number $limit]} {
            fail "$limits_file:$line_number: cannot read: $line"
        }
    } elseif {$section eq "routing" && [string match top_supply_layer* $text]} {
        if {![regexp {^top_supply_layer\s*=\s*"([A-Za-z0-9]+)"$} $text -> source_layer]} {
            fail "$limits_file:$line_number: cannot read: $line"
        }
    }
}
close $channel
if {![info exists limit]} {
    fail "$limits_file gives no limits.ir_drop_pct"
}
if {![info exists source_layer]} {
    fail "$limits_file gives no routing.top_supply_layer"
}
if {[dict size $estimates] == 0} {
    fail "$limits_file gives no power.macro_mw"
}
if {$limit_override ne ""} {
    if {![regexp $number $limit_override]} {
        fail "limit '$limit_override' is not a number"
    }
    set limit $limit_override
}

# LIBRARIES
# Every view must be characterized at the supply that the grid is solved for.
# The views are not loaded, because the solver adds a cell's own Liberty
# power to the power that is set for it, which would count each cell twice.
foreach lib $libs {
    set channel [open $lib]
    set nominal ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> nominal]} {
            break
        }
    }
    close $channel
    if {$nominal eq ""} {
        fail "$lib gives no nom_voltage"
    }
    if {abs($nominal - $supply) > 1e-6} {
        fail "$lib is characterized at $nominal V, not at the supply of $supply V"
    }
}

# The kit's RC values are in its Liberty units, which a library without
# cells sets here.
set units_lib [file join $out_dir units.lib]
set channel [open $units_lib w]
puts $channel "library (ir_estimate_units) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1,ff) ;
  nom_voltage : $supply ;
}"
close $channel
read_liberty $units_lib

# LAYOUT
# The final DEF is read, with the kit's LEF. The solver joins every shape of
# a macro's supply pin at one terminal, as the LEF gives the SRAMs' M4 bars
# in one port. A DEF carries no layer resistance, so the kit's values and the
# grid stage's M8 and M9 values are set here. They equal those in the database.
if {[file extension $layout] ne ".def"} {
    fail "$layout is not a DEF"
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master {fakeregfile_128x64 fakeram7_64x21 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    read_lef $kit_dir/lef/$master.lef
}
read_def $layout
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$layout holds no design"
}
if {[info exists ::env(IR_THREADS)]} {
    set_thread_count $::env(IR_THREADS)
}

# Names in the database escape their brackets, and the power table's do not.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# POWER TABLE
# A table is taken only from a power session that finished.
set session_log [file join $run power power.log]
set finished 0
if {[file readable $session_log]} {
    set channel [open $session_log]
    set finished [expr {[lsearch -exact [split [read $channel] "\n"] "SCRIPT FINISHED"] >= 0}]
    close $channel
}
if {!$finished} {
    fail "$session_log is missing or has no line SCRIPT FINISHED"
}
set table [file join $run power instances.tsv]
if {![file readable $table]} {
    fail "$table is missing"
}
set channel [open $table]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[gets $channel line] < 0 || $line ne $header} {
    fail "$table:1: cannot read: $line"
}
set powers {}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] || [lindex $fields 5] < 0} {
        fail "$table:$line_number: cannot read: $line"
    }
    lassign $fields name cell
    if {![dict exists $instances $name]} {
        fail "$table:$line_number: $name is not an instance of the layout"
    }
    set master [[dict get $instances $name] getMaster]
    if {[$master getName] ne $cell} {
        fail "$table:$line_number: $name is a [$master getName] in the layout, not a $cell"
    }
    dict set powers $name [lindex $fields 5]
}
close $channel
if {[dict size $powers] == 0} {
    fail "$table lists no instance"
}

# INSTANCE POWER
# Each SRAM gets its Liberty power from the table plus the specification's
# estimate, as the power estimate adds them.
set table_w 0.0
set estimate_w 0.0
set missing {}
set macros 0
dict for {name inst} $instances {
    set master [$inst getMaster]
    set supplied 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            set supplied 1
        }
    }
    if {![dict exists $powers $name]} {
        if {$supplied && [$inst isPlaced]} {
            lappend missing $name
        }
        continue
    }
    set watts [dict get $powers $name]
    set table_w [expr {$table_w + $watts}]
    if {[$master isBlock]} {
        if {![dict exists $estimates [$master getName]]} {
            fail "no estimate for [$master getName] ($name)"
        }
        set extra [expr {[dict get $estimates [$master getName]] * 1e-3}]
        set watts [expr {$watts + $extra}]
        set estimate_w [expr {$estimate_w + $extra}]
        incr macros
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {[llength $missing] > 0} {
    fail "[llength $missing] placed instances with a supply pin are not in $table, [lindex $missing 0] first"
}
puts [format "power: %.2f mW (%.2f mW of the table and %.2f mW of estimates for %d SRAMs)" \
    [expr {($table_w + $estimate_w) * 1e3}] [expr {$table_w * 1e3}] [expr {$estimate_w * 1e3}] $macros]

# SOURCES
# The solver feeds each rail at its pin shapes, which must all lie on the top
# supply layer, so that the grid is fed where the chip feeds it.
set tech_layers [[[ord::get_db] getTech] getLayers]
set top_number -1
foreach layer $tech_layers {
    if {[$layer getName] eq $source_layer} {
        set top_number [$layer getRoutingLevel]
    }
}
if {$top_number < 1} {
    fail "the layout has no routing layer $source_layer"
}
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        fail "the layout has no net $rail"
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $source_layer} {
                    fail "$rail has a pin on [[$box getTechLayer] getName], not on $source_layer"
                }
                incr pins
            }
        }
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set level [[$wire getTechLayer] getRoutingLevel]
            if {$level > $top_number} {
                fail "$rail has shapes above $source_layer"
            }
            if {$level == $top_number} {
                incr straps
            }
        }
    }
    if {$pins == 0 || $straps == 0} {
        fail "$rail has $pins pins and $straps straps on $source_layer"
    }
    puts "$rail: fed over $straps $source_layer straps, $pins pin shapes"
}

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach rail {VDD VSS} {
    set voltages [file join $out_dir $rail.voltage.csv]
    file delete $voltages
    if {[catch {analyze_power_grid -net $rail -source_type FULL -voltage_file $voltages} message]} {
        fail "$rail: the solver stopped: $message"
    }
    if {![file readable $voltages]} {
        fail "$rail: the solver wrote no voltages"
    }

    # Worst pin of the rail
    set channel [open $voltages]
    gets $channel line
    if {$line ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "$voltages:1: cannot read: $line"
    }
    set worst ""
    set count 0
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [split $line ","]
        set volts [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $volts]} {
            fail "$voltages:$line_number: cannot read: $line"
        }
        set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop {*}[lrange $fields 0 4]]
        }
        incr count
    }
    close $channel
    if {$count == 0} {
        fail "$rail: the solver gave no pin voltage"
    }

    lassign $worst drop name terminal layer x y
    set percent [expr {$drop / $supply * 100.0}]
    set text [format "%s: worst static drop %.2f mV, %.3f%% of %.2f V (at most %s%%), at %s %s (%s, %s) on %s, %d pins" \
        $rail [expr {$drop * 1e3}] $percent $supply $limit [string map {\\ {}} $name] $terminal $x $y $layer $count]
    if {$percent > $limit} {
        puts "FAIL: $text"
        set failed 1
    } else {
        puts $text
    }
}
if {$failed} {
    exit 1
}
puts "ir estimate: passed"
