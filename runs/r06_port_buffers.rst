r06: port buffers and repair on extracted wires
===============================================

Sign-off of r05 found 843 ports that meet logic with no buffer of their own,
which the specification asks for at every switching port. Placement now runs
``buffer_ports`` before the first placement, which put in 786 input and 1,053
output buffers (``sg13g2_buf_1``). Repair after detailed routing now also fixes
slew and capacitance, since sign-off found three pins over the slew limit
(2.70 ns against 2.51 ns at the slow corner). The floorplan, tree and routing
settings are those of r05.

========================= ========= =========== ========== ========== ==========
Stage                     WNS slow  TNS slow    Hold slow  Hold fast  Utilization
========================= ========= =========== ========== ========== ==========
placed                    --        --          --         --         60.0%
global route, no repair   -4.225    -483.6      --         -0.205     --
after two repair rounds   -0.590    -3.76       --         -0.181     --
routed, extracted         -0.113    -0.325      0.106      -0.020     --
after repair, final       0.001     0           0.188      0.043      62.2%
========================= ========= =========== ========== ========== ==========

The last line is the stage report on the final database (``make
report-route``), extracted by the router. The shift mode has 2.85 ns of setup
and the same hold. The detailed router left no violation. It cured 449 antenna
violations of the global routes with one diode and its own detours, and the 9
that the repair round's new wires made with 9 jumpers. No signal wire lies on
TopMetal1 or TopMetal2:

======== ============ ===========
Layer    Wire (um)    Vias up
======== ============ ===========
Metal1   0            283,283
Metal2   1,697,878    327,758
Metal3   3,324,459    98,458
Metal4   1,894,470    99,191
Metal5   3,237,951    0
======== ============ ===========

The final layout has 81,971 cells without fill (1,655,063 um2) and 124,907 fill
cells, on a core of 2,874.72 x 1,916.46 um and a die of 5.614 mm2.

Own checks
----------

``make check-layout`` on the final DEF and GDS:

============================ ========================================================
Check                        Result
============================ ========================================================
floorplan and scan           145 items passed: utilization 62.2%, aspect 1.500, die
                             5.614 mm2, 18 macros facing their channels or bands,
                             halos free, pin sides, 15 chains of 1,017 or 1,018 flops
                             on core_clk and one of 471 on fab_clk, no chain ending on
                             a first stage, no signal above Metal5
clock tree, slow corner      FAIL: core_clk skew 0.367 ns (2.687 to 3.054 ns), over
                             0.30 ns; SRAMs 0.592 to 1.086 ns ahead of the flops'
                             mean, beyond 0.8 ns; insertion 2.798 ns mean; fab_clk
                             skew 0.228 ns, insertion 1.036 ns
clock tree, fast corner      passed: core_clk skew 0.255 ns, fab_clk 0.173 ns
TopMetal2 spacing            52 shapes, none wider than 5 um, no violation
============================ ========================================================

Each check was seen to fail on a bad input:

- ``checks/floorplan.tcl`` on a copy of a placed DEF with bank 0's low data macro
  turned from N to FS failed three items (its pins no longer face a channel
  shared with a macro facing back, cells lie within 40 um of its new back, and
  bank 1's macro lost its partner). An earlier version checked only that the pins
  face open rows and passed that input, which is why the partner test was added.
- ``checks/clock_tree.tcl`` on the placed DEF, which has no tree, failed six
  items (5,333 pins on the core_clk port net, skew 5.27 ns, insertion 21.6 ns).
- ``checks/topmetal2.py`` on a GDS of two 6 um lines 3 um apart over 100 um
  failed with one violation, and passed two 6 um lines 5 um apart and a 40 um
  run at 3 um.

Sign-off timing
---------------

``make signoff-timing`` on this layout::

    FAIL  electrical   14 of 19 items passed
        fail slew/func/slow_1p08V_125C: 8 pins over; worst _075276_/A 2.829 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_bank1.s4_data_q[38]$_DFF_P_/Q 329.4 fF (at most 300)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[15], scan_in[4], scan_in[6]
    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.54066 ns (at least 0),
             u_op.op5_valid$_DFF_PP0_/Q to u_port2.rsp_data[62]$_DFF_PP0_/D; 48 of 49502 endpoints miss

Clocks, SDC, constraints and exceptions pass, hold passes at every corner and
mode. The port buffers went from 843 missing to 3 scan inputs: ``buffer_ports``
ran before the chains were stitched, when the scan inputs drove nothing, and
the chains were then joined to the ports themselves. It now runs after
stitching. A placement with that change put in 802 input buffers, and every
``scan_in`` port now drives one (placed WNS +0.403 ns, utilization 60.2%, the
floorplan check passes); the tree and the routing have not been run on it. Sign-off
still reads setup about 0.55 ns worse than the router's extraction, and its
loads about 10% higher, so the repairs after routing stop short of its limits.
The next run should repair against sign-off's own parasitics (its SPEF is in
``build/signoff/pyroxene_l2c.timing/parasitics``) or keep a margin of that size.

What was not checked
--------------------

No full sign-off run, DRC, LVS, IR drop or equivalence check was made. The core
clock's skew at the slow corner and the SRAM lead are over our own bounds; the
tree is not yet balanced across its gated branches.
