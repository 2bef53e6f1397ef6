# Clock tree: trees of both clocks, the SRAM branch, then setup and hold repair
source flow/settings/cts.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} { source $::env(LEVEL_SETTINGS)/cts.tcl }
source flow/corners.tcl
read_db $::env(OUT_DIR)/placed.odb
read_sdc $::env(SDC)
source flow/parasitics.tcl
source flow/dont_use.tcl
source $::env(PNR_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs against the flops. They get a branch of their own once
# the tree stands, so that they are clocked ahead of their capture flops.
set clock_port_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] ne $clock_port_net} { error "cts: [$inst getName] is not clocked from the core_clk port" }
    $iterm disconnect
    lappend srams $inst
}

# Clock nets split by region
# No layer up to Metal5 crosses an SRAM row, so a tree net with pins on both sides of a row detours
# round it, by up to four times its length, which the tree builder does not see (run r13h). Each
# clock port's net and every clock gate's net are split by the region of their loads: a band
# between two SRAMs (a channel, a band or the corridor) or a strip free of them (the spine, a row
# gap or the east strip). Each region's loads get a buffer of their own, which stands in the strip
# at the band's mouth, so that the tree builder keeps each region's tree inside it and the upper
# levels in the strips. The loads in the driver's own band get their buffer at their middle
# instead: sent to the mouth, a gate's loads in band N took a 1.3 mm detour out and back (run r14b).
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc region {x y} {
    global srams
    set below ""
    set above ""
    set below_y -1
    set above_y 1e12
    set left_x 0
    foreach inst $srams {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            if {[$box yMax] <= $y && [$box yMax] > $below_y} { set below_y [$box yMax]; set below $inst }
            if {[$box yMin] >= $y && [$box yMin] < $above_y} { set above_y [$box yMin]; set above $inst }
        } elseif {[$box xMax] < $x && [$box xMax] > $left_x} {
            set left_x [$box xMax]
        }
    }
    if {$below ne "" || $above ne ""} { return [list band $below $above] }
    return [list strip $left_x]
}

# Mouths of a band: its ends that face a strip, not the core's edge
proc band_mouths {below above} {
    global block clock_region_mouth_offset dbu
    set low -1e12
    set high 1e12
    foreach inst [list $below $above] {
        if {$inst eq ""} continue
        set low [expr {max($low, [[$inst getBBox] xMin])}]
        set high [expr {min($high, [[$inst getBBox] xMax])}]
    }
    set core [$block getCoreArea]
    set offset [expr {round($clock_region_mouth_offset * $dbu)}]
    set mouths {}
    if {$low - [$core xMin] > 2 * $offset} { lappend mouths [expr {$low - $offset}] }
    if {[$core xMax] - $high > 2 * $offset} { lappend mouths [expr {$high + $offset}] }
    return $mouths
}

set region_buffers 0
proc split_by_region {net} {
    global region_buffers dbu clock_region_buffer
    set driver_x ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [box_centre [[$iterm getInst] getBBox]] driver_x driver_y }
    }
    if {$driver_x eq ""} { lassign [box_centre [[lindex [$net getBTerms] 0] getBBox]] driver_x driver_y }
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend loads [region {*}[box_centre [[$iterm getInst] getBBox]]] $iterm
    }
    if {[dict size $loads] < 2} return

    dict for {key iterms} $loads {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        if {[lindex $key 0] eq "band" && $key ne [region $driver_x $driver_y]} {
            foreach mouth [band_mouths {*}[lrange $key 1 2]] {
                if {![info exists nearest] || abs($mouth - $driver_x) < abs($nearest - $driver_x)} { set nearest $mouth }
            }
            if {[info exists nearest]} { set x $nearest }
            unset -nocomplain nearest
        }
        set name clock_region_$region_buffers
        incr region_buffers
        set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        set buffer [insert_buffer -buffer_cell $clock_region_buffer -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
        set_dont_touch $buffer
    }
}

# Clock gates go to the middle of their loads in the region that holds most of them, and stay there
# while the tree is built. The tree builder moved 89 of 114 gates by up to 680 um towards the middle
# of their region buffers, which can lie in another band (run r14b).
proc place_gate {inst} {
    set loads [dict create]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend loads [region {*}[box_centre [[$iterm getInst] getBBox]]] $iterm
    }
    set most {}
    dict for {key iterms} $loads {
        if {[llength $iterms] > [llength $most]} { set most $iterms }
    }
    set x 0
    set y 0
    foreach iterm $most {
        lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $inst setLocation [expr {$x / [llength $most]}] [expr {$y / [llength $most]}]
}

set gates {}
foreach clock {core_clk fab_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match $clock_gate_cells [[$inst getMaster] getName]]} { lappend gates $inst }
    }
}
foreach inst $gates { place_gate $inst }
detailed_placement
foreach clock {core_clk fab_clk} { split_by_region [[$block findBTerm $clock] getNet] }
foreach inst $gates {
    split_by_region [[$inst findITerm GCLK] getNet]
    $inst setPlacementStatus FIRM
}
detailed_placement
puts "cts: $region_buffers region buffers on both clocks and their [llength $gates] gates"

# Trees
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -buf_list $clock_cells -apply_ndr $clock_rule_levels
foreach inst $gates { $inst setPlacementStatus PLACED }

# SRAM branch
# Each group of SRAMs gets one buffer at the middle of its clock pins, fed from the net of the
# ungated tree whose arrival leaves the SRAMs the chosen lead over the flops' mean. A second buffer
# beside the tap's driver takes the long wire to the group, so that the tap carries one input pin.
# Wired straight to their taps, the groups' wires of up to 1.2 mm slowed the flops behind those
# taps by up to 0.14 ns and took the skew of run r12's tree from 0.15 to 0.28 ns.

proc driver_pin_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "cts: [$net getName] has no driver"
}

# Nets of the tree reached from the port through buffers and inverter pairs alone, so that no clock
# gate lies ahead of them and they carry the clock's own edge. Only strong drivers with a free load
# are taps, so that the SRAM branch barely slows the flops behind them.
proc tree_taps {root} {
    global cluster_size
    set taps {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            switch -glob [[$inst getMaster] getName] {
                sg13g2_buf_* { set out [[$inst findITerm X] getNet]; set parity $inverted }
                sg13g2_inv_* { set out [[$inst findITerm Y] getNet]; set parity [expr {!$inverted}] }
                default continue
            }
            lappend queue $out $parity
            if {!$parity && [llength [$out getITerms]] <= $cluster_size && [regexp {_(8|16)$} [[$inst getMaster] getName]]} {
                lappend taps $out
            }
        }
    }
    return $taps
}

# Flops' mean latency
# The late arrival, as the clock tree check reads it. The mean of early and late arrivals lay 0.18 ns
# lower on r12 and clocked the SRAMs that much further ahead than aimed.
proc flop_mean_latency {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_mean [flop_mean_latency]
set taps [tree_taps $clock_port_net]
set tap_arrival [dict create]
foreach net $taps { dict set tap_arrival $net [get_property [sta::db_to_sta_pin [driver_pin_iterm $net]] arrival_max_rise] }
puts [format "cts: core_clk flops' mean latency %.3f ns at the slow corner, %d nets to tap" $flop_mean [llength $taps]]

proc nearest_tap {wanted x y} {
    global taps tap_arrival sram_tap_window
    set best ""
    foreach net $taps {
        if {abs([dict get $tap_arrival $net] - $wanted) > $sram_tap_window} continue
        lassign [box_centre [[[driver_pin_iterm $net] getInst] getBBox]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne ""} { return $best }

    # No tap within the window: the one nearest in time
    foreach net $taps {
        set error [expr {abs([dict get $tap_arrival $net] - $wanted)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    return $best
}

proc group_latency {members} {
    set total 0.0
    foreach inst $members { set total [expr {$total + [get_property [sta::db_to_sta_pin [$inst findITerm A_CLK]] arrival_max_rise]}] }
    expr {$total / [llength $members]}
}

set groups {}
foreach {group patterns} $sram_groups {
    set members {}
    foreach inst $srams {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend members $inst; break }
        }
    }
    if {![llength $members]} { error "cts: SRAM group $group is empty" }
    set x 0
    set y 0
    foreach inst $members {
        lassign [box_centre [[$inst findITerm A_CLK] getBBox]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    set tap [nearest_tap [expr {$flop_mean - $sram_clock_lead - $sram_branch_delay}] $x $y]
    foreach inst $members { [$inst findITerm A_CLK] connect $tap }
    set pins [lmap inst $members { sta::db_to_sta_pin [$inst findITerm A_CLK] }]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_$group -net_name sram_clock_$group]
    set buffer [$block findInst [get_full_name $buffer]]
    lassign [box_centre [[[driver_pin_iterm $tap] getInst] getBBox]] tap_x tap_y
    set feed [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [sta::db_to_sta_pin [$buffer findITerm A]]] \
        -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
        -buffer_name sram_clock_feed_$group -net_name sram_clock_feed_$group]
    lappend groups $group [$block findInst [get_full_name $feed]] $buffer $members $x $y
}
detailed_placement
estimate_parasitics -placement

# Second pass with each branch's measured delay
foreach {group feed buffer members x y} $groups {
    set input [$feed findITerm A]
    set branch [expr {[group_latency $members] - [dict get $tap_arrival [$input getNet]]}]
    lassign [box_centre [[[driver_pin_iterm [$input getNet]] getInst] getBBox]] tap_x tap_y
    lassign [box_centre [$buffer getBBox]] buffer_x buffer_y
    puts [format "cts: SRAM group %s, first tap %s at %.3f ns and %.0f um, buffer at %.0f %.0f um, branch %.3f ns" $group \
        [[$input getNet] getName] [dict get $tap_arrival [$input getNet]] \
        [expr {double(abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)) / $dbu}] [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] $branch]
    set tap [nearest_tap [expr {$flop_mean - $sram_clock_lead - $branch}] $x $y]
    $input disconnect
    $input connect $tap
    lassign [box_centre [[[driver_pin_iterm $tap] getInst] getBBox]] tap_x tap_y
    $feed setLocation $tap_x $tap_y
    set_dont_touch [get_cells [list [$feed getName] [$buffer getName]]]
}
detailed_placement
estimate_parasitics -placement
foreach {group feed buffer members x y} $groups {
    set tap [[$feed findITerm A] getNet]
    puts [format "cts: SRAM group %s, tap %s at %.3f ns, clocked at %.3f ns, %.3f ns ahead of the flops" $group \
        [$tap getName] [dict get $tap_arrival $tap] [group_latency $members] [expr {$flop_mean - [group_latency $members]}]]
}
report_clock_skew

# Constraints with the tree built
# The port budgets count from the mean clock arrival of the registers, which only the built tree gives.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Hold repair at both corners
sram_hold_margin [expr {$sram_hold_margin - $hold_margin}]
repair_timing -hold -hold_margin $hold_margin

# The constraints once more, without the extra uncertainty, and a last hold pass against them
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: setup %.3f ns (TNS %.3f) at the slow corner, hold %.3f ns slow and %.3f ns fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

write_db $::env(OUT_DIR)/cts.odb
write_def $::env(OUT_DIR)/cts.def
