# Floorplan: outline, tracks, macros, pins, scan flops and power grid
source flow/settings/floorplan.tcl
if {[info exists ::env(LEVEL_SETTINGS)] && [file exists $::env(LEVEL_SETTINGS)/floorplan.tcl]} { source $::env(LEVEL_SETTINGS)/floorplan.tcl }
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design pyroxene_l2c
read_sdc $::env(SDC)
source $::env(PNR_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Flops are counted at the size of their scan twins, so the outline holds the design as it will be placed.
source flow/scan.tcl
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline from utilization
set placed_area [expr {$cell_area * (1 + $growth_allowance) + $macro_area}]
set core_width [expr {sqrt($placed_area / $utilization * $aspect_ratio)}]

# Narrowest core that holds the macro column, the spine, a bank row without its check bits and the east strip
proc macro_size {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set master [$inst getMaster]
            set dbu [$block getDbUnitsPerMicron]
            return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        }
    }
    error "no macro matches $pattern"
}
set column_width [lindex [macro_size $block [lindex $duplicate_tags 0]] 0]
set bank_row_width 0.0
foreach part $bank_row_parts {
    set bank_row_width [expr {$bank_row_width + [lindex [macro_size $block *u_bank0*${part}*] 0]}]
}
set floor_width [expr {$column_width + 2 * $halo_channel + $spine_width + $bank_row_width + $east_strip_width}]
puts [format "floorplan: %.0f um wide from utilization, %.0f um at least for the macro rows" $core_width $floor_width]
if {$core_width < $floor_width} {
    puts "floorplan: [format %.0f $core_width] um from utilization is below the [format %.0f $floor_width] um that the macro rows need; the core is widened"
    set core_width $floor_width
}
set core_height [expr {$core_width / $aspect_ratio}]

# Snap to the site grid
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {[info exists core_size_kept]} {
    lassign $core_size_kept core_width core_height
    puts [format "floorplan: the core is kept at %.2f x %.2f um" $core_width $core_height]
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%% now and %.1f%% with %.0f%% added by repair and the tree" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}] [expr {100.0 * $growth_allowance}]]

# Routing tracks
# The kit's cells sit on a 0.48 um by 0.42 um grid, so the tracks follow it on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source flow/parasitics.tcl

source flow/macros.tcl
source flow/pins.tcl

scan_swap

source flow/pdn.tcl

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
