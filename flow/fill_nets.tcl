# Fill keep-outs by net: the spacing plan as queries on the routed, unfilled layout
# DEF, SPEF (slow corner, unfilled), SDC (one mode) and OUT from the environment; values in flow/settings/fill.tcl.
source flow/lefs.tcl
source flow/settings/fill.tcl
if {[info exists ::env(LEVEL_SETTINGS)] && [file exists $::env(LEVEL_SETTINGS)/fill.tcl]} {
    source $::env(LEVEL_SETTINGS)/fill.tcl
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set keepouts [dict create]

# Clock nets
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set keepouts [$net getName] [list $fill_keepout_clock clock] }
}
set clock_nets [dict size $keepouts]

# Nets of the paths with least setup slack
set ::clock_tree_built 1
set worst_slack_of [dict create]
set slack_limit [lindex $fill_keepout_slack end 0]
set paths {}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
    set slack [get_property $path slack]
    set path_nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} continue
        set name [get_full_name $net]
        lappend path_nets $name
        if {![dict exists $worst_slack_of $name] || $slack < [dict get $worst_slack_of $name]} {
            dict set worst_slack_of $name $slack
        }
    }
    lappend paths [list $slack $path_nets]
}
set slack_nets 0
dict for {name slack} $worst_slack_of {
    if {[dict exists $keepouts $name]} continue
    foreach tier $fill_keepout_slack {
        lassign $tier limit keepout
        if {$slack < $limit} {
            dict set keepouts $name [list $keepout slack [format %.3f $slack]]
            incr slack_nets
            break
        }
    }
}

# Nets near their slew or capacitance limits
# Each net that breaks a limit once its wires carry the margin's extra capacitance keeps fill as far
# away as the nets of the worst paths do.
set margin_spef $::env(OUT).margin.spef
exec awk -v factor=$fill_limit_margin {/^\*C_UNIT/ { $2 = $2 * factor } { print }} $::env(SPEF) > $margin_spef
read_spef $margin_spef
file delete $margin_spef
report_check_types -max_slew -max_capacitance -violators > $::env(OUT).limits
set limit_nets 0
set limits [open $::env(OUT).limits]
while {[gets $limits line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[dict exists $keepouts $name] && [lindex [dict get $keepouts $name] 0] >= $fill_keepout_limit} continue
    dict set keepouts $name [list $fill_keepout_limit limit]
    incr limit_nets
}
close $limits

set out [open $::env(OUT) w]
puts $out "# net keep-out_um reason"
dict for {name entry} $keepouts {
    puts $out "$name [join $entry]"
}
close $out

# Nets of the 100 worst paths, for the capacitance report
set worst [open $::env(OUT).worst w]
foreach name [lsort -unique [concat {*}[lmap path [lrange [lsort -real -index 0 $paths] 0 99] { lindex $path 1 }]]] {
    puts $worst $name
}
close $worst
puts "fill_nets: $clock_nets clock nets, $slack_nets nets of paths under [format %.2f $slack_limit] ns, $limit_nets nets near a limit, written to $::env(OUT)"
