# Floorplan settings of the low-power derivative

# Outline
# The derivative takes release 1.0's slot, so its core keeps the frozen revision's width and, from
# the aspect ratio, its height, whatever its own cells would give.
set core_width_kept 2874.72
