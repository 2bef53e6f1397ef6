# Floorplan settings of the low-power derivative

# Outline
# The derivative takes release 1.0's slot, so its core keeps the frozen revision's size, whatever
# its own cells would give.
set core_size_kept {2874.72 1916.46}

# Pins
# The pin shapes of the frozen revision's routed layout, so that the chip's wires meet the
# derivative where they met release 1.0 (flow/pin_list.tcl wrote the list).
set kept_pins flow/settings/lp/pins.txt
