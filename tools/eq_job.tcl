lassign $argv netlist job_dir threads
set libs {}
set hints {}
foreach word [lrange $argv 3 end] {
    if {[file isdirectory $word]} {
        set hints $word
    } else {
        lappend libs [file normalize $word]
    }
}

# NETLIST WITHOUT SCAN_OUT
# The chains drive scan_out only in scan mode, which this check leaves out,
# and the reference has lost the port too.
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices "module\\s+myna_gbf\\s*\\((\[^;\]*)\\);" $text -> ports]} {
    error "no module myna_gbf in $netlist"
}
set names {}
foreach name [split [string range $text {*}$ports] ,] {
    if {[string trim $name] ne "scan_out"} {
        lappend names [string trim $name]
    }
}
set text [string replace $text {*}$ports [join $names ", "]]
if {![regsub -line {^(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
    error "no output scan_out in $netlist"
}
set copy [open $job_dir/in/net.v w]
puts -nonewline $copy $text
close $copy

if {$hints ne ""} {
    file copy $hints $job_dir/in/stages
}

# Taps and fillers of a placed netlist have no logic and no Liberty view
set physical [lsort -unique [regexp -all -inline {\m(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+} $text]]

# JOB
# Several clocks, so the pulse and crossing guards are off and crossings are
# left to the sign-off crossing check. Scan enable is held low, as in
# functional mode.
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'myna_gbf'"
puts $job "verilog_design2_top: 'myna_gbf'"
puts $job "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'scan_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {$hints ne ""} {
    puts $job "hints: \['in/stages'\]"
}
if {[llength $physical]} {
    puts $job "ignored_cells: \[[join $physical {, }]\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
