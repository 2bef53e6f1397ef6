# Floorplan and scan targets of a placed or routed DEF, and the flow's settings
# Runs in openroad: DEF and SDC from the environment, exits 1 on any miss.
source flow/libraries.tcl
read_def $::env(DEF)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - 1.5) < 0.015}] [format "core %.1f x %.1f um, aspect %.3f, 3:2 long east-west" $core_width $core_height $aspect]
set die_area [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]
check [expr {$die_area < 7.0}] [format "die %.3f mm2, under 7 mm2" $die_area]

# Utilization
# Cells, taps and macros over the core, fill left out. The placed design may lie up to 3 points below
# the 62% of the specification, since the clock tree and hold repair add to it.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
check [expr {$utilization >= 59.0 && $utilization <= 65.0}] [format "utilization %.1f%%, within 59 to 65%%" $utilization]

# Macros
# Pins are on the bottom edge: R0 faces down and MX faces up. The pin side must face open rows, the
# halo beside the pins and the wide halo at the back must be free of cells.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 18}] "[llength $macros] SRAMs placed"
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} { lappend cells [$inst getBBox] }
}
proc cells_in {x0 y0 x1 y1} {
    global cells
    set count 0
    foreach box $cells {
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr count }
    }
    return $count
}
proc macros_in {x0 y0 x1 y1 self} {
    global macros
    set count 0
    foreach inst $macros {
        if {$inst eq $self} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr count }
    }
    return $count
}
set near [expr {round(20.0 * $dbu)}]
set wide [expr {round(40.0 * $dbu)}]
set face [expr {round(60.0 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    check [expr {$orient in {R0 MX}}] "$name orientation $orient keeps its pins on a horizontal edge"
    if {$orient eq "MX"} {
        set pin_edge [$box yMax]
        set front [list [$box xMin] $pin_edge [$box xMax] [expr {$pin_edge + $face}]]
        set halo [list [$box xMin] $pin_edge [$box xMax] [expr {$pin_edge + $near - 1}]]
        set back [list [$box xMin] [expr {max([$core yMin], [$box yMin] - $wide + 1)}] [$box xMax] [$box yMin]]
        set room [expr {[$core yMax] - $pin_edge}]
    } else {
        set pin_edge [$box yMin]
        set front [list [$box xMin] [expr {$pin_edge - $face}] [$box xMax] $pin_edge]
        set halo [list [$box xMin] [expr {$pin_edge - $near + 1}] [$box xMax] $pin_edge]
        set back [list [$box xMin] [$box yMax] [$box xMax] [expr {min([$core yMax], [$box yMax] + $wide - 1)}]]
        set room [expr {$pin_edge - [$core yMin]}]
    }
    check [expr {[macros_in {*}$front $inst] == 0 && $room >= $face}] "$name pins face open rows"

    # A data or tag macro shares its channel with a partner whose pins face it; a check-bit macro faces its band.
    if {[string match *u_check* $name]} {
        set band [expr {$orient eq "MX" ? [list [$box xMin] $pin_edge [$box xMax] [$core yMax]] : [list [$box xMin] [$core yMin] [$box xMax] $pin_edge]}]
        check [expr {[macros_in {*}$band $inst] == 0}] "$name pins face its band"
    } else {
        set partner 0
        foreach other $macros {
            if {$other eq $inst || [$other getOrient] eq $orient} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
            set gap [expr {$orient eq "MX" ? [$other_box yMin] - $pin_edge : $pin_edge - [$other_box yMax]}]
            if {$gap > 0 && $gap < round(400.0 * $dbu)} { set partner 1 }
        }
        check $partner "$name pins face a channel shared with a macro facing back"
    }
    check [expr {[cells_in {*}$halo] == 0}] "$name has no cell within 20 um of its pins"
    check [expr {[cells_in {*}$back] == 0}] "$name has no cell within 40 um of its back"
}

# Tag channel
set tag_channel_density 0.70
set tag_channel_share 90.0
# The tag pipeline's logic sits between the two tag arrays, whose pins face each other. Its cells
# must fill the channel to no more than the placement density, and most of them must lie in it.
set tag_upper [lindex [lmap inst $macros { if {[string match *u_tag01* [$inst getName]]} { set inst } else continue }] 0]
set tag_lower [lindex [lmap inst $macros { if {[string match *u_tag23* [$inst getName]]} { set inst } else continue }] 0]
set channel [list [[$tag_lower getBBox] xMin] [expr {[[$tag_lower getBBox] yMax] + $near}] [[$tag_upper getBBox] xMax] [expr {[[$tag_upper getBBox] yMin] - $near}]]
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set channel_area [expr {[um [expr {$channel_x1 - $channel_x0}]] * [um [expr {$channel_y1 - $channel_y0}]]}]
set channel_used 0.0
set tag_cells 0
set tag_inside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {$x > $channel_x0 && $x < $channel_x1 && $y > $channel_y0 && $y < $channel_y1}]
    if {$inside} { set channel_used [expr {$channel_used + [um [$master getWidth]] * [um [$master getHeight]]}] }
    if {[string match u_tags.* [$inst getName]]} {
        incr tag_cells
        incr tag_inside $inside
    }
}
set channel_utilization [expr {100.0 * $channel_used / $channel_area}]
set tag_share [expr {$tag_cells ? 100.0 * $tag_inside / $tag_cells : 0.0}]
check [expr {$channel_utilization <= 100.0 * $tag_channel_density}] [format "tag channel %.0f x %.0f um, %.1f%% used, within the placement density of %.0f%%" \
    [um [expr {$channel_x1 - $channel_x0}]] [um [expr {$channel_y1 - $channel_y0}]] $channel_utilization [expr {100.0 * $tag_channel_density}]]
check [expr {$tag_cells > 0 && $tag_share >= $tag_channel_share}] [format "%d of %d tag pipeline cells (%.1f%%) in the tag channel, at least %.0f%%" \
    $tag_inside $tag_cells $tag_share $tag_channel_share]

# Pin sides
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set rules {
    {cpu0_* north west} {cpu1_* north east} {cpu2_* south west} {cpu3_* south east}
    {mc_* east any} {pte_* east any}
    {ahb_* west any} {ptw_* west any} {core_clk west any} {fab_clk west any}
    {core_rst_n west any} {fab_rst_n west any} {scan_* west any} {test_mode west any}
}
foreach rule $rules {
    lassign $rule pattern edge half
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
            north { set ok [expr {$y >= [$die yMax] - $dbu}] }
            south { set ok [expr {$y <= [$die yMin] + $dbu}] }
            east { set ok [expr {$x >= [$die xMax] - $dbu}] }
            west { set ok [expr {$x <= [$die xMin] + $dbu}] }
        }
        if {$half eq "west" && $x > $middle} { set ok 0 }
        if {$half eq "east" && $x < $middle} { set ok 0 }
        if {!$ok} { lappend wrong [$bterm getName] }
    }
    check [expr {$count > 0 && [llength $wrong] == 0}] "$count pins of $pattern on the $edge edge ($half half), [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# Scan chains
# The registers of each clock are its standard-cell flops, the SRAMs left out. Each chain is followed from its scan_in port through the SCD pins, past buffers, delay cells and
# inverter pairs that repair put in, to its scan_out port.
proc loads_through_buffers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set through [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName] all kind]
        if {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set through 1
            set kind and
        }
        if {$through} {
            set parity [expr {$kind eq "inv" ? !$inverted : $inverted}]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [loads_through_buffers [$output getNet] $parity]]
                }
            }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] { lappend found $bterm }
    }
    return $found
}
set core_flops [dict create]
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    if {[string match sg13g2_* [get_property [get_property $cell liberty_cell] name]]} { dict set core_flops [string map {\\ {}} [get_full_name $cell]] 1 }
}
set fab_flops [dict create]
foreach cell [all_registers -clock [get_clocks fab_clk] -cells] {
    if {[string match sg13g2_* [get_property [get_property $cell liberty_cell] name]]} { dict set fab_flops [string map {\\ {}} [get_full_name $cell]] 1 }
}

set lengths [dict create core_clk {} fab_clk {}]
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set end ""
    while {1} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set end $load }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [llength $flops] > 20000} break
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    set names [lmap inst $flops { string map {\\ {}} [$inst getName] }]
    set in_core [llength [lmap name $names { if {[dict exists $core_flops $name]} { set name } else continue }]]
    set in_fab [llength [lmap name $names { if {[dict exists $fab_flops $name]} { set name } else continue }]]
    set clock [expr {$chain < 15 ? "core_clk" : "fab_clk"}]
    set own [expr {$chain < 15 ? $in_core : $in_fab}]
    check [expr {$end ne "" && [llength $flops] > 0 && $own == [llength $flops]}] \
        "scan chain $chain: [llength $flops] flops, $own of them on $clock, [expr {$end eq "" ? "open" : "closed"}] from scan_in to scan_out"
    set last [lindex $names end]
    check [expr {![string match *.stage1_q* $last]}] "scan chain $chain ends on $last, no synchronizer's first stage"
    dict lappend lengths $clock [llength $flops]
    incr stitched [llength $flops]
}
foreach clock {core_clk fab_clk} {
    set counts [dict get $lengths $clock]
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    check [expr {$spread <= 1}] "chains on $clock balanced: [lsort -unique -integer $counts] flops"
}
set all_flops [expr {[dict size $core_flops] + [dict size $fab_flops]}]
check [expr {$stitched == $all_flops}] "$stitched of $all_flops flops on the chains"

# Routing layers
# The flow's settings keep signals to Metal2..Metal5 (Metal1 for pin access), and a routed DEF may
# have no signal wire above Metal5.
set settings [read [open flow/parasitics.tcl]]
check [regexp {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} $settings] "flow settings route signals on Metal2 to Metal5"
set high 0
set def [open $::env(DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} break
    if {$in_nets && [regexp {(ROUTED|NEW) TopMetal[12] } $line]} { incr high }
}
close $def
check [expr {$high == 0}] "$high signal wires above Metal5"

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
