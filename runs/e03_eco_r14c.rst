e03: ECO on the r14c base
=========================

The frozen level is now r14c, whose clock tree puts a region buffer at the
mouth of each band. The early-slot-release ECO was built again on it, from a
copy of the complete r14c build, at the Makefile's eight threads::

    cp -a build/ct3 build/eco_base14
    make -k -o eco-frozen eco eco-equiv eco-equiv-selfcheck eco-scan \
        BUILD=build/eco_base14 ECO_BUILD=build/eco_cN

The ECO scripts name no instance or net of r13h. The cone extraction matches
registers by name and finds the frozen nets through their drivers and loads in
the routed netlist, and the new flops join whatever leaves of r14c's region
trees lie beside them (``clknet_leaf_0_clock_region_2137090`` for
``u_regs.esr_en_q``, ``clknet_leaf_20`` and ``clknet_leaf_21`` of
``clock_region_737076`` for the three core_clk flops). The first run, c1,
met hold, kept every held clock wire, passed equivalence, its self-check and
scan shift, and changed 175 cells.

Sign-off on c1
--------------

``signoff run <copy> -j 4 --only slack,electrical,clocks`` on c1, with a copy
of the ECO configuration that points at ``build/eco_base14`` and
``build/eco_c1``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs.rdata_q[16]$_DFF_PP0_/Q 358.1 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer18919/X 10 (at most 8), rebuffer19313/Y 9 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.20985 ns (at least 0), u_op.op2_word[57]$_DFF_P_/Q to u_seq.release_q$_DFF_PP0_/D

The clocks check passed, with a port skew of 0.129 ns on core_clk at the slow
corner. Scan chain 6 also took all three new core_clk flops and held 1,022
flops against 1,019 and 1,020 in the others.

Causes and fixes
----------------

The two buffers over the fanout limit drive scan enable. Each new flop took the
clock leaf, reset and scan enable of one neighbouring flop, and only the leaf
was held below the limit, so two new flops went onto a scan enable buffer that
already drove eight pins. Each of the three nets is now taken from the nearest
flop of the same clock and reset whose net drives fewer than eight pins. Each
new flop also goes into the shortest chain of its clock, so the three core_clk
flops now sit in chains 6, 7 and 8.

``u_regs.rdata_q[16]`` shares no net with the new logic. Its scan input was on a
net that repair buffered, and every net of a cell released to repair was routed
again. Its output net's wire went from 257 to 358 fF at the slow corner. Now
only the nets that repair moved to another pin, or those of a resized cell, are
routed again. On c2 that output still carried 304 fF of wire, and a fanout
buffer's output went from 240 to 307 fF. Neither net was on the changed list,
yet the router had laid the first anew around the new wires, as it does with
clock trunks (1,442 um of it on Metal5 instead of 1,551, and 126 um on Metal3
instead of 17). Frozen nets with at least 220 fF of wire at the slow corner in
r14c's extraction (1,558 nets, within about a quarter of the 300 fF limit) are
now held like the clock nets, and the new cells are placed clear of their
Metal2 shapes and vias. Holding all of them shut in 18 pins of new and frozen
cells (c3), and after the placement change one input of a frozen inverter (c4).
A loaded net with a shape on a pin of a changed net now stays free (13 nets in
c6).

The setup miss into ``u_seq.release_q`` was an estimate. A new ``nor2_1`` drove
0.127 pF over 460 um to a ``nand2_1`` that had been drawn towards its far side
input, with a slew of 1.64 ns, while repair had read the path at +0.94 ns on the
global routes. A fit of 8,878 routed nets longer than 200 um of c2 gave 0.166,
0.201, 0.194 and 0.152 fF/um on Metal2 to Metal5 at the typical corner, where
the platform's estimate gives Metal5 0.086 fF/um. Repair now times the global
routes with those values, scaled by 1.12 to the slow corner. It ends at
-0.26 ns on its own estimate for ``u_bcast.inv_sent[2]`` to
``u_seq.bus_word[50]``, against its 0.8 ns margin, and no path through the new
logic is among the routed misses.

Results
-------

The figures below are sign-off's (``--only slack,electrical,clocks``) and the
ECO's own reports on c1 and on c6. c8, the clean run of the final scripts into
a fresh folder, wrote the same DEF and netlist as c6 byte for byte, since the
scripts differ from c6's in comments only.

=================================== ========================== ==========================
Item                                c1                         c6
=================================== ========================== ==========================
setup, func, slow (sign-off)        -0.210 ns, into            -0.075 ns, frozen path
                                    ``u_seq.release_q``        ``u_bcast.g_core[0].raw_q[3]``
                                                               to ``write_ways_q[0]``
setup, func, slow (flow)            -0.484 ns                  -0.388 ns
setup, shift, slow (flow)           +1.646 ns                  +1.639 ns
hold, slow and fast (flow)          +0.262, +0.072 ns          +0.261, +0.047 ns
fanout over 8                       2 pins (10 and 9)          none
capacitance over 300 fF             358.1 fF                   316.5 fF, ``raw_q[3]/Q``
port skew, core_clk, slow           0.129 ns                   0.130 ns
cells added, removed                148, 18                    156, 18
cells resized, moved                16, 11                     17, 15
added, resized or moved (limit 300) 175                        188
nets routed again, same connections 551                        180
held clock nets changed             0 of 3,647                 0 of 3,647
equivalence, planted fault          equal, refuted             equal (31 s), refuted (29 s)
scan shift, 16 chains               pass                       pass
=================================== ========================== ==========================

On c6 and c8 the floorplan check passes with chains of 1,019 and 1,020 flops,
the clock-tree check gives a core_clk skew of 0.256 ns slow and 0.121 ns fast
(at most 0.30 ns), and the four-state reset run passes. Hold in sign-off is
+0.306 ns slow and +0.076 ns fast in both modes, and setup in shift +1.711 ns.

On c8, ``signoff run <copy> -j 4 --only
frozen,placement,goals,structure,crossings,equiv`` passed frozen (the new
[frozen] list of four flops, 18 removed gates and 15 moved cells, none of its
names unused), placement, structure, crossings and equivalence. Goals gave 188
changed cells (at most 300), 18 removed, 430 nets routed again and a die area
within its limit, and failed with an error on the two bench figures, which only
the bench check measures and which was not run.

Open
----

c6 is not signed off. ``u_bcast.g_core[0].raw_q[3]`` keeps every frozen wire,
but two new nets of repair's buffers run beside it on the next track for 670
and 540 um, and its wire went from 227 to 304 fF at the slow corner by
coupling. Its flop now drives 316.5 fF, and its paths to
``u_bcast.write_ways_q[0]`` and ``write_q[0]`` miss by 0.075 and 0.070 ns. A
run with the clock tree's double-spacing rule on the 52 changed nets longer than
200 um (c7) brought that load to about 310 fF in the flow's report, but moved
the worst setup path to ``u_miss.line_q[3][21]`` at -0.350 ns, and was
dropped. Keeping the long new nets off the tracks next to held loaded nets, or
resizing a frozen driver that a routed ECO leaves over its load limit, is the
next step. Neither was tried.

Coupling beside a held net (c9)
-------------------------------

In c8 the output net of ``u_bcast.g_core[0].raw_q[3]`` kept every frozen wire,
but the router laid three changed nets within two tracks of it on Metal5:
``net50044`` on the next track for 536 um, ``net50033`` two tracks away for
about 600 um and ``_016619_`` on the next track for 110 um. Its wire went from
227 to 304 fF at the slow corner in the flow's extraction. Holding the net
does not keep the tracks beside it free, and spacing rules on the changed nets
alone (c7) did not help.

The ECO route now checks its own result. After the detailed route, the layout is
extracted, and every frozen net whose driver is over its Liberty load limit is
handed to ``eco/coupled_nets.py``. The script blocks the free stretches of
the tracks within two pitches of that net's wires on Metal3 to Metal5, 0.5 um
along the track and the default spacing across it clear of every other wire,
and lists the changed nets that ran there. Those nets lose their wires and are
routed again around the blocks, with the held nets held as before, and the
blocks are removed before fill and the DEF are written. No frozen wire is
blocked, though the router may still move unheld frozen neighbours, as in the
first pass. On c9 it found the one net, blocked 87 stretches (4,621 um), and
routed the three nets again in a few seconds without violations. With the
blocks in place, the router also named 8 violations among cells, supplies and
blockages on Metal4 (the first a short) that it does not count. They were not
listed further, and the blocks are not in the final DEF. Placement and the
netlist are those of c8, and the cell count did not change.

c9 was built with the command above into ``build/eco_c9``, from c8's synthesis,
cone and placement stages with their stamps, since their inputs did not
change. Sign-off (``--only slack,electrical,clocks``) on c9 gives::

    PASS  electrical   19 of 19 items passed, 244 s
    PASS  slack        39 of 39 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 1147 s
    figures: period_ns=8 setup_slack_ns=0.16028 hold_slack_ns=0.077312

=================================== ========================== ==========================
Item                                c8                         c9
=================================== ========================== ==========================
``raw_q[3]`` wire, slow (flow)      304.0 fF (frozen 226.6)    226.0 fF
``raw_q[3]/Q`` load (sign-off)      316.5 fF, over 300         not over (215 fF of wire)
setup, func, slow (sign-off)        -0.075 ns, ``raw_q[3]``    +0.160 ns, frozen path
                                    to ``write_ways_q[0]``     ``u_bank2.u_check`` to
                                                               ``capture_check_q[14]``
setup, func, slow (flow)            -0.388 ns                  +0.088 ns
setup, shift, slow (sign-off)       +1.711 ns                  +1.713 ns (recovery from
                                                               ``core_rst_n``)
hold, slow and fast (sign-off)      +0.306, +0.076 ns          +0.309, +0.077 ns
electrical                          1 pin over                 pass, 0 pins over
port skew, core_clk, slow           0.130 ns                   0.130 ns (at most 0.5)
added, resized or moved (limit 300) 188                        188
nets routed again, same connections 180                        194
held clock nets changed             0 of 3,647                 0 of 3,647
equivalence                         equal (31 s)               equal (29 s)
scan shift, 16 chains               pass                       pass
=================================== ========================== ==========================

``make check-layout-eco check-eco-cells`` passes on c9 with a core_clk skew of
0.255 ns slow and 0.121 ns fast. The flow's electrical report on c9 is empty.
Relative to r14c, 170 frozen nets that are not on the changed list carry other
wires in c9, against 162 in c8, since the router moves neighbours as it goes.
The planted-fault run of the equivalence check was not repeated on c9, since its
netlist equals c8's byte for byte.

``signoff run <copy> -j 4 --only frozen,placement,goals`` on c9 passed frozen
and placement with the [frozen] list of c8, which needed no change. Goals gave
188 changed cells, 18 removed and 444 nets routed again, and failed with an
error on the two bench figures, as on c8. The rest of sign-off (DRC, LVS,
antennas, power, the bench and the early check) was not run on c9, so c9 is
not signed off yet.

c10, built the same way with the final scripts, which differ from c9's in
comments and in one equivalent line of ``eco/coupled_nets.py``, wrote the same
DEF and netlist as c9 byte for byte. It passed equivalence (28 s), scan shift,
the clock-wire comparison and ``make check-layout-eco check-eco-cells``.

Sign-off from a clean checkout
------------------------------

The same scripts were run from the clean checkout in which the frozen
revision had just been signed off (r14 sign-off record), after pulling
1bfa0ac, which changed only ``eco/``. ``make eco`` rebuilt the ECO from the
frozen routed database in 4.5 minutes, and its DEF and netlist are byte for
byte those of c10. The sign-off with ``--record`` then ran at eight cores::

    signoff run signoff/pyroxene_l2c_eco.toml -j 8 --record \
        -D frozen=build/pyroxene_l2c -D eco=build/pyroxene_l2c_eco
    PASS  frozen       7 of 7 items passed, 497 s
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 33 changes
    PASS  drc          3 of 3 items passed, 4103 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pyroxene_l2c_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ============== ==============
Figure                          r14c (frozen)  e03
=============================== ============== ==============
setup, slow corner              +0.165 ns      +0.160 ns
hold, fast corner               +0.093 ns      +0.077 ns
port skew                       0.127 ns       0.130 ns
power, workload                 61.0 mW        61.1 mW
IR drop                         0.217%         0.218%
cells placed                    82,767         82,905
cells added, removed            --             156, 18
cells resized, moved            --             17, 15 (188 of 300)
nets routed again               --             444
line and branch coverage        99.7%, 99.2%   99.7%, 98.9%
mutants caught                  28 of 30       28 of 30
DRC markers, LVS                0, clean       0, clean
=============================== ============== ==============

The own checks ran in the same checkout: the equivalence proof against the
patched RTL (equal, 33 s) and its planted fault (refuted), the cell count (188
of 300) and its self-check, the floorplan and clock-tree checks (core_clk skew
0.255 ns slow, 0.121 ns fast), TopMetal2 spacing, scan shift through all 16
chains, the four-state reset run, the views with their LEF comparison, and
the stricter antenna deck (0 markers). All passed. The clock-wire comparison
found 3,647 of 3,650 clock nets unchanged and the three leaves of the new
flops only extended.
