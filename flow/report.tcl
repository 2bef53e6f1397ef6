# Timing and utilization of the placed design, one mode per run
source flow/libraries.tcl
read_db $::env(OUT_DIR)/placed.odb
read_sdc $::env(SDC)
source flow/parasitics.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set mode [file rootname [file tail $::env(SDC)]]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.setup
report_checks -path_delay min -group_path_count 3 -digits 3 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical

set out [open $report w]
puts $out "mode $mode"
puts $out [format "setup_wns %.3f" [worst_slack -max]]
puts $out [format "setup_tns %.3f" [total_negative_slack -max]]
puts $out [format "hold_wns %.3f" [worst_slack -min]]
puts $out [format "hold_tns %.3f" [total_negative_slack -min]]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    puts $out [format "worst %s to %s slack %.3f" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out
