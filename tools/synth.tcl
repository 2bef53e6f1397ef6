# Synthesis of pyroxene_l2c; arguments: output folder, SDC, RTL files
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# Libraries
# The standard cells come first, since the first Liberty file sets the units.
read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {64x64 256x64 512x64 512x16} {
    read_liberty $ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {64x64 256x64 512x64 512x16} {
    read_lef $ref/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# Cells left to the layout
# Scan flops are swapped in after the floorplan, and sg13g2_dfrbp_2 has no scan twin of its own kind.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# Registers
# Every register of the RTL keeps its name and polarity, so the sign-off checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

read_rtl -top pyroxene_l2c {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/synth.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/pyroxene_l2c.v
