# Fill keep-outs by net: the spacing plan as queries on the routed layout, unfilled and optionally trial-filled
# DEF, SPEF (slow corner, unfilled), SDC (one mode), OUT and optionally FILLED_SPEF from the environment.
source flow/lefs.tcl
source flow/settings/fill.tcl
if {[info exists ::env(LEVEL_SETTINGS)] && [file exists $::env(LEVEL_SETTINGS)/fill.tcl]} {
    source $::env(LEVEL_SETTINGS)/fill.tcl
}
if {[info exists ::env(FILLED_SPEF)] && ![file readable $::env(FILLED_SPEF)]} {
    puts "fill_nets: cannot read the filled extraction '$::env(FILLED_SPEF)'"
    exit 1
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_def $::env(DEF)

# Parasitics come before the constraints, because the port budgets' reference register is the one
# nearest the mean clock arrival over the loaded wires.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc net_of {pin} {
    if {[get_property $pin is_port]} {
        return [get_nets -quiet [get_full_name $pin]]
    }
    return [get_nets -quiet -of_objects $pin]
}

# Trial fill
# The session that reads the unfilled extraction starts this one with SPEF set to the filled one and
# collects the nets it writes. It runs apart because the constraints can be read only once in a
# session: an input delay with a reference pin cannot be replaced.
if {[info exists ::env(FILL_NETS_TRIAL)]} {
    set found [dict create]

    # Slew and capacitance
    report_check_types -max_slew -max_capacitance -violators > $::env(FILL_NETS_TRIAL).limits
    set rows [dict create slew 0 capacitance 0]
    set kind ""
    set report [open $::env(FILL_NETS_TRIAL).limits]
    while {[gets $report line] >= 0} {
        if {[regexp {^max (slew|capacitance)$} $line - kind]} continue
        if {[regexp {^(\s*|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line - name]} {
            error "fill_nets: unexpected line in the limit report: $line"
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [net_of $pin]}]
        if {$net eq ""} { error "fill_nets: no net for $name in the limit report" }
        dict set found [get_full_name $net] limit
        dict incr rows $kind
    }
    close $report
    foreach kind {slew capacitance} {
        set count [sta::max_${kind}_violation_count]
        if {[dict get $rows $kind] != $count} {
            error "fill_nets: the limit report lists [dict get $rows $kind] pins over max $kind, the timer counts $count"
        }
    }

    # Fanout
    # Loads are counted against the constraints' limit of 8, antenna diodes aside, because the
    # timer's own fanout check crashes on these layouts.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set loads [llength [lmap term [$net getBTerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }]]
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} { incr loads }
        }
        if {$loads > 8} { dict set found [$net getName] limit }
    }

    # Negative setup slack
    # A net lies on a failing path when one of its pins has negative slack, which also finds the
    # paths behind each endpoint's worst.
    set endpoints 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} { incr endpoints }
    }
    if {$endpoints} {
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin slack_max] >= 0} continue
            set net [net_of $pin]
            if {$net eq ""} continue
            set name [get_full_name $net]
            if {![dict exists $found $name]} { dict set found $name slack }
        }
    }

    set out [open $::env(FILL_NETS_TRIAL) w]
    dict for {name reason} $found {
        puts $out "$name $reason"
    }
    close $out
    puts [format "fill_nets: with fill %d nets over a limit, %d failing endpoints, worst setup slack %.3f ns" \
        [llength [lsearch -all [dict values $found] limit]] $endpoints [worst_slack -max]]
    exit 0
}

set keepouts [dict create]

# Clock nets
# They are taken from the timer's clock network, from each clock source through buffers and clock
# gates to the register and SRAM clock pins, because nets added by the tree's buffering or behind
# a clock gate need not carry the DEF's clock signal type.
foreach net [sta::find_all_clk_nets] {
    dict set keepouts [$net getName] [list $fill_keepout_clock clock]
}
set clock_nets [dict size $keepouts]
if {$clock_nets == 0} {
    puts "fill_nets: the timer finds no clock net under $::env(SDC)"
    exit 1
}

# Nets of the paths with least setup slack
set worst_slack_of [dict create]
set slack_limit [lindex $fill_keepout_slack end 0]
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
    set slack [get_property $path slack]
    set path_nets {}
    foreach point [get_property $path points] {
        set net [net_of [get_property $point pin]]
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
set worst_setup [worst_slack -max]

# Nets of the 100 worst paths, for the capacitance report
set worst [open $::env(OUT).worst w]
foreach name [lsort -unique [concat {*}[lmap path [lrange [lsort -real -index 0 $paths] 0 99] { lindex $path 1 }]]] {
    puts $worst $name
}
close $worst

# Nets that break a limit or fail setup on the trial fill
set filled_nets [dict create limit 0 slack 0]
if {[info exists ::env(FILLED_SPEF)]} {
    set trial $::env(OUT).filled
    file delete $trial
    set ::env(FILL_NETS_TRIAL) $trial
    set ::env(SPEF) $::env(FILLED_SPEF)
    if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr} message]} {
        puts "fill_nets: the trial fill's session failed: $message"
        exit 1
    }
    set list [open $trial]
    while {[gets $list line] >= 0} {
        if {![regexp {^(\S+) (limit|slack)$} $line - name reason]} { error "fill_nets: unexpected line in $trial: $line" }
        if {[dict exists $keepouts $name] && [lindex [dict get $keepouts $name] 0] >= $fill_keepout_limit} continue
        dict set keepouts $name [list $fill_keepout_limit $reason]
        dict incr filled_nets $reason
    }
    close $list
}

set out [open $::env(OUT) w]
puts $out "# net keep-out_um reason"
dict for {name entry} $keepouts {
    puts $out "$name [join $entry]"
}
close $out
puts [format "fill_nets: %d clock nets, %d nets of paths under %.2f ns (worst setup slack %.3f ns), %d nets over a limit and %d of failing paths with fill, written to %s" \
    $clock_nets $slack_nets $slack_limit $worst_setup [dict get $filled_nets limit] [dict get $filled_nets slack] $::env(OUT)]
