# Floorplan settings of the low-power derivative

# Outline
# The derivative takes release 1.0's slot, so its core keeps the frozen revision's size, whatever
# its own cells would give.
set core_size_kept {2874.72 1916.46}
