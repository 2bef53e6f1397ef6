r02: narrow die and reset trees
===============================

Synthesis of the RTL of this run gave 57,089 cells, 1.37 mm2 with flops counted
as scan flops, below the plan's breakpoint of 1.35 mm2 once the buffers that
placement removes are left out. So the four 512x16 check-bit macros left the bank
rows for the bands, and the floorplan script now derives the outline from the
measured area instead of widening the core to the full arrangement.

Outline
-------

The script adds an allowance for what repair, the clock tree and hold cells add
to the synthesized cells. In r01 placement alone added 13.7%, and the tree and
hold cells add a few percent more, so we allow 17%. With the RTL of r03 onwards
(56,323 cells) the arithmetic is:

========================================= ====================================
Item                                      Value
========================================= ====================================
cells, flops as scan flops                1,406,227 um2
allowance                                 17%, 239,059 um2
SRAMs (18, sizes from their LEF)          1,770,374 um2
placed area                               3,415,660 um2
core at 62%                               5,509,129 um2
core at 3:2                               2,874.72 x 1,916.46 um (site grid)
die, 10 um margin                         2,894.88 x 1,939.14 um, 5.614 mm2
narrowest core for the macro rows         784.48 + 2 x 20 + 250 + 2 x 784.48 + 100 = 2,743.4 um
========================================= ====================================

The utilization of the outline is 57.7% with the synthesized cells and 62.0%
with the allowance. Placement measured 59.7% to 60.2%, the clock tree 61.3% to
61.7%, and the routed layout of r05 63.4%, so the allowance came out about 2.5
points short once global-route repair and antenna diodes are counted. We keep it
at 17% until the RTL settles.

In this run the width above the macro rows' floor went into the spine (366 um),
and the check-bit macros stood at the spine's end of their bank rows, back to
back with banks 0 and 3. Both changed in later runs (r04, r05).

Reset trees
-----------

In r01 the path from ``u_core_rst`` to the flops ran through 22 buffers to about
5.8 ns. The placer had put the synchronizer near its port in band S, and repair
then strung ``load_slew`` and ``rebuffer`` cells along the reset nets. Part of
that was the router's cure against crosstalk on reset nets and SRAM inputs,
which no limit asks for and which we turned off in the router's settings
(described in ``tools/README.rst``).

``flow/reset_tree.tcl`` now moves each synchronizer, with its test-mode
multiplexer, to the middle of the flops that it resets after the first placement,
and splits the loads into quarters by place down to groups of eight, with a
``sg13g2_buf_8`` at the middle of each group. The upper levels are dont_touch so
that repair leaves them alone, and they are estimated on Metal4 and Metal5.
A first try ran after timing-driven placement and found only one load behind the
multiplexer, because repair had already rebuilt the net with inverter pairs; the
tree is now built before timing-driven placement, and the script stops if it
finds fewer than two loads.

======================================== ======== ========
Reset path (slow corner, placed)         r01      r02
======================================== ======== ========
``u_core_rst`` to flops, recovery slack  1.61 ns  3.04 ns
buffers on the path                      22       6
``core_rst_n`` to flops in shift mode    --       4.52 ns of 8.0
======================================== ======== ========

In the routed layout of r05 the same path reaches the flops in 6.47 ns after the
clock edge, 2.55 ns of recovery slack, and in shift mode the port reaches them
with 3.9 ns to spare against the 8.0 ns bound.

Placed timing
-------------

==================== ======== ======== ========= =========== ===============
RTL                  WNS (ns) TNS (ns) Hold (ns) Utilization Cell area (um2)
==================== ======== ======== ========= =========== ===============
57,089 cells         -0.861   -406.4   -0.544    60.9%       1,552,486
56,323 cells         -0.079   -0.079   -0.446    60.2%       1,544,528
==================== ======== ======== ========= =========== ===============

With the RTL of this run the worst path ran from ``u_bank3.capture_low_q`` to
``u_port3.head_entry_q``, 45 levels across the die. The next RTL removed it, and
the worst placed path is then an SRAM read into its capture flop, which the
early SRAM clock of r03 takes up.

Check-bit capture flops in the bands were pulled towards their banks' channels
and missed the 6.4 ns read by up to 0.39 ns after the tree. The placement script
now moves every flop that captures an SRAM output next to its pin (678 flops).

What was not checked
--------------------

The first placement of this run, with the reset tree built too late, is in the
table of runs only for its floorplan. No equivalence check was run on the placed
netlists.
