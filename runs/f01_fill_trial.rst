f01: metal fill on the frozen layout
====================================

Release 1.0's routed frozen layout (r14c) carried no fill and stood under the
kit's density minimum on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, with
28 windows under 25% on Metal2. Before any flow change we laid trial fills on
that layout, measured what each does to density and to the wires' capacitance,
and timed each one. The spacing plan of the fill stage (``make fill``) comes
from these trials.

How the trials were measured
----------------------------

Fill is drawn by ``flow/fill.py`` from the routed DEF and the merged GDS. It
reads the kit's rule values at run time: the kit's metal shape of 5 x 2 um
(laid along each layer's routing direction) at its pattern's 1.2 um, at least
0.42 um from any metal (MFil.c), at most 5 um wide (MFil.a2); 0.6 um between
fill shapes (MFil.b); TopMetal fill of 5 x 10 um, 3 um from TopMetal; Activ
fill of 3.4 um squares at 1.6 um, only where no cell lies. Metal fill keeps out
of every SRAM on Metal1 to Metal4, where their LEF obstructs the whole macro.

Density is the kit's density deck on each trial's GDS (``make report-density``
style run of ``checks/density.py``), with the 28 windows of 800 um at a 400 um
step. Capacitance comes from two OpenROAD extractions with the kit's rules:
the routed layout as it is, and the filled layout with every fill shape turned
into a stripe of a grounded net (``flow/fill_parasitics.tcl``). Grounded fill
couples more than floating fill does, so the added capacitance is an upper
bound. The classes are the 3,650 clock nets, the 729 nets of the 100 worst
setup paths (functional mode, slow corner, unfilled), and all 84,313 signal
nets. Timing is ``checks/fill_timing.tcl`` on those extractions, one session
per mode and corner with the flow platform's Liberty as sign-off reads it,
and the clock tree is ``checks/clock_tree.tcl`` on the same extraction.

On the unfilled layout this timing gives the sign-off figures of release 1.0:
setup +0.165 ns at the slow corner, hold +0.089 ns (sign-off +0.093 ns).

Does sign-off's extraction see the fill?
----------------------------------------

No. Sign-off extracts with OpenROAD from the database read from the DEF, and
OpenROAD's extraction skips the DEF's fill. With 1,018,206 fill shapes of
trial F in the database the total wire capacitance stays 1,712.43 pF, equal to
the unfilled layout's to the last digit. One net of the worst path shows it:

============================================ =============
Extraction of ``net41627`` (rebuffer43277/X)   Capacitance
============================================ =============
unfilled                                      340.11 fF
filled DEF, read as sign-off reads it         340.11 fF
fill as grounded metal, trial F               349.89 fF
fill as grounded metal, trial A3 (most fill)  365.35 fF
============================================ =============

So sign-off's slack, electrical and clock checks judge the layout without its
fill. The fill-aware timing check (``make check-fill-timing``) stands in for
that part, and the integration notes say so.

Trials
------

=========== ==================================================================
Trial       Fill
=========== ==================================================================
A           kit's metal shape at 1.2 um, 0.42 um from all metal
A2          A, then 2 um and 1 um squares in polygons that A left empty
A3          the most fill that the rules allow: A, then 2 um and 1 um squares
            in every gap that A leaves, 0.6 um from fill
B           A2 with keep-outs on the net's own layer: 2.0 um beside clock nets
            and nets of paths under 0.4 ns, 1.0 um under 0.8 ns
C           B with the keep-outs on the layers above and below as well
D           C with squares in every gap, as A3
E           D with nets that break a slew or capacitance limit at 20% more wire
            capacitance kept 2.0 um away as well
F           E with the kit's shape at 0.6 um from fill (the plan)
=========== ==================================================================

Capacitance that the fill adds, from the extraction with grounded fill:

=========== ========= =============== ========== ========================
Trial       All nets  Clock nets      100 worst  Most on one net
                                      paths
=========== ========= =============== ========== ========================
A           +3.8%     +6.5%           +3.8%      +72.8%
A2          +4.1%     +7.0%           +4.0%      +73.0%
A3          +6.3%     +11.3%          +5.7%      +89.2%
B           +3.8%     +4.9%           +3.3%      +73.0%
C           +3.4%     +2.9%           +2.1%      +72.5%
D           +4.5%     +3.1%           +2.2%      +89.2%
E           +4.3%     +3.1%           +2.2%      +89.2%
F           +4.6%     +3.1%           +2.2%      +100.1%
=========== ========= =============== ========== ========================

The nets with the largest share are short ones between fill shapes, a few fF
each. Timing on each extraction:

=========== ========= ========= ========= ================ ============ =============
Trial       Setup     Setup     Hold      Electrical       core_clk     SRAM lead
            func (ns) shift (ns) (ns)     misses           skew (ns)    (ns)
=========== ========= ========= ========= ================ ============ =============
unfilled    +0.165    +1.781    +0.089    0                0.254        0.429-0.505
A           -0.039    +1.379    +0.091    0                --           --
A2          -0.046    +1.320    +0.091    0                0.266        0.418-0.514
A3          -0.135    +1.198    +0.090    2 capacitance    --           --
B           -0.013    +1.325    +0.091    0                --           --
C           +0.135    +1.377    +0.091    0                0.262        0.424-0.504
D           +0.132    +1.273    +0.091    1 capacitance    0.262        0.424-0.504
E           +0.133    +1.345    +0.091    0                --           --
F           +0.134    +1.375    +0.091    0                0.260        0.425-0.504
=========== ========= ========= ========= ================ ============ =============

Setup and the electrical limits are at the slow corner, hold the least over the
slow, typical and fast corners in both modes, skew and lead at the slow corner.
The clock-pin slew at the typical corner stayed between 57.8 ps (unfilled) and
62.2 ps (A3), against 150 ps. A dash marks a figure that was not measured.

Density by the kit's deck, over the block alone:

============== ======= ========= ========= ========= ========= ========= ========= =========
Rule           Limit   Unfilled  A         A2        A3        B         D, E      F
============== ======= ========= ========= ========= ========= ========= ========= =========
AFil.g Activ   35%     30.73%    30.73%    30.73%    33.96%    30.73%    33.96%    33.96%
M1.j           35%     29.1%     38.70%    38.85%    42.12%    38.85%    42.4%     42.30%
M2.j           35%     18.6%     28.54%    28.87%    34.30%    28.30%    32.0%     34.42%
M3.j           35%     24.7%     31.37%    31.85%    34.75%    31.65%    33.0%     34.49%
M4.j           35%     22.0%     34.06%    34.19%    40.40%    33.18%    34.5/33.8 35.77%
M5.j           35%     17.4%     31.32%    31.69%    37.38%    30.82%    34.9/34.7 37.62%
M2Fil.h least  25%     14.9%     24.67%    25.19%    30.72%    24.56%    27.9/27.8 28.59%
M3Fil.h least  25%     20.0%     26.87%    27.56%    31.07%    27.26%    27.9/27.7 28.09%
M4Fil.h least  25%     17.4%     30.01%    30.34%    36.22%    29.13%    29.6/28.4 28.91%
M5Fil.h least  25%     11.3%     27.28%    27.87%    34.17%    26.83%    29.1/28.7 30.29%
TM1.c, TM2.c   25%     10.4%,    40.07%,   40.07%,   40.07%,   40.07%,   40.07%,   40.07%,
                       10.7%     43.20%    43.20%    43.20%    43.20%    43.20%    43.20%
============== ======= ========= ========= ========= ========= ========= ========= =========

Trials A3, D, E and F carry Activ fill (15,694 squares, 181,423 um2 in the
648,363 um2 that no cell covers); A, A2 and B carry none. Trial C's density
was not measured. Every maximum rule is met in every trial. In trial F the
fill script's own measure over the area gives, inside and outside the SRAMs:

=========== ========= ============= ==============
Layer       Over the  Inside the    Outside the
            block     SRAMs         SRAMs
=========== ========= ============= ==============
Metal1      48.6%     38.8%         43.9%
Metal2      34.9%     37.5%         33.0%
Metal3      34.9%     40.9%         31.6%
Metal4      35.9%     47.6%         30.3%
Metal5      39.8%     53.8%         30.2%
Activ       34.0%     36.1%         33.0%
=========== ========= ============= ==============

This measure joins drawn and fill shapes as the deck does, but reads 0.4 to
2.2 points above the deck over the block (the deck's figures stand). The SRAMs
take no fill on Metal1 to Metal4, so those columns hold their own metal only.

What the trials showed
----------------------

Fill at the least spacing everywhere (A to A3) breaks setup on one path,
``u_bank1.s4_fill_q`` to ``u_err.single_q[18]``, which had +0.272 ns unfilled.
It crosses the block through four long nets driven by small cells (a buf_1 into
0.272 pF with a 1.7 ns slew), and fill puts 3% to 5% on each::

    4    0.272    1.714    1.311    4.162 ^ rebuffer21550/X (sg13g2_buf_1)
    3    0.275    1.488    1.783    5.945 v _075577_/Y (sg13g2_a21oi_2)
    1    0.405    1.286    0.970    7.344 ^ rebuffer43277/X (sg13g2_buf_2)
                                    -0.039   slack (VIOLATED)      (trial A)

A keep-out on the net's own layer (B) took back only a quarter of that, since
most of the added capacitance comes from fill on the layers above and below.
With the same keep-outs applied to the neighbouring layers (C) the path meets
by +0.135 ns and clock nets gain 2.9% instead of 7.0%. A3 also put
``u_pt.rsp_stage2_q[61]`` over its 300 fF output limit, and D showed the same
pin at 0.30 pF, so E keeps fill 2.0 um from the 52 nets that break a slew or
capacitance limit when their wires carry 20% more capacitance. Those are the
nets of finding F2: the route stage holds loads only 10% under their limits.

The window rules then limit the spacing. B fell back under 25% in three
Metal2 windows (24.56%), and only the squares in every gap (D) brought all
windows over 25% with keep-outs in place. The global minima need more: F lays
the kit's shape at the least space between fill shapes, which lifts Metal4 and
Metal5 over 35% and leaves Metal2 at 34.42% and Metal3 at 34.49% with setup at
+0.134 ns. With the keep-outs of paths under 0.8 ns cut to those under 0.6 ns
(attempt G, 447 nets in place of 2,307), the script's own measure rose by only
0.2 points on Metal2 and Metal3 and was not pursued.

The plan
--------

The fill stage lays trial F's fill. The spacing plan lives in
``flow/settings/fill.tcl`` and ``flow/fill_nets.tcl``, which find the nets by
query on the unfilled extraction of each level's own layout:

================================= ============= =============================
Nets                              Keep-out      Why
================================= ============= =============================
clock nets (3,650 here)           2.0 um        skew 0.254 of 0.30 ns, so fill
                                                may add 0.01 ns at most; the
                                                SRAM lead and clock-pin slew
                                                have more room
paths under 0.4 ns (29)           2.0 um        the -0.039 ns path of trial A
paths under 0.8 ns (2,275 more)   1.0 um        A3's 0.4 ns loss on that path
nets over a limit at +20% (52)    2.0 um        F2
all other nets                    0.42 um       MFil.c, as close as the global
                                                minima need
================================= ============= =============================

Each keep-out holds on the net's own layer and on the routing layers next to
it. The clock's 2.0 um kept its skew within 0.006 ns of the unfilled layout on
this layout (0.260 against 0.254 ns), against 0.012 ns with no keep-out (A2);
the derivative has the least headroom (0.285 ns) and its figure with fill is
in its own record.

What stays open
---------------

Activ (33.96%, 58,381 um2 short), Metal2 (34.42%) and Metal3 (34.49%) stay
under the kit's global minimum of 35% after the attempts A3, E and F. Activ
fill can go only where no cell lies, and all of that area is filled; Metal2 and
Metal3 would need the fill that the keep-outs of the critical nets leave out,
and A3, with no keep-outs at all, still gave 34.30% and 34.75% while missing
setup by 0.135 ns. These are global rules, which the rest of the die can make
up; the integration notes give the share.

The trials were not run through the kit's main DRC deck. The first sign-off
of the filled frozen revision was, and failed rule MnFil.b (0.42 um between
fill shapes) at 206 places on Metal1 to Metal5: the fill places each free
polygon's pattern on an origin of its own, and polygons that meet only at a
corner got shapes 0.06 to 0.34 um apart::

    fail rule/M2Fil.b: 136 of 'Min. Metal2:filler space = 0.42' at (2401.09, 1837.48) ...

The stage now drops one shape of each pair under the least space between fill
shapes (0.6 um, MFil.b; 3 um on TopMetal), 106 shapes of about a million on
the frozen revision. Density moved by 0.01 point at most (Metal2 34.41%) and
timing not at all.
