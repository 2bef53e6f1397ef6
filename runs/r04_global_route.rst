r04: global route of the narrow die
===================================

The first four layouts of the narrow die (r02 floorplan, r03 tree) reached the
global router and none went on to detailed routing. This record keeps what each
showed and the change that followed. All use the RTL of 56,323 cells.

Corridor overflow
-----------------

With the check-bit macros at the spine's end of the bank rows and the spare
width in the spine, the global route overflowed::

    [WARNING GRT-1285] 1783 nets must cross the edge of the area from (1216.8, 864.0)
    to (2894.9, 1072.8) um, but at these settings the router counts 1078 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

That area is the corridor between banks 1 and 2, which the SRAMs close on
Metal1 to Metal4 from the north and the south, so every wire leaves it at its
west or east end. Counting the registers placed there showed 373 of bank 1 and
234 of bank 0: channel A, 117 um of rows, could not hold two banks' logic, which
spilled into the corridor behind the macros. We kept the spine at its planned
250 um and opened the remaining 131 um as a gap between the two data macros of
each bank row, which gives the banks room beside their pins and the corridor a
way north and south between the rows. The layer adjustments went from the
0.65/0.5/0.15 of the notes for fast detailed routing down to 0.5/0.25/0.15/0.15
on Metal2 to Metal5.

Detours
-------

That layout routed globally without overflow, but setup fell from +0.36 ns
after the tree to -6.59 ns on the global routes. Single nets had grown to
0.3 pF and more::

    _050141_/Y (sg13g2_nor4_1)   0.356 pF   slew 9.13 ns   u_regs read path
    _058522_/Y (sg13g2_o21ai_1)  0.309 pF   slew 4.59 ns   u_bank1.corrected_row[22]

Their cells stood on both sides of a macro: an AHB read cell in the compare
channel under U0 and its load in band N, 155 um apart in a straight line, with a
guide that ran 800 um east to the spine and back; a bank 1 cell in channel A and
its register in the corridor behind bank 1. The placer sees them as neighbours,
the router has to go round. Repair on the global routes (two rounds, new in
``flow/route.tcl``) took setup to -2.10 ns, and a third round made it worse.

West strip, failed
------------------

To open the compare and tag channels westwards we moved the column 40 um off the
west edge and kept that strip for wires, which took the row gap down to 91 um.
The global route overflowed again, this time across the whole die north to south::

    [WARNING GRT-1285] 1697 nets must cross the edge of the area from (0.0, 0.0)
    to (2894.9, 1108.8) um, but at these settings the router counts 1393 tracks across it

A taller corridor (155 um) on top of that gave 1,729 nets against the same
tracks. The strip was taken out. A cut across the placed layout at the top of
the corridor then counted 2,595 nets crossing, of which 700 belong to bank 1 and
307 to the broadcaster, logic split by bank 1 and U3 from the rest of its unit.
The openings there (spine, row gap, east strip) give 1,085 tracks on each
vertical layer. The cause is the same as in the first layout: the bank rows'
channels were tied to the height of the column's stacks and came out at 155 um,
too small for the banks.

============================== ======== ======== ======== ========
Layout                         GR WNS   after    Overflow Detailed
                               (ns)     repair   (GRT)    route
============================== ======== ======== ======== ========
spare width in the spine       --       --       yes      no
row gap 131 um                 -6.59    -2.10    no       no
row gap, lower adjustments     -7.73    -2.19    no       no
west strip, row gap 91 um      --       --       yes      no
west strip, corridor 155 um    --       --       yes      no
============================== ======== ======== ======== ========

r05 sizes the bank channels on their own.
