l01: the low-power derivative
=============================

``pyroxene_l2c_lp`` is the ECO revision's RTL with the power patch
(``lp/rtl.patch``, 277 clock gates), laid out anew in release 1.0's outline by
``make lp`` at the Makefile's eight threads. Power is sign-off's power check on
the workload run at the typical corner (``signoff run ... --only power``), and
``lp/power_groups.py`` sorts it into groups. Timing is the route stage's own,
on the extraction scaled to each corner.

Attempts
--------

=========== =================================== ========= ========= ========== ========
Attempt     Change                              Setup     Hold      Skew       Power
                                                (ns)      (ns)      (ns)       (mW)
=========== =================================== ========= ========= ========== ========
ECO e03     release 1.0, for reference          +0.088    +0.048    --         61.05
a1          power patch, spare cells, core      -0.053    +0.054    0.316      42.68
            kept at release 1.0's size
a2          tree built to 0.10 ns of skew       +0.053    +0.064    0.278      --
a3          release 1.0's pin shapes kept,      +0.067    +0.061    0.292      45.13
            port buffers held in routing
=========== =================================== ========= ========= ========== ========

Skew is the route stage's figure for ``core_clk`` at the slow corner; the
project's clock-tree check read 0.312 ns (a1), 0.272 ns (a2) and 0.285 ns (a3)
on its own extraction. The first build took its width from its own cells
(2,853 um, 49,508 cells after synthesis against the ECO's 56,453), and keeping
the width alone gave a core one row taller than release 1.0's, so the core
size is now kept after the grid snap (``core_size_kept``). Both of those
builds were stopped before routing.

a1: power met, skew and one path missed
---------------------------------------

The clock gates took 2,627 flops off the free-running clock and the tree lost
their leaf buffers. Power fell from 61.05 to 42.68 mW:

================================= ============ ============
Group                             ECO (mW)     a1 (mW)
================================= ============ ============
clock tree cells and wires        19.70        12.99
flops clocked every cycle         29.16        16.08
flops behind a clock gate         1.56         2.11
clock gates                       0.26         0.75
SRAMs                             2.31         2.31
remaining logic and wires         8.03         8.42
leakage                           0.03         0.03
================================= ============ ============

The tree, built to 0.15 ns, came out of routing at 0.316 ns, over the
0.30 ns bound. The write queue's gated entries were latest (``u_wq.addr_q[1]``
at 2.775 ns) and two port entries earliest (2.463 ns). The one setup miss
launched from a late bank capture flop::

    worst u_bank0.capture_high_q[13]$_DFF_P_/Q to u_wq.mc_wr_data[110]$_DFF_PP0_/D slack -0.053

with the launch clock at 2.661 ns and the capture at 2.377 ns. Both come from
the spread of the tree, so a2 builds it to 0.10 ns of skew
(``flow/settings/lp/cts.tcl``).

a2: timing met, pins and one port buffer missed
-----------------------------------------------

Setup was met by 0.053 ns and the own clock-tree check read 0.272 ns. Sign-off
with every group but the decks passed bench, coverage (99.1% lines, 98.8%
branches), gate simulation, mutants (27 of 30), equivalence, RTL comparison,
structure, crossings, placement, macros, grid, routing, power, drop, corners,
parasitics and slack, and failed two items::

    fail pins: 1849 changes: ahb_haddr[2] (was Metal3 0.0 1648.82 0.72 1649.02, is Metal3 0.0 1649.24 0.72 1649.44), ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: mc_rd_ready

Pin placement follows the netlist, so the derivative's pins had moved. Its
floorplan now takes every signal pin shape from a list that
``flow/pin_list.tcl`` wrote from the frozen revision's routed DEF
(``flow/settings/lp/pins.txt``). The input buffer of ``mc_rd_ready`` was there
after placement (``input474``) and after the tree (``rebuffer38351``), and route
repair took it off, so the derivative's route stage now holds every buffer on
a port's net (``keep_port_buffers``, 1,745 buffers in a3). The equivalence
proof of a2's netlist, its scan shift through all 16 chains and the
four-state reset run passed.

a3: the layout that was signed off
----------------------------------

The tighter tree costs power: it has 4,512 cells against a1's 3,477, and its
group reads 15.78 mW against 12.99 mW, for 45.13 mW in all. Sign-off's frozen
(outline, ports, pins, pin order), electrical, slack, structure, placement,
routing and power checks passed on it, and so did the own floorplan,
clock-tree (0.285 ns slow, 0.195 ns fast, SRAMs 0.247 to 0.719 ns ahead) and
spare-cell checks. The whole sign-off ran from a clean checkout
(release_1_1).

Spare cells
-----------

``flow/spares.tcl`` added 64 clusters of 15 cells (960 cells, 1.2% of the
routed cells) and moved 1,110 placed cells by at most 12.96 um to legalize
them. ``make check-spares`` found every input on a tie cell of its cluster and
every output open. The clusters and their places (``reports/spare_cells.txt``
of a3), in um from the die's lower left corner:

::

    # cluster centre_x_um centre_y_um cells beside
    spare_00 243.4 246.1 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_01 868.6 245.1 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_02 1157.8 180.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_03 1448.3 181.8 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_04 1739.5 181.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_05 1988.5 246.1 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_06 2318.7 181.8 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_07 2608.3 180.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_08 287.9 537.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_09 578.1 536.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_10 868.5 539.7 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_11 1157.9 537.4 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_12 1447.9 536.4 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_13 1737.5 537.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_14 2026.6 538.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_15 2318.1 536.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_16 2608.0 536.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_17 286.7 945.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_18 577.6 944.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_19 869.7 827.4 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_20 1158.1 944.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_21 1448.8 944.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_22 1737.7 944.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_23 1988.3 828.2 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_24 2318.4 944.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_25 2609.0 944.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_26 287.3 1187.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_27 578.0 1187.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_28 867.0 1114.7 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_29 1031.5 1113.5 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_30 1306.6 997.5 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_31 1598.1 997.8 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_32 1988.3 1115.2 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_33 2177.5 997.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_34 2467.7 999.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_35 287.7 1478.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_36 577.6 1478.4 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_37 866.9 1406.5 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_38 1156.2 1407.8 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_39 1448.1 1406.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_40 1738.1 1408.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_41 2028.3 1408.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_42 2318.0 1406.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_43 2608.0 1406.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_44 243.1 1697.1 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_45 867.3 1697.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_46 1158.0 1757.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_47 1448.1 1758.8 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_48 1738.5 1759.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_49 1988.8 1698.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_50 2318.5 1760.1 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_51 2608.0 1758.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 -
    spare_seq_0 1273.8 957.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_seq
    spare_seq_1 1258.0 1006.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_seq
    spare_seq_2 1322.3 944.9 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_seq
    spare_seq_3 1223.6 965.5 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_seq
    spare_op_0 1497.4 938.3 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_op
    spare_op_1 1478.3 987.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_op
    spare_op_2 1529.6 979.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_op
    spare_op_3 1426.6 995.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_op
    spare_regs_0 248.6 1505.8 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_regs
    spare_regs_1 237.5 1460.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_regs
    spare_regs_2 199.1 1497.0 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_regs
    spare_regs_3 329.9 1505.6 sdfrbpq_1:1,buf_1:1,buf_4:1,buf_8:1,inv_1:1,inv_2:1,inv_4:1,nand2_1:1,nor2_1:1,o21ai_1:1,a22oi_1:1,xnor2_1:1,tielo:2,tiehi:1 u_regs

Not run or not checked
----------------------

a1 and a2 were not signed off in full. a3's own DRC, LVS and antenna checks,
its views and timing models and its equivalence proof ran only in the clean
checkout (release_1_1). The gated pipelines that were left free-running and
the SRAM half-enable were estimated, not built.
