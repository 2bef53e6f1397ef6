# Views settings

# Input arcs against the budget's driver
# The model lumps each input's routed wire into its pin load, and a chip times its driver into that
# lump, which reads a long pass-through wire (pte_rsp_in[45], 0.385 pF) about 0.2 ns slower than the
# routed wire. The timing view records what every functional input needs from this driver, and the
# model correction moves the input arcs to match.
set input_arc_driver sg13g2_buf_4
