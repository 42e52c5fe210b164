source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]

# Scan enable is held by case analysis in both modes, as sign-off reads
# them, where the flow leaves it free.
unset -nocomplain ::env(SCAN_EN_FREE)

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set view $::env(VIEWS_STEP)        ;# ss, ff or tt for a timing model, abstract for the rest
set stage_input $pnr_dir/6_final.odb
set spef $pnr_dir/6_final.spef
file mkdir $views_dir

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
# Both SDC files are read with both corners, as in the final stage, so that
# the written constraints give the same reference pins for the port budgets.
# write_sdc resolves the budgets to plain numbers, so the written files do
# not need the port-budget procedures that the project's SDC files source.
if {$view eq "abstract"} {
    source [file join [file dirname [info script]] scenes.tcl]
    read_spef $spef
    read_constraints_again

    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_sdc -mode func $views_dir/${top}_func.sdc
    write_sdc -mode shift $views_dir/${top}_shift.sdc

    foreach {from to} [list 6_final.v $top.v 6_final.spef $top.spef 6_final.gds $top.gds] {
        file copy -force $pnr_dir/$from $views_dir/$to
        file mtime $views_dir/$to [clock seconds]
    }
    foreach name [list $top.lef ${top}_func.sdc ${top}_shift.sdc $top.v $top.spef $top.gds] {
        puts [format "views: %-22s %12d bytes" $name [file size $views_dir/$name]]
    }
    exit
}

# TIMING MODEL
# One corner a session. With both corners loaded, the fast model was given
# the slow minimum period and a supply voltage of neither corner.
if {$view ni {ss ff tt}} {
    error "VIEWS_STEP is $view, not ss, ff, tt or abstract"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $stage_input
read_spef $spef

# The model is written without the SDC's driving cell, so that no arc holds
# a driver that the top supplies itself, the clock port's above all. The
# timer refuses set_input_transition and set_drive on a port that has a
# driving cell, and no command removes one, so set_driving_cell does nothing
# while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Every input must start with a zero slew, which only a driving cell changes
report_slews [get_ports clk_core]
set driven {}
foreach port [all_inputs] {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        if {[get_property $port $property] != 0} {
            lappend driven [get_full_name $port]
            break
        }
    }
}
if {$driven ne {}} {
    error "inputs still driven: [lrange $driven 0 9]"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -clocks clk_core -digits 1

write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib
puts [format "views: %-22s %12d bytes" ${top}_$view.lib [file size $views_dir/${top}_$view.lib]]
