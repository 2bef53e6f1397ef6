# Placement settings

set place_density 0.70
set place_seed 1

# Scan chains
set core_chains 15
set fab_chains 1
set scan_out_gate sg13g2_and2_1

# SRAM capture flops
# Distance from the pin edge, just beyond the channel halo
set capture_offset 22.0

# Repair
set setup_margin 0.0

# Reset trees
set reset_buffer sg13g2_buf_8
set reset_leaf_loads 8
set reset_layers Metal4-Metal5
