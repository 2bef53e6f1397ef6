# Pyroxene-L2C

Pyroxene-L2C is the shared L2 cache and coherence unit of a radiation-hardened
quad-core SPARC processor. It holds 32 KB of SEC-DED protected data in four
banks, keeps a duplicate of each core's L1 data-cache tags, and invalidates the
other cores' copies of a line when one core writes it. The four cores reach it
over a time-division bus with six-cycle slots, and it writes every store
through to the memory controller. It is built as one flat block in IHP SG13G2
at 125 MHz, with 18 SRAM macros.

![layout](runs/layout.png)

The picture shows the frozen revision's routed layout (r21) before fill.

## Status

Three levels of the block are built from this repository, each by its own make
target into its own folder under `build/`, and each ships filled. Every level
was laid out again after two RTL mends (below), so none of them keeps a layout
of releases 1.0 to 1.3:

| Level | What it is | Built by | Status |
|---|---|---|---|
| `pyroxene_l2c` | the frozen revision, mended RTL, layout r21, with metal fill | `make fill` | SIGNOFF PASS with fill and the density deck on (record run of r21, 30 checks) |
| `pyroxene_l2c_eco` | the early-slot-release ECO on r21 (e11), with metal fill | `make eco-fill` | SIGNOFF PASS with fill and the density deck on (record run of e11, 30 checks); 170 cells against 300 |
| `pyroxene_l2c_lp` | the low-power derivative: the ECO's RTL with clock gates, laid out anew (l08), with metal fill | `make lp-fill` | SIGNOFF PASS with fill and the density deck on (record run of l08, 30 checks) |

Each level reached SIGNOFF PASS in its record run, and every own check of
each level passed on the same layouts, the clock skew, SRAM clock lead and
tag channel checks that the layouts r20, e10 and l07 missed among them.
The record runs were made level by level in the working build, not by one
`make signoff` call from a clean checkout, so the design is not yet signed off
as the specification defines it (Open points). CI passed from a fresh clone of
commit f5fb04f with no listed miss (Build and test). Release 1.3
(commit 0ab8cec) is the last release; its layouts are replaced by these, and
`make release` was not run on them. The figures below come from the working
build of commit ffabf81, and
[runs/r21_clock_trim.rst](runs/r21_clock_trim.rst) records the runs.

### Clock skew, SRAM lead, tag channel and timing models (commits from ebf16ab on)

- What changes: the route stage trims the clock tree on its extracted wires,
  bypassing buffers above the latest registers while `core_clk`'s skew
  exceeds 0.27 ns (r21: 0.350 to 0.277 ns). The derivative's first placement
  holds its tag pipeline to the tag channel, its SRAM branch is aimed at
  0.60 ns ahead of the flops instead of 0.5 ns, and its routed repair keeps
  40% of the slew limit in hand. The ECO also sizes up weak drivers on its
  worst new paths and keeps a new register's clock pin clear of held clock
  wires. The timing models are written with the flow platform's cell
  Liberty, which sign-off reads, instead of the kit's newer copy, and the
  timing model check bounds each model's minimum period by its clock; it fails
  on the views of r20 (8.051 ns for `core_clk`). The derivative's SRAM taps
  stage of release 1.3 (`lp/sram_taps.tcl`), which names nets of run l03 and
  ran in the build from commit f626d18 to 349dc92, stays in the tree outside
  the build and CI, since the new aim gives every group its lead.
- What was run: the layout runs r21, e11 and l08 with their attempts
  ([runs/r21_clock_trim.rst](runs/r21_clock_trim.rst)); on each level the fill,
  `make check-fill-timing`, `make check-sram-lead`, `make check-layout`, the
  floorplan check, `make check-antenna`, `make sim-scan`, `make sim-reset-x`,
  `make views`, `make check-timing-models` and the equivalence proofs, with
  the `-eco` and `LEVEL=lp` forms, `make report-density` on each filled GDS,
  the ECO's early sign-off, `make check-eco-cells`, `make check-spares`,
  `make check-design-lp`, `make check-fill-frozen-eco` and
  `check-fill-frozen-lp`, `make report-fill-power LEVEL=lp`, and
  `make check-timing-models-period-selfcheck`; the record sign-off runs of
  r21, l08 and e11 ([runs/r21_signoff.txt](runs/r21_signoff.txt),
  [runs/l08_signoff.txt](runs/l08_signoff.txt),
  [runs/e11_signoff.txt](runs/e11_signoff.txt)); CI from a fresh clone.
- What is open: see Open points.

### Mended RTL (commits 74ecee2 to 42ae471)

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
  ([runs/r17_mended_layouts.rst](runs/r17_mended_layouts.rst)) and their
  record sign-off runs ([runs/l07_signoff.txt](runs/l07_signoff.txt),
  [runs/r20_signoff.txt](runs/r20_signoff.txt),
  [runs/e10_signoff.txt](runs/e10_signoff.txt)). Those layouts are replaced
  by r21, e11 and l08.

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

| Target | Specification | Frozen revision (r21) | ECO revision (e11) | Low-power derivative (l08) |
|---|---|---|---|---|
| core_clk setup, slow corner, sign-off (unfilled extraction) | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.102 ns | WNS +0.092 ns | WNS +0.157 ns |
| setup with fill, functional and shift (`check-fill-timing`) | no negative slack | +0.067 ns, +0.931 ns | +0.057 ns, +0.949 ns | +0.123 ns, +1.354 ns |
| hold, every corner and mode, sign-off | no negative slack | +0.104 ns | +0.104 ns | +0.099 ns |
| hold with fill, least over three corners | no negative slack | +0.105 ns | +0.105 ns | +0.100 ns |
| slew, capacitance, fanout with fill | Liberty's and the SDC's | no pin over | no pin over | no pin over |
| clock-pin slew with fill, typical | at most 150 ps | 61.1 ps | 61.1 ps | 71.4 ps |
| clock skew with fill, own bound | at most 0.30 ns | 0.279 ns slow, 0.166 ns fast | 0.279 ns slow, 0.165 ns fast | 0.251 ns slow, 0.166 ns fast |
| SRAM clock lead with fill, slow corner | 0.2 to 0.8 ns | 0.417 to 0.640 ns | 0.417 to 0.642 ns | 0.525 to 0.665 ns |
| SRAM clock lead with fill, fast corner (`check-sram-lead`) | 0.2 to 0.8 ns | 0.2013 to 0.280 ns | 0.2007 to 0.281 ns | 0.2295 to 0.309 ns |
| tag pipeline in the tag channel (`check-floorplan`) | at least 90% | 96.3% | 96.3% | 98.1% |
| timing models' minimum period of core_clk, slow and fast | at most 8.0 ns | 7.933 ns, 3.390 ns | 7.943 ns, 3.390 ns | 7.884 ns, 3.243 ns |
| port skew at port registers | at most 0.5 ns | 0.143 ns | 0.142 ns | 0.124 ns |
| per-core interval, all hitting | at most 24 cycles | 24 | 24 | 24 |
| burst stall, ENTRIES requests | 0 cycles | 0 | 0 | 0 |
| cells | about 56,000, at most 112,000 | 56,403 after synthesis, 89,289 placed and routed | 56,402 after synthesis, 89,345 placed and routed | 49,504 after synthesis, 76,610 placed and routed |
| ECO cells added, resized or moved | at most 300 | | 170 (74 added, 67 resized, 29 moved, 18 removed) | |
| outline, pins, pin order | release 1.0's | 2,894.9 x 1,939.1 um, 5.61 mm2, release 1.0's pin shapes | unchanged by the ECO | release 1.0's |
| IR drop | 3% per rail | 0.208% | 0.208% | 0.154% |
| power, workload, typical corner | at most 50 mW for the derivative | 61.93 mW | 62.01 mW | 44.05 mW (unfilled extraction; fill adds 3.91% to switching power at one activity, `report-fill-power`) |
| DRC with fill and the density deck, kit's main and extra rules | no marker | 0 markers, 862 rules and density (r21 record run) | 0 markers, 862 rules and density (e11 record run) | 0 markers, 862 rules and density (l08 record run) |
| density windows, Metal1 to 5 | at least 25% in every 800 um window | 29.65% least | 29.49% least | 30.89% least |
| density over the block | Activ, Metal1 to 5 at least 35%, TopMetal 25% | every rule met: Metal3 38.06% least, Activ 39.27% | every rule met: Metal3 37.72% least, Activ 39.26% | every rule met: Metal3 39.35% least, Activ 39.09% |
| LVS | clean | clean with fill (r21) | clean with fill (e11) | clean with fill (l08) |
| antennas, kit's deck in sign-off | no marker | 0 nets over (r21) | 0 nets over (e11) | 0 nets over (l08) |
| coverage, mutants | 90%, 26 of 30 | 99.7% lines, 99.2% branches, 28 of 30 | 99.7%, 98.9%, 28 of 30 (e11) | 99.1%, 98.8%, 28 of 30 (l08) |
| timing models against flat timing | within 0.030 ns optimistic, 0.050 ns pessimistic | pass | pass | pass |

Sign-off's timing, power and IR figures of every level are those of its
routed layout, since sign-off's extraction skips fill, and they come from the
record runs named in the table. The figures "with fill" come from `make
check-fill-timing` and `make check-sram-lead` on each level's filled layout,
whose files hash as runs/release_1_5.sha256 lists, the density figures from
the kit's deck on those layouts (`make report-density`), and the model periods
from `make check-timing-models`, all in the working build of the layouts'
commit.

## Open points

- Signed off as the specification defines it: the record runs of r21, e11
  and l08 passed level by level in the working build of commit
  ffabf81, each with its own checks, but no single `make signoff` call
  from a clean checkout has been run over the three levels, so the design is
  not called signed off.
- The released revisions' SRAM groups lead by 0.2013 ns (r21) and 0.2007 ns
  (e11) at the fast corner, within the plan's 0.2 ns by a few picoseconds,
  since their tree keeps the aim of 0.5 ns at the slow corner.
- Setup with fill is +0.067 ns on r21 and +0.057 ns on e11, against +0.167 ns
  and +0.107 ns on r20 and e10: the trimmed branch clocks bank 0's low-half
  capture flops earlier, and the earliest registers (port 2's head entry)
  were not moved later.
- Timing with fill is an own check: sign-off's extraction skips the DEF's fill,
  so its slack, electrical and clock figures are those of the unfilled
  extraction, and `make check-fill-timing` stands in for the fill (grounded
  fill, so its figures err on the safe side).
- The released revisions' two nets that their fill copy put over a load limit
  keep fill 2.0 um away instead of having their drivers sized up.
- The derivative's power is sign-off's on the unfilled extraction. `make
  report-fill-power LEVEL=lp` times one activity (0.1 on every input) on the
  unfilled and the filled extraction: switching power rises 3.91%. This is an
  estimate, not the workload's figure.
- The timing models are written with the flow platform's cell Liberty, as
  sign-off reads it. Placement and routing repair with the kit's newer copy,
  which reads the same paths slower, and the models would read `core_clk`
  slower with it.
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
that `CI_LISTED_MISSES` names, whose failure would be a miss listed under Open
points; the list is empty on these layouts. CI prints each sign-off run's
verdict word. CI passed from a fresh clone of commit f5fb04f with an empty
HOME and an empty build folder, run alone, in 2,091 s: every part passed, no
miss was listed, and its routed and filled layouts hashed exactly as
runs/release_1_5.sha256 lists. Commits after f5fb04f change documents only.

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
corners on the filled extraction), `make check-fill-frozen-eco` and `check-fill-frozen-lp`
(sign-off's frozen check of the filled layout against the routed one),
`make check-layout` (floorplan, clock tree at both corners, TopMetal2 spacing),
`make check-antenna` (a stricter copy of the kit's antenna deck, about 30
minutes), `make sim-scan` and `make sim-reset-x` (scan shift through all 16
chains and the four-state reset run on the routed netlist), `make views` and
`make check-timing-models` (hand-off views, the models against flat timing
of a top and each model's minimum period of each clock, see
[doc/integration.rst](doc/integration.rst)), `make check-spares`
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
