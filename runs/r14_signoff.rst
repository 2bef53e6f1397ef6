r14c sign-off: the frozen revision from a clean checkout
========================================================

The frozen revision was rebuilt from a clean checkout with the region-split
clock tree of r14c and signed off with ``--record``. The flow repeats r14c
exactly (the routed DEF is byte for byte that of the development build). The
own checks ran beside the sign-off in the same checkout.

First run: one net without full parasitics
------------------------------------------

The first sign-off of r14c (clean checkout of d5cceed) failed one check::

    FAIL  parasitics   0 of 3 items passed, 557 s
            fail slow_1p08V_125C: 1 of 84313 loaded nets have no or partial parasitics (unrouted or open?): net39702

Every other check that had finished passed, the routing check and LVS among
them, so the net was whole in the layout. net39702 is a scan-enable net whose
Metal2 wires cross at one point, four segments ending there. Read from the
DEF, its wire came out as two trees that meet only at that point, and the
extraction gave the second tree (three scan-enable pins and a buffer) no
resistance to the driver. The router's own extraction of the same layout
joins all seven pins. Written as two straight segments through the point, with
the same shapes, the net extracts as one tree. Six nets of r14c have such a
crossing, and only net39702 was split. The GDS stage now rewrites every such
crossing before the merge (``flow/def_paths.py``), and an extraction of the
rewritten DEF found no split net. The run was stopped during DRC and started
again.

Second run: SIGNOFF PASS
------------------------

``make gds`` and then the sign-off with ``--record`` ran in a clean checkout of
f205872, at eight cores::

    SIGNOFF PASS pyroxene_l2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  parasitics   3 of 3 items passed, 447 s
    PASS  slack        39 of 39 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 1489 s
    PASS  mutants      2 of 2 items passed, 1524 s
            note: survivor 4 (all): rtl/l2c_slot_seq.v:267: bit 9 of a constant inverted ...
            note: survivor 19 (all): rtl/l2c_sram_512x64.v:16: u_bank0.u_check.write stuck at 0 ...
    PASS  drc          3 of 3 items passed, 3763 s
            note: density was not checked

=============================== ============== ==============
Figure                          r13h           r14c
=============================== ============== ==============
setup, slow corner              +0.359 ns      +0.165 ns
hold, fast corner               +0.070 ns      +0.093 ns
port skew                       0.219 ns       0.127 ns
clock skew (sign-off)           --             0.246 ns
power, workload                 62.0 mW        61.0 mW
clock power                     20.8 mW        19.9 mW
IR drop                         0.214% (VSS)   0.217% (VDD)
cells placed                    88,049         82,767
cell area                       1.724 mm2      1.704 mm2
line and branch coverage        99.7%, 98.9%   99.7%, 99.2%
mutants caught                  28 of 30       28 of 30
DRC markers, LVS                0, clean       0, clean
=============================== ============== ==============

Branch coverage rose because the sign-off now also runs the three directed
cases of the extra bench, the reset synchronizers' test-mode bypass among them.
Setup lost 0.19 ns because the SRAMs are clocked at most 0.505 ns ahead of
the flops, against 0.763 ns in r13h, and the worst path is now an SRAM read.

Own checks, same checkout
-------------------------

========================================= ========================================
Check                                     Result
========================================= ========================================
floorplan (``make check-layout``)         0 failures
clock tree, slow corner                   core_clk 0.254 ns skew, SRAMs 0.429 to
                                          0.505 ns ahead, fab_clk 0.049 ns: pass
clock tree, fast corner                   core_clk 0.120 ns, fab_clk 0.027 ns: pass
TopMetal2 spacing                         pass
scan shift, 16 chains (``make sim-scan``) pass
four-state reset (``make sim-reset-x``)   pass
views (``make views``)                    0 failures
antennas, stricter deck                   0 markers in 31 rules
========================================= ========================================

The views self-check and the equivalence target were not run in this checkout.
Density of the fill was not checked by the sign-off's DRC.
