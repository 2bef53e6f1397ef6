# Placement settings of the low-power derivative

set spare_cells 1

# Tag pipeline
# Its cells are held to a region of the tag channel, this far inside the channel's edges (see
# flow/place.tcl).
set tag_channel_margin 10.0
