# Floorplan settings

# Outline
set utilization 0.62
set aspect_ratio 1.5
set core_margin 10.0

# Channels between facing macros, halos included
set compare_channel 160.0
set tag_channel 340.0
set corridor_height 115.0

# Spine and east strip
# The east strip takes the place of the bank rows' east halo.
set spine_width 250.0
set east_strip_width 100.0

# Keep-outs around the SRAMs
# The narrow halo faces channels and the spine, the wide one bands, the corridor and other macros' backs.
set halo_channel 20.0
set halo_other 40.0
set mouth_depth 30.0

# Macros by instance path
set duplicate_tags {*u_bcast*u_dup0* *u_bcast*u_dup1* *u_bcast*u_dup2* *u_bcast*u_dup3*}
set tag_arrays {*u_tags*u_tag01* *u_tags*u_tag23*}
set bank_row_parts {u_data_lo u_data_hi u_check}

# Pin layers
set horizontal_pin_layers {Metal3 Metal5}
set vertical_pin_layers {Metal4}
