Release 1.3
===========

Release 1.3 of Pyroxene-L2C draws every level's fill to the kit's rules, so
that each level meets the kit's density minima over its own area and is
signed off with its fill and the density deck on. The released revisions
(``pyroxene_l2c``, ``pyroxene_l2c_eco``) keep the routed layouts of release
1.0. The derivative (``pyroxene_l2c_lp``) moves two SRAM taps on its routed
layout of release 1.1. ``runs/release_1_3.sha256`` holds the routed and the
filled DEF and GDS of all three levels.

Every level of release 1.3 is signed off with its fill: each record run from
a clean checkout ended SIGNOFF PASS with the density deck on, and
``tb/pending`` holds no row. ``make release`` passed on the derivative; and on the frozen revision, and on the ECO revision in a second run, after
the first was stopped for lack of memory beside the frozen one.

What changed in each level
--------------------------

==================== ========================================================================
Level                Change
==================== ========================================================================
``pyroxene_l2c``     fill drawn to the deck's rules (709,671 shapes); fill kept 2.0 um from
                     7 more nets that the timed copy put over a load limit; views from the
                     new filled layout
``pyroxene_l2c_eco`` the same after its ECO route (708,562 shapes, 7 more nets); still 188
                     cells changed against the frozen revision
``pyroxene_l2c_lp``  SRAM taps of compare_lower and channel_a_lo moved on the routed
                     database (run l03: five nets routed again, one buffer moved); the same
                     fill (682,817 shapes, 4 more nets); views from the new filled layout
==================== ========================================================================

The fill's net query reads the wires before the constraints and takes the
clock nets from the timer, and the screen of extra wire capacitance is gone
(run f02). ``make check-sram-lead`` judges every SRAM group's clock lead at
both corners.

Density by the kit's deck and timing with fill
----------------------------------------------

The kit's density deck on each filled GDS (``make report-density``), and
``make check-fill-timing`` and ``make check-sram-lead`` on each filled
extraction:

=============================== ================ ================ ================
Rule or figure                  Frozen           ECO              Derivative
=============================== ================ ================ ================
AFil.g Activ, at least 35%      38.98%           38.98%           39.02%
M1.j to M5.j, at least 35%      37.61% least     37.57% least     38.26% least
                                (Metal3)         (Metal3)         (Metal3)
MnFil.h windows, at least 25%   29.99% least     29.94% least     29.46% least
maxima (60%, 75%, 55%, 65%)     met              met              met
setup with fill, func, shift    +0.117, +1.117   +0.130, +1.331   +0.213, +0.505
hold with fill                  +0.096 ns        +0.077 ns        +0.097 ns
electrical misses with fill     0                0                0
core_clk skew, slow and fast    0.259, 0.126 ns  0.260, 0.127 ns  0.299, 0.201 ns
SRAM lead, slow                 0.425-0.504 ns   0.417-0.507 ns   0.496-0.724 ns
SRAM lead, fast                 0.190-0.239 ns   0.188-0.240 ns   0.223-0.330 ns
=============================== ================ ================ ================

Release 1.2 read Activ 33.96 to 34.03%, Metal2 34.25 to 34.41% and Metal3
34.45 to 34.62% on the same deck. The fast corner's SRAM lead stays under
0.2 ns in three groups of the frozen revision and one of the ECO revision
(below).

What was run
------------

Each level was signed off from a clean clone (``../shared`` beside it, so that
the lock was compared) with ``build/`` a link to a folder seeded with the
working build's stage outputs, at ten sign-off jobs. ``make check-released``
at the start of each call found every stage of the three levels unchanged by
its content stamp and compared all twelve hashes with the commit's list
(PASS).

1. ``make signoff LEVELS=pyroxene_l2c SIGNOFF_FLAGS=--record
   SIGNOFF_JOBS=10`` at commit e83a7c2 (started 10:47). Sign-off on the
   frozen revision's filled DEF and GDS with the density deck: SIGNOFF PASS,
   30 checks passed (rebuilt, levels, faults and record not applicable),
   DRC with 862 KLayout rules and the density deck 0 markers, its last check
   done 3,619 s after the start. Its figures equal release 1.0's (setup +0.165 ns, hold
   +0.093 ns, power 60.97 mW, IR drop 0.217%). Every own check followed and
   passed: the timing check with fill, the floorplan check, the clock tree at
   both corners on the unfilled extraction, the TopMetal2 spacing check, the
   stricter antenna deck (0 markers in 31 rules), scan shift through all 16
   chains, the four-state reset run, the views (0 failures) and the timing
   models (every port at both corners within tolerance). The call ended
   ``signoff: signed off (SIGNOFF PASS): pyroxene_l2c`` after 5,546 s.

2. ``make signoff LEVELS=pyroxene_l2c_eco SIGNOFF_FLAGS=--record
   SIGNOFF_JOBS=10`` at commit e83a7c2 in a second clone (started 11:47,
   once step 1's sign-off had its verdict). Sign-off on the ECO revision's
   filled layout: SIGNOFF PASS, 30 checks passed, DRC 0 markers (done
   3,685 s after the start), figures equal release 1.0's (setup +0.160 ns, hold +0.077 ns,
   power 61.05 mW, IR drop 0.218%). Every own check passed: the timing check
   with fill, sign-off's frozen check of the filled layout against the
   routed one, the ECO's cell count (188 of at most 300: 156 added, 17
   resized, 15 moved, 18 removed), the floorplan, clock tree and TopMetal2
   checks, the stricter antenna deck (0 markers), scan shift, the four-state
   reset run, the views (0 failures, LEF equal to the frozen revision's but
   for antenna data) and the timing models. The call ended ``signoff: signed
   off (SIGNOFF PASS): pyroxene_l2c_eco`` after 6,595 s.

3. ``make signoff LEVELS=pyroxene_l2c_lp SIGNOFF_FLAGS=--record
   SIGNOFF_JOBS=10`` at commit f626d18 in a third clone (started 12:49, once
   step 2's sign-off had its verdict), whose stage inputs for the released
   revisions equal e83a7c2's (their twelve hashes compared as listed).
   Sign-off on the derivative's filled layout with its moved SRAM taps:
   SIGNOFF PASS, 30 checks passed, DRC 0 markers (done 4,535 s after the
   start, beside CI). Its figures, written to ``runs/signoff.csv``: setup
   +0.270 ns (release 1.1: +0.291 ns), hold +0.094 ns, power 45.12 mW on the
   workload (45.13 mW), IR drop 0.165%, wire length 540 um shorter. Every own check
   passed: the timing check with fill, the SRAM lead check at both corners
   (every group 0.2 to 0.8 ns), sign-off's frozen check of the filled layout
   against the routed one, the design file check, the floorplan, clock tree
   and TopMetal2 checks, the 960 spare cells, the stricter antenna deck (0
   markers in 31 rules), scan shift through all 16 chains, the four-state
   reset run, the views (0 failures) and the timing models (every port at
   both corners within tolerance). The call ended ``signoff: signed off
   (SIGNOFF PASS): pyroxene_l2c_lp`` after 6,541 s.

4. ``make release LEVELS=pyroxene_l2c_lp SIGNOFF_JOBS=10`` in step 3's
   clone, with the record's ``runs/signoff.csv`` (which the release commit
   holds), 14:06 to 14:34, beside the end of that call's own checks and CI:
   ``SIGNOFF PASS pyroxene_l2c_lp: 31 passed``, the record comparison 17 of
   17, ``release: signed off (SIGNOFF PASS): pyroxene_l2c_lp``.
5. ``make release LEVELS=pyroxene_l2c SIGNOFF_JOBS=6`` in step 1's clone and
   ``make release LEVELS=pyroxene_l2c_eco SIGNOFF_JOBS=6`` in step 2's clone,
   started side by side at 14:34 once CI had ended. The ECO revision's run
   was stopped by the kernel for lack of memory after 871 s, during its
   macros check (``pyroxene_l2c_eco: Killed``); every check it had finished
   had passed. The frozen revision's run went on to the end,
   14:34 to 15:03: ``SIGNOFF PASS pyroxene_l2c: 31 passed``, ``release:
   signed off (SIGNOFF PASS): pyroxene_l2c``.
6. ``make release LEVELS=pyroxene_l2c_eco SIGNOFF_JOBS=10`` in step 2's clone
   again, alone, 15:03 to 15:29: ``SIGNOFF PASS pyroxene_l2c_eco: 31
   passed``, the record comparison 20 of 20, ``release: signed off (SIGNOFF
   PASS): pyroxene_l2c_eco``.

CI passed from a fresh clone of f626d18 with an empty HOME and an empty
build folder in 4,207 s, beside step 3's sign-off and step 4 (``ci: every
part passed``). An earlier CI run of f626d18 beside steps 2 and 3 lost
one part of its routed sign-off checks to the kernel's lack of memory, and
one of e83a7c2 beside step 1 lost a fill worker the same way; neither says
anything about the design, and both were stopped.

Commits after e83a7c2 add ``make check-sram-lead`` (not an input of any
stage), set the fill to four threads (its output is the same), and add the
derivative's SRAM taps, which change the derivative's routed and filled
files and their hashes but no input of the released revisions' stages.

What is open
------------

- The SRAM clock lead at the fast corner on the released revisions:
  compare_lower at 0.190 ns, channel_a_lo at 0.1997 ns and channel_b_lo at
  0.1999 ns on the frozen revision, compare_lower at 0.188 ns on the ECO
  revision, against the plan's 0.2 ns, unfilled as well. The plan holds their
  clock trees as built, so ``make check-sram-lead`` fails on them and runs
  in CI and the sign-off checks of the derivative alone. Sign-off times the
  SRAM reads and address hold as built and passes them at both corners.
- Timing with fill remains an own check, since sign-off's extraction skips
  the DEF's fill.
- The derivative's four nets over a load limit keep fill 2.0 um away
  instead of having their drivers sized up.
- The derivative's power with fill is an estimate: switching power rises
  3.45% at one activity (``make report-fill-power LEVEL=lp``). Were all of
  the workload's 45.12 mW switching power, and rose by that share, it would
  read 46.7 mW, under the 50 mW limit.
