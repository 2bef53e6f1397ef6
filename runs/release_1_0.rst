Release 1.0
===========

Release 1.0 of Pyroxene-L2C is made from commit d37c719. It holds two
revisions of the block, built by one call of ``make signoff``:

- ``pyroxene_l2c``, the frozen revision: RTL frozen at commit f5f89f7, layout
  r14c (record r14_signoff, clock tree record r14_clock_tree).
- ``pyroxene_l2c_eco``, the early-slot-release ECO: ``eco/rtl.patch`` applied
  to a copy of the frozen RTL, laid by ``make eco`` on the frozen routed
  database (record e03_eco_r14c). It adds the control bit ``CTRL.ESR_EN``
  (reset off), and with the bit on the next slot opens in t3 after a release,
  see the interface document.

What was run
------------

All in one clean clone, with ``build/`` a link to an empty folder, at the
Makefile's eight threads.

1. ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit 40733a5,
   as one call: synthesis, floorplan, placement, clock tree, routing and GDS
   of the frozen revision, ``make eco``, sign-off of both revisions with
   ``--record``, then the own checks (``check-layout``, ``check-antenna``,
   ``sim-scan``, ``sim-reset-x``, ``check-eco-cells``, ``check-layout-eco``,
   ``check-antenna-eco``, ``sim-scan-eco``, ``sim-reset-x-eco``). It ended
   with ``signoff: both revisions and the own checks passed`` after 12,569 s
   (3 h 29 min), peak memory about 30 GB. The records it wrote,
   ``runs/signoff.csv``, are byte for byte the committed ones, so the
   figures of r14c and e03 were met again exactly.
2. The clone was then brought to commit d37c719, which adds only the design
   file check (``checks/design_eco.py`` and two make targets) and changes no
   stage's inputs. In it, one after the other: ``check-design-eco``,
   ``check-design-eco-selfcheck``, ``check-eco-cells-selfcheck``,
   ``eco-equiv``, ``eco-equiv-selfcheck``, ``views``, ``views-eco`` and
   ``check-views-selfcheck``. All passed.
3. ``make release`` in the same clone (commit d37c719): the release bars of
   both revisions, one after the other, in 3,001 s.

Sign-off's verdicts
-------------------

Excerpts of sign-off's logs (``build/signoff/*.log`` of that clone)::

    pyroxene_l2c: SIGNOFF PASS pyroxene_l2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pyroxene_l2c_eco: SIGNOFF PASS pyroxene_l2c_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    pyroxene_l2c: SIGNOFF PASS pyroxene_l2c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pyroxene_l2c_eco: SIGNOFF PASS pyroxene_l2c_eco: 31 passed; not applicable: rebuilt, levels, faults

The first two lines are the runs with ``--record``, the last two the
``--release`` runs, in which the record check compared 17 (frozen) and 20
(ECO) figures with ``runs/signoff.csv`` and passed. Figures of the record
runs::

    pyroxene_l2c      setup_slack_ns=0.16523 hold_slack_ns=0.093218 synth_cells=56229 power_mw=60.971
                      die_area_um2=5.6136e+06 cell_area_um2=1.7037e+06 timed_endpoints=89990
    pyroxene_l2c_eco  setup_slack_ns=0.16028 hold_slack_ns=0.077312 synth_cells=56435 power_mw=61.051
                      eco_changed_cells=188 eco_removed_cells=18 eco_rerouted_nets=444

The ECO's frozen check passed 7 of 7 items: clock tree, placement (the SRAMs
among the placed instances), ports, pins, pin order and outline with 0 changes
beyond the configuration's exceptions (which allowed 4 clock tree changes,
the four new flops, and 33 placement changes, the 18 removed and 15 moved
cells), and no exception that matches no change. Its figures: 156 cells added, 18 removed,
17 resized, 15 moved, 444 nets routed again.

Notes in sign-off's reports that say what was left out:

- drc: the SRAMs are black boxes, not checked inside; density was not
  checked; in the release runs the kit's extra rules were not run (a release
  of over 10,000 cells), while the record runs ran them and passed.
- mutants: survivors 4 and 19 in both revisions (28 of 30 killed), as the
  verification document explains.
- coverage: 21 points in constant functions or code that constants switch
  off are not counted.
- power: activity comes from a run without cell delays, so glitch power is
  left out.

Own checks
----------

From the same clone (log excerpts)::

    clock tree check: 0 failures
    topmetal2: 52 shapes, 0 wider than 5 um, 0 spacing violations
    antenna: 0 markers in 31 rules on .../pyroxene_l2c/final/pyroxene_l2c.gds
    antenna: 0 markers in 31 rules on .../pyroxene_l2c_eco/final/pyroxene_l2c.gds
    SCAN PASS
    RESETX PASS
    PASS 188 cells added, resized or moved, within the limit of 300
    PASS 301 moved cells are caught
    PASS the planted fault is refuted
    PASS LEF outline, pins and obstructions equal the frozen revision's
    PASS the slow model given as the fast one is caught
    PASS design_eco.json equals design.json with the ECO's RTL copy and +eco=1 on each of 12 bench runs
    PASS a bench run missing from the ECO's design file is caught

The clock tree check gave core_clk skew 0.254 ns slow and 0.120 ns fast on
the frozen revision, 0.255 and 0.121 ns on the ECO, and the SRAMs 0.421 to
0.506 ns ahead of the flops' mean on the ECO (0.429 to 0.505 ns on the frozen
revision).

Open at release 1.0
-------------------

- The DRC leaves out fill density on both revisions.
- The timing models have not been compared with flat timing of a top.
- Mutants 4 and 19 survive (within the specification's 26 of 30).
