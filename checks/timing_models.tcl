# Functional timing of the block between registers, from its Liberty model or from its routed netlist
source flow/lefs.tcl
set design pyroxene_l2c
set corner $::env(CORNER)
set kind $::env(KIND)
set views $::env(VIEWS)
set out $::env(OUT_DIR)
set started [clock milliseconds]

# Libraries of the corner
set voltage [dict get {slow 1p08V_125C fast 1p32V_m40C} $corner]
set sram_voltage [dict get {slow 1p08V_125C fast 1p32V_m55C} $corner]
# The cells' Liberty is the flow platform's, which the views are written with and sign-off reads.
read_liberty $platform/lib/sg13g2_stdcell_${corner}_${voltage}.lib
if {$kind eq "netlist"} {
    foreach size $sram_sizes {
        read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}_${sram_voltage}.lib
    }
    read_verilog $views/$design.v
} else {
    set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/${design}_$corner.lib"}]
    read_liberty $model
    read_lef $views/$design.lef
}

# Top and parasitics
# The top's own wires have no capacitance, so the block's ports carry only the budgets' driver and load.
read_verilog $out/top.v
link_design -hier ${design}_top
if {$kind eq "netlist"} {
    read_spef -path u_l2c $views/${design}_$corner.spef
}
read_spef $out/top.spef

# core_clk
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

set_propagated_clock [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
# The model's delay arcs are nominal, so the top scales them as the chip will. Its setup and hold arcs
# already carry the block's derates, and the top does not scale checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
set_load 0.020 [all_outputs]
source $out/boundary.tcl
foreach port $boundary {
    lassign $port name flat direction clock early late type
    set register [expr {$direction eq "input" ? "launch_$flat" : "capture_$flat"}]
    set_clock_latency 0.0 [get_pins $register/CLK]
    if {$type eq "reset"} {
        set_false_path -hold -from [get_cells $register]
    }
}

# Port budgets as register latencies
# The budgets count from the clock's arrival at the reference register of the hand-off SDC. The
# netlist run measures that arrival, the launch flops' clock-to-output and the capture flops' setup
# and hold, turns them into clock latencies of the top's registers and writes them down. The model
# run reads the same latencies, so both runs see exactly the same boundary.
proc property_value {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
    return $value
}

set latencies $out/latencies_$corner.tcl
if {$kind eq "netlist"} {
    set reference {}
    dict for {clock pin} $reference_pins {
        set early [property_value [get_pins u_l2c/$pin] arrival_min_rise]
        set late [property_value [get_pins u_l2c/$pin] arrival_max_rise]
        if {$early eq "" || $late eq ""} { error "no clock arrival at the reference register u_l2c/$pin" }
        dict set reference $clock [list $early $late]
    }
    set file [open $latencies.partial w]
    dict for {clock times} $reference {
        puts $file "# $clock reaches its reference register at [lindex $times 0] to [lindex $times 1] ns"
    }
    foreach port $boundary {
        lassign $port name flat direction clock early late type
        lassign [dict get $reference $clock] reference_early reference_late
        set period [get_property [get_clocks $clock] period]
        set setup_uncertainty [dict get {core_clk 0.25 fab_clk 0.30} $clock]
        if {$direction eq "input"} {
            set pin [get_pins launch_$flat/Q]
            set fastest [property_value $pin arrival_min]
            set slowest [property_value $pin arrival_max]
            if {$type eq "reset" && $fastest eq ""} { set fastest $slowest }
            if {$fastest eq "" || $slowest eq ""} { error "launch_$flat/Q has no arrival" }
            set minimum [expr {$reference_early + $early - $fastest}]
            set maximum [expr {$reference_late + $late - $slowest}]
            set register launch_$flat
        } else {
            set pin [get_pins capture_$flat/D]
            set setup_required [property_value $pin required_max]
            set hold_required [property_value $pin required_min]
            set register capture_$flat
            if {$setup_required eq "" || $hold_required eq ""} {
                puts $file "# $register has no path"
                continue
            }
            set minimum [expr {$reference_early - $late + ($period - $setup_uncertainty - $setup_required)}]
            set maximum [expr {$reference_late - $early - ($hold_required - 0.05)}]
        }
        puts $file [format "set_clock_latency -min %.6f \[get_pins %s/CLK\]" $minimum $register]
        puts $file [format "set_clock_latency -max %.6f \[get_pins %s/CLK\]" $maximum $register]
    }
    close $file
    file rename -force $latencies.partial $latencies
}
if {![file exists $latencies]} { error "$latencies is missing: the netlist run of the $corner corner writes it" }
source $latencies

# Slack of every port
# An input's slack is the worst of the paths from its launch flop, an output's that of the paths to its
# capture flop.
proc slack_text {pin property} {
    set value [property_value $pin $property]
    return [expr {$value eq "" ? "INF" : [format %.4f $value]}]
}

set file [open $out/${kind}_$corner.txt.partial w]
foreach port $boundary {
    lassign $port name flat direction
    set pin [get_pins [expr {$direction eq "input" ? "launch_$flat/Q" : "capture_$flat/D"}]]
    puts $file "$name [slack_text $pin slack_max] [slack_text $pin slack_min]"
}
puts $file "end [llength $boundary]"
close $file
file rename -force $out/${kind}_$corner.txt.partial $out/${kind}_$corner.txt

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 4 > $out/${kind}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 4 > $out/${kind}_${corner}_hold.rpt
puts "timing_models: $kind $corner done in [expr {([clock milliseconds] - $started) / 1000.0}] s"
