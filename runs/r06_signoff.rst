Sign-off of the r06 layout
==========================

The whole sign-off ran on the routed r06 layout (RTL of commit 6f507a7, flow
of commit c7bdb89), eight cores, 58 minutes of which DRC took most. It ended
in SIGNOFF FAIL with 24 checks passed. structure and crossings failed only
on entries that the configuration lacked (AHB pins that a word-only slave
leaves unread, and the register crossings); both pass in a rerun with the
entries added. record failed because runs/signoff.csv had no row.

The open items are the setup miss on the response buses, which the router's
lighter extraction did not see, slew and capacitance on the same long wires,
three scan inputs buffered before the chains were stitched, and well-spacing
markers at x = 558 um, in the 0.32 um seam between the two check-bit macros of
each band, which need at least 3.2 um between them. Each stands in
signoff/pending.

Lines from the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    FAIL  structure    4 of 6 items passed, 45 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  bench        16 of 16 items passed, 153 s
    FAIL  crossings    1 of 2 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 209 s
    PASS  parasitics   3 of 3 items passed, 254 s
    FAIL  electrical   14 of 19 items passed, 256 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst _075276_/A 2.829 ns (at most 2.507), _075189_/A 2.823 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_bank1.s4_data_q[38]$_DFF_P_/Q 329.4 fF (at most 300), rebuffer37811/X 626.2 fF (at
            fail slew/shift/slow_1p08V_125C: 8 pins over; worst _075276_/A 2.829 ns (at most 2.507), _075189_/A 2.823 ns (at most 2.507)
            fail capacitance/shift/slow_1p08V_125C: 5 pins over; worst u_bank1.s4_data_q[38]$_DFF_P_/Q 329.4 fF (at most 300), rebuffer37811/X 626.2 fF (a
    PASS  corners      12 of 12 items passed, 263 s
    FAIL  slack        38 of 39 items passed, 265 s
            fail setup/func/slow_1p08V_125C: -0.54066 ns (at least 0), u_op.op5_valid$_DFF_PP0_/Q to u_port2.rsp_data[62]$_DFF_PP0_/D; 48 of 49502 endpoin
    PASS  coverage     3 of 3 items passed, 355 s
    PASS  gatesim      24 of 24 items passed, 457 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  macros       19 of 19 items passed, 520 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  routing      6 of 6 items passed, 747 s
    PASS  exceptions   3 of 3 items passed, 956 s
    PASS  clocks       16 of 16 items passed, 956 s
    PASS  constrained  19 of 19 items passed, 957 s
    PASS  sdc          23 of 23 items passed, 958 s
    PASS  rtl          7 of 7 items passed, 1051 s
    PASS  lvs          13 of 13 items passed, 1077 s
    PASS  mutants      2 of 2 items passed, 1129 s
    FAIL  drc          3 of 6 items passed, 3428 s
            fail rule/NBL.c: 8 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (558.08, 1818.54) in pyroxene_l2c, (5
            fail rule/NBL.d: 8 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (558.08, 1826.94) in pyroxene_l2c, 
            fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (558.08, 220.45) in pyroxene_l2c, (558
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

The run's figures: bench_core_op_interval_cycles=24 
bench_burst_stall_cycles=0 synth_cells=56323 die_area_um2=5.6136e+06 
core_area_um2=5.5093e+06 cell_area_um2=1.6551e+06 wire_length_um=1.0155e+07 
power_mw=57.794 period_ns=8 setup_slack_ns=-0.54066 hold_slack_ns=0.044886 
timed_endpoints=89887 exceptions=9 excepted_endpoints=36678 max_delays_ns=8
