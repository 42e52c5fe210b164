source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}

# NETLIST
read_verilog $netlist
link_design $top
read_sdc $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# STARTING AREA
# Every flop is counted at the area it will have after the scan swap.
set cell_area 0.0
set macro_area 0.0
set mux_area [master_area [$db findMaster $scan_mux_master]]
array set area_of {}
array set unit_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^([^_]+)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
        if {[dict exists $scan_flop_map $base]} {
            set area [master_area [$db findMaster [dict get $scan_flop_map $base]_$suffix]]
        } elseif {$base in $scan_mux_flops} {
            set area [expr {$area + $mux_area}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
    set area_of($inst) $area
    foreach {unit patterns} $floorplan_units {
        if {[matches_any [$inst getName] $patterns]} {
            set unit_of($inst) $unit
            break
        }
    }
    if {[info exists unit_of($inst)] && $unit_of($inst) eq "slices"} {
        regexp {(\d+)} [$inst getName] -> slice
        set unit_of($inst) slice$slice
    }
}

# Synthesis keeps the unit in the names of registers only. Each other cell
# joins the unit that most of its neighbours belong to, found by spreading
# the labels over nets of low fanout. Each slice is a unit of its own.
array set neighbours {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} {
        continue
    }
    set members {}
    foreach iterm $iterms {
        lappend members [$iterm getInst]
    }
    foreach inst $members {
        foreach other $members {
            if {$other ne $inst} {
                lappend neighbours($inst) $other
            }
        }
    }
}
set pending {}
foreach inst [array names area_of] {
    if {![info exists unit_of($inst)] && [info exists neighbours($inst)]} {
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set found {}
    set left {}
    foreach inst $pending {
        array unset votes
        foreach other $neighbours($inst) {
            if {[info exists unit_of($other)]} {
                incr votes($unit_of($other))
            }
        }
        set best {}
        set best_count 0
        foreach {unit count} [array get votes] {
            if {$count > $best_count} {
                set best $unit
                set best_count $count
            }
        }
        if {$best eq {}} {
            lappend left $inst
        } else {
            lappend found $inst $best
        }
    }
    if {$found eq {}} {
        break
    }
    foreach {inst unit} $found {
        set unit_of($inst) $unit
    }
    set pending $left
}
array set unit_area {}
foreach {unit patterns} $floorplan_units {
    set unit_area($unit) 0.0
}
foreach inst [array names unit_of] {
    set unit [expr {[string match slice* $unit_of($inst)] ? "slices" : $unit_of($inst)}]
    set unit_area($unit) [expr {$unit_area($unit) + $area_of($inst)}]
}

# OUTLINE
# The frozen 1.5:1 outline. It was found from the first synthesized netlist:
# the die height solves (r H - 2m)(H - 2m) = core area at the starting
# utilization, for aspect r and margin m, rounded to whole rows and sites.
# The outline that this netlist alone would give is printed for comparison.
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set r $aspect_ratio
set m $core_margin
set sized_height [expr {($m * ($r + 1) + sqrt($m * $m * ($r + 1) ** 2 - $r * (4 * $m * $m - $core_target))) / $r}]
puts [format "outline from this netlist: core %.2f x %.2f um" \
    [expr {round(($r * $sized_height - 2 * $m) / $site_width) * $site_width}] \
    [expr {round(($sized_height - 2 * $m) / $row_height) * $row_height}]]
set core_height [expr {$frozen_core_rows * $row_height}]
set core_width [expr {$frozen_core_sites * $site_width}]
set die [list 0 0 [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}]]
set core [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $tracks_script

puts [format "starting area: cells %.1f um2 (scan flops), macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "unit areas: west %.1f, slices %.1f, averager %.1f, registers and regenerator %.1f um2" \
    $unit_area(west) $unit_area(slices) $unit_area(averager) $unit_area(east)]
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

# MACRO PLACEMENT
# Positions are in microns from the core origin, on the site and row grid.
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {$found eq {}} {
        error "no instance of $master_name"
    }
    set named {}
    foreach inst $found {
        lappend named [list [$inst getName] $inst]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $named] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# The y grid keeps both the rows and the M4 pins of the macros on track.
proc put_macro {inst x y orient} {
    set x [snap $x $::site_width]
    set y [snap $y $::macro_pitch_y]
    place_macro -macro_name [$inst getName] -location [list [expr {$::m + $x}] [expr {$::m + $y}]] \
        -orientation $orient
    $inst setPlacementStatus LOCKED
}

set history [macros_of fakeregfile_128x64]
set coefficient [macros_of fakeram7_64x21]
set averager [macros_of fakeram7_256x32]
set shape [macros_of fakeram_256x64]
if {[llength $history] != 2 || [llength $coefficient] < 6 || [llength $averager] != 2 || [llength $shape] != 1} {
    error "unexpected macro counts"
}

# Column widths follow the area of the units in them, at the starting
# utilization, so that each zone is as full as the whole core.
set all_area [expr {$cell_area + $macro_area}]
lassign [macro_size [lindex $history 0]] history_width history_height
lassign [macro_size [lindex $coefficient 0]] coefficient_width coefficient_height
lassign [macro_size [lindex $averager 0]] averager_width averager_height
lassign [macro_size $shape] shape_width shape_height

set west_area [expr {$unit_area(west) + 2 * $history_width * $history_height}]
set east_area [expr {$unit_area(east) + $unit_area(averager) + 2 * $averager_width * $averager_height + $shape_width * $shape_height}]
set west_width [expr {max($history_width + $macro_halo + $pin_channel + $sequencer_strip,
    $core_width * $west_area / $all_area)}]
set east_width [expr {$core_width * $east_area / $all_area}]
set averager_channel [expr {max($averager_channel_min, $unit_area(averager) / $start_utilization / $averager_height)}]
set east_width [expr {max($east_width, 2 * $averager_width + $averager_channel + 2 * $macro_halo + $averager_axi_strip)}]
set slice_left $west_width
set slice_right [expr {$core_width - $east_width}]

# History SRAMs: west, middle, stacked on the core edge, pins east towards
# the sequencer. The sample pins and port registers sit above and below.
set stack_height [expr {2 * $history_height + $history_gap}]
set history_y [expr {($core_height - $stack_height) / 2}]
put_macro [lindex $history 1] 0 $history_y MY
put_macro [lindex $history 0] 0 [expr {$history_y + $history_height + $history_gap}] MY

# Coefficient SRAMs: one row across the middle band in slice order, each at
# the west side of its slice column with its pins east into the slice.
set column_width [expr {($slice_right - $slice_left) / [llength $coefficient]}]
set coefficient_y [expr {($core_height - $coefficient_height) / 2}]
set column 0
foreach inst $coefficient {
    put_macro $inst [expr {$slice_left + $column * $column_width + $macro_halo}] $coefficient_y MY
    incr column
}

# Each slice's cells are given its column as a region, which guides global
# placement to keep the slices in order beside their SRAMs.
set column 0
foreach inst $coefficient {
    set region [odb::dbRegion_create $block slice_$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(($m + $slice_left + $column * $column_width) * $dbu)}] \
        [expr {round($m * $dbu)}] [expr {round(($m + $slice_left + ($column + 1) * $column_width) * $dbu)}] \
        [expr {round(($m + $core_height) * $dbu)}]
    odb::dbGroup_create $region slice_$column
    incr column
}
array set slice_of {}
foreach cell [array names unit_of] {
    if {[regexp {^slice(\d+)$} $unit_of($cell) -> slice]} {
        set slice_of([$cell getName]) $slice
    }
}

# Shape SRAM: south-east corner, pins west towards the regenerator
put_macro $shape [snap_down [expr {$core_width - $shape_width}] $site_width] 0 R0

# Averager SRAMs: north, under the leakage pins, facing each other across
# the averager's channel. The strip east of them keeps the east edge for
# the AXI pins.
set averager_y [snap_down [expr {$core_height - $averager_height}] $macro_pitch_y]
set upper_x [snap_down [expr {$core_width - $averager_axi_strip - $averager_width}] $site_width]
set lower_x [expr {$upper_x - $averager_channel - $averager_width}]
put_macro [lindex $averager 0] $lower_x $averager_y MY
put_macro [lindex $averager 1] $upper_x $averager_y R0

# KEEP-OUTS
# Every macro gets a halo, wider on its pin edge for the fan-out. Halos are
# given in the master's frame, whose left edge carries the pins. The rows
# are cut here along the pin edges, and around the rest of each macro by
# the taps step.
set halo [expr {round($macro_halo * $dbu)}]
set pin_side [expr {round(($macro_halo + $pin_channel) * $dbu)}]
set macros [concat $history $coefficient $averager $shape]
foreach inst $macros {
    odb::dbBox_create $inst $pin_side $halo $halo $halo
}

proc cut_rows_in {x0 y0 x1 y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set pitch [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ($x0 - $left) / $pitch)}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $pitch
        }
        set start [expr {$left + max(0, ($x1 - $left + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($right - $start) / $pitch}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_e $site $start $y $orient HORIZONTAL $east_sites $pitch
        }
    }
}

foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        cut_rows_in [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $pin_side}] [expr {[$box yMax] + $halo}]
    } else {
        cut_rows_in [expr {[$box xMin] - $pin_side}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]
    }
}

proc overlap {a0 a1 b0 b1} {
    expr {min($a1, $b1) - max($a0, $b0)}
}

# Narrow gaps between macros get a soft blockage that runs past both ends,
# so that global placement leaves the channel and its mouths to the wires.
set narrow [expr {round($narrow_channel * $dbu)}]
set core_box [$block getCoreArea]
set mouth [expr {round($channel_mouth * $dbu)}]
foreach inst $macros {
    set a [$inst getBBox]
    foreach other $macros {
        set b [$other getBBox]
        if {[$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] < $narrow
                && [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
            set blockage [odb::dbBlockage_create $block [$a xMax] \
                [expr {max(max([$a yMin], [$b yMin]) - $mouth, [$core_box yMin])}] [$b xMin] \
                [expr {min(min([$a yMax], [$b yMax]) + $mouth, [$core_box yMax])}]]
            $blockage setSoft
        }
        if {[$b yMin] >= [$a yMax] && [$b yMin] - [$a yMax] < $narrow
                && [overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0} {
            set blockage [odb::dbBlockage_create $block \
                [expr {max(max([$a xMin], [$b xMin]) - $mouth, [$core_box xMin])}] [$a yMax] \
                [expr {min(min([$a xMax], [$b xMax]) + $mouth, [$core_box xMax])}] [$b yMin]]
            $blockage setSoft
        }
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# Edges by interface: samples west, slot timing and leakage report north,
# registers east, clocks, resets, divider phase and scan south.
proc bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Pins of a group are spread evenly over their stretch of the edge, in list
# order, on the layer's tracks and clear of the power straps on that layer.
set dbu_um [expr {double($dbu)}]
proc strap_spans {layer} {
    set spans {}
    foreach net [list [$::block findNet $::power_net] [$::block findNet $::ground_net]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $spans
}

proc clear_of {x spans margin} {
    foreach span $spans {
        if {$x > [lindex $span 0] - $margin && $x < [lindex $span 1] + $margin} {
            return 0
        }
    }
    return 1
}

proc pin_row {edge from to ports} {
    set vertical [expr {$edge in {top bottom}}]
    set layer [expr {$vertical ? $::pin_layer_vertical : $::pin_layer_horizontal}]
    set tech_layer [[$::db getTech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / $::dbu_um}]
    set offset [expr {[$tech_layer getOffset] / $::dbu_um}]
    set spans [expr {$vertical ? [strap_spans $layer] : {}}]
    set margin [expr {round(2 * $pitch * $::dbu)}]
    set step [expr {($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        while {![clear_of [expr {round($track * $::dbu)}] $spans $margin]} {
            set track [expr {$track + $pitch}]
        }
        switch $edge {
            left {set location [list 0 $track]}
            right {set location [list $::die_width $track]}
            bottom {set location [list $track 0]}
            top {set location [list $track $::die_height]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set die_width [lindex $die 2]
set die_height [lindex $die 3]
set keepout $pin_corner_keepout

set stack_bottom [expr {$m + [snap $history_y $macro_pitch_y] - $macro_halo}]
set stack_top [expr {$stack_bottom + $stack_height + 2 * $macro_halo}]
pin_row left $stack_top [expr {$die_height - $keepout}] \
    [concat [lreverse [bus smp_in_data 32]] smp_in_valid]
pin_row left $keepout $stack_bottom \
    [concat [lreverse [bus smp_out_data 32]] smp_out_valid]

pin_row top [expr {$m + $history_width}] [expr {$m + $slice_left}] {slot_start slot_dl}
set leak_from [expr {$m + $lower_x + $averager_width}]
set leak_to [expr {$m + $upper_x}]
pin_row top $leak_from $leak_to [concat leak_valid [bus leak_power 24] [bus leak_prb 9]]

set axi [concat \
    s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] \
    s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] \
    s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2]]
pin_row right [expr {$m + $shape_height + 2 * $macro_halo}] [expr {$die_height - $keepout}] [lreverse $axi]

set middle_x [expr {$die_width / 2}]
pin_row bottom [expr {$middle_x - 20}] [expr {$middle_x - 1}] [concat [bus scan_in 8] scan_mode scan_en]
pin_row bottom [expr {$middle_x - 1}] [expr {$middle_x + 1}] {clk_core scan_clk}
pin_row bottom [expr {$middle_x + 1}] [expr {$middle_x + 20}] [concat \
    div_sync rst_core_n rst_div2_n rst_div4_n [lreverse [bus scan_out 8]]]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# The swap made new flops and muxes, so the slice groups are filled by name
# now. A scan mux joins its flop.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$scan_mux_prefix*" $name]} {
        set name [string range $name [string length $scan_mux_prefix] end]
    }
    if {[info exists slice_of($name)]} {
        [$block findGroup slice_$slice_of($name)] addInst $inst
    }
}

# PORT REGISTERS
# Each register that a port reaches through buffers alone is put on the
# free sites nearest its pin, and held there through global placement.
proc is_register {master} {
    regexp {^(DFF|SDF)} [$master getName]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[regexp {^(BUF|INV|HB)} $name] || [string match "$::scan_mux_prefix*" [$inst getName]]}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register [$inst getMaster]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0 && [is_repeater $inst]} {
            set out [output_iterm $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[input_registers [$out getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc output_register {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} {
        return [list $inst]
    }
    if {$depth > 0 && [is_repeater $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                return [output_register [$iterm getNet] [expr {$depth - 1}]]
            }
        }
    }
    return {}
}

# Occupied stretches of each row, from the taps and endcaps already placed
set core_box [$block getCoreArea]
set rows [$block getRows]
array set rows_at {}
foreach row $rows {
    lappend rows_at([[$row getBBox] yMin]) $row
}
array set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![info exists rows_at([$box yMin])]} {
        continue
    }
    foreach row $rows_at([$box yMin]) {
        set row_box [$row getBBox]
        if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
            lappend taken($row) [list [$box xMin] [$box xMax]]
        }
    }
}

proc is_free {row x0 x1} {
    if {![info exists ::taken($row)]} {
        return 1
    }
    foreach span $::taken($row) {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    foreach row $::rows {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy >= $best_cost} {
            continue
        }
        set pitch [[$row getSite] getWidth]
        set left [$box xMin]
        set right [expr {[$box xMax] - $width}]
        if {$right < $left} {
            continue
        }
        set start [expr {min(max($x, $left), $right)}]
        set start [expr {$left + (($start - $left) / $pitch) * $pitch}]
        for {set step 0} {$step * $pitch + $dy < $best_cost} {incr step} {
            set tried 0
            foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
                if {$candidate < $left || $candidate > $right} {
                    continue
                }
                incr tried
                if {[is_free $row $candidate [expr {$candidate + $width}]]} {
                    set cost [expr {abs($candidate - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row $candidate]
                    }
                }
            }
            if {!$tried} {
                break
            }
        }
    }
    if {$best eq {}} {
        error "no free site for [$inst getName]"
    }
    lassign $best row x
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::taken($row) [list $x [expr {$x + $width}]]
}

set placed_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk_core|scan_clk|rst_.*|scan_.*)} $name]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [input_registers $net 2]
    } else {
        set registers [output_register $net 2]
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach register [lsort -unique $registers] {
        if {[$register isPlaced]} {
            continue
        }
        place_near $register [expr {min(max($x, [$core_box xMin]), [$core_box xMax])}] \
            [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - round($row_height * $dbu))}]
        lappend placed_registers [$register getName]
    }
}
puts "port registers placed: [llength $placed_registers]"

write_db $pnr_dir/2_floorplan.odb
write_def $pnr_dir/2_floorplan.def
