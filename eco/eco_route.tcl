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

detailed_route -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
foreach net $held { $net clearSpecial }
check_antennas -report_file $::env(OUT_DIR)/reports/antenna.rpt

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/final/pyroxene_l2c.def
write_verilog $::env(OUT_DIR)/final/pyroxene_l2c.v
