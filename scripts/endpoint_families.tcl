# The settings of the layout that is read: flow/ or the grade's copy
if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}

# ENDPOINT SLACKS
# Writes the worst setup slack of every functional endpoint below a bound,
# at the slow corner, from a layout database: with placement parasitics
# before the trees, and the layout's SPEF after them. The table of
# endpoint families is made from it by scripts/endpoint_families.py.
set database $::env(FAMILY_DB)
set out $::env(FAMILY_FILE)
set bound [expr {[info exists ::env(FAMILY_BOUND_PS)] ? $::env(FAMILY_BOUND_PS) : 100.0}]
set spef [expr {[info exists ::env(FAMILY_SPEF)] ? $::env(FAMILY_SPEF) : ""}]
if {![file exists $database]} {
    puts "FAIL: $database is missing"
    exit 1
}

# A routed layout is timed with the sign-off's constraints, in which scan_en
# is held low, not with the flow's variant.
if {$spef ne ""} {
    set ::env(SCAN_EN_FREE) 0
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $sdc_func
source $rc_script
if {$spef ne ""} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set file [open $out w]
puts $file "endpoint\tclock\tslack_ps"
set count 0
foreach clock {clk_core clk_div2 clk_div4} {
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $bound] {
        set pin [get_full_name [get_property $path endpoint]]
        puts $file [format "%s\t%s\t%.1f" $pin $clock [get_property $path slack]]
        incr count
    }
}
close $file
puts "endpoint families: $count endpoints under $bound ps written to $out"
