# CONGESTION PROBE
# Global route of a placed or clock-tree database with the route stage's
# layers and adjustments, congestion allowed, so that an attempt is judged
# before it is routed. Writes the router's congestion report and prints the
# overflow with the share of it in each zone of the floorplan. Reads
# PROBE_DB (a stage's database) and PROBE_REPORT.
source [file join $::env(FLOW_DIR) settings.tcl]
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : $route_thread_count}]
foreach name {PROBE_DB PROBE_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(PROBE_DB)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::env(PROBE_REPORT)
