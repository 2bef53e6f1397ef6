# Placement settings of the low-power derivative

set spare_cells 1

# Tag pipeline
# The first placement holds its cells to a region of the tag channel, this far inside the
# channel's edges (flow/tag_channel.tcl).
set tag_channel_margin 10.0
