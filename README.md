# Pyroxene-L2C

Pyroxene-L2C is the shared L2 cache and coherence unit of a radiation-hardened
quad-core SPARC processor. It holds 32 KB of SEC-DED protected data in four
banks, keeps a duplicate of each core's L1 data-cache tags, and invalidates the
other cores' copies of a line when one core writes it. The four cores reach it
over a time-division bus with six-cycle slots, and it writes every store
through to the memory controller. It is built as one flat block in IHP SG13G2
at 125 MHz, with 18 SRAM macros.

![layout](runs/layout.png)

The picture shows the frozen revision's routed layout (r20) before fill.

## Status

Three levels of the block are built from this repository, each by its own make
target into its own folder under `build/`, and each ships filled. Every level
was laid out again after two RTL mends (below), so none of them keeps a layout
of releases 1.0 to 1.3:

| Level | What it is | Built by | Status |
|---|---|---|---|
| `pyroxene_l2c` | the frozen revision, mended RTL, layout r20, with metal fill | `make fill` | SIGNOFF PASS with fill and the density deck on (record run of r20, 30 checks) |
| `pyroxene_l2c_eco` | the early-slot-release ECO on r20 (e10), with metal fill | `make eco-fill` | SIGNOFF PASS with fill and the density deck on (record run of e10, 30 checks); 172 cells against 300 |
| `pyroxene_l2c_lp` | the low-power derivative: the ECO's RTL with clock gates, laid out anew (l07), with metal fill | `make lp-fill` | SIGNOFF PASS with fill and the density deck on (record run of l07, 30 checks) |

**Every level is signed off with its fill: the frozen revision (r20), its
ECO (e10, 172 cells) and the derivative (l07) each ended SIGNOFF PASS in its
record run.** Each level was laid out again from the mended RTL
with the flow of this repository, every level keeping release 1.0's core size,
pin shapes and pin order, and each record run read the filled layout with the
kit's density deck on. Three own checks miss and stay open: the frozen and
ECO revisions' clock skew with fill (0.351 and 0.348 ns against the own
0.30 ns), the SRAM clock lead at the fast corner on every level (one group
of each released revision at 0.1998 and 0.1987 ns, four of the derivative's
from 0.158 ns, against 0.2 ns), and the derivative's tag channel share (72.7%
against 90%). CI lists those parts as misses (Open points), and it passed
from a fresh clone of commit 3b91b20 (Build and test). Release 1.3 (commit 0ab8cec) is the last release; its layouts are replaced by
these, and `make release` was not run on them. The figures below come from the
working build of commit 215f42f, whose stage inputs later commits keep, and
[runs/r17_mended_layouts.rst](runs/r17_mended_layouts.rst) records the runs.

### Mended RTL (commits from 74ecee2 on)

- What changes: an invalidate now also waits while a miss buffer is filled
  with its line, so another core's stream of invalidates can no longer starve
  a fill (Pyroxene-L2C interface, section "Eligibility", rule 5), and the
  status crossing samples only while its source is out of reset, so a core
  reset never changes the holding register while the fabric side loads it.
  Both mends are in the frozen, ECO and derivative RTL. The reference model
  is the locked one. The documents state that `scan_en` must be 0 in the
  functional mode, a core's rule for the L1 way of a fill, and eight rules
  that verification needs. Every level keeps release 1.0's core size and pin
  shapes, and every input port's buffer is held from placement on. The ECO
  times the frozen nets on their extraction and lets repair size its new
  cells and the frozen gates on its worst paths. The derivative's SRAM taps
  stage (l03) is out of the build.
- What was run: `make sim-mend` (8 of 8 pass) and `make sim-mend-selfcheck`
  (8 of 8 fail without the mends, as they must); every bench list on every
  RTL copy; the layout runs r17 to r20, e06 to e10 and l05 to l07
  ([runs/r17_mended_layouts.rst](runs/r17_mended_layouts.rst)); the fills,
  `make check-fill-timing`, `make check-sram-lead`, the floorplan checks, the
  equivalence proofs, the scan and reset runs, the early sign-offs, the ECO's
  cell count and sign-off's function checks of every level; the record
  sign-off runs of l07 and r20 and e10 ([runs/l07_signoff.txt](runs/l07_signoff.txt),
  [runs/r20_signoff.txt](runs/r20_signoff.txt),
  [runs/e10_signoff.txt](runs/e10_signoff.txt)).
- What is open: see Open points. `make release` was not run, and no
  three-level `make signoff` call was made.

### Release 1.3 (commit 0ab8cec)

- What changes: the fill of every level (run f02), the fill stage's net
  query and its timed copy, the derivative's SRAM taps (run l03), the new
  `make check-sram-lead`, and the views of every level, written again from
  the new filled layouts. The released revisions' routed layouts, and the
  RTL and constraints of all three levels, are unchanged.
- What was run: run f02 on the frozen layout and run l03 on the derivative;
  `make fill`, `make eco-fill`, `make lp-fill` with `make check-fill-timing`,
  `make check-sram-lead` and `make report-density` on each; `make signoff
  SIGNOFF_FLAGS=--record` level by level from clean checkouts of e83a7c2
  (frozen, ECO) and f626d18 (derivative), each comparing the twelve hashes:
  SIGNOFF PASS on all three, every own check passed; `make release` for each
  level; CI from a fresh clone of f626d18. See
  [runs/release_1_3.rst](runs/release_1_3.rst).
- What is open: the SRAM clock lead at the fast corner on the released
  revisions; timing with fill is an own check, since sign-off's extraction
  skips fill; the derivative's power with fill is an estimate; its four nets
  over a load limit keep fill away instead of having their drivers sized up.

### Release 1.2 (commit b8c0c5f, not signed off)

- What changes: every level is filled in its own flow (metal fill on Metal1
  to TopMetal2, Activ fill where no cell lies), its sign-off reads the filled
  DEF and GDS with the density check on, the views are written from the filled
  layouts with corrected input arcs, and the hashes cover the filled files.
  The routed layouts, RTL and constraints of all three levels are unchanged.
- What was run: the trials of run f01 and the derivative's attempts l02;
  `make fill`, `make eco-fill`, `make lp-fill` with `make check-fill-timing`
  on each; `make signoff SIGNOFF_FLAGS=--record` level by level from clean
  checkouts of f596b8b (frozen), 762ea6d (ECO) and f323ad4 (derivative), whose
  stage inputs are equal and which each compared the twelve hashes of the
  routed and filled files: SIGNOFF OPEN on the density rows only, every own
  check passed (the ECO's views check after the fix of 5d602b7); then `make
  release` for each level, which failed on the density rows only, the record
  comparison passing; see [runs/release_1_2.rst](runs/release_1_2.rst).
- What is open: the global density rows, with the die's share in the
  integration notes; timing with fill is an own check, since sign-off's
  extraction skips fill; the derivative's power with fill is an estimate.

### Release 1.1

- What it is: the third level `pyroxene_l2c_lp`, a new base for the same
  chip slot with the ECO revision's function (early slot release, control bit
  reset off) at 45.1 mW on the sign-off workload instead of 61.05 mW, in the
  same outline, pins, SRAMs, clocks and budgets, with spare cells for later
  metal-only changes. The released levels are unchanged and held by their
  hashes. [doc/integration.rst](doc/integration.rst) says which views to take.
- What was run: in a clean clone of commit f7c7e27 with `build/` linked to an
  empty folder, `make signoff LEVELS=pyroxene_l2c_lp SIGNOFF_FLAGS=--record`
  (both released levels rebuilt to their hashes, the derivative built, signed
  off and its own checks run), then `make release LEVELS=pyroxene_l2c_lp`, as
  listed in [runs/release_1_1.rst](runs/release_1_1.rst).
- What is open: the block carries no metal fill and is under the kit's density
  minimum, so it must be filled and timed again in its own flow (every level);
  the released timing models fail the comparison with flat timing at the long
  `pte_rsp_in` input wires, so the chip times those inputs from the netlist
  and SPEF; mutants 5 and 23 survive in the derivative's draw and the bench is
  locked for this job (below).

### Release 1.0

- What it is: `pyroxene_l2c`, the frozen revision (RTL f5f89f7, layout r14c),
  and `pyroxene_l2c_eco`, the same block with the early slot release: control
  bit `CTRL.ESR_EN` at address 0x00, bit 0, reset off; with it on, the next
  slot opens in t3 after a release. Outline, pins, clock tree and SRAMs are
  the same in both; [doc/integration.rst](doc/integration.rst) says which
  views the integrator takes for which revision.
- What was run: `make signoff SIGNOFF_FLAGS=--record` (both sign-offs and
  every own check), `make views`, `make views-eco`, their self-check, the
  ECO's equivalence proof with its planted fault, and `make release`, all in
  one clean clone, as listed in [runs/release_1_0.rst](runs/release_1_0.rst).
- What was open then, and is now answered: the timing models had not been
  compared with flat timing (they now are, and fail at 229 input checks, see
  below), and fill density was not checked (it now is, and the block is under
  the kit's minimum density, see below).

## Targets

| Target | Specification | Frozen revision (r20) | ECO revision (e10) | Low-power derivative (l07) |
|---|---|---|---|---|
| core_clk setup, slow corner, sign-off (unfilled extraction) | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.217 ns | WNS +0.185 ns | WNS +0.165 ns |
| setup with fill, functional and shift (`check-fill-timing`) | no negative slack | +0.167 ns, +0.838 ns | +0.107 ns, +0.840 ns | +0.101 ns, +1.761 ns |
| hold, every corner and mode, sign-off | no negative slack | +0.104 ns | +0.104 ns | +0.096 ns |
| hold with fill, least over three corners | no negative slack | +0.105 ns | +0.105 ns | +0.097 ns |
| slew, capacitance, fanout with fill | Liberty's and the SDC's | no pin over | no pin over | no pin over |
| clock-pin slew with fill, typical | at most 150 ps | 61.4 ps | 61.4 ps | 75.0 ps |
| clock skew with fill, own bound | at most 0.30 ns | 0.351 ns slow (open), 0.152 ns fast | 0.348 ns slow (open), 0.150 ns fast | 0.298 ns, 0.158 ns |
| SRAM clock lead with fill, slow corner | 0.2 to 0.8 ns | 0.416 to 0.636 ns | 0.415 to 0.636 ns | 0.411 to 0.651 ns |
| SRAM clock lead with fill, fast corner (`check-sram-lead`) | 0.2 to 0.8 ns | 0.1998 to 0.278 ns, band_south under (open) | 0.1987 to 0.278 ns, band_south under (open) | 0.158 to 0.311 ns, four groups under (open) |
| port skew at port registers | at most 0.5 ns | 0.215 ns | 0.212 ns | 0.148 ns |
| per-core interval, all hitting | at most 24 cycles | 24 | 24 | 24 |
| burst stall, ENTRIES requests | 0 cycles | 0 | 0 | 0 |
| cells | about 56,000, at most 112,000 | 56,403 after synthesis, 85,592 placed and routed | 56,402 after synthesis, 85,647 placed and routed | 49,504 after synthesis, 77,960 placed and routed |
| ECO cells added, resized or moved | at most 300 | | 172 (73 added, 69 resized, 30 moved, 18 removed) | |
| outline, pins, pin order | release 1.0's | 2,894.9 x 1,939.1 um, 5.61 mm2, release 1.0's pin shapes | unchanged by the ECO | release 1.0's |
| IR drop | 3% per rail | 0.207% | 0.207% | 0.180% |
| power, workload, typical corner | at most 50 mW for the derivative | 61.80 mW | 61.88 mW | 45.79 mW (unfilled extraction; fill adds 3.70% to switching power at one activity, `report-fill-power`) |
| DRC with fill and the density deck, kit's main and extra rules | no marker | 0 markers, 862 rules and density (r20 record run) | 0 markers, 862 rules and density (e10 record run) | 0 markers, 862 rules and density (l07 record run) |
| density windows, Metal1 to 5 | at least 25% in every 800 um window | 29.86% least | 29.60% least | 29.45% least |
| density over the block | Activ, Metal1 to 5 at least 35%, TopMetal 25% | every rule met: Metal3 38.04% least, Activ 39.16% | every rule met: Metal3 37.67%, Activ 39.16% | every rule met: Metal3 37.99%, Activ 39.01% |
| LVS | clean | clean with fill (r20) | clean with fill (e10) | clean with fill (l07) |
| antennas, kit's deck in sign-off | no marker | 0 nets over (r20) | 0 nets over (e10) | 0 nets over (l07) |
| coverage, mutants | 90%, 26 of 30 | 99.7% lines, 99.2% branches, 28 of 30 | 99.7%, 98.9%, 28 of 30 | 99.1%, 98.8%, 28 of 30 (l07) |
| timing models against flat timing | within 0.030 ns optimistic, 0.050 ns pessimistic | pass | pass | pass |

Sign-off's timing, power and IR figures of every level are those of its
routed layout, since sign-off's extraction skips fill, and they come from the record runs named in the table. The
figures "with fill" come from `make check-fill-timing` and `make
check-sram-lead` on each level's filled layout, whose files hash as
runs/release_1_4.sha256 lists, the density figures from the kit's deck on
those layouts (`make report-density`), and the coverage and mutants of the
frozen and ECO revisions from sign-off's function checks (`--only
lock,design,bench,coverage,mutants`), all in the working build of the
layouts' commit.

## Open points

- Clock skew of the frozen and ECO revisions: `core_clk` reaches the flops
  of r20 between 2.357 and 2.708 ns at the slow corner with fill, 0.351 ns of
  skew against the own bound of 0.30 ns (e10: 0.348 ns), where release 1.3's
  r14c read 0.259 ns. The earliest flops are the core reset synchronizer's
  second stage and four of port 2's head entry, the latest bank 0's low-half
  capture flops. Setup and hold meet at every corner with fill, and
  sign-off's clock check, which bounds the spread at the port registers,
  passes. `make check-fill-timing` and `make check-layout` fail on both
  revisions, and CI lists the fill-timing parts as misses.
- SRAM clock lead at the fast corner: the plan bounds every SRAM group's lead
  over the flops' mean to 0.2 to 0.8 ns at both corners. The trees are aimed
  at 0.5 ns at the slow corner, and the lead shrinks to about 0.4 of it at
  the fast corner. band_south reads 0.1998 ns on r20 and 0.1987 ns on e10, and
  the derivative has four groups under (compare_lower 0.158 ns, channel_a_lo
  0.179 ns, channel_b_lo 0.183 ns, compare_upper 0.198 ns), since its taps
  stage named nets of l03 and is out of the build. `make check-sram-lead`
  fails on every level, and CI lists it as a miss. Sign-off times the SRAM
  reads and address hold with the lead as built.
- The derivative's tag channel: 72.7% of the tag pipeline's cells lie in the
  tag channel against the plan's 90% (`make check-floorplan LEVEL=lp`, CI
  lists it). The cells outside are the derivative's 324 clock-gated flops and
  95 clock gates of the tag array's line-clear queue, placed towards the
  corridor.
- The timing models of r20 and e10 give `core_clk` a least period of 8.05
  and 8.08 ns, above the 8.0 ns clock, while timing with fill meets setup on
  the same layouts by +0.167 and +0.107 ns. The models pass their comparison
  with flat timing. The cause was not traced (integration notes).
- Sign-off ran level by level in the working build of commit 215f42f; a
  call of `make signoff` over all three levels from a clean clone was not
  made. The ECO's first record run, beside CI, was stopped by the
  out-of-memory killer and run again alone.
- Timing with fill is an own check: sign-off's extraction skips the DEF's fill,
  so its slack, electrical and clock figures are those of the unfilled
  extraction, and `make check-fill-timing` stands in for the fill (grounded
  fill, so its figures err on the safe side).
- The derivative's three nets that its fill copy put over a load limit keep
  fill 2.0 um away, as the released revisions' two do, instead of having
  their drivers sized up by a routed repair as the plan has it for the
  derivative.
- The derivative's power is sign-off's on the unfilled extraction. `make
  report-fill-power LEVEL=lp` times one activity (0.1 on every input) on the
  unfilled and the filled extraction: switching power rises 3.70%. This is an
  estimate, not the workload's figure.
- The CI list of misses (`CI_LISTED_MISSES` in the Makefile) names the parts
  above that fail: fill-timing and fill-timing-eco (skew), sram-lead,
  sram-lead-eco and sram-lead-lp, and check-floorplan-lp. Each still runs and
  keeps its log. A part that passes while listed is printed so, and every
  other part must pass.
- Mutants: 28 of 30 on every level; the survivors are 4 and 19 on the
  frozen and ECO revisions and 5 and 19 on the derivative. Mutants 4 and 5
  invert the sign bit of a part-select offset in the slot sequencer's head
  word: the simulator reads X and fails most runs, but Verilator, which
  sign-off uses, drops the bit, so no stimulus can reach it there
  ([doc/verification.rst](doc/verification.rst)). Mutant 19 changes only
  what an SRAM model shows on its outputs after a write, which no slot reads
  back in that cycle (same document).
- The `--release` runs leave out the kit's extra DRC rules, which the record
  runs ran. `make release` was not run on these layouts.

## Build and test

The test command, which CI runs:

    make ci

It runs, side by side where they are independent: sign-off's lock, design,
bench, coverage and mutants checks of all three levels; the checks that the
ECO's and the derivative's design files repeat the runs they must, with their
self-checks, and the self-check of make's verdict lines; the testbench,
compared cycle by cycle with the reference model, on the original, the
restructured, the ECO and the derivative's RTL, the LRU walk's self-check, and
`make sim-mend` with its self-check; the frozen revision's and the
derivative's synthesis, placement, early sign-off and floorplan check, their
route stage and sign-off's placement, macro, grid, routing, slack, sdc,
constrained and exceptions checks, the equivalence proof of each routed netlist
against its RTL, the fill stage with its timed copy, then the timing check
with fill (and its self-check on the frozen revision) and the SRAM lead check,
each as a part of its own, and the scan-shift and four-state reset runs; the
derivative's spare-cell check; then the ECO (`make eco`) with the same routed
checks, its early sign-off, its equivalence proof, its fill, timing with fill
and SRAM lead, its scan and reset runs and its cell count; and at the end the
hash check of the routed and filled layouts of all three levels with its
self-check. A part that fails or is not reached fails CI, but for the parts
that `CI_LISTED_MISSES` names, whose failure is a miss listed under Open
points: CI reports them and passes. CI prints each sign-off run's verdict
word. CI passed from a fresh clone of commit 3b91b20 with an empty HOME and an
empty build folder, run alone, in 3,120 s: every part passed but the six
listed misses, and its routed and filled layouts hashed exactly as
runs/release_1_4.sha256 lists. An earlier run of the same commit beside the
ECO revision's sign-off was stopped by the out-of-memory killer in its last
four parts. Commits after 3b91b20 change records and documents only.

`make signoff` first rebuilds and fills every level and compares the hashes,
then builds and fills each level in `LEVELS` (default: all three), signs it off
and runs its own checks, and prints each level's verdict as sign-off gives it: a level
that ends SIGNOFF OPEN is named "OPEN, not signed off", and only SIGNOFF PASS
counts as signed off. `make signoff LEVELS=pyroxene_l2c_lp
SIGNOFF_FLAGS=--record` signs off the derivative alone; `make release
LEVELS=...` runs the release bars of the levels given. About an hour each,
most of it DRC, and close to 30 GB of memory each, so the levels run one after
the other.

Own checks, per level (`LEVEL=lp` selects the derivative's build):
`make check-fill-timing` (setup, hold, slew, capacitance, fanout, clock-pin
slew and the clock tree on the filled extraction, since sign-off's extraction
skips fill), `make check-sram-lead` (each SRAM group's clock lead at both
corners on the filled extraction; it fails on every level, see Open
points), `make check-fill-frozen-eco` and `check-fill-frozen-lp`
(sign-off's frozen check of the filled layout against the routed one),
`make check-layout` (floorplan, clock tree at both corners, TopMetal2 spacing),
`make check-antenna` (a stricter copy of the kit's antenna deck, about 30
minutes), `make sim-scan` and `make sim-reset-x` (scan shift through all 16
chains and the four-state reset run on the routed netlist), `make views` and
`make check-timing-models` (hand-off views, and the models against flat timing
of a top, see [doc/integration.rst](doc/integration.rst)), `make check-spares`
(the derivative's spare cells), `make check-eco-cells` and the `-eco` variants
for the ECO, `make check-design-eco` and `make check-design-lp` (design files),
`make check-released` (hashes of the routed and filled layouts of every
level), `make report-density` (the kit's density deck on the filled GDS,
with the windows, for the integration notes) and `make report-fill-power`
(the fill's share of the power at one activity). Each check has a `-selfcheck` target that must see it fail
on a planted fault. `make model` runs the protocol model checks (rumur) outside
CI.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst) for which tool runs each step and
their versions), OpenROAD and KLayout for pictures, the GDS, the density deck
and the own checks, and the IHP SG13G2 process kit in `$PDK_ROOT`. `build/`
must be a link to a folder outside the checkout.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the low-power derivative
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, power, density, clocks and budgets for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/verification.rst](doc/verification.rst): the testbench and reference model
- [doc/model_check.rst](doc/model_check.rst): protocol model checks
- [runs/README.rst](runs/README.rst): layout runs and their records
