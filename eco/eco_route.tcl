# Route of the changed nets, fill and the ECO's routed database
source flow/settings/route.tcl
source flow/corners.tcl
read_db $::env(OUT_DIR)/placed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/dont_use.tcl
source $::env(PNR_SETTINGS)
file mkdir $::env(OUT_DIR)/final

# Held clock wires
# The router moves the wires of neighbouring nets to make way, clock trunks too, and neither wire
# type FIXED nor dont_touch stops it (38 clock nets moved in run e01). Clock nets made special for
# the route keep their wires. The leaves that new flops join stay regular with their frozen wires,
# and the router extends them to the new pins.
set block [ord::get_db_block]
set file [open $::env(OUT_DIR)/reports/eco_clock_nets.txt]
set extended [split [string trim [read $file]] \n]
close $file
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getName] ni $extended} {
        $net setSpecial
        lappend held $net
    }
}
puts "eco_route: [llength $held] clock nets held, [llength $extended] leaves extended"

# Held loaded nets
# Frozen nets close to the load limit keep their wires too. Routed again around new wires, the
# output of u_regs.rdata_q[16] went from 257 to 304 fF of wire at the slow corner, and a buffer's
# from 240 to 307 fF (run e03, c2). Names are compared without their escapes.
set file [open $::env(OUT_DIR)/reports/eco_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] { dict set changed [string map {\\ {}} $name] $name }
close $file
set file [open $::env(OUT_DIR)/reports/loaded_nets.txt]
set loaded [dict create]
foreach name [split [string trim [read $file]] \n] { dict set loaded [string map {\\ {}} $name] 1 }
close $file

# A loaded net whose Metal2 or via shapes lie over a pin of a changed net stays free, since the
# router could not reach that pin through a held shape (a frozen inverter's input in run e03, c4).
set bin 10000
set shapes [dict create]
set file [open $::env(OUT_DIR)/reports/clock_shapes.txt.held]
while {[gets $file line] >= 0} {
    set fields [split $line]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {[llength $fields] == 6} {
        lassign $fields net layer x0 y0 x1 y1
        if {$layer ne "Metal2"} continue
    } else {
        lassign $fields net via x y
        if {![regexp {^Via[12]} $via]} continue
        set x0 [expr {$x - 200}]; set y0 [expr {$y - 200}]; set x1 [expr {$x + 200}]; set y1 [expr {$y + 200}]
    }
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
        dict lappend shapes $row [list $name $x0 $y0 $x1 $y1]
    }
}
close $file
set freed [dict create]
foreach name [dict values $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x0 [$box xMin]; set x1 [$box xMax]
        set y0 [$box yMin]; set y1 [$box yMax]
        for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
            if {![dict exists $shapes $row]} continue
            foreach shape [dict get $shapes $row] {
                lassign $shape other a b c d
                if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { dict set freed $other 1 }
            }
        }
    }
}

set held_loaded 0
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {![dict exists $loaded $name] || [dict exists $changed $name] || [dict exists $freed $name]} continue
    $net setSpecial
    lappend held $net
    incr held_loaded
}
puts "eco_route: $held_loaded frozen nets near the load limit held, [dict size $freed] left free beside changed pins"

detailed_route -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
foreach net $held { $net clearSpecial }

# Frozen nets over their load limit
# Held nets keep their wires, but the router may lay changed nets on the free tracks beside them.
# Three new nets ran within two tracks of u_bcast.g_core[0].raw_q[3] for 536, about 600 and 110 um,
# its wire went from 227 to 304 fF at the slow corner, and its flop drove 316 fF against 300 (run
# e03, c8). For each frozen net that the extraction puts over its load limit, the free tracks within
# two pitches of its wires are blocked, and the changed nets that ran there are routed again.
read_routed_parasitics $::env(OUT_DIR)/reports/eco_route_parasitics
foreach suffix {spef slow.spef fast.spef} { file delete $::env(OUT_DIR)/reports/eco_route_parasitics.$suffix }
report_check_types -max_capacitance -violators > $::env(OUT_DIR)/reports/eco_route_loads.rpt
set victims {}
set file [open $::env(OUT_DIR)/reports/eco_route_loads.rpt]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line - pin]} continue
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {![llength $driver]} { error "eco_route: pin $pin of the load report not found" }
    set net [string map {\\ {}} [get_full_name [get_nets -of_objects $driver]]]
    puts "eco_route: $line"
    if {![dict exists $changed $net]} { lappend victims $net }
}
close $file
puts "eco_route: [llength $victims] frozen nets over their load limit after the route"

if {[llength $victims]} {
    set file [open $::env(OUT_DIR)/reports/eco_victims.txt w]
    puts $file [join $victims \n]
    close $file
    write_def $::env(OUT_DIR)/reports/eco_route_first.def
    puts [exec $::env(PYTHON) eco/coupled_nets.py $::env(OUT_DIR)/reports/eco_route_first.def $::env(TECH_LEF) \
        $::env(OUT_DIR)/reports/eco_victims.txt $::env(OUT_DIR)/reports/eco_nets.txt $::env(OUT_DIR)/reports/eco_blocks.txt]
    file delete $::env(OUT_DIR)/reports/eco_route_first.def

    set tech [ord::get_db_tech]
    set blocks {}
    set rerouted {}
    set file [open $::env(OUT_DIR)/reports/eco_blocks.txt]
    while {[gets $file line] >= 0} {
        set fields [split $line]
        if {[lindex $fields 0] eq "block"} {
            lassign $fields - layer x0 y0 x1 y1
            lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
        } elseif {[lindex $fields 0] eq "reroute"} {
            lappend rerouted [$block findNet [lindex $fields 1]]
        }
    }
    close $file

    global_route -start_incremental
    foreach net $rerouted { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    foreach net $held { $net setSpecial }
    detailed_route -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    foreach net $held { $net clearSpecial }
    foreach obstruction $blocks { odb::dbObstruction_destroy $obstruction }
    puts "eco_route: [llength $rerouted] changed nets routed again clear of [llength $blocks] blocked stretches"
}
check_antennas -report_file $::env(OUT_DIR)/reports/antenna.rpt

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/final/pyroxene_l2c.def
write_verilog $::env(OUT_DIR)/final/pyroxene_l2c.v
