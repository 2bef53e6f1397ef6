f02: fill drawn to the deck's rules
===================================

Release 1.2 laid the kit fill generator's sample pattern on every level: metal
shapes of 5 x 2 um at 0.6 um, Activ squares of 3.4 um at 1.6 um, and 2 and
1 um squares in what they left. The kit's full deck, which sign-off runs,
allows fill from 1.0 to 5.0 um wide at 0.42 um from other fill (MnFil.a1,
MnFil.a2, MnFil.b, AFil.a1, AFil.a, AFil.b). The rule table that the fill
generator reads holds its own settings instead (MFil_b 0.6 um, AFil_b
1.0 um). With that pattern Activ, Metal2 and Metal3 stayed under the global
minimum of 35% on every level, and Metal4 on the derivative.

This run draws the fill to the deck and tries it on release 1.0's routed
frozen layout (r14c, routed DEF as in ``runs/release_1_0.sha256``) before any
level's fill is changed. The trial is the copy that the new fill stage lays
and times (``make fill``, ``build/pyroxene_l2c/filled/copy``), at commit
52e0dab.

The new fill
------------

``flow/fill.py --dense`` reads the least fill width and space from the kit's
full deck at run time (1.0 and 0.42 um on Metal1 to Metal5 and Activ, at most
5.0 um wide) and fills each free region with rectangles, largest first: 5 x 5,
5 x 3, 5 x 2, 3 x 3, 5 x 1, 2 x 2, 2 x 1 and 1 x 1 um, the first figure
along the layer's routing direction. Each size goes where the sizes before it
left room, 0.42 um from them. Activ takes each rectangle both ways round. The
stage's own test for shapes too close together uses the same 0.42 um. Metal
fill keeps 0.42 um from the layer's metal (MFil.c) and stays out of the SRAMs
on Metal1 to Metal4. Activ fill keeps 1.1 um from every cell, filler cells
included, as before (AFil.c, AFil.d, AFil.e). TopMetal1 and TopMetal2 keep
the kit's 5 x 10 um shape at 3 um, which already meets their minima.

The keep-outs are release 1.2's plan, with the net query corrected:

========================================= ========= ==========================
Nets                                      Keep-out  Frozen layout
========================================= ========= ==========================
clock nets, from the timer's clock        2.0 um    3,650
network
nets of paths under 0.4 ns (wires read    2.0 um    29
first)
nets of paths under 0.8 ns                1.0 um    2,013
nets over a limit or on a failing path    2.0 um    7
with the copy's fill
all other nets                            0.42 um   MFil.c
========================================= ========= ==========================

Each keep-out holds on the net's own layer and on the routing layers next to
it. The screen of release 1.2, which kept fill 2.0 um from every net that
broke a limit with 20% more wire capacitance (40% on the derivative), is
gone. A net is now named only by the timed copy.

The net query
-------------

``flow/fill_nets.tcl`` now reads the wires before the constraints, as the
fill-aware timing check does. Its worst setup slack on the unfilled
extraction equals the check's on every level: +0.165 ns (frozen), +0.160 ns
(ECO) and +0.291 ns (derivative). Against the query of release 1.2, in the
functional mode:

========== ================= ================= ================================
Level      1.0 um keep-out   2.0 um keep-out   Change
           (old, new)        (old, new)
========== ================= ================= ================================
frozen     2,275, 2,013      29, 29            273 nets fewer, 11 more
ECO        2,310, 2,079      29, 29            243 nets fewer, 12 more
derivative 1,722, 1,944      39, 53            52 fewer and 274 more at
                                               1.0 um, 14 raised to 2.0 um
========== ================= ================= ================================

The shift mode's lists are the same either way.

Clock nets now come from the timer's clock network, from each clock source
through buffers and clock gates to the register and SRAM clock pins
(``sta::find_all_clk_nets``), not from the DEF's signal type. On these
layouts both queries give the same nets in both modes:

========== ==================== ============== ============================
Level      DEF signal type      Timer          Clock-gate outputs in both
========== ==================== ============== ============================
frozen     3,650                3,650          114 of 114
ECO        3,650                3,650          114 of 114
derivative 4,888                4,888          374 of 374
========== ==================== ============== ============================

The old query missed no net, and has none that the timer lacks. Every
register clock pin lies on one of these nets except the derivative's 64
spare flops, whose clock pins are tied low. So the derivative's rise in skew
with fill in run l02 did not come from gated nets without a keep-out.

Density
-------

By the kit's density deck on the GDS (``checks/density.py``), over the block
alone. Unfilled and F (release 1.2's shipped plan) are from run f01.

============== ======= ========== ========= ============ ============
Rule           Limit   Unfilled   F         f02 copy     f02 filled
============== ======= ========== ========= ============ ============
AFil.g Activ   35%     30.73%     33.96%    38.98%       38.98%
M1.j           35%     29.1%      42.30%    46.25%       46.23%
M2.j           35%     18.6%      34.42%    38.71%       38.70%
M3.j           35%     24.7%      34.49%    37.66%       37.61%
M4.j           35%     22.0%      35.77%    40.69%       40.29%
M5.j           35%     17.4%      37.62%    44.58%       44.39%
M2Fil.h least  25%     14.9%      28.59%    31.34%       31.33%
M3Fil.h least  25%     20.0%      28.09%    30.07%       29.99%
M4Fil.h least  25%     17.4%      28.91%    32.68%       32.68%
M5Fil.h least  25%     11.3%      30.29%    35.60%       35.55%
TM1.c, TM2.c   25%     10.4%,     40.07%,   40.07%,      40.07%,
                       10.7%      43.20%    43.20%       43.20%
============== ======= ========== ========= ============ ============

Every minimum is met with 2.6 points or more to spare. The maxima hold:

============== ======= ============ ============
Rule           Limit   f02 copy     f02 filled
============== ======= ============ ============
AFil.g1        55%     38.98%       38.98%
AFil.g3 most   65%     42.61%       42.61%
M1.k to M5.k   60%     46.25%       46.23%
MnFil.k most   75%     60.26% (M5)  60.26% (M5)
TM1.d, TM2.d   70%     43.20%       43.20%
============== ======= ============ ============

Activ fill can go only where no cell lies. It now covers 463,140 um2 of the
648,363 um2 that the 1.1 um keep-out leaves free of cells (71%), against
181,423 um2 (28%) in release 1.2, in 45,052 shapes.

Capacitance
-----------

The fill's added capacitance, from two extractions of the frozen layout
(``flow/fill_caps.py``, slow corner, fill as grounded metal):

====================== ======= =========== ========== ============ =============
Class                  Nets    Unfilled    F added    f02 copy     Most on one
                               (pF)                   added        net (f02)
====================== ======= =========== ========== ============ =============
all signal nets        84,313  1,917.93    +4.6%      +5.8%        +109.4%
clock nets             3,650   94.52       +3.1%      +3.2%        +30.7%
nets of the 100 worst  703     22.91       +2.2%      +2.4%        +22.6%
setup paths
====================== ======= =========== ========== ============ =============

The dense fill adds 1.2 points more than F on all nets, and 0.1 to 0.2
points on the clock nets and the nets of the worst paths, whose keep-outs did
not change. F's column was measured again here against the same class lists
(the 703 nets of the corrected query, where f01 used 729).

Timing
------

``checks/fill_timing.tcl`` and ``checks/clock_tree.tcl`` on each extraction,
a session per mode and corner:

============== ========= ========= ========= ============== ========= ===========
Extraction     Setup     Setup     Hold      Electrical     core_clk  SRAM lead
               func      shift     (ns)      misses         skew      (ns)
               (ns)      (ns)                               (ns)
============== ========= ========= ========= ============== ========= ===========
unfilled       +0.165    +1.781    +0.089    0              0.254     0.429-0.505
F (shipped)    +0.134    +1.375    +0.091    0              0.260     0.425-0.504
f02 copy       +0.117    +1.117    +0.096    7 capacitance  0.259     0.425-0.504
f02 filled     +0.117    +1.117    +0.096    0              0.259     0.425-0.504
============== ========= ========= ========= ============== ========= ===========

Setup and the electrical limits are at the slow corner, hold the least over
three corners and both modes (at the fast corner), skew and lead at the slow
corner. Skew at the fast corner is 0.126 ns. The clock-pin slew at the
typical corner is 59.2 ps against 150 ps. Only the copy broke a limit, on
seven output pins at the slow corner::

    u_pt.rsp_stage2_q[61]$_DFF_PP0_/Q       0.30    0.32   -0.02 (VIOLATED)
    rebuffer9997/Y                          0.60    0.62   -0.02 (VIOLATED)
    u_regs.rdata_q[11]$_DFF_PP0_/Q          0.30    0.32   -0.02 (VIOLATED)
    u_regs.rdata_q[9]$_DFF_PP0_/Q           0.30    0.30   -0.00 (VIOLATED)
    max_cap49630/X                          0.30    0.30   -0.00 (VIOLATED)
    input780/X                              0.30    0.30   -0.00 (VIOLATED)
    rebuffer5930/X                          0.30    0.30   -0.00 (VIOLATED)

The stage keeps fill 2.0 um from those seven nets and lays the fill again,
and the filled layout then meets every limit. The routed layout is not
changed. The worst setup path is the same as unfilled, from SRAM output
``u_bank2.u_check.u_macro/A_DOUT[14]``, 0.017 ns worse than with F. Its
cause on that path was not traced.

What was not run
----------------

The copy's GDS was not run through the kit's main DRC deck. Sign-off's DRC
runs it on each level's filled layout, with the fill rules of the full deck.
The stage took 24 minutes on the frozen layout with seven threads for the
fill, about half of it in the two fills and their extractions.
