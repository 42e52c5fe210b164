set block [ord::get_db_block]
set db [ord::get_db]

proc excluded_from_scan {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc move_connections {from to} {
    foreach iterm [$from getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$to findITerm $pin] connect $net
    }
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_en is missing or drives nothing"
}
set scan_en_net [$scan_en_port getNet]
set scan_en_inverted NULL

# SWAP
set swapped 0
set muxed 0
set excluded {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w*|SDF\w*|ASYNC\w*)_(ASAP7_75t_\w+)$} $master_name -> base suffix]} {
        continue
    }
    set name [$inst getName]
    if {[excluded_from_scan $name]} {
        lappend excluded $name
        continue
    }

    if {[dict exists $scan_flop_map $base]} {
        set scan_master [$db findMaster [dict get $scan_flop_map $base]_$suffix]
        set scan_flop [odb::dbInst_create $block $scan_master "${name}.scan"]
        move_connections $inst $scan_flop
        [$scan_flop findITerm SE] connect $scan_en_net
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
        continue
    }

    # The mux feeds D from SI while scan_en is high: A1 and A2 take D and
    # the inverted enable, B1 is the scan input and B2 the enable.
    if {$base in $scan_mux_flops} {
        if {$scan_en_inverted eq "NULL"} {
            set scan_en_inverted [odb::dbNet_create $block scan_en_inverted]
            set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_master] scan_en_inverter]
            [$inverter findITerm A] connect $scan_en_net
            [$inverter findITerm Y] connect $scan_en_inverted
        }
        set data [$inst findITerm D]
        set data_net [$data getNet]
        set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] "$scan_mux_prefix$name"]
        # The net gets its own name, since a netlist reader refuses a net and an
        # instance of the same name.
        set mux_net [odb::dbNet_create $block "$scan_mux_prefix${name}_out"]
        $data disconnect
        [$mux findITerm A1] connect $data_net
        [$mux findITerm A2] connect $scan_en_inverted
        [$mux findITerm B2] connect $scan_en_net
        [$mux findITerm Y] connect $mux_net
        $data connect $mux_net
        incr muxed
        continue
    }

    if {![string match SDF* $base]} {
        error "no scan equivalent for $name ($master_name)"
    }
}
global_connect

puts "scan swap: $swapped flops swapped, $muxed muxed, [llength $excluded] left out"
foreach name $excluded {
    puts "  left out: $name"
}
if {$swapped + $muxed == 0} {
    error "scan swap found no flop"
}
