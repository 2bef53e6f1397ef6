# Timing and utilization of one stage's layout, one mode per run
set stage $::env(STAGE)
if {$stage eq "placed"} {
    source flow/libraries.tcl
    set corners {{}}
    set rcx_rules {}
} else {
    source flow/corners.tcl
    set corners {slow fast}
    set ::clock_tree_built 1
}
read_db $::env(OUT_DIR)/$stage.odb
read_sdc $::env(SDC)
source flow/parasitics.tcl

# Parasitics
# Placed and clocked layouts are estimated, the routed one is extracted.
if {$stage eq "placed"} {
    estimate_parasitics -placement
} elseif {$stage eq "route"} {
    set_propagated_clock [all_clocks]
    read_routed_parasitics $::env(OUT_DIR)/reports/route_parasitics
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

set report $::env(REPORT)
set mode [file rootname [file tail $::env(SDC)]]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.setup
report_checks -path_delay min -group_path_count 3 -digits 3 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
if {$stage ne "placed"} { report_clock_skew > $report.skew }

set out [open $report w]
puts $out "mode $mode"
puts $out "stage $stage"
foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set suffix [expr {$corner eq "" ? "" : "_$corner"}]
    puts $out [format "setup_wns%s %.3f" $suffix [worst_slack -max {*}$scene]]
    puts $out [format "setup_tns%s %.3f" $suffix [total_negative_slack -max {*}$scene]]
    puts $out [format "hold_wns%s %.3f" $suffix [worst_slack -min {*}$scene]]
    puts $out [format "hold_tns%s %.3f" $suffix [total_negative_slack -min {*}$scene]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    puts $out [format "worst %s to %s slack %.3f" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Area
# Fill cells are left out, as sign-off's utilization leaves them out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master getType] eq "CORE_SPACER"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out
