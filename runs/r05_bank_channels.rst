r05: bank channels sized on their own, first routed layout
==========================================================

r04 showed that the bank rows' channels, tied to the height of the column's
stacks, came out at 155 um and could not hold the banks' logic. The floorplan
script now lays out the bank side first. Each bank channel is 235 um with its
halos, as in the plan's full-width arrangement, the corridor follows from it, and
the column stacks on the same corridor. The bands beside the bank rows shrink to
203 um, those beside the column stay at 283 um, so the check-bit macros moved
into the bands over the east end of the column, where they fit with 72 um of
rows beside their pins. Their wires reach channels A and B down the spine.

================================ ============= =============
Part                             Before (r04)  After
================================ ============= =============
channel A, rows between halos    117 um        196 um
channel B, rows between halos    112 um        195 um
band beside the bank rows        283 um        203 um
band beside the column           283 um        283 um
corridor                         115 um        115 um
spine, row gap                   250, 131 um   250, 131 um
================================ ============= =============

Global route
------------

The layer adjustments are now 0.3, 0.2, 0.1 and 0.1 on Metal2 to Metal5. The
global route had no overflow, 7% of the die over 115% of the adjusted capacity,
the worst in the row gap at the top of the corridor. Setup on the global routes
went from -3.41 ns to -1.58 and -0.50 ns in two repair rounds, and a third round
made it -2.15 ns, so the flow keeps two. The gate before detailed routing is
-0.6 ns, since global routes read setup about that much worse than extraction.

Hold repair on the global routes put about 8,000 delay and buffer cells in,
some of them on setup paths (six ``sg13g2_dlygate4sd3_1`` on one path of bank 1,
3.9 ns), because the global routes read up to 0.95 ns of hold misses at the fast
corner that extraction did not confirm. Hold is now repaired only after detailed
routing, on extracted wires, with the SRAM margin, together with setup; the
nets that changed are routed again.

Results
-------

The detailed router took 5 minutes on 8 threads and left no violation, and the
repair round after it another few seconds of routing. From the stage report
(``make report-route``, extracted by the router):

============== ======== ======== ========= ========= =========== ===============
Mode           WNS slow TNS slow Hold slow Hold fast Utilization Cell area (um2)
============== ======== ======== ========= ========= =========== ===============
func           -0.014   -0.032   0.228     0.057     62.4%       1,668,178
shift          3.031    0        0.228     0.057     62.4%       1,668,178
============== ======== ======== ========= ========= =========== ===============

The first routed layout of this floorplan, with hold repaired on global routes,
had 0 violations too, but -1.05 ns of setup and 0.09 ns of hold once extracted.

``make signoff-timing`` on this layout::

    FAIL  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst _059709_/A 2.704 ns (at most 2.507)
        fail port_buffers: 843 ports meet logic with no buffer or pad between
    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.63255 ns (at least 0),
             u_op.op5_set[0]$_DFF_P_/Q to u_port0.rsp_data[92]$_DFF_PP0_/D; 87 of 49501 endpoints miss

Hold passes at every corner and mode there. Sign-off reads setup 0.62 ns worse
than the router's own extraction. It extracts with the kit's rules
(``libs.tech/librelane/openrcx``) and takes the slow corner with maximum RC; the
flow now names the same rules file, which did not move the router's figure, so
the difference lies in the RC corner, not yet in the flow. The worst paths are
the response buses from ``u_op`` to the port registers, which cross the spine.
The port buffers were never put in; placement now runs ``buffer_ports`` (r06).

Own checks on this layout
-------------------------

``checks/floorplan.tcl`` passed all 145 items (utilization 62.4%, aspect 1.500,
die 5.614 mm2, 16 chains of 1,017 or 1,018 and 471 flops, none ending on a
first stage, no signal wire above Metal5). ``checks/topmetal2.py`` found 52
TopMetal2 shapes, none wider than 5 um. ``checks/clock_tree.tcl`` with the
extracted wires read back as SPEF::

    FAIL core_clk skew 0.767 ns at the slow corner (2.193 to 2.960 ns), at most 0.30 ns
    PASS core_clk insertion delay 2.354 ns mean, 2.960 ns latest, at most 3.20 ns
    FAIL 18 SRAMs of core_clk clocked 0.407 to 0.815 ns ahead of the flops' mean, within 0.2 to 0.8 ns
    PASS fab_clk skew 0.264 ns at the slow corner (0.885 to 1.149 ns), at most 0.30 ns

The spread of 0.77 ns includes the registers behind clock gates, which the tree
builder balances coarsely. A first version of the check timed the tree without
its wires (0.39 ns) because extraction alone does not reach the timer there.

What was not checked
--------------------

No full sign-off run, DRC or LVS was made on this layout. The GDS was merged and
read back (924,647 via instances, 18 SRAMs), but not checked by the kit's decks.
No antenna diodes were put beside the SRAM pins, which their abstract does not
show to the antenna check.
