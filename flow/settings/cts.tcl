# Clock tree settings

# Tree
# Liberty's fanout limit of 8 binds the clock tree too, down to its leaf clusters.
set cluster_size 8
set max_skew 0.15

# The tree is built from drive strengths 8 and 16 alone. Behind clock nets that detour round the
# SRAM rows the smaller cells' stages came out slower than the tree builder's estimate, up to 0.2 ns
# for sizes 1 and 2 (run r12) and 0.26 ns for size 4 (run r13b), against 0.11 ns for sizes 8 and 16,
# and held the latest registers of the gated bank stages.
set clock_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# Every level of the tree but the nets at the registers gets the wider rule, where the default gave
# it to the upper half only. The same tree then read 0.360 ns of skew after the first detailed route
# (run r13e) instead of 0.435 ns (run r13c). The router still drops the rule on some 180 nets where
# it is crowded.
set clock_rule_levels full

# Regions
# Each band's buffer stands this far into the strip beside the band's end, clear of the SRAMs' 20 um
# halo, so that its wire from the upper levels runs in the strip.
set clock_region_buffer sg13g2_buf_16
set clock_region_mouth_offset 30
set clock_gate_cells sg13g2_slgcp_*

# SRAM branch
# Each pair of SRAMs that face one channel gets a buffer of its own, fed through a second one from
# the ungated tree where its arrival leaves the SRAMs clocked this far ahead of the flops' mean. The
# branch delay is a first guess of both buffers and their wires, which the second pass replaces by
# the measured one, and the window is how far a tap's arrival may stray from the aim.
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead 0.5
set sram_branch_delay 0.35
set sram_tap_window 0.15
set sram_groups {
    compare_upper {*u_dup0* *u_dup1*}
    compare_lower {*u_dup2* *u_dup3*}
    tags          {*u_tag01* *u_tag23*}
    channel_a_lo  {*u_bank0*u_data_lo* *u_bank1*u_data_lo*}
    channel_a_hi  {*u_bank0*u_data_hi* *u_bank1*u_data_hi*}
    band_north    {*u_bank0*u_check* *u_bank1*u_check*}
    channel_b_lo  {*u_bank2*u_data_lo* *u_bank3*u_data_lo*}
    channel_b_hi  {*u_bank2*u_data_hi* *u_bank3*u_data_hi*}
    band_south    {*u_bank2*u_check* *u_bank3*u_check*}
}

# Electrical margins
# Slew and load keep a tenth of their limits in hand for what later wires add. Repair to the
# limits left pins up to 10% over them on the routed layout (run r07a).
set slew_margin 10
set cap_margin 10

# Repair
# Setup keeps a margin here, since global routes read the long wires round the SRAMs nearly 3 ns
# worse than the placement's estimate did (run r07a), and cells still move freely at this stage.
# Hold is repaired at both corners with a small margin, and the SRAM clock pins get more, since the
# macros' input hold grows with slew and our estimate of it is rough.
set setup_margin 0.4
set hold_margin 0.03
set sram_hold_margin 0.1
