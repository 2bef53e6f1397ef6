# Clock skew, insertion delay and the SRAMs' lead on a routed DEF, at one corner
# Runs in openroad: DEF, SDC, CORNER (slow or fast) and optionally SPEF from the environment, exits 1 on any miss.
source flow/lefs.tcl
set corner $::env(CORNER)
set voltage [dict get {slow 1p08V_125C fast 1p32V_m40C} $corner]
set sram_voltage [dict get {slow 1p08V_125C fast 1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_${voltage}.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}_${sram_voltage}.lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

# Extraction reaches the timer only through a SPEF file, scaled to the corner. A filled layout
# comes with its own, in which extraction saw the fill (SPEF, already scaled).
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set spef [file join [file dirname $::env(DEF)] clock_tree.spef]
    write_spef $spef
    scale_spef $spef $spef.$corner [dict get $corner_capacitance $corner]
    read_spef $spef.$corner
}

set failures 0
proc check {ok message} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} { incr failures }
}

# Limits
# The tree is built to 0.15 ns of skew and routing may add as much again, so 0.3 ns is the bound. The
# insertion delay stays under 40% of the period, where port budgets start to suffer. The SRAMs are
# clocked 0.2 to 0.8 ns ahead of the flops' mean, around the aim of 0.5 ns.
set limits {core_clk {0.30 3.2} fab_clk {0.30 4.0}}

foreach clock {core_clk fab_clk} {
    lassign [dict get $limits $clock] skew_limit insertion_limit
    set latencies {}
    set sram_latencies {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set latency [get_property $pin arrival_max_rise]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sram_latencies $latency
        } else {
            lappend latencies $latency
        }
    }
    check [expr {[llength $latencies] > 0}] "$clock reaches [llength $latencies] flops"
    if {![llength $latencies]} continue
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    check [expr {$high - $low <= $skew_limit}] [format "%s skew %.3f ns at the %s corner (%.3f to %.3f ns), at most %.2f ns" \
        $clock [expr {$high - $low}] $corner $low $high $skew_limit]
    check [expr {$high <= $insertion_limit}] [format "%s insertion delay %.3f ns mean, %.3f ns latest, at most %.2f ns" \
        $clock $mean $high $insertion_limit]
    if {[llength $sram_latencies] && $corner eq "slow"} {
        set leads [lmap latency $sram_latencies { expr {$mean - $latency} }]
        set lead_low [tcl::mathfunc::min {*}$leads]
        set lead_high [tcl::mathfunc::max {*}$leads]
        check [expr {$lead_low >= 0.2 && $lead_high <= 0.8}] [format "%d SRAMs of %s clocked %.3f to %.3f ns ahead of the flops' mean, within 0.2 to 0.8 ns" \
            [llength $leads] $clock $lead_low $lead_high]
    }

    # A built tree: no flop is clocked straight from the port's net
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set direct [llength [$port_net getITerms]]
    check [expr {$direct <= 2}] "$clock port drives $direct pins directly, its tree's root buffers only"
}

puts "clock tree check: $failures failures"
exit [expr {$failures > 0}]
