# Power grid settings

set rail_width 0.44

# TopMetal1 runs north-south and TopMetal2 east-west over the whole core. Both stay at most 5 um
# wide, so the kit's wide-line spacing (TM2.bR) never applies, and the pair spacing is 5 um anyway.
set top1_width 4.0
set top1_pitch 75.6
set top1_offset 13.6
set top2_width 4.0
set top2_pitch 75.6
set top2_offset 13.6
set pair_spacing 5.0

# Metal5 straps over the SRAMs cross their Metal4 supply pins
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# Length of each block pin at the two ends of a TopMetal2 strap
set pin_length 10.0
