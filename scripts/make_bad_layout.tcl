# The settings of the layout that is checked: flow/ or the grade's copy
if {[info exists ::env(FLOW_DIR)]} {
    source [file join $::env(FLOW_DIR) settings.tcl]
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}
set fault $::env(BAD_LAYOUT)
set source_db $::env(BAD_SOURCE_DB)
set chain_list $::env(BAD_CHAIN_LIST)
set output $::env(BAD_DIR)/$fault.odb

set_thread_count 4
read_db $source_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Flops by the unescaped names that the chain list uses
proc chain_flop {chain position} {
    set in [open $::chain_list]
    set name {}
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] == $chain && [lindex $line 1] == $position} {
            set name [lindex $line 2]
        }
    }
    close $in
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no flop at position $position of chain $chain"
}

proc scan_input {flop} {
    set input [$flop findITerm SI]
    if {$input eq "NULL"} {
        error "[$flop getName] has no scan input"
    }
    return $input
}

proc move_pin {port layer x0 y0 x1 y1} {
    set bterm [$::block findBTerm $port]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
}

switch $fault {
    macro_turned {
        # Pins turned east, away from the shape logic on its west side
        set inst [$block findInst u_regen.u_shape_ram.u_ram]
        set before [$inst getBBox]
        set x [$before xMin]
        set y [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        set after [$inst getBBox]
        lassign [$inst getLocation] location_x location_y
        $inst setLocation [expr {$location_x + $x - [$after xMin]}] [expr {$location_y + $y - [$after yMin]}]
        $inst setPlacementStatus LOCKED
    }
    pin_edge {
        # A west sample input moved to the east edge at the same height
        set box [lindex [[lindex [[$block findBTerm {smp_in_data[0]}] getBPins] 0] getBoxes] 0]
        move_pin {smp_in_data[0]} M4 [expr {[$die xMax] - [$box dx]}] [$box yMin] [$die xMax] [$box yMax]
    }
    pin_m8 {
        # An east AXI pin moved up to M8
        set box [lindex [[lindex [[$block findBTerm {s_axi_awaddr[0]}] getBPins] 0] getBoxes] 0]
        move_pin {s_axi_awaddr[0]} M8 [expr {[$die xMax] - 160}] [$box yMin] [$die xMax] [expr {[$box yMin] + 80}]
    }
    wire_m8 {
        # A routed segment of slot_start on M8
        set net [[$block findBTerm slot_start] getNet]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M8] ROUTED
        $encoder addPoint 50000 50400
        $encoder addPoint 60000 50400
        $encoder end
    }
    swire_m8 {
        set net [[$block findBTerm slot_start] getNet]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M8] 50000 50380 60000 50420 NONE
    }
    layers_m8 {
        # Signal routing allowed up to M8
        $block setMaxRoutingLayer 8
    }
    chain_count {
        # Seven chains, the last one's ports removed
        foreach port {scan_in[7] scan_out[7]} {
            set bterm [$block findBTerm $port]
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
    chain_domains {
        # Tails of a clk_core chain and a clk_div2 chain exchanged
        set core_flop [chain_flop 4 400]
        set div2_flop [chain_flop 5 400]
        set core_input [scan_input $core_flop]
        set div2_input [scan_input $div2_flop]
        set core_net [$core_input getNet]
        set div2_net [$div2_input getNet]
        $core_input disconnect
        $div2_input disconnect
        $core_input connect $div2_net
        $div2_input connect $core_net
        puts "SI of [$core_flop getName] and [$div2_flop getName] exchanged"
    }
    scan_broken {
        # Scan input of one flop tied to its own data net
        set flop [chain_flop 2 297]
        set input [scan_input $flop]
        $input disconnect
        $input connect [[$flop findITerm D] getNet]
        puts "SI of [$flop getName] moved to its D net"
    }
    scan_order {
        # Positions 400 to 402 of chain 2 restitched as 401, 400, 402
        set inputs [lmap position {400 401 402} {scan_input [chain_flop 2 $position]}]
        set nets [lmap input $inputs {$input getNet}]
        foreach input $inputs net [list [lindex $nets 2] [lindex $nets 0] [lindex $nets 1]] {
            $input disconnect
            $input connect $net
        }
        puts "SI nets of chain 2 positions 400 to 402: [lmap net $nets {$net getName}], now rotated"
    }
    utilization {
        # Starting cell area raised to 60% of the core
        set core [$block getCoreArea]
        set core_area [expr {[$core dx] * [$core dy] / 1e6}]
        set macro_area [[odb::dbDoubleProperty_find $block start_macro_area] getValue]
        [odb::dbDoubleProperty_find $block start_cell_area] setValue [expr {0.60 * $core_area - $macro_area}]
    }
    spares {
        # A spare gate input left open, a spare flop's clock left open, and a
        # spare inverter's input on scan_en instead of its tie cell (a final
        # database of the speed grade, which has spares)
        foreach {inst_name pin} {spare_000_nand2 A spare_001_dffhqn CLK spare_003_inv A} {
            set inst [$block findInst $inst_name]
            $inst setDoNotTouch 0
            [$inst findITerm $pin] disconnect
        }
        [[$block findInst spare_003_inv] findITerm A] connect [$block findNet scan_en]
    }
    spares_used {
        # An input of a used spare put back on its tie (a final database of
        # release 2.1, whose ECO uses spares)
        set inst [$block findInst spare_012_nand2]
        $inst setDoNotTouch 0
        set input [$inst findITerm B]
        $input disconnect
        $input connect [$block findNet spare_012_tie_lo]
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $output
puts "bad layout: $output"

# Views for the scan shift run
if {[string match scan_* $fault]} {
    write_def [file rootname $output].def
    write_verilog -remove_cells [list $tap_master] [file rootname $output].v
}
