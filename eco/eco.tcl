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
file mkdir $::env(OUT_DIR)/reports $::env(OUT_DIR)/final

set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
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

# Dead logic
# Cells whose outputs no longer reach a load go, back through their inputs.
set removed {}
while {[llength $swept]} {
    set net [lindex $swept 0]
    set swept [lrange $swept 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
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
    foreach input $inputs { touch $input; lappend swept $input }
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

for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set points [neighbours $inst]
        if {![llength $points]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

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
}
legalize_new_cells

# Clock, reset and scan of the new registers
# Each joins the clock leaf, reset net and scan enable of the nearest frozen register of its own
# clock and reset, and goes into a chain right behind the nearest such register whose output
# reaches the next scan input directly.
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

set chain_growth [dict create]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUT_DIR)/reports/eco_registers.txt w]
foreach entry $new_registers {
    lassign $entry name clock templates
    set inst [$block findInst $name]
    set nearest ""
    set neighbour ""
    foreach template $templates {
        set other [$block findInst $template]
        if {$other eq "NULL" || [[$other findITerm Q] getNet] eq "NULL"} continue
        set d [distance $inst $other]
        if {$nearest eq "" || $d < [distance $inst $nearest]} { set nearest $other }
        set next_pins {}
        foreach iterm [[[$other findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next_pins $iterm }
        }
        if {[llength $next_pins] != 1} continue
        if {$neighbour eq "" || $d < [distance $inst $neighbour]} {
            set neighbour $other
            set next_pin [lindex $next_pins 0]
        }
    }
    if {$neighbour eq ""} { error "eco: no register to join for $name" }

    foreach pin {CLK RESET_B SCE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set q_net [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect [[$neighbour findITerm Q] getNet]
    touch [[$neighbour findITerm Q] getNet]
    reconnect $next_pin $q_net

    lassign [chain_of $inst] chain position
    dict incr chain_growth $chain
    set line [format "%s clock net %s and reset net %s as %s (%.1f um), chain %d after %s (position %d, %.1f um)" \
        $name [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm RESET_B] getNet] getName] [$nearest getName] \
        [expr {[distance $inst $nearest] / double($dbu)}] $chain [$neighbour getName] $position \
        [expr {[distance $inst $neighbour] / double($dbu)}]]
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

estimate_parasitics -placement
puts "eco: worst path through the new logic on estimated wires, [worst_new_path]"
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
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]] || [$inst getName] in $new_names} { lappend new_cells $inst }
}
puts "eco: [llength $new_cells] new cells after repair"

# Frozen cells that repair resized legalize with the new ones, and the nets of every cell that it
# could change are routed again, since it also swaps pins.
set resized {}
dict for {name master} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
        lappend new_cells $inst
    }
}
puts "eco: [llength $resized] frozen cells resized: [join $resized { }]"
legalize_new_cells
foreach inst $new_cells {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
estimate_parasitics -placement
puts "eco: after repair of the new logic, [worst_new_path]"

# Routing of the changed nets
# The wires of every net whose pins changed or moved are removed, and only those are routed again.
dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
set out [open $::env(OUT_DIR)/reports/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/reports/eco_congestion.rpt

detailed_route -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $::env(OUT_DIR)/reports/antenna.rpt

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/final/pyroxene_l2c.def
write_verilog $::env(OUT_DIR)/final/pyroxene_l2c.v
