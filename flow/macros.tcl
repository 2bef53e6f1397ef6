# SRAM placement, halos and channel mouths
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macros: $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

# Puts the macro's lower left corner at x y, snapped to the sites and rows, with its pins facing the channel.
proc put_macro {inst x y orient} {
    upvar #0 dbu dbu core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
    set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
    upvar #0 dbu dbu
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
         [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Heights
set duplicate_height [lindex [macro_size $block [lindex $duplicate_tags 0]] 1]
set tag_height [lindex [macro_size $block [lindex $tag_arrays 0]] 1]
set bank_height [lindex [macro_size $block *u_bank0*[lindex $bank_row_parts 0]*] 1]
set check_height [lindex [macro_size $block *u_bank0*${check_part}*] 1]

# The bank side sets the corridor: its channels are sized for the banks' logic, and the bands above
# and below the rows take what is left. The column side then stacks on the same corridor, and its
# bands, which are taller, hold the check-bit macros.
set bank_stack [expr {2 * $bank_height + $bank_channel}]
set band_east [expr {($core_y1 - $core_y0 - 2 * $bank_stack - $corridor_height - 4 * $halo_other) / 2}]
set corridor_bottom [expr {$core_y0 + $band_east + 2 * $halo_other + $bank_stack}]
set corridor_top [expr {$corridor_bottom + $corridor_height}]

set upper_stack [expr {4 * $duplicate_height + 2 * $compare_channel + $halo_other}]
set lower_stack [expr {2 * $tag_height + $tag_channel}]
set upper_bottom [expr {$corridor_top + $halo_other}]
set upper_top [expr {$upper_bottom + $upper_stack}]
set lower_top [expr {$corridor_bottom - $halo_other}]
set lower_bottom [expr {$lower_top - $lower_stack}]
set band_height [expr {min($core_y1 - $upper_top, $lower_bottom - $core_y0) - $halo_other}]

set band_need [expr {$check_height + $halo_channel + $band_strip}]
if {$band_height < $band_need || $band_east < $band_east_least} {
    error [format "macros: the core is %.0f um high, which leaves bands of %.0f um beside the column and %.0f um beside the bank rows; a check-bit macro needs %.0f um and the ports %.0f um" \
        [expr {$core_y1 - $core_y0}] $band_height $band_east $band_need $band_east_least]
}

# West column
# Each pair of duplicate-tag arrays faces one compare channel, and the tag arrays face the tag channel.
set column_x $core_x0
set y $upper_top
foreach {north south} $duplicate_tags {
    put_macro [find_macro $north] $column_x [expr {$y - $duplicate_height}] R0
    set y [expr {$y - $duplicate_height - $compare_channel}]
    put_macro [find_macro $south] $column_x [expr {$y - $duplicate_height}] MX
    set y [expr {$y - $duplicate_height - $halo_other}]
}
put_macro [find_macro [lindex $tag_arrays 0]] $column_x [expr {$lower_top - $tag_height}] R0
put_macro [find_macro [lindex $tag_arrays 1]] $column_x $lower_bottom MX

# Bank rows
# Banks 0 and 2 face down into channels A and B, banks 1 and 3 face up into them. The spine keeps its
# planned width, and whatever the outline adds beyond the macro rows opens a gap between the two data
# macros of each row. It gives the banks' logic room beside their pins, and the corridor a way north
# and south between the rows, which the SRAMs otherwise close on Metal1 to Metal4.
set column_east [lindex [macro_box [find_macro [lindex $duplicate_tags 0]]] 2]
set bank_x [expr {$column_east + 2 * $halo_channel + $spine_width}]
set bank_x1 [expr {$core_x1 - $east_strip_width}]
set row_gap [expr {$bank_x1 - $bank_x - $bank_row_width}]
if {$row_gap < $row_gap_least} {
    set bank_x [expr {$bank_x1 - $bank_row_width}]
    set row_gap 0.0
}
lassign $bank_row_parts west_part east_part
set east_width [lindex [macro_size $block *u_bank0*${east_part}*] 0]
set bank_ys [list [expr {$upper_bottom + $bank_height + $bank_channel}] $upper_bottom \
    [expr {$lower_top - $bank_height}] [expr {$lower_top - $bank_stack}]]
foreach bank {0 1 2 3} y $bank_ys orient {R0 MX R0 MX} {
    put_macro [find_macro *u_bank${bank}*${west_part}*] $bank_x $y $orient
    put_macro [find_macro *u_bank${bank}*${east_part}*] [expr {$bank_x1 - $east_width}] $y $orient
}

# Check-bit macros
# They stand side by side in the bands over the east end of the column, where the bands are tallest,
# back to back with the column and with their pins facing the band. The spine's ends stay open, and
# their wires reach channels A and B down the spine. The two of a band keep check_gap between them:
# abutted on the site grid they left a 0.32 um seam, in which the kit's rules NBL.c, NBL.d and NW.b1
# flagged their well and buried-layer edges (run r06).
set check_width [lindex [macro_size $block *u_bank0*${check_part}*] 0]
if {$column_east - 2 * $check_width - $check_gap < $core_x0} {
    error [format "macros: two check-bit macros and their gap need %.1f um, the column gives %.1f um" \
        [expr {2 * $check_width + $check_gap}] [expr {$column_east - $core_x0}]]
}
foreach banks {{0 1} {2 3}} y [list [expr {$upper_top + $halo_other}] [expr {$lower_bottom - $halo_other - $check_height}]] \
        orient {MX R0} {
    set x [expr {$column_east - 2 * $check_width - $check_gap}]
    foreach bank $banks {
        set inst [find_macro *u_bank${bank}*${check_part}*]
        put_macro $inst $x $y $orient
        set x [expr {[lindex [macro_box $inst] 2] + $check_gap}]
    }
}

# Rows under the macros
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Halos
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [macro_box $inst] x0 y0 x1 y1
    if {[$inst getOrient] eq "R0"} {
        set below $halo_channel
        set above $halo_other
    } else {
        set below $halo_other
        set above $halo_channel
    }
    if {[string match *${check_part}* [$inst getName]]} {
        set west $halo_other
        set east $halo_channel
    } elseif {$x1 < $bank_x} {
        set west 0.0
        set east $halo_channel
    } else {
        set west $halo_channel
        set east [expr {$x1 < $bank_x1 - 1.0 ? $halo_channel : 0.0}]
    }
    set box [list [expr {max($core_x0, $x0 - $west)}] [expr {max($core_y0, $y0 - $below)}] \
                  [expr {min($core_x1, $x1 + $east)}] [expr {min($core_y1, $y1 + $above)}]]
    lassign $box bx0 by0 bx1 by1
    odb::dbBlockage_create $block [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
}

# Channel mouths
# Soft blockages keep the placer from filling the ends of each channel, where its wires turn into the spine.
set column_x1 [expr {[lindex [macro_box [find_macro [lindex $duplicate_tags 0]]] 2] + $halo_channel}]
set mouths {}
foreach {north south} [concat $duplicate_tags $tag_arrays] {
    set top [expr {[lindex [macro_box [find_macro $north]] 1] - $halo_channel}]
    set bottom [expr {[lindex [macro_box [find_macro $south]] 3] + $halo_channel}]
    lappend mouths [list [expr {$column_x1 - $halo_channel - $mouth_depth}] $bottom [expr {$column_x1 - $halo_channel}] $top]
}
set channel_a [list [expr {[lindex [macro_box [find_macro *u_bank1*[lindex $bank_row_parts 0]*]] 3] + $halo_channel}] \
                    [expr {[lindex [macro_box [find_macro *u_bank0*[lindex $bank_row_parts 0]*]] 1] - $halo_channel}]]
set channel_b [list [expr {[lindex [macro_box [find_macro *u_bank3*[lindex $bank_row_parts 0]*]] 3] + $halo_channel}] \
                    [expr {[lindex [macro_box [find_macro *u_bank2*[lindex $bank_row_parts 0]*]] 1] - $halo_channel}]]
foreach channel [list $channel_a $channel_b] {
    lassign $channel bottom top
    lappend mouths [list $bank_x $bottom [expr {$bank_x + $mouth_depth}] $top]
    lappend mouths [list [expr {$bank_x1 - $mouth_depth}] $bottom $bank_x1 $top]
}
foreach mouth $mouths {
    lassign $mouth x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Regions that the pins follow
set band_north [list [expr {$upper_top + $halo_other}] $core_y1]
set band_south [list $core_y0 [expr {$lower_bottom - $halo_other}]]
set corridor [list [expr {$lower_top + $halo_other}] [expr {$upper_bottom - $halo_other}]]
puts [format "macros: bands %.0f um beside the column and %.0f um beside the bank rows, check-bit macros leave %.0f um beside their pins" \
    $band_height $band_east [expr {$band_height - $check_height - $halo_channel}]]
puts [format "macros: corridor %.0f to %.0f um, channel A %.0f to %.0f um, channel B %.0f to %.0f um, spine %.0f um, row gap %.0f um" \
    {*}$corridor {*}$channel_a {*}$channel_b [expr {$bank_x - $column_x1 - $halo_channel}] $row_gap]
