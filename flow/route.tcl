# Routing: global route, antenna repair, detailed route and fill
source flow/settings/route.tcl
source flow/corners.tcl
read_db $::env(OUT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/dont_use.tcl
source $::env(PNR_SETTINGS)
file mkdir $::env(OUT_DIR)/reports $::env(OUT_DIR)/final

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
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [slow_clock_pins]]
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

# Each clock net with slow sinks gets a buffer beside them, which drives them over a short wire.
set clock_buffers 0
proc buffer_slow_clock_pins {} {
    global clock_buffers clock_slew_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
        set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
        insert_buffer -buffer_cell $clock_slew_buffer -load_pins $pins -location $location \
            -buffer_name clock_slew_$clock_buffers -net_name clock_slew_$clock_buffers
        puts "route: [llength $pins] clock pins of $net behind clock_slew_$clock_buffers"
        incr clock_buffers
    }
}
for {set round 0} {1} {incr round} {
    read_routed_parasitics $::env(OUT_DIR)/route
    lassign [routed_state] setup hold_slow hold_fast slews loads clock_slews
    puts [format "route: routed round %d, setup %.3f ns (TNS %.3f) at the slow corner, hold %.3f ns slow and %.3f ns fast, %d slew and %d load violations, %d slow clock pins" \
        $round $setup [total_negative_slack -max -corner slow] $hold_slow $hold_fast $slews $loads $clock_slews]
    if {$round == $routed_rounds || ($setup >= $routed_setup_margin && min($hold_slow, $hold_fast) >= 0.0 && $slews + $loads + $clock_slews == 0)} break

    global_route -start_incremental
    buffer_slow_clock_pins
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $routed_setup_margin
    sram_hold_margin [expr {$sram_hold_margin - $hold_margin}]
    repair_timing -hold -hold_margin $hold_margin
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
