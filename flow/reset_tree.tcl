# Reset trees from centrally placed synchronizers

proc reset_tree_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            set loads [concat $loads [reset_tree_loads [[$inst findITerm X] getNet] buffers]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits the loads of a net into four groups by place, each behind a buffer at its centre, until a
# group is small enough for repair_design to finish.
proc split_reset_net {net name} {
    global reset_buffer reset_leaf_loads reset_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [list $iterm {*}[iterm_location $iterm]] }
    }
    if {[llength $loads] <= $reset_leaf_loads} return

    set by_x [lsort -integer -index 1 $loads]
    set half [expr {[llength $by_x] / 2}]
    set groups {}
    foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
        set by_y [lsort -integer -index 2 $side]
        set quarter [expr {[llength $by_y] / 2}]
        lappend groups [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]
    }

    set index 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
        set pins [lmap load $group { sta::db_to_sta_pin [lindex $load 0] }]
        set buffer [insert_buffer -buffer_cell $reset_buffer -load_pins $pins -location $location \
            -buffer_name ${name}_$index -net_name ${name}_$index]
        set inst [$block findInst [get_full_name $buffer]]
        route_net_on_layers [[[$inst findITerm X] getNet] getName] $reset_layers
        set_dont_touch $buffer
        split_reset_net [[$inst findITerm X] getNet] ${name}_$index
        incr index
    }

    # Repairs keep off the upper levels and would string them into chains; the leaf nets stay free.
    set_dont_touch [get_nets [$net getName]]
}

# Moves a synchronizer to the centre of the flops that it resets and builds the tree from there.
proc build_reset_tree {sync name} {
    global reset_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stages [lsort [lmap inst [$block getInsts] {
        if {![string match ${sync}.stage* [$inst getName]]} continue
        set inst
    }]]
    if {[llength $stages] != 2} { error "reset: $sync has [llength $stages] stage flops" }

    # The test-mode multiplexer behind the second stage drives the tree.
    set driver ""
    set passed {}
    foreach iterm [reset_tree_loads [[[lindex $stages 1] findITerm Q] getNet] passed] {
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} { set driver [[$iterm getInst] findITerm X] }
    }
    if {$driver eq ""} { error "reset: no multiplexer behind $sync" }

    set buffers {}
    set loads [reset_tree_loads [$driver getNet] buffers]
    if {[llength $loads] < 2} { error "reset: $sync drives [llength $loads] loads, which repairs have already regrouped" }
    if {[llength $buffers]} { remove_buffers {*}$buffers }
    set net [$driver getNet]

    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [iterm_location $iterm] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set x [expr {round($x / [llength $loads])}]
    set y [expr {round($y / [llength $loads])}]
    foreach inst [concat $stages [list [$driver getInst]]] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts [format "reset: %s moved to %.0f %.0f um, %d loads, %d buffers taken off" \
        $sync [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads] [llength $buffers]]

    route_net_on_layers [$net getName] $reset_layers
    split_reset_net $net $name
}
