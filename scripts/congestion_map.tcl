# CONGESTION MAP
# The global router's congestion over a stage's DEF, as OpenROAD's routing
# heat map, with the route stage's layers and adjustments and congestion
# allowed. OpenROAD reads DEF, not the layout databases, and fills its heat
# maps only with its window open, so make runs it as `openroad -gui` on an
# offscreen display. Writes the map as CSV (x0, y0, x1, y1, percent of
# capacity) for scripts/congestion_map.py. Reads FLOW_DIR, MAP_DEF, MAP_CSV.
source [file join $::env(FLOW_DIR) settings.tcl]
set_thread_count [expr {[info exists ::env(MAP_THREADS)] ? $::env(MAP_THREADS) : 4}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(MAP_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
file delete -force $::env(MAP_CSV)
gui::dump_heatmap Routing $::env(MAP_CSV)
exit
