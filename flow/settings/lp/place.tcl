# Placement settings of the low-power derivative

set spare_cells 1
