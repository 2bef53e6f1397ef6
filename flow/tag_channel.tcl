# Tag pipeline in its channel, for levels that set tag_channel_margin
# The tag pipeline's logic belongs between the two tag arrays, whose pins face each other, and the
# floorplan check wants at least 90% of its cells there. In the derivative, placement left the tag
# arrays' LRU state, 278 clock-gated flops and their 95 gates, north of the upper array, with 72.7%
# of the tag pipeline's cells in the channel (l07).
#
# The first placement, from which the scan chains and reset trees are built by location, holds the
# tag pipeline to a region of the channel, the margin inside its edges. Synthesis keeps the names of
# registers and clock gates only, so the logic that feeds nothing but the held cells is held too,
# found backwards from the named cells until no more qualify. The placer keeps a region's cells in
# it and other cells out of it, so the region goes once the first placement is done, and the
# timing-driven placement starts from there with every cell free.

proc tag_channel_hold {} {
    global tag_channel_margin tag_channel_region tag_channel_group
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tag_upper [$block findInst u_tags.u_tag01.u_macro]
    set tag_lower [$block findInst u_tags.u_tag23.u_macro]
    if {$tag_upper eq "NULL" || $tag_lower eq "NULL"} { error "place: the tag arrays are missing" }
    set halo [expr {round(20.0 * $dbu)}]
    set margin [expr {round($tag_channel_margin * $dbu)}]
    set tag_channel_region [odb::dbRegion_create $block tag_channel]
    $tag_channel_region setRegionType INCLUSIVE
    odb::dbBox_create $tag_channel_region [expr {[[$tag_lower getBBox] xMin] + $margin}] \
        [expr {[[$tag_lower getBBox] yMax] + $halo + $margin}] \
        [expr {[[$tag_upper getBBox] xMax] - $margin}] [expr {[[$tag_upper getBBox] yMin] - $halo - $margin}]
    set tag_channel_group [odb::dbGroup_create $tag_channel_region tag_pipeline]

    set member [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match u_tags.* [$inst getName]]} continue
        dict set member [$inst getName] 1
    }
    set named [dict size $member]
    set frontier [dict keys $member]
    while {[llength $frontier]} {
        set next {}
        foreach name $frontier {
            foreach iterm [[$block findInst $name] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set inst [$driver getInst]
                    if {[dict exists $member [$inst getName]] || [[$inst getMaster] isBlock] ||
                        [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
                    set only 1
                    foreach output [$inst getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {[llength [[$output getNet] getBTerms]]} { set only 0 }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $member [[$load getInst] getName]]} { set only 0 }
                        }
                    }
                    if {$only} {
                        dict set member [$inst getName] 1
                        lappend next [$inst getName]
                    }
                }
            }
        }
        set frontier $next
    }
    foreach name [dict keys $member] { $tag_channel_group addInst [$block findInst $name] }
    puts "place: [dict size $member] tag pipeline cells held to the tag channel, $named named and [expr {[dict size $member] - $named}] of their logic"
}

# After the first placement: the region goes
proc tag_channel_placed {} {
    global tag_channel_region tag_channel_group
    odb::dbGroup_destroy $tag_channel_group
    odb::dbRegion_destroy $tag_channel_region
    puts "place: tag channel region released after the first placement"
}

# Before the placed database is written: nothing is left to release, since the region went after
# the first placement.
proc tag_channel_release {} {}
