Pyroxene-L2C integration notes
==============================

Pyroxene-L2C is delivered as one hardened block, ``pyroxene_l2c``, for the
chip's top level. These notes give what the chip needs to place it, feed it,
clock it and time it. Ports and their behaviour are specified in Pyroxene-L2C
interface, and the floorplan, clocking and power grid are derived in the
Pyroxene-L2C plan. Figures name the layout run that measured them.

Views
-----

``make views`` writes the views of the routed layout into ``build/pyroxene_l2c/views``
and checks them with ``checks/views.py``. Each corner's timing model and
parasitics, and each mode's constraints, are written in a session of their own,
so that no view carries another corner's delays.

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
fast one and expects that comparison to fail. The models have not been compared
with flat timing of a top that instantiates the block.

Outline and pins
----------------

The block is 2,894.88 x 1,939.14 um (5.61 mm2, r13h). Signals are routed on
Metal1 to Metal5 and the power grid uses TopMetal1 and TopMetal2, so the
abstract blocks every layer over the whole outline and nothing of the top may
cross the block. The 1,887 signal pins sit on the edges as follows (r13h).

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
rule at the edge.

Clocks and timing
-----------------

``core_clk`` (8.0 ns) and ``fab_clk`` (10.0 ns) are asynchronous to each other
and enter on the west edge. Each has its own tree inside the block. The
insertion delays from the pin to the registers on the routed layout are
below (r13h, the project's clock-tree check on the extracted wires).

=========== ======= ================= ================= ======================
Clock       Corner  Mean to registers Range             SRAM clock pins
=========== ======= ================= ================= ======================
``core_clk`` slow   2.429 ns          2.288 to 2.646 ns 0.47 to 0.76 ns ahead
``core_clk`` fast   1.079 ns          1.020 to 1.225 ns
``fab_clk``  slow   1.072 ns          1.052 to 1.177 ns
``fab_clk``  fast   0.472 ns          0.458 to 0.543 ns
=========== ======= ================= ================= ======================

Every port is registered at the boundary. The port budgets below are the
external delays that sign-off assumes, measured from the registers' mean clock
arrival inside the block. A top whose clock reaches the neighbouring registers
at a different time must move the budget by the difference. Inputs are
assumed driven by ``sg13g2_buf_4`` and outputs loaded with 20 fF.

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

The slow model's minimum period for ``core_clk`` is 7.94 ns against the 8.0 ns
clock, and sign-off met setup by 0.359 ns and hold by 0.070 ns in both modes
with 5% OCV (r13h). The resets assert asynchronously and are released through
synchronizers inside the block. Each reset pin is bounded to 8.0 ns from the
pin to its flops and has no clocked budget. The minimum reset lengths and the
effect of each reset alone are given in Pyroxene-L2C interface, section
"Clocks, resets and modes".

Test
----

The block has two modes. In the functional mode ``test_mode`` is 0 and
``scan_en`` is free. In scan shift both clocks run at 40 ns (25 MHz) with
``scan_en`` and ``test_mode`` at 1, and the reset pins then reach the flops
directly. There are 16 scan chains, 15 of 1,019 or 1,020 flops on ``core_clk``
(``scan_in[0..14]`` to ``scan_out[0..14]``) and one of 471 flops on ``fab_clk``
(``scan_in[15]`` to ``scan_out[15]``). Every chain's last flop reaches its
``scan_out`` pin through an AND gate with ``test_mode``, so the scan outputs
stay low in the functional mode. Each chain's order is in
``build/pyroxene_l2c/scan_chains.txt``.

Revisions
---------

The frozen revision is the one built by these views. Its control register
reserves bit ``CTRL.ESR_EN``, which reads zero. The early-slot-release revision
will be built by a script on the frozen revision's routed database, with the
same outline, pins, clock tree and SRAMs, so the LEF is shared and only the
netlist, timing models, parasitics and GDS change. That revision has not been
built yet.
