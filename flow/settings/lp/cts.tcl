# Clock tree settings of the low-power derivative

# Tree
# Its 374 clock gates put a gate and a subtree of its own ahead of 12,800 flops. Built to 0.15 ns,
# the tree came out of routing at 0.316 ns of skew (attempt a1), over the 0.30 ns bound, with the
# write queue's gated entries latest, so the tree builder gets a tighter aim.
set max_skew 0.10
