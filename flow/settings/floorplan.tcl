# Floorplan settings

# Outline
# The allowance is what repair, the clock tree and hold cells add to the synthesized cells, with
# flops counted as scan flops. The first placement added 13.7%, and the tree and hold cells add a few
# percent more, so the placed design lands near the utilization below.
set utilization 0.62
set growth_allowance 0.17
set aspect_ratio 1.5
set core_margin 10.0

# Every level keeps release 1.0's slot. The core keeps its size, whatever the cells would give (the
# mended RTL's cells gave 5.627 mm2 of die in run r15, over the 5.62 mm2 limit), and the pins keep
# the shapes of release 1.0's routed layout, so that the chip's wires meet the block where they met
# it (flow/pin_list.tcl wrote the list).
set core_size_kept {2874.72 1916.46}
set kept_pins flow/settings/pins.txt

# Channels between facing macros, halos included
# The bank channels hold two banks' capture, correction, merge and pipeline each.
set compare_channel 120.0
set tag_channel 300.0
set bank_channel 235.0
set corridor_height 115.0

# Spine, east strip and the gap in the bank rows
# The east strip takes the place of the bank rows' east halo. A gap narrower than the least below is
# not opened, and the spine takes that width instead. The row gap carries most north-south wires
# between the channels and the corridor: at 131 um its global routes asked up to 149% of what
# detailed routing can fill (runs r08 and r10), and r10 stopped there, so the east strip, which
# carries few wires, gave it 40 um.
set spine_width 250.0
set east_strip_width 60.0
set row_gap_least 60.0

# Keep-outs around the SRAMs
# The narrow halo faces channels and the spine, the wide one bands, the corridor and other macros' backs.
set halo_channel 20.0
set halo_other 40.0
set mouth_depth 30.0

# Space between the two check-bit macros of a band, above the kit's least well and buried-layer
# spacing of 3.2 um between separate macros
set check_gap 4.0

# Least room for logic between a check-bit macro's pins and the core edge, and least band beside the
# bank rows for the ports
set band_strip 40.0
set band_east_least 150.0

# Macros by instance path
# The check-bit macros stand in the bands, banks 0 and 1 in band N and banks 2 and 3 in band S.
set duplicate_tags {*u_bcast*u_dup0* *u_bcast*u_dup1* *u_bcast*u_dup2* *u_bcast*u_dup3*}
set tag_arrays {*u_tags*u_tag01* *u_tags*u_tag23*}
set bank_row_parts {u_data_lo u_data_hi}
set check_part u_check

# Pin layers
set horizontal_pin_layers {Metal3 Metal5}
set vertical_pin_layers {Metal4}
