# Slow and fast corners, read by the stages from the clock tree on
source flow/lefs.tcl

# Extraction rules of the kit, which sign-off reads too
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach size $sram_sizes {
    read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}

# Extra hold margin at the SRAM inputs
# It stands in for the macros' hold, which grows with slew, during a hold repair only: the SDC read
# again afterwards drops it.
proc sram_hold_margin {margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set_clock_uncertainty -hold [expr {0.05 + $margin}] [sta::db_to_sta_pin [$inst findITerm A_CLK]]
    }
}

# Routed parasitics by corner
proc read_routed_parasitics {spef} {
    global rcx_rules corner_capacitance
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef.spef
    foreach {corner factor} $corner_capacitance {
        scale_spef $spef.spef $spef.$corner.spef $factor
        read_spef -corner $corner $spef.$corner.spef
    }
}
