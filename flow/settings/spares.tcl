# Spare cell settings

# Cluster recipe
# Kind and count of the cells in each cluster, taken from what the release 1.0 ECO added. The flop
# is the scan flop that every register of the block uses.
set spare_recipe {
    sg13g2_sdfrbpq_1 1
    sg13g2_buf_1     1
    sg13g2_buf_4     1
    sg13g2_buf_8     1
    sg13g2_inv_1     1
    sg13g2_inv_2     1
    sg13g2_inv_4     1
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_o21ai_1   1
    sg13g2_a22oi_1   1
    sg13g2_xnor2_1   1
}

# Ties
# The inputs go onto these tie cells in recipe order, at most the Liberty's default fanout limit of
# 8 loads each, since repair would otherwise buffer their nets. The flop comes first and is held in
# reset by the first tielo. The tiehi leaves a constant 1 in every cluster for a later change.
set spare_ties {sg13g2_tielo sg13g2_tiehi sg13g2_tielo}
set spare_tie_fanout 8

# Grid over the core
# A grid point keeps the clearance from the SRAM halos, which are placement blockages already.
set spare_grid_pitch 290.0
set spare_sram_clearance 30.0

# Extra clusters beside modules
# Module prefix, short name and number of clusters. They take the clear points nearest the centroid
# of the module's placed cells, at least the spacing apart, with a smaller clearance from the halos.
set spare_modules {
    u_seq  seq  4
    u_op   op   4
    u_regs regs 4
}
set spare_module_spacing 50.0
set spare_module_clearance 10.0

# Names
set spare_prefix spare_
