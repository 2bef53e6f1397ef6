# Hand-off views of the routed layout, one kind per session
# VIEW=timing writes the Liberty model and the SPEF of one CORNER, VIEW=constraints the SDC of one
# MODE, and VIEW=layout the LEF abstract and the netlists, from DATABASE and the extraction in SPEF.
source flow/lefs.tcl
source flow/settings/views.tcl
set view $::env(VIEW)
set views $::env(OUT_DIR)/views
file mkdir $views

# One corner per session
# With both corners loaded, the fast model got the slow corner's clock latency and clock-to-output,
# which hides hold misses at the top. The SDC of each mode is written against the slow corner.
set corner [expr {$view eq "timing" ? $::env(CORNER) : "slow"}]
set voltage [dict get {slow 1p08V_125C fast 1p32V_m40C} $corner]
set sram_voltage [dict get {slow 1p08V_125C fast 1p32V_m55C} $corner]
# Standard cells from the flow platform's Liberty, which sign-off times the block with and a chip that
# signs off the same way times its own cells with. The kit's newer copy reads the cells slower, and
# models written from it gave core_clk a minimum period of 8.05 ns on r20, where sign-off and the
# fill timing check, both on the platform's copy, met setup on the same layout by 0.217 and 0.167 ns.
# The layout itself is repaired with the kit's copy, which leaves that difference in hand.
read_liberty $platform/lib/sg13g2_stdcell_${corner}_${voltage}.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}_${sram_voltage}.lib
}
read_db $::env(DATABASE)
source flow/parasitics.tcl
set design [[ord::get_db_block] getName]

# LEF abstract and netlists
# The logical netlist leaves out the fill cells, which have no pins, and the power-aware one keeps
# every cell for LVS.
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.pg.v
    exit
}

# Constraints with the tree built
# The port budgets refer to the registers' mean clock arrival, so the written SDC names the
# register clock pin nearest that mean as each port's reference.
set ::clock_tree_built 1
if {$view eq "constraints"} {
    read_spef $views/${design}_slow.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views/${design}_[file rootname [file tail $::env(SDC)]].sdc
    exit
}

# Parasitics of the corner
# The fill stage's extraction, which sees the fill, scaled to the corner as sign-off reads them
file copy -force $::env(SPEF).$corner.spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Timing model
# The model is written from the functional constraints without the input driving cell, which the
# model would otherwise count into every arc from an input, the clock ports included.
set ports_sdc [open constraints/ports.sdc]
set text [read $ports_sdc]
close $ports_sdc
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_ports [open $views/ports_$corner.sdc w]
puts $model_ports $text
close $model_ports

set func_sdc [open $::env(SDC)]
set text [read $func_sdc]
close $func_sdc
regsub -all -line {^source constraints/ports\.sdc$} $text "source $views/ports_$corner.sdc" text
set model_sdc [open $views/model_$corner.sdc w]
puts $model_sdc $text
close $model_sdc

read_sdc $views/model_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Input needs from the budget's driver
# Each functional input is timed from the driver into its routed wire, launched at its clock's edge
# and with no uncertainty, so its needs compare directly with the model's setup and hold arcs.
# Clock crossings and paths to outputs are left out, as the arcs leave them out. Note that the timer
# gives a driving cell's delay above that into no load, and the correction counts it the same way.
if {$input_arc_driver ne ""} {
    set core_inputs [get_ports -filter "direction == input" {cpu*_req_* cpu*_inv_ack mc_*}]
    set fab_inputs [get_ports -filter "direction == input" {ahb_* ptw_req_in* pte_rsp_in*}]
    set_clock_uncertainty 0.0 [all_clocks]
    set_false_path -from [get_clocks core_clk] -to [get_clocks fab_clk]
    set_false_path -from [get_clocks fab_clk] -to [get_clocks core_clk]
    set_false_path -to [all_outputs]
    set_driving_cell -lib_cell $input_arc_driver -pin X [concat $core_inputs $fab_inputs]
    set_input_delay 0.0 -clock [get_clocks core_clk] $core_inputs
    set_input_delay 0.0 -clock [get_clocks fab_clk] $fab_inputs

    set derates [open $views/ports_$corner.sdc]
    set text [read $derates]
    close $derates
    if {![regexp -line {^set_timing_derate -early (\S+) -cell_delay} $text - early] ||
        ![regexp -line {^set_timing_derate -late (\S+) -cell_delay} $text - late]} {
        error "the constraints give no cell derates for the input needs"
    }

    file mkdir $::env(OUT_DIR)/logs
    set needs [open $::env(OUT_DIR)/logs/input_needs_$corner.txt w]
    puts $needs "driver $input_arc_driver X $platform/lib/sg13g2_stdcell_${corner}_${voltage}.lib"
    puts $needs "derate $early $late"
    foreach {clock ports} [list core_clk $core_inputs fab_clk $fab_inputs] {
        set period [get_property [get_clocks $clock] period]
        foreach port $ports {
            set line [list [get_full_name $port] $clock]
            foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                set slack [get_property $port $property]
                if {![string is double -strict $slack] || abs($slack) > 1e20} {
                    lappend line INF
                } elseif {[string match slack_max* $property]} {
                    lappend line [format %.6f [expr {$period - $slack}]]
                } else {
                    lappend line [format %.6f [expr {-$slack}]]
                }
            }
            puts $needs [join $line]
        }
    }
    close $needs
}
file delete $views/ports_$corner.sdc $views/model_$corner.sdc
