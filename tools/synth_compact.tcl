# RELEASE 3.0 SYNTHESIS
# tools/synth.tcl, which releases 1.0 to 2.2 share and whose text their base
# checks hold, with one change: the late derate that synthesis aims at is
# the sign-off's 5% (1.05) in place of 10% (1.10). Trial synthesis W3 found
# 54.5 um2 (0.9%) less cell area and a placed utilization under release
# 3.0's limit, with setup met after placement and the tree.
#
# The trial synthesis ran the same script with other settings from the
# environment: SYNTH_AIM_DERATE (1.05 unless given) and SYNTH_GOAL
# (balanced unless given; area builds balanced too and keeps the smaller).
# An empty setting counts as none: the release's rule passes both empty.
proc compact_setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set compact_aim_derate [compact_setting SYNTH_AIM_DERATE 1.05]
set compact_goal [compact_setting SYNTH_GOAL balanced]
set compact_changes 0

rename set_timing_derate compact_set_timing_derate
proc set_timing_derate {args} {
    if {$args eq {-late -cell_delay -net_delay 1.10}} {
        set args [list -late -cell_delay -net_delay $::compact_aim_derate]
        incr ::compact_changes
    }
    compact_set_timing_derate {*}$args
}

rename synthesize compact_synthesize
proc synthesize {args} {
    if {$::compact_goal ne "balanced"} {
        lappend args -goal $::compact_goal
    }
    incr ::compact_changes
    compact_synthesize {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# The aimed derate and the synthesis call must each have been met once
if {$compact_changes != 2} {
    error "synth_compact: $compact_changes of the 2 expected calls of tools/synth.tcl were changed"
}
puts "synth_compact: aimed late derate $compact_aim_derate, goal $compact_goal"
