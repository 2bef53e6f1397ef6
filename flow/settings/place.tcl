# Placement settings

set place_density 0.70
set place_seed 1

# Scan chains
set core_chains 15
set fab_chains 1

# Repair
set setup_margin 0.0
