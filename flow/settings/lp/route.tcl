# Routing settings of the low-power derivative

# Repair on extracted wires
# The derivative's first routed layout of the tag region (l08a) missed setup by 0.361 ns at the slow
# corner on the kit's Liberty and 0.133 ns on the platform's, from bank 2's capture flops to its
# corrected row, where an xnor2_1 drove 0.153 pF at a 1.96 ns edge and an a22oi_1 0.121 pF at
# 1.57 ns. Setup repair left them, as its gain per area fell under its price. Slew repair on the
# extracted wires keeps 40% of the 2.5 ns limit in hand, which buffers such nets.
set routed_slew_margin 40
