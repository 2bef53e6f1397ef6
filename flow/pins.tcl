# Pins by edge
proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set die_middle [expr {($core_x0 + $core_x1) / 2}]

# North and south: the cores
set_io_pin_constraint -region top:${core_x0}-${die_middle} -pin_names [port_names cpu0_*]
set_io_pin_constraint -region top:${die_middle}-${core_x1} -pin_names [port_names cpu1_*]
set_io_pin_constraint -region bottom:${core_x0}-${die_middle} -pin_names [port_names cpu2_*]
set_io_pin_constraint -region bottom:${die_middle}-${core_x1} -pin_names [port_names cpu3_*]

# West: AHB-Lite in band N, pass-through entry and clocks at the corridor, resets and test in band S
# The corridor's groups may also use the height of its halos, since nothing else reaches that edge there.
set corridor_edge [list [expr {[lindex $corridor 0] - $halo_other}] [expr {[lindex $corridor 1] + $halo_other}]]
set_io_pin_constraint -region left:[join $band_north -] -pin_names [port_names ahb_*]
set_io_pin_constraint -region left:[join $corridor_edge -] -pin_names [port_names ptw_* core_clk fab_clk]
set_io_pin_constraint -region left:[join $band_south -] -pin_names \
    [port_names core_rst_n fab_rst_n scan_en test_mode scan_in* scan_out*]

# East: read data at channel A, the other memory channels and the pass-through exit at the corridor
set_io_pin_constraint -region right:[join $channel_a -] -pin_names [port_names mc_rdata*]
set_io_pin_constraint -region right:[join $corridor_edge -] -pin_names [port_names mc_rd_* mc_wr_* pte_*]

# A level that takes another layout's slot keeps that layout's pin shapes.
if {[info exists kept_pins]} {
    source flow/kept_pins.tcl
} else {
    place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
        -corner_avoidance 20 -min_distance 1 -min_distance_in_tracks
}
