# Routing: global route, antenna repair, detailed route and fill
source flow/settings/route.tcl
if {[info exists ::env(LEVEL_SETTINGS)] && [file exists $::env(LEVEL_SETTINGS)/route.tcl]} { source $::env(LEVEL_SETTINGS)/route.tcl }
source flow/corners.tcl
read_db $::env(OUT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/dont_use.tcl
source $::env(PNR_SETTINGS)
file mkdir $::env(OUT_DIR)/reports $::env(OUT_DIR)/final

# Port buffers held
# Repair on the routes took the input buffer off mc_rd_ready (derivative, attempt a2) and off
# mc_wr_ready (frozen, run r16), which sign-off's port check fails, so every buffer on a port's net
# is held.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set held 0
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output} || [get_full_name $port] in {core_clk fab_clk}} continue
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                set_dont_touch $cell
                incr held
            }
        }
    }
    puts "route: $held port buffers held"
}

# Global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $::env(OUT_DIR)/route.guide -congestion_report_file $::env(OUT_DIR)/reports/congestion.rpt

# Repair on the global routes
# Wires that go round the SRAMs show only now, so setup is repaired once more. Hold waits for the
# extracted wires: on global routes the clock nets read up to 0.95 ns of false hold misses, and
# repairing them put 5,000 delay cells into paths that then missed setup by a nanosecond.
estimate_parasitics -global_routing
puts [format "route: global route before repair, setup %.3f ns (TNS %.3f) at the slow corner, hold %.3f ns fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
for {set round 0} {$round < $repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin 0.0
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "route: repair round %d, setup %.3f ns (TNS %.3f) at the slow corner, hold %.3f ns fast" $round \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
}

estimate_parasitics -global_routing
set global_slack [worst_slack -max -corner slow]
puts [format "route: global route done, setup %.3f ns (TNS %.3f) at the slow corner, hold %.3f ns fast" \
    $global_slack [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
write_db $::env(OUT_DIR)/global_route.odb

# A trial route of a design that still misses setup may lower the gate through ROUTE_MIN_SLACK.
if {[info exists ::env(ROUTE_MIN_SLACK)]} { set route_min_slack $::env(ROUTE_MIN_SLACK) }
if {$global_slack < $route_min_slack} {
    error "route: setup [format %.3f $global_slack] ns at global route is below the gate of $route_min_slack ns; no detailed route"
}

# Antennas
unset_dont_use $antenna_diode
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set_dont_use $antenna_diode
detailed_placement
check_placement -verbose

# Detailed route
detailed_route -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Repair on extracted wires
# Each round times both corners on the extracted wires, scaled as sign-off reads them, repairs slew
# and load, setup, then hold at both corners with the SRAM margin, and slew and load once more,
# since the other repairs can break them again. Only the changed nets are routed again. The rounds
# end once nothing is left to repair.
proc routed_state {} {
    list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [slow_clock_pins]] \
        [clock_skew core_clk]
}

# Latest less earliest clock arrival of a clock's flops, as the clock tree check takes it
proc clock_skew {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Register clock pins whose edge is slower than the clock slew limit at the slow corner
proc slow_clock_pins {} {
    global clock_slew_limit
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $clock_slew_limit} { lappend pins $pin }
    }
    return $pins
}

# Each clock net with slow sinks gets a copy of its driver beside them, fed from the driver's own
# input, so that they keep their depth in the tree. A buffer in front of them added a stage and made
# them the tree's latest registers, 0.29 ns behind the rest of their leaf (run r12). Sinks of a net
# that no tree buffer or inverter drives still get a buffer.
set clock_buffers 0
proc buffer_slow_clock_pins {} {
    global clock_buffers clock_slew_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set by_net [dict create]
    foreach pin [slow_clock_pins] { dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin }
    dict for {net pins} $by_net {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set name clock_slew_$clock_buffers
        incr clock_buffers

        set driver [[get_pins -of_objects [get_nets $net] -filter "direction == output"] instance]
        set master [get_property $driver ref_name]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            insert_buffer -buffer_cell $clock_slew_buffer -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name $name -net_name $name
            puts "route: [llength $pins] clock pins of $net behind $name"
            continue
        }
        # The copy starts on the register nearest the middle of the pins, which lies in a row, since
        # the middle itself can fall on an SRAM.
        set nearest ""
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set copy_x $pin_x
                set copy_y $pin_y
            }
        }

        set driver [$block findInst [get_full_name $driver]]
        set output_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        set input_net [[$driver findITerm A] getNet]
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block $name]
        $copy_net setSigType CLOCK
        $copy setLocation $copy_x $copy_y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $input_net
        [$copy findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] connect $copy_net
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts "route: [llength $pins] clock pins of $net moved to $name, a copy of [$driver getName]"

        # A driver left with no load goes
        if {[llength [$output_net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $output_net
        }
    }
}

# Pins over their slew limit on the extracted wires, at any corner
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
        if {$pin ni $pins} { lappend pins $pin }
    }
    return $pins
}

# Drivers of lasting slew violations
# A pin that is still over its limit after a round of repair gets the strongest buffer or inverter of
# its driver's kind. On run r13f repair left a 0.58 pF detour round the bank rows, driven by an
# inv_4, at 2.66 ns against the limit of 2.51 ns for three rounds. The new size is kept from the
# later repairs, which time the net on its short global route and sized it back down (run r13g).
proc size_up_slow_drivers {pins} {
    foreach pin $pins {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [get_property $cell ref_name] - kind]} continue
        if {[get_property $cell ref_name] eq "sg13g2_${kind}_16"} continue
        unset_dont_touch $cell
        replace_cell $cell sg13g2_${kind}_16
        set_dont_touch $cell
        puts "route: [get_full_name $cell] drives $pin over its slew limit, now sg13g2_${kind}_16"
    }
}

# Clock trim
# The tree builder balances gated branches against free ones coarsely. On r20 the low half of bank
# 0's capture flops, one buffer level deeper below their gate than the other banks' capture flops,
# came out of routing 0.35 ns after the earliest registers. While core_clk's skew exceeds the trim
# target, a round takes the latest register's path up the tree and bypasses the lowest buffer on it
# whose loads its input net can take within the fanout limit: the loads move to that net and the
# buffer goes. It does so only where every register below the buffer arrives at least the bypass
# allowance after the earliest register, so that none of them becomes the earliest. Inverters are
# never bypassed, since that would turn the edge.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Register clock pins below a net, through the tree's buffers and inverters
proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks_below [$output getNet]] }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc trim_clock_tree {clock} {
    global clock_trim_target clock_trim_allowance clock_fanout_limit
    set block [ord::get_db_block]
    set arrival [dict create]
    set latest ""
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set value [get_property $pin arrival_max_rise]
        dict set arrival [get_full_name $pin] $value
        if {$latest eq "" || $value > $high} { set high $value; set latest $pin }
    }
    set low [tcl::mathfunc::min {*}[dict values $arrival]]
    if {$high - $low <= $clock_trim_target} { return 0 }

    set net [[sta::sta_to_db_pin $latest] getNet]
    set leaf 1
    while {1} {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set input_net [[$driver findITerm A] getNet]
        if {!$leaf && [string match sg13g2_buf_* [[$driver getMaster] getName]] &&
            [llength [clock_loads $input_net]] - 1 + [llength [clock_loads $net]] <= $clock_fanout_limit} {
            set below {}
            foreach iterm [clock_sinks_below $net] {
                set name [get_full_name [sta::db_to_sta_pin $iterm]]
                if {[dict exists $arrival $name]} { lappend below [dict get $arrival $name] }
            }
            if {[llength $below] && [tcl::mathfunc::min {*}$below] - $low >= $clock_trim_allowance} {
                set moved [clock_loads $net]
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $driver} continue
                    $iterm disconnect
                    $iterm connect $input_net
                }
                puts [format "route: clock trim, %s skew %.3f ns (%.3f to %.3f ns), latest %s; %s bypassed, its %d loads moved to %s (%d registers below, earliest at %.3f ns)" \
                    $clock [expr {$high - $low}] $low $high [get_full_name $latest] [$driver getName] [llength $moved] [$input_net getName] \
                    [llength $below] [tcl::mathfunc::min {*}$below]]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                return 1
            }
        }
        set leaf 0
        set net $input_net
    }
    puts [format "route: clock trim, %s skew %.3f ns (%.3f to %.3f ns), latest %s; no buffer on its path can be bypassed" \
        $clock [expr {$high - $low}] $low $high [get_full_name $latest]]
    return 0
}

# Slew margin of the repair on extracted wires
# A level may keep more of the slew limit in hand here than before routing (routed_slew_margin),
# so that repair buffers the long nets of weak drivers, which setup repair left alone; the others
# keep the margin of the earlier stages.
if {![info exists routed_slew_margin]} { set routed_slew_margin $slew_margin }

set previous_slew_pins {}
for {set round 0} {1} {incr round} {
    read_routed_parasitics $::env(OUT_DIR)/route
    lassign [routed_state] setup hold_slow hold_fast slews loads clock_slews skew
    set slew_pins [slew_violators]
    set lasting_slew_pins {}
    foreach pin $slew_pins {
        if {$pin in $previous_slew_pins} { lappend lasting_slew_pins $pin }
    }
    set previous_slew_pins $slew_pins
    puts [format "route: routed round %d, setup %.3f ns (TNS %.3f) at the slow corner, hold %.3f ns slow and %.3f ns fast, %d slew and %d load violations, %d slow clock pins, core_clk skew %.3f ns" \
        $round $setup [total_negative_slack -max -corner slow] $hold_slow $hold_fast $slews $loads $clock_slews $skew]
    if {$round == $routed_rounds || ($setup >= $routed_setup_margin && min($hold_slow, $hold_fast) >= 0.0 && $slews + $loads + $clock_slews == 0 &&
        $skew <= $clock_trim_target)} break

    global_route -start_incremental
    trim_clock_tree core_clk
    size_up_slow_drivers $lasting_slew_pins
    buffer_slow_clock_pins
    repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $routed_setup_margin
    sram_hold_margin [expr {$sram_hold_margin - $hold_margin}]
    repair_timing -hold -hold_margin $hold_margin
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/final/pyroxene_l2c.def
write_verilog $::env(OUT_DIR)/final/pyroxene_l2c.v
