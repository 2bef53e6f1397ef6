r17 to r20, e06 to e10, l05 to l07: every level laid out again with the mended RTL
===================================================================================

Two faults of the frozen RTL were mended in every level (design review, rows
M1 and M2): an invalidate now also waits for a miss buffer that is filled with
its line, and the status crossing samples only while its source is out of
reset. The mend reaches ``l2c_slot_seq``, ``l2c_miss`` and
``l2c_handshake_stream``, so no level's routed layout could be kept.

Why not an ECO
--------------

An earlier attempt (run m01) tried the mend as a functional ECO on the frozen
layout of release 1.3 (r14c). The cone finder matches new gates to frozen nets
by simulating random words, and none of them reached the 27-bit line compare
behind ``line_filled``, so the equivalence of the patched cones stayed
undecided with 52 points different. Every level was therefore laid out again
with the flow as it stands. The first layout of the mended RTL (r15) sized its
die from its cells at 5.627 mm2, over the 5.62 mm2 limit, and moved the pins,
so every level now keeps release 1.0's core size and pin shapes, which the
derivative already kept. The next frozen layout (r16) failed sign-off's
electrical check on three core-reset pins (2.681 ns of slew against 2.507 ns)
and on ``mc_wr_ready``, whose input buffer repair had removed. Its ECO (e05)
missed setup by 1.856 ns into ``u_seq.release_q``. Those runs were made before
this record's commit, and their builds are not kept.

Frozen revision
---------------

============ =================================================== ========= ========= ======= ====================
Run          Change                                              Setup     Hold fast Skew    Electrical
============ =================================================== ========= ========= ======= ====================
r17          tree aimed at 0.10 ns, as the derivative's          +0.067    +0.066    0.509   pass (sign-off)
r18          tree back at 0.15 ns                                +0.103    +0.085    0.308   ``mc_wr_ready`` has
                                                                                             no input buffer
r19          every port buffer held from placement               +0.051    +0.074    0.295   9 output buffers
                                                                                             over 0.30 pF
r20          input buffers held from placement, outputs from     -0.076    +0.071    0.350   pass (sign-off)
             routing
============ =================================================== ========= ========= ======= ====================

Setup, hold and the electrical count are the flow's, on its own extraction
after the last routed round, and skew is the route stage's figure for
``core_clk`` with the SRAMs' clock pins. Sign-off's slack check reads the same
layouts better: r17 met setup and hold, and r20 reads setup +0.217 ns and hold
+0.104 ns unfilled, with every electrical limit met.

r17 took the derivative's tighter aim for the tree and came out of routing at
0.509 ns, against 0.319 ns for r16 at 0.15 ns, so the frozen tree keeps its aim.
The three reset pins that failed on r16 meet their slew limit on r17, r18 and
r20 in sign-off. The route stage's size-up of a lasting slew driver, which
releases a held reset buffer before it sizes it, took ``core_reset_2_32106``
to ``sg13g2_buf_16`` in r18, but it did so on r16 as well, so what changed the
outcome was not traced beyond the different routes. On r18 repair had
merged the input buffer of ``mc_wr_ready`` into a remapped gate during
placement, before the route stage holds the port buffers. r19 held every port
buffer from ``buffer_ports`` on, and the output buffers, held at their first
size, drove up to 0.38 pF of wire to the pins. r20 holds the input buffers from
placement and the output buffers from routing.

ECO revision
------------

========== ======================================================== ============ ===========
Run        Change                                                   Setup        Cells
========== ======================================================== ============ ===========
e06        on r17, as release 1.3                                   no route     --
                                                                    (DRT-0073)
e06b       frozen nets timed on their extraction                    -1.148       --
e06c       new cells on nets over 100 um start at size 2 or 4       -0.898       --
e07        on r18, new cells sized by repair, 0.3 ns margin,        -0.331       --
           four rounds
e08        on r20                                                   -0.844       --
e10        frozen gates on the 100 worst new paths sized by repair  -0.100       172
========== ======================================================== ============ ===========

Setup is the flow's, on its own extraction after the ECO route. Sign-off's
slack check reads e10 at setup +0.185 ns and hold +0.104 ns unfilled, with
every electrical limit met.

On global routes alone the frozen layout read 16,468 endpoints short of the
repair's margin (e06), while its extraction met setup, so repair spent itself
on frozen paths that it may not change. The ECO now times every net that keeps
its pins on the frozen layout's extraction, and only new and changed nets on
global routes. The router of e06 also found no access to a frozen
``nand2_1`` input beside a new cell, and e06b's clock-wire comparison found a
Metal2 patch of a frozen leaf removed where a new flop joined it. Neither came
back in the later runs, whose placements differ.

e06b missed by 1.148 ns on a path in which a new ``nor2b_1`` drove 0.111 pF in
1.24 ns: the new cells had stayed ``dont_touch`` through repair. e06c gave
every new cell on a long net a larger size up front, which loaded the frozen
choice logic and moved the worst path to ``u_seq.next_addr_q`` (-0.898 ns,
TNS -63.7 ns), so that was dropped. e07 let repair size the new cells, with a
margin of 0.3 ns instead of 0.8 ns, since the estimate of its worst path
(-0.332 ns) now matched the routed one (-0.331 ns), and four rounds.

On r20 the only clock leaves of ``core_clk`` with room for ``u_seq.release_q``
stand about 830 um from the slot logic that its output joins, since the
ungated leaves there hold eight flops each, and repair of the new cells alone
stopped at -0.779 ns on ``u_seq.release_q`` to ``u_tags.forward_word_q[23]``
(e08). A register placed by its output side alone (e09) took the same leaf.
e10 releases the frozen gates on the 100 worst paths through the new logic
(291 gates) for sizing as well, and repair reached -0.040 ns on its estimate.
The ECO adds 73 cells, removes 18, resizes 69 and moves 30: 172 against the
specification's limit of 300 (``make check-eco-cells``). The three leaves that
took new flops are only extended, and every other clock net is unchanged.

Derivative
----------

========== ============================================= ========= ========= ======= =====================
Run        Change                                        Setup     Hold fast Skew    Electrical
========== ============================================= ========= ========= ======= =====================
l05        shared settings, as r17                       +0.023    +0.062    0.279   none
l06        every port buffer held from placement         +0.067    +0.078    0.287   27 output buffers
                                                                                     over 0.30 pF
l07        input buffers held from placement             +0.060    +0.070    0.289   none
========== ============================================= ========= ========= ======= =====================

The derivative's own settings keep the tree's aim at 0.10 ns. Its SRAM taps
stage of release 1.3 (``lp/sram_taps.tcl``, run l03) names nets of l03's
routed database and is out of the build.

With fill
---------

Each level was filled by its fill stage and timed with the fill as grounded
metal (``make check-fill-timing``, ``-eco``, ``LEVEL=lp``) and its SRAM groups
judged at both corners (``make check-sram-lead``):

=============================== ================ ================ ================
Figure                          r20              e10              l07
=============================== ================ ================ ================
setup, functional, slow         +0.167 ns        +0.107 ns        +0.101 ns
setup, shift, slow              +0.838 ns        +0.840 ns        +1.761 ns
hold, least over corners        +0.105 ns        +0.105 ns        +0.097 ns
electrical misses               0                0                0
core_clk skew, slow and fast    0.351, 0.152 ns  0.348, 0.150 ns  0.298, 0.158 ns
SRAM lead, slow                 0.416-0.636 ns   0.415-0.636 ns   0.411-0.651 ns
SRAM lead, fast                 0.1998-0.278 ns  0.1987-0.278 ns  0.158-0.311 ns
nets kept 2.0 um from fill      2                2                3
=============================== ================ ================ ================

Three own checks fail and are listed misses. The skew of r20 and e10 is over
the 0.30 ns bound, the same with and without fill. On r20's routed extraction
at the slow corner the earliest flops are the core reset synchronizer's second
stage and four of port 2's head entry (2.327 to 2.332 ns), the latest bank 0's
low-half capture flops (2.676 ns), and 1% of the flops arrive before
2.377 ns. band_south leads the flops by 0.1998 ns on r20 and 0.1987 ns on e10
at the fast corner, and four of the derivative's groups lead by 0.158 to
0.198 ns. ``make check-floorplan LEVEL=lp`` finds 72.7% of the derivative's
tag pipeline cells in the tag channel against 90%: the 324 clock-gated flops
and 95 clock gates of its line-clear queue lie east of the channel. r20's
floorplan check passes.

Sign-off
--------

Each level's filled layout was signed off with the kit's density deck on,
from the working build of commit 215f42f, with ``--record`` (excerpts in
``runs/r20_signoff.txt``, ``runs/e10_signoff.txt`` and ``runs/l07_signoff.txt``):

=============================== ================ ================ ================
Figure                          r20              e10              l07
=============================== ================ ================ ================
verdict                         SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
setup, slow corner              +0.217 ns        +0.185 ns        +0.165 ns
hold, every corner and mode     +0.104 ns        +0.104 ns        +0.096 ns
port skew, core_clk             0.215 ns         0.212 ns         0.148 ns
power, workload, typical        61.80 mW         61.88 mW         45.79 mW
IR drop, VDD                    0.207%           0.207%           0.180%
DRC markers, main and extra     0                0                0
coverage, lines and branches    99.7%, 99.2%     99.7%, 98.9%     99.1%, 98.8%
mutants                         28 of 30         28 of 30         28 of 30
=============================== ================ ================ ================

The derivative's power rose from 45.12 mW (l03) to 45.79 mW, under the
50 mW limit. Sign-off's timing reads the unfilled extraction, and the
figures with fill are those of the table above.

Not done
--------

``make release`` was not run on these layouts, and no three-level ``make
signoff`` call was made. The skew, SRAM lead and derivative tag-channel misses
above have no fix here.
