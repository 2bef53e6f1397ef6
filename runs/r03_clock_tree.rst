r03: clock trees and the SRAM branch
====================================

``flow/cts.tcl`` builds both trees with clusters of at most eight sinks, the
fanout limit of the library, and a skew bound of 0.15 ns. The SRAM clock pins are
taken off ``core_clk`` first, because the tree builder would otherwise balance
them against the flops, and they are hung on a branch of their own once the tree
stands. The SDC is then read again with ``clock_tree_built`` set, so the port
budgets count from the registers' mean arrival, and setup and hold are repaired
at both corners. Hold gets a margin of 0.03 ns, and 0.1 ns at the SRAM inputs.

SRAM branch
-----------

A first branch ran from the clock port through two ``sg13g2_buf_16`` to the spine
and then to one buffer per group of SRAMs. It clocked the SRAMs 0.66 ns after the
edge, against 2.58 ns for the flops, so about 2 ns ahead instead of the 0.5 ns
that the plan's budgets take, and the paths into the SRAMs started at -2.53 ns.

The branch now taps the ungated tree. Each pair of SRAMs that face one channel
gets a ``sg13g2_buf_8`` at the middle of their clock pins, fed from the nearest
tree net whose arrival leaves the aimed lead over the flops' mean. Only nets that
a strong buffer drives and that have a free load are taps, so that the branch
barely slows the flops behind them. A second pass measures each branch and moves
it to a better tap. A first grouping of up to six SRAMs per buffer spread the
leads from 0.0 to 0.66 ns, since the pins lay up to 600 um apart, and pairs
fixed that.

================== ============ ============ ==========================
SRAM group         Tap (ns)     SRAMs (ns)   Ahead of the flops (ns)
================== ============ ============ ==========================
compare_upper      1.525        1.772        0.379
compare_lower      1.484        1.732        0.419
tags               1.591        1.761        0.390
channel_a_lo       1.552        1.688        0.462
channel_a_hi       1.610        1.763        0.387
band_north         1.525        1.858        0.292
channel_b_lo       1.525        1.878        0.272
channel_b_hi       1.327        1.612        0.539
band_south         1.411        1.568        0.583
================== ============ ============ ==========================

These are the figures of the tree of r05, at the slow corner with estimated
wires, where the flops' mean latency is 2.15 ns. The tree of ``core_clk`` has
14,776 sinks, 2,239 leaf buffers and a depth of 13 to 17 cells, with 102 ps of
skew by the tree builder's count. ``fab_clk`` has 471 sinks in one tree of depth
6 and 32 ps of skew. Its registers form two clusters, the AHB slave and
pass-through stage 1 in the west and stage 2 in the east, which the tree builder
joins along the corridor. We did not build that trunk by hand.

Timing after the tree
---------------------

=========================== ======== ======== ========== ========== ===========
Run                         WNS (ns) TNS (ns) Hold slow  Hold fast  Utilization
=========================== ======== ======== ========== ========== ===========
first branch, r02 placement -1.097   -512.7   --         -0.002     62.7%
taps, RTL of 56,323 cells   0.001    0        0.165      0.029      61.7%
taps, floorplan of r05      0.249    0        0.118      -0.032     61.4%
=========================== ======== ======== ========== ========== ===========

The last line is the stage report, in a session of its own. It reads fast hold
0.06 ns worse than the script's own figure at its end (+0.032 ns), since the
reference pins of the port budgets are picked anew there. Its misses are output
holds of ``cpu1_rsp_data``, whose registers are clocked early in the tree, by up
to 32 ps::

    Startpoint: u_port1.rsp_data[76]$_DFF_PP0_
    Endpoint: cpu1_rsp_data[76] (output port clocked by core_clk)
               -0.032   slack (VIOLATED)

What was not checked
--------------------

Skew and insertion delay are the tree builder's and the timer's on estimated
wires here. The routed figures come from ``checks/clock_tree.tcl`` (r06).
