# Timing, electrical limits and clock-pin slew of a filled layout, one mode and corner a session
# DEF, SDC, CORNER (slow, typ or fast), SPEF (that corner's) and REPORT from the environment.
source flow/lefs.tcl

# Standard cells from the flow platform's Liberty, as sign-off times them; the kit's own copy reads
# 0.066 ns slower on the same layout.
set corner $::env(CORNER)
set voltage [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
set sram_voltage [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_${corner}_${voltage}.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}_${sram_voltage}.lib
}
read_def $::env(DEF)
# Parasitics come before the constraints: the port budgets' reference register is the one nearest
# the mean clock arrival, which the SDC finds from the loaded wires, as sign-off does. Read the
# other way round, it was chosen from unwired delays, and the derivative's worst path (from an
# input port) read 0.046 ns better than sign-off's on the same extraction.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(SDC)]]

set failures 0
set out [open $::env(REPORT) w]
proc check {ok message} {
    global failures out
    set line "[expr {$ok ? "PASS" : "FAIL"}] $message"
    puts $line
    puts $out $line
    if {!$ok} { incr failures }
}

# Slack
# Setup is judged at the slow corner, where it binds, and hold at every corner.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$corner eq "slow"} {
    check [expr {$setup >= 0}] [format "setup %s %s worst slack %.3f ns, total negative %.3f ns" $mode $corner $setup [total_negative_slack -max]]
} else {
    puts $out [format "setup %s %s worst slack %.3f ns (not judged)" $mode $corner $setup]
}
check [expr {$hold >= 0}] [format "hold %s %s worst slack %.3f ns, total negative %.3f ns" $mode $corner $hold [total_negative_slack -min]]

# Slew, capacitance and fanout against Liberty's and the constraints' limits
foreach kind {slew capacitance} {
    set count [sta::max_${kind}_violation_count]
    check [expr {$count == 0}] "max $kind $mode $corner: $count pins over"
}

# Fanout by count of loads, antenna diodes aside, since the timer's own count crashes on this layout
set over 0
set worst 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set loads [llength [lmap term [$net getBTerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} { incr loads }
    }
    if {$loads > $worst} { set worst $loads }
    if {$loads > 8} { incr over }
}
check [expr {$over == 0}] "max fanout $mode $corner: $over nets over 8, largest $worst"

# Clock-pin slew at the typical corner, at most 150 ps
if {$corner eq "typ"} {
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
    }
    check [expr {$worst > 0 && $worst <= 0.150}] [format "clock-pin slew %s %s %.1f ps at %s, at most 150 ps" $mode $corner [expr {$worst * 1000}] $worst_pin]
}

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORT).paths
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT).electrical
puts $out "fill timing $mode $corner: $failures failures"
close $out
puts "fill timing $mode $corner: $failures failures"
exit [expr {$failures > 0}]
