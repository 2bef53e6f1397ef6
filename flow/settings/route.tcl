# Routing settings

# Port buffers
set keep_port_buffers 1

# Global route
# Capacity kept back on each layer. Metal2 carries the cells' pin access and keeps the most. The SRAM
# rows close Metal1 to Metal4, so all north-south wires squeeze through the spine, the row gap and the
# east strip, and the corridor and the channel mouths live on Metal3 and Metal5: every layer keeps
# little, since larger cuts sent the long response and bank nets on detours of millimetres.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# Electrical margins
# Slew and load keep a tenth of their limits in hand for what later wires add. Repair to the
# limits left pins up to 10% over them on the routed layout (run r07a).
set slew_margin 10
set cap_margin 10

# Repair on the global routes
# The second round takes up what the rerouted nets of the first one changed. A third one made it
# worse again (-0.50 to -2.15 ns), as its rerouted nets found new detours.
set repair_rounds 2
set hold_margin 0.03
set sram_hold_margin 0.1

# Gate before detailed routing
# A run whose global route overflows, or that misses setup by more than this, stops there. Global
# routes read setup about 0.6 ns worse than extraction after detailed routing does, and r06 passed
# the old gate of -0.6 ns at -0.59 ns, so a small change of placement could stop a converging run.
set route_min_slack -1.0

# Repair on extracted wires
# At most this many rounds, each with a detailed route of the changed nets. Setup keeps a little in
# hand for the fill and the wires that the last round adds. The clock trim below takes a round of
# its own for each bypassed buffer, so the rounds allow for two of them beside repair's four on r20.
set routed_rounds 8
set routed_setup_margin 0.05

# Clock trim
# The clock tree check bounds core_clk's skew at 0.30 ns on the filled extraction at both corners;
# the trim aims below that, since fill and the last repairs move arrivals by a few picoseconds. A
# bypassed buffer's stage took about 0.2 ns on r20's routed wires (a buffer of size 8 and its net),
# and Liberty's fanout limit of 8 holds for clock nets too.
set clock_trim_target 0.27
set clock_trim_allowance 0.25
set clock_fanout_limit 8

# Clock slew at the registers
# Sign-off bounds the clock edge at every register to 150 ps at the typical corner, which the slow
# corner reads about 1.3 times slower. On the first routed layout of these scripts three flops of one
# leaf cluster, beyond an SRAM from its buffer, saw 167 ps there and 217 ps at the slow corner.
set clock_slew_limit 0.18
set clock_slew_buffer sg13g2_buf_8

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Detailed route
set route_time_limit 5400

# Fill, without decap cells, which break the kit's rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
