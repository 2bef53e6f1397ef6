# Scan flops and chains
set scan_twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    return ""
}

# Swap every flop for its scan twin, with the scan enable on SCE and SCD left open until the chains are stitched.
proc scan_swap {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net $block scan_en]

    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SCE] connect $scan_enable
    }
    puts "scan: [llength $flops] flops swapped"

    # Clock gates that synthesis inferred have their test enable tied low. They take the test enable of
    # the RTL's own gates, or a new one from scan_en and test_mode, so that every flop shifts.
    set gates {}
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [string match sg13g2_tie* [driver_master $net]]} {
            lappend gates $inst
        } else {
            dict incr counts [$net getName]
        }
    }
    if {[dict size $counts]} {
        set test_enable [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    } else {
        set test_enable [odb::dbNet_create $block scan_test_enable]
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] scan_test_enable_or]
        [$gate findITerm A] connect $scan_enable
        [$gate findITerm B] connect [port_net $block test_mode]
        [$gate findITerm X] connect $test_enable
    }
    foreach inst $gates {
        set iterm [$inst findITerm SCE]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $test_enable
    }
    puts "scan: [llength $gates] inferred clock gates joined to [$test_enable getName]"
}

# A flop whose D comes from the other clock, or is constant, is the first stage of a synchronizer.
proc first_stage {inst other_domain} {
    set block [ord::get_db_block]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [string match sg13g2_tie* [driver_master $net]]} { return 1 }
    foreach pin [get_fanin -to [get_pins [get_full_name [get_cells [$inst getName]]]/D] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        if {[dict exists $other_domain [get_full_name [get_cells -of_objects $pin]]]} { return 1 }
    }
    return 0
}

# Snake through one group of flops: east along its upper half and back west along its lower half.
proc snake {flops} {
    set located [lmap inst $flops { list $inst {*}[$inst getLocation] }]
    set by_y [lsort -real -decreasing -index 2 $located]
    set half [expr {[llength $by_y] / 2}]
    set upper [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set lower [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
    lmap entry [concat $upper $lower] { lindex $entry 0 }
}

proc connect_chain {block chain flops} {
    set previous [port_net $block scan_in\[$chain\]]
    set index 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain${chain}_$index]
            $q connect $previous
        }
        incr index
    }

    # Scan output gate
    # The RTL ties each scan output low. The tail reaches its port only under test_mode, so that the
    # port stays low in the functional mode, as in the RTL, rather than showing a flop without reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$chain]
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net $block test_mode]
    set previous [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm X] connect $previous

    # The tail takes over the input of the port buffer that the RTL's tie drove.
    set out [$block findBTerm scan_out\[$chain\]]
    set out_net [$out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $out disconnect
        $out connect $previous
    }
}

# Split each clock's scan flops into balanced chains by location and stitch them.
proc scan_stitch {chain_plan report} {
    global scan_twins
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_twins]

    set domains [dict create]
    foreach {clock count first_chain} $chain_plan {
        set flops [dict create]
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[[$inst getMaster] getName] in $scan_masters} { dict set flops [$inst getName] $inst }
        }
        dict set domains $clock $flops
    }

    set out [open $report w]
    foreach {clock count first_chain} $chain_plan {
        set flops [dict values [dict get $domains $clock]]
        set other [dict create]
        dict for {name flop_set} $domains { if {$name ne $clock} { set other [dict merge $other $flop_set] } }

        # Horizontal bands of equal count, north to south
        set by_y [lmap entry [lsort -real -decreasing -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]] { lindex $entry 0 }]
        set total [llength $by_y]
        set start 0
        for {set c 0} {$c < $count} {incr c} {
            set length [expr {$total / $count + ($c < $total % $count ? 1 : 0)}]
            set chain [snake [lrange $by_y $start [expr {$start + $length - 1}]]]
            set start [expr {$start + $length}]

            # Never end on a synchronizer's first stage
            set tail [expr {[llength $chain] - 1}]
            while {$tail > 0 && [first_stage [lindex $chain $tail] $other]} { incr tail -1 }
            set chain [concat [lrange $chain 0 [expr {$tail - 1}]] [lrange $chain [expr {$tail + 1}] end] [list [lindex $chain $tail]]]

            set index [expr {$first_chain + $c}]
            connect_chain $block $index $chain
            puts $out "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
            puts "scan: chain $index on $clock, [llength $chain] flops"
        }
    }
    close $out
}
