# Power of a layout at the typical corner with one activity on every input, for the fill's share.
# DEF, SPEF (the typical corner's) and REPORT from the environment. The activity is not the
# sign-off workload's: only the ratio between the filled and the unfilled extraction is used.
source flow/lefs.tcl
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_power_activity -input -activity 0.1 -duty 0.5

set raw $::env(REPORT).raw
report_power -digits 6 > $raw
set in [open $raw]
set text [read $in]
close $in
puts $text
set out [open $::env(REPORT) w]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        puts $out "FAIL no $group row in the power report"
        close $out
        exit 1
    }
    puts $out [format "%s internal %.4f switching %.4f leakage %.6f total %.4f mW" $group \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $out
