# Clock tree settings of the low-power derivative

# Tree
# Its 374 clock gates put a gate and a subtree of its own ahead of 12,800 flops. Built to 0.15 ns,
# the tree came out of routing at 0.316 ns of skew (attempt a1), over the 0.30 ns bound, with the
# write queue's gated entries latest, so the tree builder gets a tighter aim.
set max_skew 0.10

# SRAM branch
# The clock tree check wants every SRAM group 0.2 to 0.8 ns ahead of the flops' mean at both corners.
# The fast corner reads the derivative's leads at 0.39 to 0.49 times the slow corner's, and routing
# added 0.02 to 0.11 ns to the leads that this stage aims at (l07, aimed at 0.5 ns: 0.411 to 0.651 ns
# slow and 0.158 to 0.311 ns fast after fill). The aim goes up and the window narrows, so that the
# lowest lead stays above 0.2 ns at the fast corner and the highest under 0.8 ns at the slow one.
set sram_clock_lead 0.60
set sram_tap_window 0.07
