set top myna_gbf
set out_dir $env(SYNTH_DIR)
set slices $env(SLICES)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The list comes from make in its order: standard cells first, SRAM views last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Weak cells are barred as in the platform, to ease routing. DFFHQx4 has no
# scan twin, so the flops map to DFFHQN cells, which the scan step swaps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# WIRE ESTIMATE
set kit_lef $env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib $env(SYNTH_LIBS) {
    if {[string match fake* [file tail $lib]]} {
        read_lef $kit_lef/[file rootname [file tail $lib]].lef
    }
}
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set list [open $env(SYNTH_RTL_LIST)]
set rtl_files [split [string trim [read $list]]]
close $list
read_rtl -top $top -parameter SLICES=$slices {*}$rtl_files
link_design $top

# Clock gates that are always open would be removed otherwise
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
# Synthesis aims 5% beyond the sign-off late derate, as room for what
# placement and the tree lose. The reports go back to the sign-off derate.
set_timing_derate -late -cell_delay -net_delay 1.10
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.synth.v

# REPORTS
set_timing_derate -late -cell_delay -net_delay 1.05
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
foreach clock {clk_core clk_div2 clk_div4} {
    report_checks -to [get_clocks $clock] -path_count 5 -format full > $out_dir/paths_$clock.rpt
}
report_checks -path_count 20 -format end > $out_dir/paths_worst.rpt

# Instance summary: macros apart, flops, and the Vt mix of standard cells
set macros 0
set macro_area 0.0
set cells 0
set cell_area 0.0
set flops 0
array set vt_count {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr vt_count($vt)
    }
}
set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-24s %d" "standard cells" $cells]
puts $summary [format "%-24s %.1f" "standard cell area um2" $cell_area]
puts $summary [format "%-24s %d" "macros" $macros]
puts $summary [format "%-24s %.1f" "macro area um2" $macro_area]
puts $summary [format "%-24s %d" "flops and latches" $flops]
foreach vt {L R SL} {
    puts $summary [format "%-24s %d (%.1f%%)" "Vt $vt" $vt_count($vt) [expr {100.0 * $vt_count($vt) / max($cells, 1)}]]
}
close $summary
