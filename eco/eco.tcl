# Early slot release on the frozen routed database
source flow/settings/route.tcl
source flow/corners.tcl
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/dont_use.tcl
source $::env(PNR_SETTINGS)
file mkdir $::env(OUT_DIR)/reports

set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]

# Clock nets keep their wires, and a new flop's clock pin is only added to its leaf net, which the
# router extends to it. The global router takes the wire off a net whose pins change, so each such
# leaf's wire is copied onto a net without pins first and put back at the end. Supply nets are
# special and have no signal wires.
set extended [dict create]

proc touch {net} {
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} return
    dict set ::touched [$net getName] $net
}

# A frozen net by its driver, or else by one of its loads
proc existing_net {refs} {
    foreach ref $refs {
        lassign $ref name pin
        if {$name eq ""} {
            set bterm [$::block findBTerm $pin]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
            continue
        }
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "eco: no net found for $refs"
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    touch $net
    return $net
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

set edits {}
set file [open $::env(EDITS)]
while {[gets $file line] >= 0} { if {$line ne ""} { lappend edits $line } }
close $file

remove_fillers
global_route -start_incremental

# Frozen nets
# Every existing net is looked up before any load moves, so that the new logic reads a patched
# net's old driver.
set resolved [dict create]
foreach edit $edits {
    set connections [switch [lindex $edit 0] cell { lindex $edit 3 } register { lindex $edit 4 } default { list }]
    foreach connection $connections {
        lassign $connection pin kind ref
        if {$kind eq "existing"} { dict set resolved $ref [existing_net $ref] }
    }
}

# Patched nets
# The frozen net keeps its driver, and its loads, repair buffers included, move to the new logic.
set swept {}
foreach edit $edits {
    if {[lindex $edit 0] ne "patch"} continue
    lassign $edit - ref name
    set old [existing_net $ref]
    set net [new_net $name]
    touch $old
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
    lappend swept $old
    puts "eco: loads of [$old getName] moved to $name"
}

# New logic
set scan_twins [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1]
set new_cells {}
set new_registers {}
foreach edit $edits {
    set kind [lindex $edit 0]
    if {$kind eq "cell"} {
        lassign $edit - name master connections
    } elseif {$kind eq "register"} {
        lassign $edit - name master clock connections templates
        set master [dict get $scan_twins $master]
        lappend new_registers [list $name $clock $templates]
    } else {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    foreach connection $connections {
        lassign $connection pin kind ref
        set net [expr {$kind eq "existing" ? [dict get $resolved $ref] : [new_net $ref]}]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

foreach edit $edits {
    if {[lindex $edit 0] ne "reconnect"} continue
    lassign $edit - name pin kind ref
    set iterm [[$block findInst $name] findITerm $pin]
    lappend swept [$iterm getNet]
    reconnect $iterm [expr {$kind eq "existing" ? [existing_net $ref] : [new_net $ref]}]
    puts "eco: $name/$pin moved to [[$iterm getNet] getName]"
}

# Port buffers
# Sign-off wants a buffer between an input port and logic, and the edits read an input port's net
# ahead of its frozen input buffer (four ports in run e02, b8), so the new logic reads the
# buffer's output instead.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell in $new_cells || ![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} continue
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] reads [$net getName] behind [$cell getName]"
            reconnect $iterm [[$cell findITerm X] getNet]
            break
        }
    }
}

# Dead logic
# Cells whose outputs no longer reach a load go, back through their inputs.
set removed {}
# The nets are kept by name, since one can be destroyed while it still waits in the list.
set swept [lmap net $swept { $net getName }]
while {[llength $swept]} {
    set net [$block findNet [lindex $swept 0]]
    set swept [lrange $swept 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [regexp {dfrbp|slgcp|tie} $master]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs { touch $input; lappend swept [$input getName] }
}
puts "eco: [llength $removed] dead cells removed: [join [lmap entry $removed { lindex $entry 0 }] { }]"

# Placement
# Each new cell starts at the middle of the cells that drive its inputs and take its output, then
# legalizes with every other cell locked, so that only new cells move.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            if {[$iterm isOutputSignal] != [$other isOutputSignal]} { lappend points [$cell getLocation] }
        }
    }
    return $points
}

# A new register then moves beside the nearest frozen register of its clock and reset, whose leaf
# it will join, so that the leaf's wire grows by a short stub only. Only leaves below sign-off's
# fanout limit of 8 take a new register: in run e02 (b8) three joined a leaf of 7 sinks.
set leaf_fanout_limit 8

proc leaf_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set register_sites [dict create]
foreach entry $new_registers {
    lassign $entry name clock templates
    set sites {}
    foreach template $templates {
        set other [$block findInst $template]
        if {$other eq "NULL"} continue
        set leaf [[$other findITerm CLK] getNet]
        if {$leaf eq "NULL" || [leaf_sinks $leaf] >= $leaf_fanout_limit - 1} continue
        lappend sites [$other getLocation]
    }
    dict set register_sites $name $sites
}

proc place_at_neighbours {} {
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $::new_cells {
            set points [neighbours $inst]
            if {![llength $points]} continue
            set x [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
            if {[dict exists $::register_sites [$inst getName]]} {
                set nearest ""
                foreach site [dict get $::register_sites [$inst getName]] {
                    set d [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
                    if {$nearest eq "" || $d < $nearest} {
                        set nearest $d
                        lassign $site x y
                    }
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}

place_at_neighbours

proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    clear_clock_wires
}

# New cells clear of the clock wires
# The router holds every clock wire where it lies, so a signal pin under a clock shape on Metal2 or
# a via has no way in. Such a cell moves along its row, with every other cell locked, until no
# clock shape covers its pins.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set clock_shapes [dict create]
set file [open $::env(CLOCK_SHAPES)]
while {[gets $file line] >= 0} {
    set fields [split $line]
    if {[llength $fields] == 5} {
        lassign $fields layer x0 y0 x1 y1
        if {$layer ne "Metal2"} continue
    } else {
        # A via's lower or upper enclosure on Metal2 lies within 0.2 um of its middle.
        lassign $fields via x y
        if {![regexp {^Via[12]} $via]} continue
        set x0 [expr {$x - 200}]; set y0 [expr {$y - 200}]; set x1 [expr {$x + 200}]; set y1 [expr {$y + 200}]
    }
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
        dict lappend clock_shapes $row [list $x0 $y0 $x1 $y1]
    }
}
close $file

proc covered_pins {inst} {
    set clearance 100
    set pins {}
    foreach iterm [$inst getITerms] {
        # A new register's clock pin joins a clock leaf only later, and the router then needs a way
        # into it past the held clock wires: on r21 the new u_regs.esr_en_q, moved off a clock wire
        # for its reset pin, had no access point left for its clock pin (DRT-0073, run e11a).
        set clock_pin [expr {[[$iterm getMTerm] getName] eq "CLK"}]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {!$clock_pin && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND})} continue
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set hit 0
        for {set row [expr {$y0 / $::bin}]} {$row <= $y1 / $::bin && !$hit} {incr row} {
            if {![dict exists $::clock_shapes $row]} continue
            foreach rect [dict get $::clock_shapes $row] {
                lassign $rect a b c d
                if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { set hit 1; break }
            }
        }
        if {$hit} { lappend pins [[$iterm getMTerm] getName] }
    }
    return $pins
}

proc clear_clock_wires {} {
    set step [[[lindex [$::block getRows] 0] getSite] getWidth]
    foreach inst $::new_cells {
        set pins [covered_pins $inst]
        if {![llength $pins]} continue
        lassign [$inst getLocation] x y
        set clear 0
        foreach offset {2 -2 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32} {
            set locked {}
            foreach other [$::block getInsts] {
                if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
                    $other setPlacementStatus LOCKED
                    lappend locked $other
                }
            }
            $inst setLocation [expr {$x + $offset * $step}] $y
            detailed_placement
            foreach other $locked { $other setPlacementStatus PLACED }
            if {![llength [covered_pins $inst]]} {
                set clear 1
                break
            }
        }
        lassign [$inst getLocation] new_x new_y
        puts [format "eco: %s pins %s under clock wires, moved by %.2f um%s" [$inst getName] $pins \
            [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($::dbu)}] [expr {$clear ? "" : ", still covered"}]]
    }
}

legalize_new_cells

# Clock, reset and scan of the new registers
# Each joins the clock leaf and reset net of the nearest frozen register of its own clock and reset,
# and the nearest scan enable, each on a net below the fanout limit. In run e03 (c1) two new flops
# took the scan enable of their clock neighbour, whose buffer then drove 10 pins.
proc chain_of {inst} {
    set steps 0
    set net [[$inst findITerm SCD] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] - chain]} { return [list $chain $steps] }
        }
        set previous ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
        }
        if {$previous eq ""} { error "eco: chain of [$inst getName] broken at [$net getName]" }
        # Hold repair put delay cells and buffers into some scan paths.
        set scan_input [$previous findITerm SCD]
        if {$scan_input eq "NULL"} {
            set net [[$previous findITerm A] getNet]
            continue
        }
        set net [$scan_input getNet]
        incr steps
    }
}

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    expr {abs($ox - $x) + abs($oy - $y)}
}

proc nearest_with_room {inst candidates pin} {
    set best ""
    foreach other $candidates {
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [leaf_sinks $net] >= $::leaf_fanout_limit} continue
        if {$best eq "" || [distance $inst $other] < [distance $inst $best]} { set best $other }
    }
    if {$best eq ""} { error "eco: no $pin net below the fanout limit for [$inst getName]" }
    return $best
}

# Frozen chains
# Each new register goes into the shortest chain of its clock, so that the chains stay balanced. In
# run e03 (c1) the three new core_clk flops went into one chain, which then held 1,022 flops
# against 1,019 or 1,020 in the others. The chains are followed back from their scan_out ports.
set chain_length [dict create]
set chain_clock [dict create]
set file [open $::env(FROZEN_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) } $line - chain clock]} {
        dict set chain_clock $chain $clock
        dict set chain_length $chain 0
    }
}
close $file

set chain_of_register [dict create]
dict for {chain clock} $chain_clock {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set scan_input [$driver findITerm SCD]
        if {$scan_input eq "NULL"} {
            set input [$driver findITerm A]
            if {$input eq "NULL"} { error "eco: chain $chain broken at [$driver getName]" }
            set net [$input getNet]
            continue
        }
        dict set chain_of_register [$driver getName] $chain
        dict incr chain_length $chain
        set net [$scan_input getNet]
    }
}
puts "eco: frozen chain lengths [dict values $chain_length]"

set chain_growth [dict create]
set report [open $::env(OUT_DIR)/reports/eco_registers.txt w]
foreach entry $new_registers {
    lassign $entry name clock templates
    set inst [$block findInst $name]
    set candidates {}
    foreach template $templates {
        set other [$block findInst $template]
        if {$other ne "NULL" && [[$other findITerm Q] getNet] ne "NULL"} { lappend candidates $other }
    }
    set nearest [nearest_with_room $inst $candidates CLK]
    set reset_source [nearest_with_room $inst $candidates RESET_B]
    set enable_source [nearest_with_room $inst $candidates SCE]

    set shortest ""
    dict for {chain length} $chain_length {
        if {[dict get $chain_clock $chain] eq $clock && ($shortest eq "" || $length < $shortest)} { set shortest $length }
    }
    set neighbour ""
    dict for {register chain} $chain_of_register {
        if {[dict get $chain_clock $chain] ne $clock || [dict get $chain_length $chain] != $shortest} continue
        set other [$block findInst $register]
        if {$neighbour ne "" && [distance $inst $other] >= [distance $inst $neighbour]} continue
        set next_pins {}
        foreach iterm [[[$other findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next_pins $iterm }
        }
        if {[llength $next_pins] != 1} continue
        set neighbour $other
        set next_pin [lindex $next_pins 0]
    }
    if {$neighbour eq ""} { error "eco: no register to join for $name" }
    dict incr chain_length [dict get $chain_of_register [$neighbour getName]]

    set leaf [[$nearest findITerm CLK] getNet]
    if {![dict exists $extended [$leaf getName]]} {
        set copy [odb::dbNet_create $block "eco_clock_copy_[dict size $extended]"]
        $copy setSigType CLOCK
        odb::dbWire_create $copy
        [$copy getWire] append [$leaf getWire]
        dict set extended [$leaf getName] $copy
    }
    foreach {pin source} [list CLK $nearest RESET_B $reset_source SCE $enable_source] {
        set net [[$source findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set q_net [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect [[$neighbour findITerm Q] getNet]
    touch [[$neighbour findITerm Q] getNet]
    reconnect $next_pin $q_net

    lassign [chain_of $inst] chain position
    dict incr chain_growth $chain
    set line [format "%s clock net %s as %s (%.1f um), reset net %s, scan enable %s, chain %d after %s (position %d, %.1f um)" \
        $name [[[$inst findITerm CLK] getNet] getName] [$nearest getName] [expr {[distance $inst $nearest] / double($dbu)}] \
        [[[$inst findITerm RESET_B] getNet] getName] [[[$inst findITerm SCE] getNet] getName] $chain [$neighbour getName] \
        $position [expr {[distance $inst $neighbour] / double($dbu)}]]
    puts "eco: $line"
    puts $report $line
}
close $report

# Scan chain lengths
set in [open $::env(FROZEN_CHAINS)]
set out [open $::env(OUT_DIR)/scan_chains.txt w]
while {[gets $in line] >= 0} {
    if {[regexp {^(chain (\d+) \S+ )(\d+)( .*)$} $line - start chain length rest] && [dict exists $chain_growth $chain]} {
        set line "$start[expr {$length + [dict get $chain_growth $chain]}]$rest"
    }
    puts $out $line
}
close $in
close $out

# Repair of the new logic
proc worst_new_path {} {
    set pins {}
    foreach inst $::new_cells { lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] }
    set path [lindex [find_timing_paths -through $pins -path_delay max -sort_by_slack] 0]
    if {$path eq ""} { return "none" }
    format "%s to %s, slack %.3f ns" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Global routes of the changed nets
# Repair reads the changed nets on their global routes, since on placement estimates it saw the new
# paths 1.1 ns better than the routed layout then read them (run e01), where new nets took detours.
proc clear_touched_wires {} {
    dict for {name net} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Wire capacitance of the estimates
# The platform's estimate gives Metal5 about half the capacitance that extraction finds on it. A
# fit of 8,878 routed nets longer than 200 um of run e03 (c2) gave 0.166, 0.201, 0.194 and
# 0.152 fF/um on Metal2 to Metal5 at the typical corner. The new nets are timed with those values
# at the slow corner's 1.12. Repair had read a path into u_seq.release_q at +0.94 ns, and routed
# it missed by 0.42 ns, where a new nor2_1 drove 0.127 pF over 460 um (c2).
foreach {layer capacitance} {Metal2 1.662E-04 Metal3 2.014E-04 Metal4 1.937E-04 Metal5 1.520E-04} {
    set_layer_rc -layer $layer -capacitance [expr {$capacitance * [dict get $corner_capacitance slow]}]
}

# Frozen nets on their extraction
# On global routes alone the frozen layout of run r17 read 16,468 endpoints short of the repair's
# margin, the worst path through the new logic at -4.6 ns, where its extraction met setup, so repair
# spent itself on frozen paths that it may not change (run e06). Every net that keeps its pins is
# timed on the frozen layout's extraction, and only the new and changed nets on global routes.
proc read_frozen_parasitics {} {
    set list $::env(OUT_DIR)/reports/estimated_nets.txt
    set file [open $list w]
    puts $file [join [dict keys $::touched] \n]
    close $file
    foreach corner {slow fast} {
        set spef $::env(OUT_DIR)/reports/frozen.$corner.spef
        exec awk -f eco/frozen_spef.awk $list $::env(FROZEN_SPEF).$corner.spef > $spef
        read_spef -corner $corner $spef
    }
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
clear_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
read_frozen_parasitics
puts "eco: worst path through the new logic on global routes, [worst_new_path]"

# Critical chains
# Placed at the middle of all their neighbours, the new cells of the worst path were drawn apart by
# their side inputs, and the path ran back and forth over 600 um (run e02, b1). The new cells on the
# worst paths through the new logic are now placed evenly between the cells before and after them
# on the path, worst path first, and the side inputs take the long wires.
proc place_critical_paths {count} {
    set pins {}
    foreach inst $::new_cells { lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] }
    set new [dict create]
    foreach inst $::new_cells { dict set new [$inst getName] 1 }
    set placed [dict create]
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set chain {}
        foreach point [get_property $path points] {
            set pin [sta::sta_to_db_pin [get_property $point pin]]
            if {$pin eq "NULL"} continue
            set inst [$pin getInst]
            if {[lindex $chain end] ne $inst} { lappend chain $inst }
        }
        set movable {}
        for {set i 1} {$i < [llength $chain] - 1} {incr i} {
            set inst [lindex $chain $i]
            if {[dict exists $new [$inst getName]] && ![dict exists $placed [$inst getName]]} { lappend movable $i }
        }
        for {set pass 0} {$pass < 30} {incr pass} {
            foreach i $movable {
                lassign [[lindex $chain [expr {$i - 1}]] getLocation] x0 y0
                lassign [[lindex $chain [expr {$i + 1}]] getLocation] x1 y1
                [lindex $chain $i] setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            }
        }
        foreach i $movable { dict set placed [[lindex $chain $i] getName] 1 }
    }
    puts "eco: [dict size $placed] new cells placed along the worst [llength $paths] paths through the new logic"
}

global_route -start_incremental
place_critical_paths 20
legalize_new_cells
clear_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
read_frozen_parasitics
puts "eco: worst path through the new logic after placing the critical chains, [worst_new_path]"

# Repair may remove cells that it put in, so the new cells are found again by name after it.
set names_before [dict create]
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
set new_names [lmap inst $new_cells { $inst getName }]

# Frozen cells and nets are kept from repair, so that it sizes the new cells and the frozen cells
# that share a logic net with them, and buffers only those nets. The clock, reset and scan nets of
# the new registers stay as they are.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set released [dict create]
foreach inst $new_cells {
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        unset_dont_touch [get_nets [$net getName]]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock] || [$cell getName] in $new_names} continue
            unset_dont_touch [get_cells [$cell getName]]
            dict set released [$cell getName] [[$cell getMaster] getName]
        }
    }
}

# Setup margin of the repair
# The margin covers what extraction of the detailed wires adds to the global routes' estimate on
# the new paths. With the frozen nets on their extraction the worst new path read -0.332 ns on
# global routes and -0.331 ns once routed (run e07), where 0.8 ns had been kept for an error of
# 0.5 to 0.7 ns on placement-era estimates (run e02). A margin that far off the path's slack had
# the repair take the target as out of reach and stop early, and two rounds were still gaining
# 1.8 ns when they ran out.
set eco_setup_margin 0.3
set eco_repair_rounds 4

# Frozen gates on the worst paths through the new logic
# A new register joins the nearest clock leaf with room, which can stand far from the logic that
# its output joins: u_seq.release_q stood 830 um from the slot logic (run e08), and repair of the
# new cells alone stopped at -0.779 ns. The frozen gates on the worst paths through the new logic
# are released for sizing too, and each one that repair changes counts among the ECO's cells.
set eco_path_count 100
set new_pins {}
foreach inst $new_cells { lappend new_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] }
set path_gates 0
foreach path [find_timing_paths -through $new_pins -path_delay max -group_path_count $eco_path_count \
        -endpoint_path_count 1 -sort_by_slack -slack_max $eco_setup_margin] {
    foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL"} continue
        set cell [$pin getInst]
        set master [[$cell getMaster] getName]
        if {[$cell getName] in $new_names || [dict exists $released [$cell getName]]} continue
        if {[[$cell getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp|tie|antenna)} $master]} continue
        if {[regexp {^(input|output|clkbuf|clock_)} [$cell getName]]} continue
        unset_dont_touch [get_cells [$cell getName]]
        dict set released [$cell getName] $master
        incr path_gates
    }
}
puts "eco: $path_gates frozen gates on the worst paths through the new logic released for sizing"

# Pins of the released cells before repair
set released_pins [dict create]
dict for {name master} $released {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        dict set released_pins $name [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}

# New and resized cells after a repair
# Frozen cells that repair resized legalize with the new ones. A released cell's net is routed again
# only where repair resized the cell or moved the net to another of its pins. Routed again whole,
# the output net of u_regs.rdata_q[16], which kept its pins, carried 0.36 pF against the limit
# of 0.30 (run e03, c1).
proc collect_changes {} {
    set ::new_cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::names_before [$inst getName]] || [$inst getName] in $::new_names} { lappend ::new_cells $inst }
    }
    set ::resized {}
    dict for {name master} $::released {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set changed [expr {[[$inst getMaster] getName] ne $master}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            set before [expr {[dict exists $::released_pins $name $pin] ? [dict get $::released_pins $name $pin] : ""}]
            if {$changed || $net eq "NULL" || [$net getName] ne $before} { touch $net }
        }
        if {$changed} {
            lappend ::resized $name
            lappend ::new_cells $inst
        }
    }
    foreach inst $::new_cells {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}

# Weak drivers on the worst paths through the new logic
# Repair stops where its gain per area falls under its price. On r21 it left the worst new path,
# from u_op.op2_word[56] to u_bcast.inv_sent[1], 0.008 ns short with fill, through an inv_2 on
# 0.216 pF and an inv_1 on 0.078 pF whose edges took 0.57 and 0.43 ns (run e11b). Each new or
# released cell on those paths whose output edge is slower than this at the slow corner takes the
# next drive strength of its kind, once a round.
set eco_weak_slew 0.3
proc size_up_weak_drivers {} {
    set pins {}
    foreach inst $::new_cells { lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] }
    set sized {}
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count $::eco_path_count \
            -endpoint_path_count 1 -sort_by_slack -slack_max $::eco_setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {$name in $sized || ([dict exists $::names_before $name] && ![dict exists $::released $name])} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master - kind size]} continue
            if {[regexp {^sg13g2_(s?df|dl|s?lgcp|tie|antenna|fill|decap|ebufn|einvn)} $master]} continue
            if {[get_property $pin slew_max] <= $::eco_weak_slew} continue
            set next ""
            foreach lib_cell [get_lib_cells -quiet ${kind}_*] {
                if {![regexp "^${kind}_(\\d+)\$" [get_name $lib_cell] - other]} continue
                if {$other > $size && ($next eq "" || $other < $next)} { set next $other }
            }
            if {$next eq ""} continue
            unset_dont_touch $cell
            replace_cell $cell ${kind}_$next
            lappend sized $name
            puts [format "eco: %s (%s) drives a %.3f ns edge on the worst new paths, now %s_%s" $name $master \
                [get_property $pin slew_max] $kind $next]
        }
    }
    return [llength $sized]
}

# Repair on the global routes
# Slew and load keep 40% of their limits in hand for the error of the estimates: with the flow's 10%,
# two new loads left frozen flops at 304 and 357 fF against sign-off's 300 (run e02, b8).
set eco_electrical_margin 40
for {set round 0} {$round < $eco_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    puts "eco: repair round $round, [size_up_weak_drivers] weak drivers sized up"
    collect_changes
    legalize_new_cells
    clear_touched_wires
    global_route -end_incremental
    estimate_parasitics -global_routing
    read_frozen_parasitics
    puts "eco: repair round $round, [llength $new_cells] new or resized cells, worst path through them [worst_new_path]"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
puts "eco: [llength $resized] frozen cells resized: [join $resized { }]"

# Placed layout
# The changed nets are left without wires for the router, and the leaves that gain a pin get their
# frozen wires back. The lists of changed nets and of those leaves go with the layout.
clear_touched_wires
dict for {name copy} $extended {
    set leaf [$block findNet $name]
    if {[$leaf getWire] ne "NULL"} { odb::dbWire_destroy [$leaf getWire] }
    odb::dbWire_create $leaf
    [$leaf getWire] append [$copy getWire]
    odb::dbWire_destroy [$copy getWire]
    odb::dbNet_destroy $copy
}
puts "eco: [dict size $touched] nets to route again, [dict size $extended] clock nets to extend"
set out [open $::env(OUT_DIR)/reports/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
set out [open $::env(OUT_DIR)/reports/eco_clock_nets.txt w]
puts $out [join [lsort [dict keys $extended]] \n]
close $out
write_def $::env(OUT_DIR)/placed.def
write_db $::env(OUT_DIR)/placed.odb
