r21, e11 and l08: clock skew, SRAM lead, tag channel and the timing models
==========================================================================

The layouts of the mended RTL (r20, e10, l07; run record r17_mended_layouts)
lost four figures that release 1.3 had met: ``core_clk`` skew with fill on the
frozen and ECO revisions (0.351 and 0.348 ns against the clock tree check's
0.30 ns), the derivative's SRAM lead at the fast corner (four groups from
0.158 ns against 0.2 ns), the derivative's tag channel share (72.7% against
90%), and the slow timing models' minimum period of ``core_clk`` (8.05 ns on
r20, 8.08 ns on e10, above the 8.0 ns clock). This record holds the runs that
mended them. Every figure names its run; the layouts were built with make in
the working build, one stage after the other, from commits bceb040 and
487ca2a (flow) and the ECO commit named below.

Timing models
-------------

The views were written with the kit's standard-cell Liberty (revision 0.1.4),
while sign-off and the fill timing check time the block with the flow
platform's copy (revision 0.1.3). Read on r20's filled extraction in the
views' own session, the kit's copy gives ``core_clk``'s worst path
(``u_bank1.capture_high_q[54]`` to ``u_bank1.s5_data_q[41]``) -0.051 ns and a
minimum period of 8.05 ns; the platform's copy gives +0.166 ns and 7.83 ns,
which is what the fill timing check read (+0.167 ns). The models were wrong,
not the layout's paths: a chip that signs off the same way times its own cells
with the platform's copy, so the views and the comparison with flat timing now
read it (commit ebf16ab). Placement and routing still repair with the kit's
copy, which reads the same paths slower.

The timing model check now bounds each model's minimum period of each clock
by the clock's period in the functional constraints. On the views of the
working build of 215f42f (written with the kit's copy) it reads:

====== ===================== ===================== ========
Level  core_clk, slow model  core_clk, fast model  Verdict
====== ===================== ===================== ========
r20    8.051 ns              3.565 ns              FAIL
e10    8.082 ns              3.571 ns              FAIL
l07    7.995 ns              3.476 ns              pass
====== ===================== ===================== ========

``make check-timing-models-period-selfcheck`` gives the bound a copy of the
slow model with ``core_clk``'s minimum period set to 8.05 ns, which fails as
it must.

Frozen revision: clock trim (r21)
---------------------------------

On r20 the latest registers were bank 0's low-half capture flops (2.65 to
2.71 ns at the slow corner), one buffer level deeper below their clock gate
than the other banks' capture flops, and the earliest were four of port 2's
head entry flops and the core reset synchronizer (2.33 to 2.36 ns). Resizing
the branch's buffers from size 8 to 16, tried in a timing session on r20's
filled extraction, moved the latest arrival by at most 0.06 ns, so the route
stage got a clock trim (flow/route.tcl): while the skew exceeds 0.27 ns, a
routed round bypasses the lowest buffer on the latest register's path whose
loads its input net can take within the fanout limit, where every register
below it arrives at least 0.25 ns after the earliest.

=========== ================================================= ======== ========= ======
Route round Change                                            Setup    Hold fast Skew
=========== ================================================= ======== ========= ======
0           as r20                                            -0.686   -0.018    0.350
1           ``clkbuf_1_1__f_clock_region_40135994`` bypassed  -0.085   +0.054    0.366
2           ``clkbuf_1_0__f_clock_region_40135994`` bypassed  -0.205   +0.074    0.274
8           repair rounds only, no buffer left to bypass      -0.120   +0.075    0.277
=========== ================================================= ======== ========= ======

Setup and hold are the route session's on its own extraction with the kit's
Liberty. The first bypass put the five leaves of one half on the branch's
region buffer, whose other half then came later (0.366 ns); the second put all
eight leaves there. After it the latest registers are still bank 0's capture
flops, at 2.60 ns, and none of the buffers above them can be bypassed within
the fanout limit, so the rounds ran to their limit of 8 with the skew at
0.277 ns. The earliest registers were not touched.

ECO revision on r21 (e11)
-------------------------

The first ECO on r21 (e11a) stopped in detailed routing: the new
``u_regs.esr_en_q``, moved by 0.96 um off a clock wire for its reset pin, had
no access point left for its clock pin (DRT-0073), since the ECO's check of
pins under held clock wires skipped clock pins, which join their leaf only
later. The check now takes a new register's clock pin as well (eco/eco.tcl).

The next ECO (e11b) routed within 118 cells, but the timing check with fill
read setup at -0.008 ns, from ``u_op.op2_word[56]`` to ``u_bcast.inv_sent[1]``,
through an ``inv_2`` on 0.216 pF and an ``inv_1`` on 0.078 pF whose edges took
0.57 and 0.43 ns, and its SRAM group compare_upper led by 0.1999 ns at the fast
corner. The ECO's setup repair had stopped where its gain per area fell under
its price, with the worst new path at -0.070 ns in its own timing. Each repair
round now also gives every new or released cell on the worst new paths whose
output edge exceeds 0.3 ns the next drive strength of its kind (16, 10, 4 and
1 cells in the four rounds, some of them sized again by repair; commit
8717060). e11 has 170 cells (74 added, 67 resized, 29 moved, 18 removed), and
the ECO's own timing read its worst new path at -0.140 ns, which the timing
check with fill reads at +0.057 ns on the platform's Liberty.

Derivative: tag channel, SRAM lead and routed slew (l08)
--------------------------------------------------------

======== ========================================================= ======================================
Attempt  Change                                                    Result
======== ========================================================= ======================================
l08a     tag pipeline's named cells outside the channel moved      global route overflowed at the channel's
         into it after timing-driven placement                     north edge (up to 422%, at 43, 749 um)
l08b     named cells held to a region of the channel through       placement setup +0.126 ns, 97.2% in the
         all of placement                                          channel; global route overflowed: 1,686
                                                                   nets across the channel's edge
l08c     named cells and the logic that feeds only them held       setup repair at placement at -3.9 ns,
         through all of placement                                  taken back: other logic kept out of the
                                                                   channel
l08d     as l08c, the region released after the first placement    98.1% in the channel, 58.5% used,
                                                                   placement setup +0.089 ns, global route
                                                                   without overflow
l08e     l08d laid out, SRAM branch aimed at 0.60 ns within        routed setup -0.361 ns (kit's Liberty),
         0.07 ns                                                   -0.133 ns on the platform's
l08      l08e with a routed slew margin of 40%                     routed setup +0.051 ns (kit's Liberty)
======== ========================================================= ======================================

l08a and l08b are full runs of placement, tree and global route in the
derivative's build; the placement of l08b was also tried in a scratch folder,
which gave its placement figures. l08c and l08d are placements and global
routes without the tree in a scratch folder from the derivative's floorplan,
judged with the floorplan check. The placer keeps other cells out of a
group's region, so a region held through timing-driven placement either left
the named cells' logic outside (l08b) or pushed other logic out of the channel
(l08c). In l08d
the first placement, from which the scan chains and reset trees are built by
location, holds the tag pipeline (1,236 named cells and 1,925 cells of their
logic) to the channel, and the timing-driven placement starts from there with
every cell free.

In l08e the worst path ran from bank 2's capture flops to its corrected row
through an ``xnor2_1`` that drove 0.153 pF at a 1.96 ns edge and an
``a22oi_1`` on 0.121 pF at 1.57 ns, and setup repair left them, since its gain
per area fell under its price. The derivative's routed repair keeps 40% of the
2.5 ns slew limit in hand (flow/settings/lp/route.tcl), which buffered such
nets; l08 converged in four routed rounds at a skew of 0.259 ns, with no
buffer bypassed.

On l08's unfilled extraction every SRAM group leads the flops' mean by 0.532
to 0.657 ns at the slow corner and 0.233 to 0.306 ns at the fast one, and
setup on the platform's Liberty reads +0.157 ns.

Checks with fill
----------------

Figures from ``make check-fill-timing``, ``make check-sram-lead``, ``make
check-layout`` and ``make check-floorplan`` on the filled layouts, with the
``-eco`` targets for e11 and ``LEVEL=lp`` for l08:

============================== ================= ================= =================
Check                          r21               e11               l08
============================== ================= ================= =================
setup with fill, func, slow    +0.067 ns         +0.057 ns         +0.123 ns
hold with fill, least          +0.105 ns         +0.105 ns         +0.100 ns
core_clk skew, slow, fast      0.279, 0.166 ns   0.279, 0.165 ns   0.251, 0.166 ns
SRAM lead, slow                0.417-0.640 ns    0.417-0.642 ns    0.525-0.665 ns
SRAM lead, fast                0.2013-0.280 ns   0.2007-0.281 ns   0.2295-0.309 ns
tag pipeline in the channel    96.3%             96.3%             98.1%
skew, routed, without fill     0.278, 0.162 ns   0.279, 0.162 ns   0.261, 0.164 ns
models' core_clk period        7.933, 3.390 ns   7.943, 3.390 ns   7.884, 3.243 ns
============================== ================= ================= =================

On r20, e10 and l07 the same checks read 0.351, 0.348 and 0.298 ns of skew
with fill at the slow corner, fast-corner leads from 0.1998, 0.1987 and
0.158 ns, and 72.7% of the derivative's tag pipeline in its channel. Setup
with fill is lower on r21 (+0.067 ns against +0.167 ns on r20): the worst path
with fill runs into port 2's head entry, among the tree's earliest registers,
which the trim leaves where they are. Every check passes, and no CI part is
left on the list of misses.

The setup and SRAM lead misses of e11b with fill are gone on e11.

Sign-off
--------

Record runs with ``--record``, one level at a time, in the working build:

===================== ============== ============== ==============
Figure                r21            e11            l08
===================== ============== ============== ==============
verdict               SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
setup, slow           +0.102 ns      +0.092 ns      +0.157 ns
hold                  +0.104 ns      +0.104 ns      +0.099 ns
core_clk port skew    0.143 ns       0.142 ns       0.124 ns
power, workload       61.93 mW       62.01 mW       44.05 mW
IR drop               0.208%         0.208%         0.154%
coverage, lines       99.7%          99.7%          99.1%
mutants caught        28 of 30       28 of 30       28 of 30
===================== ============== ============== ==============

Each ran 30 checks with the filled layout and the density deck on, DRC with
no marker and LVS clean. The excerpts are in ``r21_signoff.txt``, ``e11_signoff.txt`` and
``l08_signoff.txt``. The worst setup path of r21 and e11 runs from
``u_regs.core_fields_q[8]`` to ``u_port2.head_entry_q[71]``, and l08's is
bank 2's check-bit read into its capture flop.

Not run
-------

The placement and routing tool's own repair of standing clock trees was not
tried against the trim. The earliest registers of r21 were not moved later,
which would have left more than 0.023 ns of the skew bound in hand. The
record runs were made level by level in the working build; no ``make signoff``
call from a clean checkout was made.
