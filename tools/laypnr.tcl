# Router settings of its own, read by every layout stage

# Repair strings buffers along reset nets and SRAM inputs against crosstalk that no limit asks for,
# which made the reset tree 22 buffers deep, so we turn those cures off.
set_signoff_parts -noise_cures 0

# Repair may spend area on speed
# The core has room to spare (about 80% of the cells' area is free), and by default repair at
# global route stopped where 1% of the period cost more than 1.2% of area, with the worst paths
# still missing by a nanosecond (run r07a).
set_opt_config -area_per_period 20 -close_reachable 1

# Hooks that the layout's scripts call
# Keeps a net's wires on a range of layers, such as the upper levels of the reset trees.
proc route_net_on_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}
