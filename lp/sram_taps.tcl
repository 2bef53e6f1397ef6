# Earlier taps for the derivative's SRAM groups that the fast corner clocks less than 0.2 ns ahead
# Reads the routed database, moves the groups' feeds, routes the changed nets again and writes the
# layout to OUT_DIR/final and OUT_DIR/taps.odb. DATABASE and OUT_DIR come from the environment.
# The moves name nets of run l03's routed database, and the derivative's build ran this stage from
# commit f626d18 to 349dc92 (release 1.3). Layouts of the mended RTL have other nets, so it is out of
# the build.
source flow/settings/route.tcl
source flow/corners.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/dont_use.tcl
source $::env(PNR_SETTINGS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports $out_dir/final

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "sram_taps: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "sram_taps: net $name not found" }
    return $net
}

# Loads of a net, its driver aside
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# Fill cells out
# Moving a cell needs free sites, and the fill goes back once the changed nets are routed.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "sram_taps: $fillers fill cells removed"

# Nearest free spot for a cell in the rows around a point, on the site grid
proc free_spot {inst x y} {
    global block dbu
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set window [expr {40 * $dbu}]
    set boxes {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box yMax] <= $y - $window || [$box yMin] >= $y + $window} continue
        if {[$box xMax] <= $x - 4 * $window || [$box xMin] >= $x + 4 * $window} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y - $window || [$box yMin] > $y + $window} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set y0 [$box yMin]
        for {set step 0} {$step < 4 * $window / $site} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$origin + (($x - $origin) / $site + $sign * $step) * $site}]
                if {$x0 < [$box xMin] || $x0 + $width > [$box xMax]} continue
                set clear 1
                foreach other $boxes {
                    lassign $other a b c d
                    if {$a < $x0 + $width && $c > $x0 && $b < $y0 + $height && $d > $y0} { set clear 0; break }
                }
                if {!$clear} continue
                set distance [expr {abs($x0 + $width / 2 - $x) + abs($y0 + $height / 2 - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x0 $y0 [$row getOrient]] }
                break
            }
            if {$best ne "" && $step * $site > [lindex $best 0]} break
        }
    }
    if {$best eq ""} { error "sram_taps: no free spot for [$inst getName] near [expr {$x / $dbu}] [expr {$y / $dbu}] um" }
    return [lrange $best 1 3]
}

# Group changes
# channel_a_lo: the gate's leaf of region 933336 beside the feed arrives 0.11 ns earlier at the
# fast corner than the old tap, and only 13 um of stub joins it.
# compare_lower: the feed stood in the compare_upper band and its wire ran 1.2 mm out of that band
# and into the next one through its east mouth. The feed moves beside clock_region_333710, the
# region buffer near that mouth, and takes that buffer's input net. Its output net, one level
# later, left the group only 0.22 ns ahead at the fast corner.
set moves {
    channel_a_lo  clknet_leaf_0_clock_region_933336 {}
    compare_lower clknet_leaf_7_core_clk            clock_region_333710
}

set changed {}
foreach {group tap_name beside} $moves {
    set feed [find_inst sram_clock_feed_${group}*]
    set input [$feed findITerm A]
    set output_net [[$feed findITerm X] getNet]
    set old_tap [$input getNet]
    set tap [find_net $tap_name]
    if {[load_count $tap] >= 8} { error "sram_taps: $tap_name has [load_count $tap] loads, no room for a feed" }

    if {$beside ne ""} {
        set anchor [$block findInst $beside]
        if {$anchor eq "NULL"} { error "sram_taps: instance $beside not found" }
        set box [$anchor getBBox]
        lassign [free_spot $feed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y orient
        lassign [$feed getLocation] old_x old_y
        $feed setPlacementStatus PLACED
        $feed setOrient $orient
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        puts [format "sram_taps: %s moved from %.2f %.2f to %.2f %.2f um (%s)" [$feed getName] \
            [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        lappend changed $output_net
    }

    # The branch buffers are dont_touch from the tree stage, and are held again once rewired.
    set touch [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $input disconnect
    $input connect $tap
    $feed setDoNotTouch $touch
    puts "sram_taps: group $group, [$feed getName] from [$old_tap getName] to [$tap getName] ([load_count $tap] loads)"
    foreach net [list $old_tap $tap] {
        if {$net ni $changed} { lappend changed $net }
    }
}

# Route of the changed nets
# Every other net with wires is held as special while the router works, so that it keeps its wires.
global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed || [$net getWire] eq "NULL"} continue
    $net setSpecial
    lappend held $net
}
puts "sram_taps: [llength $changed] nets routed again ([join [lmap net $changed { $net getName }] {, }]), [llength $held] held"
detailed_route -output_drc $out_dir/reports/taps_drc.rpt -droute_time_limit $route_time_limit -verbose 1
foreach net $held { $net clearSpecial }
check_antennas -report_file $out_dir/reports/taps_antenna.rpt

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/taps.odb
write_def $out_dir/final/pyroxene_l2c.def
write_verilog $out_dir/final/pyroxene_l2c.v
puts "sram_taps: done"
