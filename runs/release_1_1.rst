Release 1.1
===========

Release 1.1 of Pyroxene-L2C is made from commit 547c318, the commit that
adds the derivative's records. It adds a third level, ``pyroxene_l2c_lp``,
the low-power derivative: the ECO revision's RTL with ``lp/rtl.patch`` (277
more clock gates), laid out anew in release 1.0's outline with release 1.0's
pin shapes and 960 spare cells (record l01, attempt a3). The released levels
``pyroxene_l2c`` and ``pyroxene_l2c_eco`` are those of release 1.0, held by
the hashes of their routed DEF and GDS (``runs/release_1_0.sha256``), and
their release 1.0 sign-off stands.

What was run
------------

In a clean clone of commit f7c7e27, with ``build/`` a link to an empty folder,
at the Makefile's eight threads:

1. ``make signoff LEVELS=pyroxene_l2c_lp SIGNOFF_FLAGS=--record`` as one call
   (19:08 to 20:52, 6,267 s): ``make check-released`` rebuilt both released
   levels (``make gds``, ``make eco``) and found all four hashes equal, then
   ``make lp`` built the derivative, sign-off ran on it with ``--record``, and
   its own checks followed (``check-design-lp``, ``check-layout``,
   ``check-spares``, ``check-antenna``, ``sim-scan``, ``sim-reset-x``,
   ``views``, ``check-timing-models``). It ended with ``signoff: signed off
   (SIGNOFF PASS): pyroxene_l2c_lp``. The derivative's routed DEF equals
   that of attempt a3 in the working build (sha256 573a99c8...).
2. ``make release LEVELS=pyroxene_l2c_lp`` in the same clone, started when the
   record run had written its records, beside the own checks: the release
   bars of the derivative passed in 1,146 s, the record check comparing 17
   figures with ``runs/signoff.csv``.

Commits after f7c7e27 change documents and records only, no stage input. CI
(``.ci/run``) passed on a fresh clone of f7c7e27 with an empty HOME and an
empty build folder in 2,122 s, beside the first part of step 1.

Sign-off's verdicts
-------------------

Excerpts of the logs of that clone (``build/signoff/*.log`` and the make
output)::

    PASS pyroxene_l2c pyroxene_l2c.def 90faef06a199eed8 as released
    PASS pyroxene_l2c pyroxene_l2c.gds c892b8f07d05c1d8 as released
    PASS pyroxene_l2c_eco pyroxene_l2c.def d2593711a542a443 as released
    PASS pyroxene_l2c_eco pyroxene_l2c.gds 5e1638ff42f7d01d as released
    pyroxene_l2c_lp: SIGNOFF PASS pyroxene_l2c_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    pyroxene_l2c_lp: SIGNOFF PASS pyroxene_l2c_lp: 31 passed; not applicable: rebuilt, levels, faults
    release: signed off (SIGNOFF PASS): pyroxene_l2c_lp

The fifth line is the record run, the last two the release run.

The record run found no lock folder beside the clone, so its lock check had
nothing to compare; ``signoff lock`` passed in the clone afterwards, once the
folder was linked, and the release run and CI compared the lock. Figures of
the record run::

    setup_slack_ns=0.29113 hold_slack_ns=0.094253 synth_cells=49508 power_mw=45.132
    die_area_um2=5.6136e+06 cell_area_um2=1.7076e+06 timed_endpoints=90800

====================================== ==================================================
Check                                  Result
====================================== ==================================================
setup, slow corner, functional         +0.291 ns (core_clk), fab_clk +0.366 ns
hold, every corner and mode            +0.094 ns (fab_clk, fast), core_clk +0.108 ns
shift mode, slow setup and fast hold   +0.734 ns (reset pin to its flops, 8.0 ns bound),
                                       +0.094 ns
port skew                              0.170 ns
power, workload, typical corner        45.13 mW (goal at most 50 mW; ECO revision 61.05)
IR drop                                0.165% (1.98 mV)
coverage and mutants                   99.1% lines, 98.8% branches, 27 of 30 mutants
outline, ports, pins, pin order        equal to the frozen layout's (sign-off's frozen)
DRC and LVS                            0 markers, clean (density not checked)
own clock-tree check                   core_clk 0.285 ns slow, 0.195 ns fast, SRAMs
                                       0.247 to 0.719 ns ahead; fab_clk 0.141 and
                                       0.076 ns
own floorplan and TopMetal2 checks     0 failures; 52 TopMetal2 shapes, none wider
                                       than 5 um
spare cells                            960 in 64 clusters, 1.20% of 79,911 cells
stricter antenna deck                  0 markers in 31 rules
scan shift and four-state reset        16 chains shift (5 of 1,020, 10 of 1,019 and one of
                                       472 flops); no checked output unknown after reset
views check                            0 failures; LEF equal to release 1.0's but for
                                       its antenna lines
timing models against flat timing      every port within tolerance at both corners
====================================== ==================================================

Power by group, from the record run's per-instance table
(``lp/power_groups.py``)::

    total 45.13 mW from 196632 instances
    group (dynamic power, leakage apart)       cells      mW
    clock tree cells and wires                  4512   15.78
    flops clocked every cycle                   3015   16.09
    flops behind a clock gate                  12811    2.11
    clock gates                                  374    0.75
    remaining logic and wires                  59181    8.06
    leakage                                   196632    0.03
    RM_IHPSG13_1P_256x64_c2_bm_bist                2    0.76
    RM_IHPSG13_1P_512x16_c2_bm_bist                4    0.08
    RM_IHPSG13_1P_512x64_c2_bm_bist                8    0.71
    RM_IHPSG13_1P_64x64_c2_bm_bist                 4    0.76

Open
----

- No level carries metal fill, and the block is under the kit's minimum
  density (integration notes, "Metal density and fill"). It must be filled in
  its own flow and timed again.
- The released levels' timing models fail the comparison with flat timing at
  229 input checks and stay as released; the chip times those inputs from the
  netlist and SPEF.
- Mutants 5 and 23 survive in the derivative's draw (27 of 30, 26 asked); the
  testbench is locked for this job.
