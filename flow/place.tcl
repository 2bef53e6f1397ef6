# Placement: first placement, scan chains, timing-driven placement and repair
source flow/settings/place.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} { source $::env(LEVEL_SETTINGS)/place.tcl }
source flow/libraries.tcl
read_db $::env(OUT_DIR)/floorplan.odb
read_sdc $::env(SDC)
source flow/parasitics.tcl
source flow/scan.tcl
source $::env(PNR_SETTINGS)
source flow/dont_use.tcl

# Tag pipeline, for levels that ask for it (flow/tag_channel.tcl)
if {[info exists tag_channel_margin]} {
    source flow/tag_channel.tcl
    tag_channel_hold
}

# First placement for the chains
global_placement -density $place_density -random_seed $place_seed -skip_routability

if {[info exists tag_channel_margin]} { tag_channel_placed }

# Scan chains by location
scan_stitch [list core_clk $core_chains 0 fab_clk $fab_chains $core_chains] $::env(OUT_DIR)/scan_chains.txt

# Port buffers
# Every switching port gets a buffer of its own, clock inputs left to the tree. They go in once the
# chains are stitched, since the scan inputs drive nothing before, and the first run left three of
# them without a buffer. Repair merged the buffer of mc_wr_ready into its logic during placement
# (run r18), which sign-off's port check fails, so the input buffers are held from here on. The
# output buffers stay free until routing, since held at their first size they drove up to 0.38 pF
# of wire to the pins against 0.30 pF (run r19).
buffer_ports
set held 0
foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk fab_clk}} continue
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            set_dont_touch $cell
            incr held
        }
    }
}
puts "place: $held input buffers held"

# Reset trees
# Each synchronizer moves to the middle of the flops that it resets, and its tree fans out from there by place.
source flow/reset_tree.tcl
build_reset_tree u_core_rst core_reset
build_reset_tree u_fab_rst fab_reset

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# SRAM capture flops at the pins
# The 6.4 ns reads leave about a nanosecond for the wire, and the placer pulls the capture flops of
# the check-bit macros in the bands towards their banks' channels, so each flop that captures an SRAM
# output is moved next to its pin, outside the halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$side < 0 ? [$box yMin] - round($capture_offset * $dbu) : [$box yMax] + round($capture_offset * $dbu)}]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isOutputSignal] || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
            $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {$side < 0 ? $y - [[$flop getMaster] getHeight] : $y}]
            incr moved
        }
    }
}
puts "place: $moved SRAM capture flops moved to their pins"

# Spare cells, for levels that carry them
if {[info exists spare_cells] && $spare_cells} { source flow/spares.tcl }

# Electrical repair
# This also builds the buffer tree of the scan enable, which reaches every flop.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

if {[info exists tag_channel_margin]} { tag_channel_release }

write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
