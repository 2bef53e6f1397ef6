Release 1.2
===========

Release 1.2 of Pyroxene-L2C fills every level in its own flow and signs off the
filled layouts with the kit's density deck on. The routed layouts are those of
release 1.0 (``pyroxene_l2c``, ``pyroxene_l2c_eco``) and release 1.1
(``pyroxene_l2c_lp``): their routed DEF and GDS hash as before, and the fill
stage changes no cell, wire, via or pin. ``runs/release_1_2.sha256`` holds the
routed and the filled DEF and GDS of all three levels.

No level of release 1.2 is signed off: each ends SIGNOFF OPEN with only the
kit's global density minima open (AFil.g, M2.j, M3.j, and M4.j on the
derivative), and ``make release`` fails on those rows alone. Every other
check of sign-off and every own check passed.

What changed in each level
--------------------------

=================== =========================================================================
Level               Change
=================== =========================================================================
``pyroxene_l2c``    metal fill on Metal1 to TopMetal2 and Activ fill (1,017,854 shapes),
                    views from the filled layout with corrected input arcs
``pyroxene_l2c_eco`` the same after its ECO route (1,014,379 shapes); still 188 cells
                    changed against the frozen revision
``pyroxene_l2c_lp`` the same (971,185 shapes), keeping fill from nets within 1/1.4 of a
                    limit (run l02)
=================== =========================================================================

The testbench's sets run now walks every set's pseudo-LRU (mutant 23 of the
derivative's draw is caught), and the timing views of every level carry
corrected input arcs.

What was run
------------

In a clean clone of commit f596b8b (the specification's lock beside it, so that the
lock was compared), with ``build/`` a link to a folder seeded with the working
build's stage outputs, at ten sign-off jobs:

1. ``make signoff LEVELS=pyroxene_l2c SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``
   (started 02:36). ``make check-released`` found every stage of the three
   levels unchanged by its content stamp, filled nothing anew and compared all
   twelve hashes (PASS), then sign-off ran on the frozen revision's filled DEF
   and GDS with the density deck: SIGNOFF OPEN, 29 checks passed, DRC open on
   the three listed density rows only, after 3,662 s. The level's own checks
   followed: the timing check with fill (PASS), the floorplan check
   and the clock tree at both corners on the unfilled extraction, the
   TopMetal2 spacing check, the stricter antenna deck (0 markers in 31 rules),
   scan shift through all 16 chains, the four-state reset run, the views from
   the filled layout (views check 0 failures) and the timing models against
   flat timing (every port at both corners within tolerance). The call ended
   ``signoff: OPEN, not signed off: pyroxene_l2c`` with no failed part, after
   5,616 s in all.

2. ``make signoff LEVELS=pyroxene_l2c_eco SIGNOFF_FLAGS=--record
   SIGNOFF_JOBS=10`` in a clean clone of commit 762ea6d (the
   specification's lock beside it), with ``build/`` a link to a folder holding the stage outputs
   of CI's fresh build of 868c4c3, whose stage inputs equal 762ea6d's
   (started 05:06). ``make check-released`` compared all twelve hashes
   (PASS); the fill stages of the three levels ran again there (the fill
   script had changed since that build, its output byte for byte the same).
   Sign-off on the ECO revision's filled DEF and GDS with the density deck:
   SIGNOFF OPEN, 29 checks passed, DRC open on the three listed density rows
   only, after 3,768 s. The level's own checks followed: the timing check with
   fill (PASS), sign-off's frozen check of the filled layout against the ECO's
   routed one (PASS), the ECO's cell count (188 of at most 300), the floorplan,
   clock tree and TopMetal2 checks, the stricter antenna deck, scan shift,
   the four-state reset run, the views and the timing models. Every one
   passed but ``views-eco``, which found no frozen LEF to compare the ECO's
   with (only the three-level call had made the frozen views), so the call
   ended ``signoff: OPEN, not signed off: pyroxene_l2c_eco`` and ``failed:
   pyroxene_l2c_eco:views-eco`` after 5,959 s. Commit 5d602b7 makes the
   frozen views first; ``make views-eco`` in the same clone at that commit
   then passed (views check 0 failures on both revisions, ``PASS LEF
   outline, pins and obstructions equal the frozen revision's``).

3. ``make signoff LEVELS=pyroxene_l2c_lp SIGNOFF_FLAGS=--record
   SIGNOFF_JOBS=10`` in a clean clone of commit f323ad4 (the
   specification's lock beside it), with ``build/`` a link to a copy of the stage outputs of step
   2's folder (started 06:12). The stage inputs of f323ad4 equal 762ea6d's;
   it changes the timing check with fill (the parasitics are read before the
   constraints) and adds the power report. ``make check-released`` compared
   all twelve hashes (PASS). Sign-off on the derivative's filled DEF and GDS
   with the density deck: SIGNOFF OPEN, 29 checks passed, DRC open on the
   four listed density rows only (AFil.g, M2.j, M3.j, M4.j), after 3,516 s.
   Every own check passed: the timing check with fill (setup +0.275 ns, hold
   +0.096 ns, skew 0.298 ns, SRAM lead 0.242 to 0.723 ns), sign-off's frozen
   check of the filled layout against the routed one, the design file check,
   the floorplan, clock tree and TopMetal2 checks, the 960 spare cells, the
   stricter antenna deck (0 markers in 31 rules), scan shift through all 16
   chains, the four-state reset run, the views (0 failures) and the timing
   models (every port at both corners within tolerance). The call ended
   ``signoff: OPEN, not signed off: pyroxene_l2c_lp`` with no failed part,
   after 5,343 s. Its figures equal release 1.1's (setup +0.291 ns, hold
   +0.094 ns, power 45.13 mW), and ``runs/signoff.csv`` was left unchanged.

The ECO's record wrote its figures to ``runs/signoff.csv``; all equal release
1.0's (setup +0.160 ns, hold +0.077 ns, power 61.05 mW) but one: sign-off
counts 445 rerouted nets against the frozen revision where release 1.0 had
444. A frozen-check-only run of the same configuration pointed at the ECO's
routed, unfilled DEF read 444 again, and the DEF that sign-off wrote from each
holds the same text in its NETS section (84,520 nets, none different); the
two differ only in the FILLS section. The count of 445 is therefore sign-off's
reading of the fill, not a changed net; cells added, resized, moved and
removed are as before (156, 17, 15, 18; 188 against the limit of 300).


An earlier record run of commit 8638741 failed DRC on rule MnFil.b (206
places where fill shapes of neighbouring free polygons came 0.06 to 0.34 um
apart, run f01); the fill stage was corrected in f596b8b and every level was
filled again. Commits after f596b8b change documents, CI ordering and the fill
script's memory use (its output is byte for byte the same), no stage output.

4. ``make release LEVELS=pyroxene_l2c_eco SIGNOFF_JOBS=10`` in step 2's
   clone (at 5d602b7, with the record's ``runs/signoff.csv``, which c8463f0
   holds), 07:27 to 07:54: SIGNOFF FAIL, 30 checks passed, the record
   comparison 20 of 20, DRC failed on AFil.g, M2.j and M3.j only, since the
   release bars let nothing stay open.
5. ``make release LEVELS=pyroxene_l2c_lp SIGNOFF_JOBS=10`` in step 3's clone,
   08:02 to 08:30: SIGNOFF FAIL, 30 checks passed, the record comparison 17
   of 17, DRC failed on AFil.g, M2.j, M3.j and M4.j only.
6. ``make release LEVELS=pyroxene_l2c SIGNOFF_JOBS=10`` in step 1's clone:
   08:33 to 09:01: SIGNOFF FAIL, 30 checks passed, the record comparison 17
   of 17, DRC failed on AFil.g, M2.j and M3.j only.

No call of ``make signoff`` over all three levels at once was run: at about
95 minutes a level and close to 30 GB of memory each, the levels were run
one after the other from the commits named, whose stage inputs are equal;
each call compared the twelve hashes of the routed and filled files.

CI (``.ci/run``) passed on a fresh clone of commit 968898d with an empty HOME
and an empty build folder in 3,102 s, beside step 6 (``ci: every part
passed``): the fill stage of every level with the timing check with fill
(and its self-check on the frozen revision), sign-off's routed checks of the
filled layouts and the hash check of the routed and filled files of all three
levels with its self-check (``PASS a moved fill shape in the filled DEF is
caught``). Commits after 968898d change documents and records only. An
earlier CI run, of 868c4c3, passed in 2,822 s.

Excerpts of the release runs, from ``build/signoff/*.release.log``::

    pyroxene_l2c_eco: SIGNOFF FAIL pyroxene_l2c_eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
    pyroxene_l2c_lp: SIGNOFF FAIL pyroxene_l2c_lp (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
    pyroxene_l2c: SIGNOFF FAIL pyroxene_l2c (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

each with ``FAIL drc`` on the density rows listed below and ``PASS record``.

Sign-off's verdicts
-------------------

From ``build/signoff/pyroxene_l2c.log`` of that clone::

    PASS  frozen       6 of 6 items passed, 597 s
    PASS  routing      6 of 6 items passed, 931 s
    PASS  lvs          13 of 13 items passed, 1399 s
    OPEN  drc          3 of 6 items passed, 3662 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: ...]
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open: ...]
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' [open: ...]
    SIGNOFF OPEN pyroxene_l2c (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

From ``build/signoff/pyroxene_l2c_eco.log`` of step 2's clone::

    PASS  frozen       7 of 7 items passed, 565 s
    PASS  routing      6 of 6 items passed, 960 s
    PASS  lvs          13 of 13 items passed, 1413 s
    OPEN  drc          3 of 6 items passed, 3768 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: ...]
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open: ...]
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' [open: ...]
    SIGNOFF OPEN pyroxene_l2c_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

From ``build/signoff/pyroxene_l2c_lp.log`` of step 3's clone::

    PASS  frozen       4 of 4 items passed, 461 s
    PASS  routing      6 of 6 items passed, 861 s
    PASS  lvs          13 of 13 items passed, 1291 s
    OPEN  drc          3 of 7 items passed, 3516 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: ...]
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open: ...]
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' [open: ...]
            fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' [open: ...]
    SIGNOFF OPEN pyroxene_l2c_lp (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The frozen revision's figures equal release 1.0's (setup +0.165 ns, hold
+0.093 ns, power 60.97 mW), since sign-off's extraction does not see the fill; the record wrote
the same 15 figures to ``runs/signoff.csv``. The frozen check held the filled
layout to the routed one (placement, clock tree, ports, pins, pin order and
outline), and the routing check traced every wire, via, pin and fill shape
for shorts.

What is open
------------

- Activ, Metal2 and Metal3 are under the kit's global minimum on every level,
  and Metal4 on the derivative (``tb/pending``), so no level can pass the
  release bars; the integration notes give the die's share.
- Timing with fill is the project's own check, since sign-off's extraction
  skips the fill. Its first version read the derivative's worst port path
  0.046 ns too well (run l02); the corrected check (e301ccc) reads +0.275 ns
  with fill. The fill stage's own query of the nets nearest failure still
  reads the constraints before the wires; read the other way, the
  derivative's plan would keep fill 1.0 um from 267 more nets and 2.0 um
  instead of 1.0 from 14 (run l02). It was left as it is, since changing it
  changes every level's fill and its records, and the filled layouts meet
  timing with fill as they are.
- The derivative's power with fill was not run on the workload; at one
  activity on every input the fill puts its switching power up by 2.50%
  (``make report-fill-power LEVEL=lp``).
- Sign-off counts 445 rerouted nets on the filled ECO revision where its
  routed layout reads 444 (above); recorded as sign-off wrote it.
