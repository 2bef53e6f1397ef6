Pyroxene-L2C integration notes
==============================

Pyroxene-L2C is delivered as one hardened block, ``pyroxene_l2c``, for the
chip's top level, in two revisions. The frozen revision is the signed-off
layout. The early-slot-release revision is an ECO on that layout and ships
beside it until the revised timing analysis of the flight software is
approved. Both have the same outline, pins, power grid, clock tree and SRAMs,
so the chip floorplan takes either without change. These notes give what the
chip needs to place the block, feed it, clock it and time it. Ports and their
behaviour are specified in Pyroxene-L2C interface, and the floorplan, clocking
and power grid are derived in the Pyroxene-L2C plan. Figures name the layout
run that measured them. The frozen revision's figures come from r13h. The
ECO's come from the first ECO layout run (e01), which is not signed off, so
they are preliminary.

Revisions
---------

The two revisions differ in one control bit and the logic behind it. Every
port, pin and register other than the ones below is the same in both.

============================ ========================== ==========================
Item                         Frozen revision            ECO revision
============================ ========================== ==========================
``CTRL`` (offset 0x00) bit 0 reads 0, writes ignored    ``ESR_EN``, read and write,
                                                        reset 0 by ``fab_rst_n``
slot of a store or swap hit  ends at the end of t5      ends at the end of t2 when
with no sharer                                          ``ESR_EN`` is set and the
                                                        next owner's head is on
                                                        another bank
new flops                    none                       4 (below)
scan chain 6, chain 15       1,019 and 471 flops        1,022 and 472 flops (e01)
views                        ``make views``             ``make views-eco``
============================ ========================== ==========================

``ESR_EN`` is written on ``fab_clk`` and reaches the slot sequencer through a
two-flop synchronizer, within the 8 ``core_clk`` cycles that Pyroxene-L2C
interface gives for every written control value. With the bit clear, the ECO
revision behaves exactly as the frozen one, cycle for cycle. With it set, a
store or swap that hits with no sharer frees its slot three cycles early, so
the next owner's slot can open in t3 instead of after t5. The rules, including
the cases that never release, are in Pyroxene-L2C interface, section "Early
slot release (ECO)". The bit must stay clear until the flight software's
timing analysis allows for the shorter slot.

===================================== ========= ======== ==========================
Register                              Clock     Chain    Role
===================================== ========= ======== ==========================
``u_regs.esr_en_q``                   fab_clk   15       ``CTRL.ESR_EN``
``u_regs.u_esr_en_sync.stage1_q``     core_clk  6        synchronizer, first stage
``u_regs.u_esr_en_sync.stage2_q``     core_clk  6        synchronizer, second stage
``u_seq.release_q``                   core_clk  6        early release flag
===================================== ========= ======== ==========================

The new flops hang on existing leaves of the frozen clock tree, and the chain
positions above are those of e01. Each chain's order is in the revision's own
``scan_chains.txt``, so test patterns must be generated for each revision.

What stays frozen is held by the ECO revision's sign-off configuration against
the frozen routed layout: the ports, pin shapes, pin order, outline, the
clock tree's cells and places, and the place of every frozen cell, the 18
SRAMs among them. On e01 that comparison passed with the four new flops and
ten removed gates listed as exceptions, and the ECO changed 84 cells (82
added, 2 resized, none moved) against the specification's limit of 300. The
sign-off comparison does not cover wires. The ECO flow's own comparison of
clock wires found 41 clock nets of e01 changed, most of them without a new
pin, because the router moved their wires, so e01 does not yet keep the
clock tree's wiring.

Views
-----

``make views`` writes the frozen revision's views into
``build/pyroxene_l2c/views``, and ``make views-eco`` writes the ECO
revision's into ``build/pyroxene_l2c_eco/views`` from its own routed
database. The file names are the same in both folders, and
``checks/views.py`` checks each set. Each corner's timing model and
parasitics, and each mode's constraints, are written in a session of their
own, so that no view carries another corner's delays.

=========================== ==========================================================
File                        Contents
=========================== ==========================================================
``pyroxene_l2c.gds``        layout, cells merged, top cell ``pyroxene_l2c``
``pyroxene_l2c.lef``        abstract: outline, pins with antenna data, every layer
                            from Metal1 to TopMetal2 blocked over the whole outline
``pyroxene_l2c.v``          routed netlist without fill cells, for timing and simulation
``pyroxene_l2c.pg.v``       routed netlist with supplies and every cell, for LVS
``pyroxene_l2c_slow.lib``   timing model at slow_1p08V_125C
``pyroxene_l2c_fast.lib``   timing model at fast_1p32V_m40C
``pyroxene_l2c_slow.spef``  extracted parasitics, scaled to the slow corner
``pyroxene_l2c_fast.spef``  extracted parasitics, scaled to the fast corner
``pyroxene_l2c_func.sdc``   functional-mode constraints, as written after the tree
``pyroxene_l2c_shift.sdc``  scan-shift constraints
=========================== ==========================================================

The integrator takes every file from the folder of the revision being
built, the LEF included. The two LEF files have the same outline, pins and
obstructions, but the antenna data of five pins differ (``ahb_haddr[2]``,
``ahb_haddr[3]``, ``ahb_haddr[6]``, ``ahb_hready`` and ``ahb_hwdata[0]``),
because the ECO routed the nets behind them again (e01). A chip floorplan and
its power grid made with either LEF serve both revisions.

The SPEF files are the typical extraction with the wire capacitance raised by
12% for the slow corner and lowered by 12% for the fast one, as sign-off reads
them. The timing models are written from the functional constraints without
the input driving cell, because the model would otherwise count that cell into
every arc from an input. They leave out the clock-domain crossing bounds, which
lie wholly inside the block. The SDC files name, for every port budget, the
register clock pin nearest the mean clock arrival as its reference, and hold
the sign-off's boundary assumptions (below).

The views check compares the LEF outline with the routed DEF, the LEF pins and
both models' pins with the netlist's ports, the nominal voltage of each model,
the clock-to-output of every clocked output between the corners (the fast
model must be below 0.8 of the slow one), the nets and wire capacitance of both
SPEF files, and the clocks, case analysis and reference registers of both SDC
files. ``make check-views-selfcheck`` gives it the slow model in place of the
fast one and expects that comparison to fail. Both sets passed the check
(r13h, and e01 for the ECO). The models have not been compared with flat
timing of a top that instantiates the block.

Outline and pins
----------------

The block is 2,894.88 x 1,939.14 um (5.61 mm2) in both revisions. Signals
are routed on Metal1 to Metal5 and the power grid uses TopMetal1 and
TopMetal2, so the abstract blocks every layer over the whole outline and
nothing of the top may cross the block. The 1,887 signal pins sit on the
edges as follows (r13h, unchanged in e01).

===== ==================================================== ============== ======
Edge  Ports                                                Layers         Pins
===== ==================================================== ============== ======
north ``cpu0_*`` on the west half, ``cpu1_*`` on the east  Metal4         538
south ``cpu2_*`` on the west half, ``cpu3_*`` on the east  Metal4         538
east  ``mc_*`` and ``pte_*``                               Metal3, Metal5 515
west  ``ahb_*``, ``ptw_*``, clocks, resets, scan, test     Metal3, Metal5 296
===== ==================================================== ============== ======

The neighbours fix both pass-through stages: ``ptw_req_in`` is captured in stage
1 at the west edge and ``pte_req_out`` leaves stage 2 at the east edge, and the
same holds for the 72-bit return path from east to west.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Its pins are the
ends of the TopMetal2 straps on the east and west edges, each 4 um wide, with
26 straps per rail at a pitch of 75.6 um. The chip grid must feed
every strap at both ends. Sign-off measured a static drop of 2.57 mV (0.214%,
on VSS) inside the block with every strap end as a source (r13h). The 3% limit holds for
the block and the chip grid together, so the chip grid may add up to 2.8% at
the strap ends. TopMetal2 lines wider than 5 um keep 5 um from a neighbour
that runs beside them for more than 50 um (the PDK's rule TM2.bR). The block's
straps are 4 um wide, so a wide chip strap that abuts them must respect that
rule at the edge. The ECO does not touch the grid, and the project's spacing
check found no TopMetal2 line wider than 5 um in either GDS (r13h, e01).

Clocks and timing
-----------------

``core_clk`` (8.0 ns) and ``fab_clk`` (10.0 ns) are asynchronous to each other
and enter on the west edge. Each has its own tree inside the block, the same
in both revisions. The insertion delays from the pin to the registers on the
routed layout are below, from the project's clock-tree check on the extracted
wires. The ECO's four new sinks and its rerouted clock wires move the
figures by a few picoseconds.

============ ======= ====== ================== ================== ======================
Clock        Corner  Run    Mean to registers  Range              SRAM clock pins
============ ======= ====== ================== ================== ======================
``core_clk`` slow    r13h   2.429 ns           2.288 to 2.646 ns  0.47 to 0.76 ns ahead
``core_clk`` slow    e01    2.429 ns           2.286 to 2.654 ns  0.47 to 0.77 ns ahead
``core_clk`` fast    r13h   1.079 ns           1.020 to 1.225 ns
``core_clk`` fast    e01    1.079 ns           1.018 to 1.224 ns
``fab_clk``  slow    r13h   1.072 ns           1.052 to 1.177 ns
``fab_clk``  slow    e01    1.068 ns           1.046 to 1.176 ns
``fab_clk``  fast    r13h   0.472 ns           0.458 to 0.543 ns
``fab_clk``  fast    e01    0.470 ns           0.454 to 0.543 ns
============ ======= ====== ================== ================== ======================

Every port is registered at the boundary. The port budgets below are the
external delays that sign-off assumes, measured from the registers' mean clock
arrival inside the block. They are the specification's and the same for both
revisions. A top whose clock reaches the neighbouring registers at a different
time must move the budget by the difference. Inputs are assumed driven by
``sg13g2_buf_4`` and outputs loaded with 20 fF.

===================================== ======== ===================
Ports                                 Clock    Input and output
===================================== ======== ===================
``cpuN_*`` (N = 0..3)                 core_clk 3.2 ns
``mc_*``                              core_clk 3.6 ns
``ahb_*``                             fab_clk  5.0 ns
``ptw_*``, ``pte_*``                  fab_clk  5.5 ns
``scan_in``, ``scan_out`` 0 to 14     core_clk 3.2 ns
``scan_in[15]``, ``scan_out[15]``     fab_clk  5.0 ns
``scan_en``                           both     2.0 ns (input)
===================================== ======== ===================

The register whose clock pin stands for the mean arrival differs between the
revisions, because the ECO's new sinks move the mean.

============ ====================================== ======================================
Clock        Frozen revision (r13h)                 ECO revision (e01)
============ ====================================== ======================================
``core_clk`` ``u_seq.next_addr_q[26]``              ``u_port1.g_entry[8].entry_q[81]``
``fab_clk``  ``u_pt.req_stage2_q[15]``              ``u_regs.rdata_q[28]``
============ ====================================== ======================================

The timing models give, for each group of ports, the largest setup time at
an input and the largest clock-to-output at an output, both from the clock
pin of the block. The figures below are read from the slow models at the
tables' point nearest 0.1 ns of slew and 20 fF of load.

===================== ============ ============ ============ ============
Ports                 Setup r13h   Setup e01    Output r13h  Output e01
===================== ============ ============ ============ ============
``cpu0_*``            1.98 ns      2.01 ns      3.34 ns      3.34 ns
``cpu1_*``            1.87 ns      1.87 ns      3.37 ns      3.37 ns
``cpu2_*``            1.82 ns      1.82 ns      3.26 ns      3.25 ns
``cpu3_*``            1.95 ns      1.95 ns      3.28 ns      3.28 ns
``mc_*``              1.65 ns      1.70 ns      5.21 ns      5.21 ns
``ahb_*``             2.50 ns      4.02 ns      3.18 ns      3.23 ns
``ptw_*``             0.53 ns      0.53 ns      2.80 ns      2.80 ns
``pte_*``             1.09 ns      1.09 ns      3.77 ns      3.77 ns
===================== ============ ============ ============ ============

For the frozen revision, sign-off met setup by 0.359 ns and hold by 0.070 ns
in both modes with 5% OCV (r13h), and the slow model's minimum period for
``core_clk`` is 7.94 ns against the 8.0 ns clock. The ECO layout of e01 misses
setup by 0.563 ns on ``core_clk`` (into ``u_seq.release_q``) and by 0.341 ns on
``fab_clk`` (from ``ahb_haddr[2]`` to ``u_regs.rdata_q[0]``) in the flow's own
timing. Sign-off of e01 with 5% OCV gave -0.293 ns at the slow corner on 10
endpoints (``u_op.op2_cmd[0]`` to ``u_seq.release_q``), hold +0.074 ns, four
clock leaves with a fanout of 9 against the limit of 8, and four ``ahb_*``
inputs that reach logic without their input buffer. The 4.02 ns of ``ahb_*``
setup in its model is the fabric-side miss, on the register read address
(``ahb_haddr[2]`` to ``ahb_haddr[7]``). The ECO revision's timing views
must therefore not be used for the chip until the ECO is signed off.

The resets assert asynchronously and are released through synchronizers
inside the block. Each reset pin is bounded to 8.0 ns from the pin to its flops
and has no clocked budget. The minimum reset lengths and the effect of each
reset alone are given in Pyroxene-L2C interface, section "Clocks, resets and
modes".

Test
----

The block has two modes. In the functional mode ``test_mode`` is 0 and
``scan_en`` is free. In scan shift both clocks run at 40 ns (25 MHz) with
``scan_en`` and ``test_mode`` at 1, and the reset pins then reach the flops
directly. There are 16 scan chains, 15 on ``core_clk`` (``scan_in[0..14]``
to ``scan_out[0..14]``) and one on ``fab_clk`` (``scan_in[15]`` to
``scan_out[15]``). In the frozen revision the core chains hold 1,019 or 1,020
flops and the fabric chain 471. The ECO of e01 puts its three new
``core_clk`` flops into chain 6, which then holds 1,022, and ``esr_en_q``
into chain 15, which then holds 472. Every chain's last flop reaches its
``scan_out`` pin through an AND gate with ``test_mode``, so the scan outputs
stay low in the functional mode. Each chain's order is in the
``scan_chains.txt`` of the revision's build folder. A shift through all 16
chains and a four-state run in which no checked output is unknown after reset
passed on the routed netlists of r13h and of e01.
