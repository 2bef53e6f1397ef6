Pyroxene-L2C integration notes
==============================

Pyroxene-L2C is delivered as one hardened block, ``pyroxene_l2c``, for the
chip's top level, in two revisions. The frozen revision is the base layout.
The early-slot-release revision is an ECO on that layout and ships beside it
until the revised timing analysis of the flight software is approved. Both
have the same outline, pins, power grid, clock tree and SRAMs, so the chip
floorplan takes either without change. These notes give what the chip needs to
place the block, feed it, clock it and time it. Ports and their behaviour are
specified in Pyroxene-L2C interface, and the floorplan, clocking and power
grid are derived in the Pyroxene-L2C plan. Figures name the layout run that
measured them. The frozen revision's figures come from r21 and the ECO's from
e11, the ECO on r21. r21 was laid out from the mended RTL with make, keeping
release 1.0's core size and pin shapes, and its route stage trimmed the clock
tree (Pyroxene-L2C plan, section "Clocks and scan"). The views of both are the
ones ``make views`` and ``make views-eco`` build from the filled layouts.
Each of r21, e11 and l08 passed the full sign-off with its fill in its record
run.

A third level, the low-power derivative ``pyroxene_l2c_lp``, takes the same
slot with the ECO revision's function at less power, laid out anew in the same
outline with the same pins (section "Low-power derivative" below). Its figures
come from run l08. The mend reaches the slot sequencer, the miss buffers and
the status crossing, so no layout of releases 1.0 to 1.3 was kept. The routed
and filled files of r21, e11 and l08 are held by the hash list
``runs/release_1_5.sha256``.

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
scan chains 3, 4 and 5       1,019 flops each           1,020 flops each (e11)
scan chain 15                471 flops                  472 flops (e11)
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

===================================== ========= ===== =======================================
Register                              Clock     Chain Clock leaf (e11)
===================================== ========= ===== =======================================
``u_regs.esr_en_q``                   fab_clk   15    ``clknet_leaf_1_clock_region_2235615``
``u_regs.u_esr_en_sync.stage1_q``     core_clk  5     ``clknet_leaf_10_clock_region_735600``
``u_regs.u_esr_en_sync.stage2_q``     core_clk  4     ``clknet_leaf_10_clock_region_735600``
``u_seq.release_q``                   core_clk  3     ``clknet_leaf_7_clock_region_735600``
===================================== ========= ===== =======================================

Each new flop takes its clock, reset and scan enable from the nearest flop of
the same clock and reset whose nets drive fewer than eight pins, so no frozen
net goes over the fanout limit of 8. It hangs on an existing leaf of r21's
tree and joins the shortest chain of its clock. Each chain's order is in the
revision's own ``scan_chains.txt``, so test patterns must be generated for
each revision.

What stays frozen is held by the ECO revision's sign-off configuration against
the frozen routed layout: the ports, pin shapes, pin order, outline, the clock
tree's cells and places, and the place of every frozen cell, the 18 SRAMs
among them. It lists the four new flops, 18 removed gates and 29 moved cells
as exceptions. That comparison passed in the record sign-off of e11. On r21
the ECO adds 74 cells, resizes 67 and moves 29, which makes 170 against the
specification's limit of 300, removes 18, and routes 269 nets again with their
connections unchanged (e11, ``make check-eco-cells``).
The resized cells are frozen gates that repair sized on nets shared with the
new logic or on the worst paths through it, and new or frozen cells on those
paths whose output edge took more than 0.3 ns. The sign-off comparison does
not cover wires. The ECO flow's own comparison of clock wires found 3,892 of
the 3,895 clock nets of e11 unchanged, and the three leaves that took new flops
only extended, by 8.5, 27.1 and 37.7 um of new wire, with no frozen clock wire
removed. The router also held 1,524 frozen signal nets that carry 220 fF or
more of wire at the slow corner, so that new wires could not move them, and
left 7 such nets free where they meet changed pins.

Low-power derivative
--------------------

``pyroxene_l2c_lp`` is a third level for the same slot, built by ``make lp``
into ``build/pyroxene_l2c_lp``. Its function is the ECO revision's, ``ESR_EN``
included, so every port behaves as in the ECO revision, and as in the frozen
revision while ``ESR_EN`` is clear. It draws 44.05 mW on the workload run
(l08), read by sign-off without the fill, against the ECO revision's 62.01 mW (e11)
(plan, section "Low-power derivative"). At one activity on every input, the
fill puts l08's switching power up by 3.91% (``make report-fill-power
LEVEL=lp``). Were all of the workload's 44.05 mW switching power, and rose by
that share, it would read 45.8 mW. This is an estimate, since the workload was
not run on the filled extraction.

Its die, core, ports, pin shapes, pin order, SRAMs, power grid, clocks, modes
and port budgets are release 1.0's, so a chip floorplan made for release 1.0
takes it without change. Sign-off's comparison of the outline, ports, pins and
pin order with the frozen layout passed on l08 against r21.

============================ =====================================================
Item                         Low-power derivative against the ECO revision
============================ =====================================================
RTL                          the ECO revision's with ``lp/rtl.patch``: 374 clock
                             gates against 114, and no port changed
placement and clock tree     its own; ``core_clk`` reaches its flops 2.383 ns
                             after the pin on average at the slow corner and
                             1.090 ns at the fast one, ``fab_clk`` 1.367 and
                             0.621 ns (l08)
scan chains                  5 of 1,020 and 10 of 1,019 flops on ``core_clk``,
                             472 on ``fab_clk``, in its own order (l08)
spare cells                  64 clusters of 15 cells (plan, section
                             "Low-power derivative"), not in the chains
timing models                input arcs corrected to the routed input wires,
                             for an ``sg13g2_buf_4`` driver (below)
views                        ``make views LEVEL=lp``, in
                             ``build/pyroxene_l2c_lp/views``
============================ =====================================================

The integrator takes every view of the derivative from its own folder. Its LEF
has the same outline, pins and obstructions as the revisions' LEF files (views
of l08 and r21), but its own antenna data, and its models and SDC name its own
reference registers (``u_port0.g_entry[6].entry_q[8]`` on ``core_clk`` and
``u_pt.rsp_stage1_q[24]`` on ``fab_clk``). The clock insertion delays differ
from the revisions', so a chip top must take the derivative's figures for its
clock balance.

The derivative's tree aims its SRAM groups at 0.60 ns ahead of the flops at
the slow corner, where the revisions' aim at 0.5 ns, so that every group leads
by at least 0.2 ns at the fast corner too (section "Timing with fill" below).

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

The integrator takes every file from the folder of the revision being built,
the LEF included. The two LEF files have the same outline, pins and
obstructions, but the antenna data of three pins differ (``ahb_haddr[2]``,
``ahb_hready`` and ``ahb_hwdata[0]``), because new cells of the ECO read these
inputs behind their input buffers, so the nets behind them were routed again
(e11). ``make views-eco`` compares the two LEF files without their antenna
lines and fails if they differ. A chip floorplan and its power grid made with
either LEF serve both revisions. r21's pins are placed from the pin list of
release 1.0's layout, and its LEF pins equal that list. Its antenna data are
new, because r21 was routed anew, so a chip database made with the LEF of an
earlier release must take r21's. They were not compared pin by pin with
r14c's. The pin capacitances of the two revisions' timing models differ on 195
ports, by up to 3.5 fF (``ptw_req_in[92]``), so each revision must be timed
with its own models.

The SPEF files are the typical extraction with the wire capacitance raised by
12% for the slow corner and lowered by 12% for the fast one, as sign-off reads
them. The timing models are written with the flow platform's standard-cell
Liberty, which sign-off times the block with and which a chip that signs off
the same way times its own cells with. The kit's newer copy of that Liberty
reads the cells slower: written with it, the slow model of r20 gave
``core_clk`` a minimum period of 8.05 ns, where sign-off met setup on the same
layout by 0.217 ns. The models are written from the functional constraints
without the input driving cell, because the model would otherwise count that
cell into every arc from an input. They leave out the clock-domain crossing bounds, which
lie wholly inside the block. The SDC files name, for every port budget, the
register clock pin nearest the mean clock arrival as its reference, and hold
the sign-off's boundary assumptions (below).

The views check compares the LEF outline with the routed DEF, the LEF pins and
both models' pins with the netlist's ports, the nominal voltage of each model,
the clock-to-output of every clocked output between the corners (the fast
model must be below 0.8 of the slow one), the nets and wire capacitance of both
SPEF files, and the clocks, case analysis and reference registers of both SDC
files. ``make check-views-selfcheck`` gives it the slow model in place of the
fast one and expects that comparison to fail. The views of r21, e11 and l08
pass the check, with the fast clock-to-output at most 0.46 of the slow one.

Timing models against flat timing
---------------------------------

``make check-timing-models`` times a small top around the block twice at each
corner, once with the block's Liberty model and once with its routed netlist
and SPEF, and compares the setup and hold slack of every port. Each input is
driven by a flop of its own and an ``sg13g2_buf_4``, each output feeds a flop
and a top port of 20 fF, and the top's flops are clocked so that every port
sees exactly its budget from the reference register of the hand-off SDC, the
same in both runs. The top uses ``func.sdc``'s clocks, uncertainties and 5%
OCV. The models are written from the functional constraints, so the comparison
runs in the functional mode only, and the scan ports, ``scan_en`` and the
clocks are not compared. Scan shift must be timed from the netlist and SPEF.

A model may read a port's slack at most 0.030 ns better than flat timing and
at most 0.050 ns worse. An optimistic error is what can hide a miss at the
chip, so it gets a third of the block's hold margin (0.093 ns at release 1.0),
and a pessimistic one only costs margin, so it gets under a third of the setup
margin (0.165 ns). ``make check-timing-models-selfcheck`` gives the slow model
as the fast one, which must fail.

The check also bounds each model's minimum period of each clock by the clock's
period. The slow models give ``core_clk`` 7.933 ns on r21, 7.943 ns on e11 and
7.884 ns on l08, and ``fab_clk`` 6.746, 6.832 and 5.474 ns. The fast models
give at most 3.390 ns. ``make check-timing-models-period-selfcheck`` sets the
slow model's minimum period of ``core_clk`` to 8.05 ns, which must fail.

Every level's timing view now also times each functional input from an
``sg13g2_buf_4`` into its routed wire, and ``flow/model_correct.py`` moves
each input's setup and hold arcs by the difference to what the model gives
with the same driver into the lumped load. The model by itself lumps an
input's routed wire into its pin capacitance, and a chip that drives a long
wire such as ``pte_rsp_in[52]`` (0.419 pF at the typical corner on r21) into
that lump reads it 0.19 ns slower at the slow corner than into the routed
wire. Release 1.0's models, written without that correction, failed the
comparison at 229 input checks (hold up to 0.126 ns optimistic at
``pte_rsp_in``). The views of r21, e11 and l08, written from the filled
layouts with the correction, pass on every level:

================= ======= ============================ ============================
Level             Corner  Inputs (model minus flat)    Outputs (model minus flat)
================= ======= ============================ ============================
frozen            slow    +0.0003 to -0.0004 ns        +0.0016 to -0.0093 ns
frozen            fast    +0.0002 to -0.0001 ns        +0.0012 to -0.0018 ns
ECO               slow    +0.0002 to -0.0004 ns        +0.0015 to -0.0092 ns
ECO               fast    +0.0002 to -0.0002 ns        +0.0012 to -0.0017 ns
derivative        slow    +0.0036 to -0.0302 ns        +0.0017 to -0.0091 ns
derivative        fast    +0.0013 to -0.0218 ns        +0.0012 to -0.0020 ns
================= ======= ============================ ============================

The rows come from ``make check-timing-models``, ``make
check-timing-models-eco`` and ``make check-timing-models LEVEL=lp`` on those
views. The correction holds for that driver only, so a chip that drives an
input with a very different cell times that input from the netlist and SPEF.

Outline and pins
----------------

The block is 2,894.88 x 1,939.14 um (5.61 mm2) on every level. Signals
are routed on Metal1 to Metal5 and the power grid uses TopMetal1 and
TopMetal2, so the abstract blocks every layer over the whole outline and
nothing of the top may cross the block. The 1,887 signal pins sit on the
edges as follows (r21, e11 and l08, read from their LEF files).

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
26 straps per rail at a pitch of 75.6 um. The chip grid must feed every strap
at both ends. Sign-off measured a static drop of 2.49 mV (0.208%, on VDD)
inside the block with every strap end as a source (r21). The 3% limit holds
for the block and the chip grid together, so the chip grid may add up to
2.79% at the strap ends. The ECO layout e11 has 2.50 mV (0.208%) in its sign-off. TopMetal2 lines wider
than 5 um keep 5 um from a neighbour that runs beside them for more than 50 um
(the PDK's rule TM2.bR). The block's straps are 4 um wide, so a wide chip strap
that abuts them must respect that rule at the edge. The ECO does not touch the
grid, and the project's spacing check found 52 TopMetal2 shapes and none
wider than 5 um in the routed GDS of r21, e11 and l08.

Metal density and fill
----------------------

Every level ships filled. The fill stage (``make fill``, ``make eco-fill``,
``make lp-fill``) runs after the level's last routing stage and adds floating
fill to the routed layout without touching a cell, wire, via or pin; sign-off's
frozen check holds each filled layout to its routed one. The filled DEF
carries the metal fill in its FILLS section, and the GDS carries the same
shapes on the kit's filler datatype (22) in the top cell, with Activ fill
besides.

================ ========================================================================
Layer            Fill
================ ========================================================================
Metal1 to Metal5 rectangles from 5 x 5 um down to 1 x 1 um, largest first, 0.42 um apart
                 and 0.42 um from any metal, wider beside named nets (below); none over
                 the SRAMs on Metal1 to Metal4
TopMetal1, 2     5 x 10 um at 3 um, 3 um from the supply straps
Activ            rectangles from 5 x 5 um down to 1 x 1 um, 0.42 um apart, 1.1 um from
                 every cell: the margin ring, the SRAMs' surroundings and the gaps
                 between rows
GatPoly          none; the block holds 18.6% against the 15% minimum
================ ========================================================================

Fill keeps 2.0 um from clock nets and from the nets of paths with less than
0.4 ns of setup slack, and 1.0 um from the nets of paths under 0.8 ns, on the
net's own layer and on the layers next to it. The nets are found on each
level's own unfilled extraction, and the clock nets from the timer's clock
network. The fill stage then lays the fill on a copy and times it, and every
net that the copy puts over a limit keeps fill 2.0 um away as well: 2 nets on
the frozen revision, 2 on the ECO revision and none on the derivative. The trial
behind these values is run f02. Fill keeps 1 um inside the outline.

Density by the kit's deck over the block alone (``make report-density`` on
the filled GDS of r21, e11 and l08):

============ ============ ============================== ============== ============== ==============
Rule         Layer        Limit                          Frozen         ECO            Derivative
============ ============ ============================== ============== ============== ==============
AFil.g       Activ        at least 35% over the area     39.27%         39.26%         39.09%
AFil.g1      Activ        at most 55% over the area      39.27%         39.26%         39.09%
AFil.g2, g3  Activ        25% to 65% in every window     36.88 to       36.87 to       36.38 to
                                                         42.85%         42.80%         43.27%
GFil.g       GatPoly      at least 15% over the area     18.64%         18.64%         19.02%
M1.j         Metal1       at least 35% over the area     46.14%         46.04%         46.69%
M2.j         Metal2       at least 35% over the area     38.76%         38.57%         39.71%
M3.j         Metal3       at least 35% over the area     38.06%         37.72%         39.35%
M4.j         Metal4       at least 35% over the area     40.05%         39.07%         41.48%
M5.j         Metal5       at least 35% over the area     45.21%         44.66%         45.61%
Mn.k         Metal1 to 5  at most 60% over the area      46.14% most    46.04% most    46.69% most
MnFil.h      Metal1 to 5  at least 25% in every window   29.65% least   29.49% least   30.89% least
MnFil.k      Metal1 to 5  at most 75% in every window    58.91% most    55.18% most    58.31% most
TM1.c, TM2.c TopMetal1, 2 at least 25% over the area     40.07%, 43.20% 40.07%, 43.20% 40.07%, 43.20%
============ ============ ============================== ============== ============== ==============

Every density rule is met on every level over the block's own area, so the
rest of the die needs no share of the block's fill and sets its own density.

The abstract still obstructs every layer from Metal1 to TopMetal2 over the
whole outline, so the chip's fill must stay out of the block, which is filled
already. Chip metal beside the outline keeps its usual spacing to the block's
edge, where the block's fill keeps 1 um inside.

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off extracts the block with OpenROAD, whose extraction skips the fill in
the DEF: with a million fill shapes read in, the frozen layout's wire
capacitance stays 1,712.43 pF, equal to the unfilled layout's (run f01).
Sign-off's timing, electrical and clock checks therefore read the block
without its fill, and ``make check-fill-timing`` stands in for that part. It
extracts the filled layout with every fill shape as grounded metal, which
reads more coupling than floating fill has, and checks setup at the slow
corner, hold at all three corners, slew, capacitance, fanout and the
clock-pin slew in both modes, and the clock tree's own bounds at the slow and
fast corners. Its self-check doubles the capacitance and must fail. The SPEF
files of the views are this filled extraction.

============================= ================ ================ ================
With fill                     Frozen           ECO              Derivative
============================= ================ ================ ================
setup, functional, slow       +0.067 ns        +0.057 ns        +0.123 ns
setup, shift, slow            +0.931 ns        +0.949 ns        +1.354 ns
hold, least over corners      +0.105 ns        +0.105 ns        +0.100 ns
slew, capacitance, fanout     no pin over      no pin over      no pin over
clock-pin slew, typical       61.1 ps          61.1 ps          71.4 ps
core_clk skew, slow and fast  0.279, 0.166 ns  0.279, 0.165 ns  0.251, 0.166 ns
SRAM lead, slow               0.417-0.640 ns   0.417-0.642 ns   0.525-0.665 ns
SRAM lead, fast               0.2013-0.280 ns  0.2007-0.281 ns  0.2295-0.309 ns
============================= ================ ================ ================

The figures are from ``make check-fill-timing`` and ``make check-sram-lead``
on the filled layouts of r21, e11 and l08, with the ``-eco`` targets for the
ECO revision and ``LEVEL=lp`` for the derivative. Every figure meets its
bound. Without fill, the fill stage's timing of each level's unfilled
extraction reads setup +0.102 ns on the frozen revision, +0.092 ns on the ECO
revision and +0.157 ns on the derivative.

The released revisions' SRAM groups lead by as little as 0.2007 ns at the fast
corner, since their tree is aimed at 0.5 ns at the slow corner and the lead
shrinks to about 0.45 of it at the fast one. The derivative's tree is aimed at
0.60 ns and leads by 0.2295 ns or more. Sign-off times the SRAM address hold
and reads with the lead as built.

Clocks and timing
-----------------

``core_clk`` (8.0 ns) and ``fab_clk`` (10.0 ns) are asynchronous to each other
and enter on the west edge. Each has its own tree inside the block, the same
in both revisions. The tree splits each clock net by region, with a buffer for
every band between SRAMs, and places each clock gate among its loads. The
insertion delays from the pin to the registers on the routed layout are below,
from the project's clock-tree check on the extracted wires (``make
check-layout`` and ``make check-layout-eco``). The ECO's four new sinks, the
extended leaves and the resized cells move the means by 15 ps or less.

============ ======= ====== ================== ================== ======================
Clock        Corner  Run    Mean to registers  Range              SRAM clock pins
============ ======= ====== ================== ================== ======================
``core_clk`` slow    r21    2.452 ns           2.319 to 2.598 ns  0.418 to 0.634 ns ahead
``core_clk`` slow    e11    2.460 ns           2.325 to 2.604 ns  0.418 to 0.636 ns ahead
``core_clk`` fast    r21    1.123 ns           1.062 to 1.224 ns
``core_clk`` fast    e11    1.126 ns           1.064 to 1.226 ns
``fab_clk``  slow    r21    1.684 ns           1.644 to 1.765 ns
``fab_clk``  slow    e11    1.697 ns           1.656 to 1.785 ns
``fab_clk``  fast    r21    0.763 ns           0.726 to 0.820 ns
``fab_clk``  fast    e11    0.771 ns           0.734 to 0.830 ns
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
revisions, because the ECO's new sinks move the mean. Both SDC files of a
revision name the same registers.

============ ====================================== ======================================
Clock        Frozen revision (r21)                  ECO revision (e11)
============ ====================================== ======================================
``core_clk`` ``u_port0.g_entry[3].entry_q[90]``     ``u_port1.g_entry[2].entry_q[10]``
``fab_clk``  ``u_pt.req_stage1_q[67]``              ``u_pt.req_stage1_q[98]``
============ ====================================== ======================================

The timing models give, for each group of ports, the largest setup time at
an input and the largest clock-to-output at an output, both from the clock
pin of the block. The figures below are read from the slow models at the
point of each table nearest 0.1 ns of slew and 20 fF of load, as the larger
of rise and fall (``checks/model_summary.py``). The models keep early
clock-to-output times in the arcs that carry an ``sdf_cond``, and those arcs
are left out.

===================== ============ ============ ============ ============
Ports                 Setup r21    Setup e11    Output r21   Output e11
===================== ============ ============ ============ ============
``cpu0_*``            1.74 ns      1.73 ns      4.29 ns      4.30 ns
``cpu1_*``            1.80 ns      1.80 ns      4.54 ns      4.55 ns
``cpu2_*``            1.73 ns      1.72 ns      3.30 ns      3.31 ns
``cpu3_*``            1.70 ns      1.70 ns      3.35 ns      3.36 ns
``mc_*``              1.37 ns      1.36 ns      5.55 ns      5.55 ns
``ahb_*``             1.96 ns      2.47 ns      2.47 ns      2.48 ns
``ptw_*``             0.36 ns      0.35 ns      4.06 ns      4.07 ns
``pte_*``             1.21 ns      1.19 ns      4.79 ns      4.80 ns
===================== ============ ============ ============ ============

For the frozen revision, sign-off met setup by 0.102 ns and hold by 0.104 ns
in both modes with 5% OCV, with a port skew of 0.143 ns on ``core_clk`` (r21).
The worst setup path runs from the injection fields to port 2's head entry
(``u_regs.core_fields_q[8]`` to ``u_port2.head_entry_q[71]``), whose flops
are among the earliest of the tree. The slow models' minimum period for
``core_clk`` is 7.933 ns on r21 and 7.943 ns on e11, within the 8.0 ns clock.

For the ECO revision, sign-off met setup by 0.092 ns and hold by 0.104 ns in
both modes, with a ``core_clk`` port skew of 0.142 ns (e11). Its worst setup
path runs, as the frozen one does, from ``u_regs.core_fields_q[8]`` to
``u_port2.head_entry_q[71]``, and the new ``u_seq.release_q`` reaches
``u_tags.forward_word_q[25]`` with 0.194 ns to spare. The ECO revision's views may be used for the
chip once the flight software's timing analysis allows the shorter slot.

The resets assert asynchronously and are released through synchronizers
inside the block. Each reset pin is bounded to 8.0 ns from the pin to its flops
and has no clocked budget. The minimum reset lengths and the effect of each
reset alone are given in Pyroxene-L2C interface, section "Clocks, resets and
modes".

Test
----

The block has two modes. In the functional mode ``test_mode`` and ``scan_en``
are 0. The chip must hold ``scan_en`` low in mission mode, because it is the
test enable of the clock gates and, in the netlist, selects the scan input of
every flop. In scan shift both clocks run at 40 ns (25 MHz) with ``scan_en``
and ``test_mode`` at 1, and the reset pins then reach the flops directly.
There are 16 scan chains, 15 on ``core_clk`` (``scan_in[0..14]`` to
``scan_out[0..14]``) and one on ``fab_clk`` (``scan_in[15]`` to
``scan_out[15]``). In the frozen revision chains 0 and 1 hold 1,020 flops, the
other core chains 1,019 and the fabric chain 471 (r21). The ECO puts one new
``core_clk`` flop into each of chains 3, 4 and 5, which then hold 1,020, and
``esr_en_q`` into chain 15, which then holds 472 (e11). Every chain's last
flop reaches its ``scan_out`` pin through an AND gate with ``test_mode``, so
the scan outputs stay low in the functional mode. Each chain's order is in the
``scan_chains.txt`` of the revision's build folder. A shift through all 16
chains and a four-state run in which no checked output is unknown after reset
passed on the routed netlists of r21, e11 and l08 (``make sim-scan``,
``sim-reset-x`` and their ``-eco`` and ``LEVEL=lp`` forms).
