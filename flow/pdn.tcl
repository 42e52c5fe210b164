# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Rails on M1 and M2, a fine mesh on M5 and M6, and a coarse one on M8 and
# M9 for the block's supply pins. M7 carries only the straps that join M6
# to M8, since the two run the same way.
proc strap {layer values} {
    add_pdn_stripe -grid core -layer $layer -width [dict get $values width] \
        -spacing [dict get $values spacing] -pitch [dict get $values pitch] \
        -offset [dict get $values offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap M5 $strap_m5
strap M6 $strap_m6
strap M7 $strap_m7
strap M8 $strap_m8
strap M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The SRAM supply pins are M4 bars across the whole macro. The core's M5
# straps cross a small SRAM once or twice, and those few vias alone dropped
# 3.7% at a coefficient SRAM where the cells around it dropped 1.4%, so
# each SRAM gets fine M5 straps of its own, joined to the M6 mesh above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap_m5 width] \
    -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
    -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

check_power_grid -net $power_net
check_power_grid -net $ground_net
