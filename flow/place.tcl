# Placement: first placement, scan chains, timing-driven placement and repair
source flow/settings/place.tcl
source flow/libraries.tcl
read_db $::env(OUT_DIR)/floorplan.odb
read_sdc $::env(SDC)
source flow/parasitics.tcl
source flow/scan.tcl

# Cells that repair leaves alone
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# First placement for the chains
global_placement -density $place_density -random_seed $place_seed -skip_routability

# Scan chains by location
scan_stitch [list core_clk $core_chains 0 fab_clk $fab_chains $core_chains] $::env(OUT_DIR)/scan_chains.txt

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# Electrical repair
# This also builds the buffer tree of the scan enable, which reaches every flop.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
