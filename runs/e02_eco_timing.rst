e02: ECO timing closed, clock wires held
=========================================

Run e02 takes the early-slot-release ECO from e01's two setup misses to a layout
that meets setup and hold in both modes, routes with every clock wire of r13h
where it was, and is built by ``make eco`` from the frozen routed database into
its own build folder. The figures below are those of the last clean run, b10,
made at the Makefile's eight threads from a copy of the r13h build::

    make -k -o eco-frozen eco eco-equiv eco-equiv-selfcheck eco-scan \
        BUILD=build/eco_base ECO_BUILD=build/eco_b10

``-o eco-frozen`` keeps make from rebuilding the frozen layout. The clock-tree
scripts in the working tree differed from r13h's at the time, and make would
otherwise have rebuilt the frozen clock tree and route first. Runs b1 to b7 and
b9 were made at four threads in the same way, b8 and b10 at eight.

Core clock: the release decision
--------------------------------

In e01 ``u_seq.release_q`` was loaded at the end of t2 from the write hit, the
control bit and the bank compare against the owner chosen in that same cycle.
Both the hit and the choice arrive late in t2, the new gates put more load on
the choice and ``op2_write`` nets, and the frozen ``u_seq.next_addr_q`` paths
lost 0.6 ns as well (-0.54 ns in e01). The patch now decides the bank rule in t3
from registered state: ``chosen_valid_q`` and ``next_addr_q[6:5]`` hold the
owner and head chosen in t2, and ``u_op`` gives the releasing op's bank from
``op3_set[1:0]``. ``release_q`` keeps only the write hit and the control bit,
and the sharer flags still cancel the release in t3. The next slot opens in t3
as before, and the control bit still resets to off. ``make sim-eco`` (5 runs)
and ``make sim-eco-all`` (15 runs) pass on the new patch, and the eco run fails
with 2,681 mismatches when the bank rule is taken out of ``released``.

Placement and repair of the new cells
-------------------------------------

The remaining misses were all placement. Each new cell sat at the middle of its
neighbours, so a chain of new gates was drawn apart by its side inputs: in b1
the write hit ran through six new gates spread over 600 um to ``release_q``
(-0.67 ns), and a ``nor2_1`` drove 0.12 pF. The worst 25 paths through the new
logic are now laid out along the path first, each new cell halfway between the
cells before and after it, and the side inputs take the long wires. New flops
sit beside the frozen flop whose leaf they join.

Repair now reads the changed nets on their global routes, not on placement
estimates. Even so, the estimate read the long new nets at about two thirds of
their extracted load: b2 and b3 reported +0.3 and +0.5 ns through the new logic
and then missed by 1.10 and 0.69 ns once routed (``u_bcast.inv_sent`` through
the new ``released`` term to ``u_seq.bus_word``). With a setup margin of 0.8 ns
for that repair, b4 met. It resizes 19 frozen cells that share a net with new
logic, which the 300-cell count includes.

Sign-off's slack and electrical checks on b8 (``signoff run
signoff/pyroxene_l2c_eco.toml --only slack,electrical``) passed slack, with
+0.336 ns setup and +0.072 ns hold, and failed electrical on three counts that
the flow's own report does not see: the two leaves that took the new flops had
10 and 9 sinks against a fanout limit of 8, two frozen flops drove 357 and
304 fF against 300 once new loads joined them, and the new logic read
``ahb_haddr[2]``, ``ahb_haddr[3]``, ``ahb_hready`` and ``ahb_hwdata[0]``
ahead of their input buffers. A new flop now only joins a leaf below the fanout
limit, the new logic reads those ports behind their frozen buffers, and repair
keeps 40% of the slew and load limits in hand on the new nets (b9, b10).

Clock wires
-----------

The router moves neighbouring wires, clock trunks too, whatever their wire type
or dont_touch. Clock nets made special for the detailed route keep their wires,
so ``eco/eco_route.tcl`` holds all of them but the leaves that the new flops
join (three in b10), and the new cells are placed clear of clock shapes on
Metal2, which would shut their pins in. In b1 to b5 the two leaves were still
partly laid anew (3.8 and 28.8 um of frozen wire gone), because the global router had taken their wires
off in the placement step when the new clock pins were added. Their wires are
now copied before and put back after it, and the router only extends them. In
b10 the router replaced one frozen Metal4 patch on ``clknet_leaf_366_core_clk``
with a segment of the new stub that covers it, which the clock check accepts.

A scratch layout read from DEF, with the held nets written as special wires,
was tried first (b1) and dropped: with every net held, 36 pins of new cells had
no way in; with only the clocks held, a global route of the whole layout gave
7,830 sound nets new guides and the detailed route ended with 28,000 violations.

Results
-------

=================================== ======================== ========================
Item                                e01                      e02 (b10)
=================================== ======================== ========================
setup, func, slow (WNS)             -0.563 ns                +0.054 ns
worst core_clk path                 ``u_op.op2_cmd[0]`` to   ``u_op.op2_word[30]`` to
                                    ``u_seq.release_q``      ``u_wq.data_q[0][122]``
                                                             (frozen path, r13h: +0.056)
worst path into ``release_q``       -0.563 ns                +0.141 ns (own query)
worst fab_clk path                  -0.341 ns, ``ahb_haddr`` +0.529 ns, ``ahb_hwdata[0]``
                                    to ``u_regs.rdata_q[0]`` to ``u_regs.rdata_q[0]``
setup, shift, slow                  +1.823 ns                +1.847 ns
hold, func, slow and fast           +0.244, +0.052 ns        +0.239, +0.051 ns
cells added, removed                82, 10                   108, 18
cells resized, moved                2, 0                     19, 12
added, resized or moved (limit 300) 84                       139
nets routed again (router's list)   501                      422
router DRC, antennas                none                     none
clock nets without new pins changed 38 of 3,110              0 of 3,111
leaves of new flops                 1 extended, 3 partly     3 extended only (8.5,
                                    laid anew                22.8 and 26.5 um added)
equivalence with the patched RTL    equal                    equal, 24 s
planted fault (reset pin of         not tried                refuted, exit 1, 26 s
``u_regs.esr_en_q`` tied high)
scan shift, 16 chains               pass                     pass
=================================== ======================== ========================

The cell figures are those of the sign-off cell count on the final DEFs of both
runs (``make check-eco-cells``). The clock figures are those of
``eco/clock_wires.py`` against r13h, which also counts e01 as shown and fails
on it. The 12 moved cells are frozen cells that repair resized and that were
legalized with the new ones. From the b10 reports::

    setup_wns_slow 0.054
    worst ahb_hwdata[0] to u_regs.rdata_q[0]$_DFF_PP0_/D slack 0.529
    clock_wires: 3114 clock nets; 3111 without new pins, 3111 unchanged and 0 changed;
      3 with new pins, 3 only extended and 0 partly laid anew; 0 added
    PASS 139 cells added, resized or moved, within the limit of 300

The new flops join ``clknet_leaf_36_fab_clk`` (``u_regs.esr_en_q``, beside
``u_pt.rsp_stage1_q[20]``), ``clknet_leaf_366_core_clk`` (the first
synchronizer stage and ``u_seq.release_q``) and ``clknet_leaf_363_core_clk``
(the second stage), and scan chains 15 and 7.

Not checked
-----------

Only sign-off's slack and electrical checks were run, on b8 as above and on
b10. On b10 slack passes with +0.361 ns setup and +0.076 ns hold, and
electrical still fails, so the ECO is not finished::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs.rdata_q[0]$_DFF_PP0_/Q 306.2 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst rebuffer18983/X 10 (at most 8), rebuffer17270/Y 9 (at most 8)
    PASS  slack        39 of 39 items passed, 240 s

Both are frozen drivers. ``u_regs.rdata_q[0]`` is released to repair because
its input changed, and its output net is routed again, though repair may not
buffer it. The two buffers got new loads beyond the fanout limit. Routing the
nets of a released cell again only where repair changed that cell, and letting
repair buffer a frozen net that new loads push over a limit, are the next steps;
neither was tried. The rest of sign-off was not run on this layout: the early
check on ``placed.def``, the frozen comparison, DRC, LVS, and the clock-tree
and antenna checks of the GDS. The core_clk margin in the flow's report is the
frozen design's own path, 2 ps below r13h's. The router reports 365 places
where new wires keep only the default spacing, not the tree's wider
non-default spacing, from held clock wires. The frozen rebuild through make was
not exercised in these runs, and the skew of the three extended leaves was not
measured.
