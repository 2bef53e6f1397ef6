# Spare cell clusters on the placed layout
# Run alone, the script reads and writes its own databases. The placement can also source it once
# its cells are placed and before repair, and then the block in memory takes the spares.
source flow/settings/spares.tcl
set spares_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$spares_alone} {
    source flow/libraries.tcl
    read_db $::env(OUT_DIR)/placed.odb
    source $::env(PNR_SETTINGS)
}
file mkdir $::env(OUT_DIR)/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

foreach {kind count} $spare_recipe {
    if {[$db findMaster $kind] eq "NULL"} { error "spares: no cell $kind in the libraries" }
}
foreach kind $spare_ties {
    if {[$db findMaster $kind] eq "NULL"} { error "spares: no cell $kind in the libraries" }
}

# Keep-outs
# The hard blockages are the SRAMs with their halos, and a point keeps the given margin from them.
# The soft ones hold the channel mouths free for the wires that turn into the spine, so no cluster
# stands there either.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$blockage isSoft]]
}

proc clear_point {x y margin} {
    global keepouts core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 + $margin || $x > $core_x1 - $margin || $y < $core_y0 + $margin || $y > $core_y1 - $margin} { return 0 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1 soft
        if {!$soft && $x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { return 0 }
        if {$soft && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# Cluster centres on the grid
# A point that falls on an SRAM or in a mouth moves to the nearest clear point in its own grid
# square, so that the narrow channels and bands keep their share, and is dropped where none is
# left at half a pitch from the points before it.
proc far_from_clusters {x y spacing} {
    global clusters
    foreach {name cx cy module} $clusters {
        if {hypot($x - $cx, $y - $cy) < $spacing} { return 0 }
    }
    return 1
}

proc nearest_clear_point {x y} {
    global spare_grid_pitch spare_sram_clearance
    set step 5.0
    set reach [expr {int($spare_grid_pitch / 2 / $step)}]
    set best ""
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            set px [expr {$x + $dx * $step}]
            set py [expr {$y + $dy * $step}]
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best ne "" && $distance >= $best_distance} continue
            if {![clear_point $px $py $spare_sram_clearance] || ![far_from_clusters $px $py [expr {$spare_grid_pitch / 2}]]} continue
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

set clusters {}
set columns [expr {int(($core_x1 - $core_x0) / $spare_grid_pitch)}]
set rows [expr {int(($core_y1 - $core_y0) / $spare_grid_pitch)}]
set grid_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $spare_grid_pitch) / 2}]
set grid_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - ($rows - 1) * $spare_grid_pitch) / 2}]
set index 0
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$grid_x0 + $i * $spare_grid_pitch}]
        set y [expr {$grid_y0 + $j * $spare_grid_pitch}]
        set point [nearest_clear_point $x $y]
        if {$point eq ""} continue
        lappend clusters [format "%s%02d" $spare_prefix $index] {*}$point ""
        incr index
    }
}
set grid_clusters $index

# Extra clusters beside modules
# The clear points nearest the centroid of the module's placed cells, each at least the spacing from
# every cluster already chosen. Only the SRAM halos themselves keep them out here, since a module
# such as u_regs has its centroid in a narrow channel.
foreach {module short count} $spare_modules {
    set total 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match $module.* [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr total
    }
    if {$total == 0} { error "spares: no placed cell of $module" }
    set centre_x [expr {$sum_x / $total}]
    set centre_y [expr {$sum_y / $total}]
    puts [format "spares: %s has %d cells, centroid %.1f %.1f um" $module $total $centre_x $centre_y]

    set candidates {}
    set step 5.0
    set reach [expr {int($spare_grid_pitch / $step)}]
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            lappend candidates [list [expr {hypot($dx, $dy) * $step}] [expr {$centre_x + $dx * $step}] [expr {$centre_y + $dy * $step}]]
        }
    }
    set found 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {![clear_point $x $y $spare_module_clearance] || ![far_from_clusters $x $y $spare_module_spacing]} continue
        lappend clusters ${spare_prefix}${short}_$found $x $y $module
        if {[incr found] == $count} break
    }
    if {$found < $count} { error "spares: only $found of $count clusters found room beside $module" }
}

# Cells of each cluster
# Each cluster is laid out in three rows about its centre and then legalized with the rest.
set masters {}
foreach {kind count} $spare_recipe {
    for {set k 0} {$k < $count} {incr k} { lappend masters $kind }
}
set inputs 0
foreach kind $masters {
    foreach mterm [[$db findMaster $kind] getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    }
}
if {$inputs > [llength $spare_ties] * $spare_tie_fanout} {
    error "spares: $inputs inputs in a cluster, more than [llength $spare_ties] tie cells of $spare_tie_fanout loads take"
}
set functional [llength $masters]
lappend masters {*}$spare_ties

proc cell_name {cluster kind k} {
    return ${cluster}_[string map {sg13g2_ ""} $kind]_$k
}

# Sourced by the placement, the cells are legalized first, so that the moves below are the spares' own.
if {!$spares_alone} { detailed_placement }
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

set spare_cells {}
set members [dict create]
set tie_nets {}
foreach {cluster x y module} $clusters {
    set used [dict create]
    set widths {0.0 0.0 0.0}
    set placed {}
    foreach kind $masters {
        set k [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
        dict set used $kind [expr {$k + 1}]
        set master [$db findMaster $kind]
        set inst [odb::dbInst_create $block $master [cell_name $cluster $kind $k]]
        set row_index [lsearch -real $widths [tcl::mathfunc::min {*}$widths]]
        lappend placed $inst $row_index [lindex $widths $row_index]
        lset widths $row_index [expr {[lindex $widths $row_index] + double([$master getWidth]) / $dbu}]
        lappend spare_cells $inst
        dict lappend members $cluster $inst
    }

    set base_y [expr {$core_y0 + round(($y - $core_y0) / $row_height - 1.5) * $row_height}]
    foreach {inst row_index offset} $placed {
        set left [expr {$x - [lindex $widths $row_index] / 2 + $offset}]
        set left [expr {$core_x0 + round(($left - $core_x0) / $site_width) * $site_width}]
        set bottom [expr {$base_y + $row_index * $row_height}]
        set row_number [expr {round(($bottom - $core_y0) / $row_height)}]
        $inst setOrient [expr {$row_number % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
        $inst setPlacementStatus PLACED
    }

    # Ties, filled in recipe order
    # A spare flop held out of reset would keep an unknown state, so its reset must reach a tielo.
    set ties [lmap {inst row_index offset} [lrange $placed [expr {3 * $functional}] end] { set inst }]
    set tie_index -1
    set loads $spare_tie_fanout
    foreach {inst row_index offset} [lrange $placed 0 [expr {3 * $functional - 1}]] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {$loads == $spare_tie_fanout} {
                set tie [lindex $ties [incr tie_index]]
                set net [odb::dbNet_create $block ${cluster}_tie_$tie_index]
                foreach tie_iterm [$tie getITerms] {
                    if {[[$tie_iterm getMTerm] getIoType] eq "OUTPUT"} { $tie_iterm connect $net }
                }
                lappend tie_nets $net
                set loads 0
            }
            if {[[$iterm getMTerm] getName] eq "RESET_B" && [[$tie getMaster] getName] ne "sg13g2_tielo"} {
                error "spares: [$inst getName] RESET_B would be tied high"
            }
            $iterm connect $net
            incr loads
        }
    }
}
global_connect

# Legalization
detailed_placement
check_placement -verbose

set moved 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] old_x old_y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {double(abs($new_x - $old_x) + abs($new_y - $old_y)) / $dbu}]
    if {$distance == 0} continue
    incr moved
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
}

# Repair keeps off them
# dont_touch keeps repair from removing or resizing the spares and from buffering their tie nets.
# Their placement stays PLACED, so the legalizer may still shift them by a few sites.
set_dont_touch [get_cells [lmap inst $spare_cells { $inst getName }]]
set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]

# Cluster list
set report [open $::env(OUT_DIR)/reports/spare_cells.txt w]
puts $report "# cluster centre_x_um centre_y_um cells beside"
foreach {cluster x y module} $clusters {
    set kinds [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [dict get $members $cluster] {
        set kind [string map {sg13g2_ ""} [[$inst getMaster] getName]]
        dict incr kinds $kind
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
    }
    set cells [join [lmap {kind number} $kinds { string cat $kind : $number }] ,]
    puts $report [format "%s %.1f %.1f %s %s" $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}] $cells \
        [expr {$module eq "" ? "-" : $module}]]
}
close $report

set all [llength [$block getInsts]]
puts [format "spares: %d clusters (%d on the grid), %d spare cells of %d, %.2f%%" [expr {[llength $clusters] / 4}] \
    $grid_clusters [llength $spare_cells] $all [expr {100.0 * [llength $spare_cells] / $all}]]
puts [format "spares: %d existing cells moved, worst %.2f um (%s)" $moved $worst $worst_name]

if {$spares_alone} {
    write_db $::env(OUT_DIR)/spares.odb
    write_def $::env(OUT_DIR)/spares.def
}
