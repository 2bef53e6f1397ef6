# SRAM clock lead over the flops of core_clk, by SRAM group, at one corner
# Runs in openroad: DEF, SDC, CORNER (slow or fast) and SPEF (that corner's) from the environment,
# exits 1 if a group lies outside 0.2 to 0.8 ns.
source flow/lefs.tcl
set corner $::env(CORNER)
set voltage [dict get {slow 1p08V_125C fast 1p32V_m40C} $corner]
set sram_voltage [dict get {slow 1p08V_125C fast 1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_${voltage}.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}_${sram_voltage}.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals
set flops {}
set groups [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set latency [get_property $pin arrival_max_rise]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $latency
    } else {
        lappend flops $latency
    }
}
if {![llength $flops] || ![dict size $groups]} {
    puts "FAIL core_clk reaches [llength $flops] flops and [dict size $groups] SRAM groups"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

# Leads
# The plan bounds the lead to 0.2 to 0.8 ns at both corners, although the tree was aimed at 0.5 ns
# at the slow corner and the lead shrinks with the corner's delays.
set failures 0
dict for {net latencies} $groups {
    set leads [lmap latency $latencies { expr {$mean - $latency} }]
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    set ok [expr {$low >= 0.2 && $high <= 0.8}]
    if {!$ok} { incr failures }
    puts [format "%s %s: %d SRAMs clocked %.4f to %.4f ns ahead of the flops' mean (%.3f ns) at the %s corner, within 0.2 to 0.8 ns" \
        [expr {$ok ? "PASS" : "FAIL"}] $net [llength $leads] $low $high $mean $corner]
}
puts "sram lead check $corner: $failures failures"
exit [expr {$failures > 0}]
