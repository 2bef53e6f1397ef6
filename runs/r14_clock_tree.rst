r14: clock trees split at the SRAM rows
=======================================

On r13h the project's clock-tree check read 0.358 ns of ``core_clk`` skew at
the slow corner against its bound of 0.30 ns. These runs start from r13h's
placement, which they keep bit for bit, and change only the clock tree step.

Cause
-----

We traced every register's clock path on r13h's routed DEF with the check's
scaled extraction. The tree builder clusters by distance alone, so its nets
cross the SRAM rows at every level, and a path from the port wanders between
the bands. The latest registers (``u_regs.u_status_stream.hold_q``, 2.646 ns,
in the upper compare channel) hung behind a net from band N that went round
the duplicate-tag macro, 1,389 um of wire for 319 um of pin box. The earliest
(``u_tags.raw23_q``, 2.288 ns, in the tag channel) and a leaf in the corridor
(2.628 ns) sat behind similar nets::

    clknet_11_2__f_core_clk   buf_16 (196, 1667)  hpwl  319 um  wire 1389 um  (4.4 times)
    clknet_7_5_0_core_clk     buf_16 (309,  915)  hpwl  792 um  wire 2214 um  (2.8 times)
    clknet_11_83__f_core_clk  buf_16 (1506, 646)  hpwl  423 um  wire 1409 um  (3.3 times)

Without those three leaves the spread would have been 0.279 ns. A net whose
load no L-shaped route reaches without crossing an SRAM counts as blocked, and
r13h's tree had 53 of them.

Changes
-------

- r14a: before the tree is built, the port's net and each clock gate's net
  are split by the region of their loads. A region is a band between two SRAMs
  (a channel, a band or the corridor) or a strip free of them (the spine, the
  row gap, the east strip), found from the macros' boxes. Each region gets a
  ``sg13g2_buf_16``, kept from later steps, which stands in the strip at the
  band's mouth nearest the driver, so that the builder builds every lower level
  inside one region and the upper levels in the strips. This was done for
  ``core_clk`` only.
- r14b: the same for ``fab_clk``, whose tree in r14a zigzagged between the two
  compare channels (a 1,282 um net over a 209 um pin box).
- r14c: the tree builder had moved 89 of the 114 clock gates by up to 680 um
  towards the middle of their region buffers, which left one gate in band N
  with its own loads' buffer at the spine and 1.3 mm of wire out and back (the
  latest registers of r14b, 2.654 ns). Each gate is now placed at the middle of
  its loads in the region that holds most of them and held there while the
  tree is built, and the loads in the driver's own band get their buffer at
  their middle instead of the mouth.

Results
-------

Skew, insertion and lead are from ``make check-layout``. Setup, hold and port
skew are sign-off's ``--only slack,electrical,clocks`` on each run's routed
DEF, over all modes and corners. Clock power is the Clock group of the router's
``report_power`` on the routed DEF with the check's slow-corner extraction and
default activities, the same method for every run. Sign-off's power check was
not run on r14.

=========================== ============ ============ ============ ============ ============
Figure                      r13h         r14a         r14b         r14c         Limit
=========================== ============ ============ ============ ============ ============
core_clk skew slow (ns)     0.358        0.281        0.320        0.254        0.30
core_clk skew fast (ns)     0.205        0.192        0.177        0.120        0.30
fab_clk skew slow / fast    0.125 /      0.346 /      0.047 /      0.049 /      0.30
(ns)                        0.085        0.258        0.023        0.027
SRAM lead (ns)              0.472-0.763  0.338-0.646  0.350-0.647  0.429-0.505  0.2-0.8
blocked nets (SRAM branch)  53 (10)      23 (9)       17 (10)      13 (9)
setup WNS (ns)              +0.359       +0.226       +0.373       +0.165
hold WNS (ns)               +0.070       +0.097       +0.085       +0.093
port skew (ns)              0.219 (core) 0.294 (fab)  0.177 (core) 0.127 (core) 0.5
clock power (mW)            17.8         17.2         17.3         17.4
cells / area (mm2)          88,049 /     86,144 /     84,811 /     82,767 /
                            1.724        1.754        1.727        1.704
=========================== ============ ============ ============ ============ ============

The blocked nets are counted on the tree stage's database, with those of the
SRAM branch in brackets, whose group nets reach pins on both sides of a
channel by design. r14a passed the ``core_clk`` bound but put ``fab_clk`` over it, since
its tree was drawn anew and still crossed the column. r14b mended ``fab_clk``
and lost part of the gain on ``core_clk`` to the moved gates. r14c meets every
line of the check at both corners, with the SRAMs within 0.08 ns of the aimed
0.5 ns lead. Its routed rounds ended after round 2 (setup +0.092 ns, hold
+0.073 ns fast, no slew or load violation), where r14a used all six rounds and
ended at -0.011 ns by the router's own count.

On r14c sign-off's slack, electrical and clocks checks passed. The worst
setup path is now an SRAM read, 0.194 ns below r13h's figure, since the SRAMs
are clocked no more than 0.505 ns ahead of the flops, against up to 0.763 ns
on r13h::

    setup/func/slow_1p08V_125C  0.16523 ns (at least 0),
        u_bank2.u_check.u_macro/A_DOUT[14] to u_bank2.capture_check_q[14]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.093218 ns (at least 0),
        ptw_req_in[52] to u_pt.req_stage1_q[52]$_DFF_PP0_/D
    port_skew/func/slow_1p08V_125C/core_clk  0.12715 ns (at most 0.5)

r14c's scripts stay in ``flow/cts.tcl`` and ``flow/settings/cts.tcl``.
``flow/route.tcl`` is unchanged.

What was not checked
--------------------

The full sign-off was not run on the development build of r14c. It was run
later on the same layout rebuilt from a clean checkout, with the views and
the own checks (r14 sign-off record). The clock power above uses default
activities, not the testbench's, so it compares the runs with each other only
(r13h's full sign-off gave 20.84 mW of clock power). The gates now stand by
their loads, up to 1.37 mm from where placement put them, which lengthens
their enable paths. Sign-off's slack check covers those paths, but the
placement was not redone around the moved gates. The trunks are not held to
Metal4 and Metal5, and the branches are balanced by the tree builder's
estimate, not by equal buffer depth (11 to 15 levels on ``core_clk``).
