# Pyroxene-L2C

Pyroxene-L2C is the shared L2 cache and coherence unit of a radiation-hardened
quad-core SPARC processor. It holds 32 KB of SEC-DED protected data in four
banks, keeps a duplicate of each core's L1 data-cache tags, and invalidates the
other cores' copies of a line when one core writes it. The four cores reach it
over a time-division bus with six-cycle slots, and it writes every store
through to the memory controller. It is built as one flat block in IHP SG13G2
at 125 MHz, with 18 SRAM macros.

![layout](runs/layout.png)

The picture shows the low-power derivative's routed layout (l01, a3) before fill.

## Status

Three levels of the block are built from this repository, each by its own make
target into its own folder under `build/`, and each ships filled:

| Level | What it is | Built by | Status |
|---|---|---|---|
| `pyroxene_l2c` | the frozen revision (RTL f5f89f7, layout r14c), with metal fill | `make fill` | SIGNOFF PASS with fill and the density deck on (record run of e83a7c2); `make release` passed |
| `pyroxene_l2c_eco` | the early-slot-release ECO on the frozen layout (e03), with metal fill | `make eco-fill` | SIGNOFF PASS with fill and the density deck on (record run of e83a7c2); `make release` passed (second run, the first stopped for lack of memory) |
| `pyroxene_l2c_lp` | the low-power derivative: the ECO's RTL with clock gates, laid out anew (l01, a3), SRAM taps moved (l03), with metal fill | `make lp-fill` | SIGNOFF PASS with fill and the density deck on (record run of f626d18); `make release` passed |

**Release 1.3 is commit 0ab8cec, and every level of it is signed off with its
fill.** Each level's filled layout was signed off from a clean checkout with
the kit's density deck on and ended SIGNOFF PASS, every own check of its
sign-off call passed, and `make release` passed on every level
([runs/release_1_3.rst](runs/release_1_3.rst)). One item stays open: the
plan's SRAM clock lead of 0.2 ns at the fast corner, which three groups of the
frozen revision and one of the ECO revision miss by up to 0.012 ns (Open
points). Release 1.2 (commit b8c0c5f) filled every level but missed the
global density minima, release 1.1 (commit 547c318) added `pyroxene_l2c_lp`,
release 1.0 (commit d37c719) the two released revisions (records
[runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst),
[runs/release_1_0.rst](runs/release_1_0.rst)).

What release 1.3 changes: the fill of every level is drawn to the kit's
rules instead of the fill generator's sample pattern. Metal1 to Metal5 and
Activ take rectangles from 5 x 5 um down to 1 um at the 0.42 um that the
kit's full deck checks between fill shapes, and every global density minimum
is now met over the block's own area by the deck (Metal3 37.57% the least,
Activ 38.98%), so `tb/pending` holds no row. The fill stage lays the fill on
a copy first, times it with the fill as grounded metal, and keeps fill 2.0 um
from every net that the copy puts over a limit (7 nets on each released
revision, 4 on the derivative) before it lays the fill once more. Its net
query reads the wires before the constraints and takes the clock nets from
the timer. The released revisions keep their routed layouts, and the ECO
stays at 188 cells. The derivative's two SRAM groups that the fast corner
clocked less than 0.2 ns ahead of the flops take earlier taps on its routed
database (five nets routed again, one buffer moved), so its routed DEF and
GDS change. [runs/release_1_3.sha256](runs/release_1_3.sha256) holds the
routed and filled files of every level. Records:
[runs/f02_dense_fill.rst](runs/f02_dense_fill.rst),
[runs/l03_sram_taps.rst](runs/l03_sram_taps.rst),
[runs/release_1_3.rst](runs/release_1_3.rst).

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

| Target | Specification | Frozen revision | ECO revision | Low-power derivative |
|---|---|---|---|---|
| core_clk setup, slow corner, sign-off (unfilled extraction) | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.165 ns | WNS +0.160 ns | WNS +0.270 ns |
| setup with fill, functional and shift (`check-fill-timing`) | no negative slack | +0.117 ns, +1.117 ns | +0.130 ns, +1.331 ns | +0.213 ns, +0.505 ns |
| hold, every corner and mode, sign-off | no negative slack | +0.093 ns | +0.077 ns | +0.094 ns |
| hold with fill, least over three corners | no negative slack | +0.096 ns | +0.077 ns | +0.097 ns |
| slew, capacitance, fanout with fill | Liberty's and the SDC's | no pin over | no pin over | no pin over |
| clock-pin slew with fill, typical | at most 150 ps | 59.2 ps | 59.4 ps | 59.5 ps |
| clock skew with fill, own bound | at most 0.30 ns | 0.259 ns slow, 0.126 ns fast | 0.260 ns, 0.127 ns | 0.299 ns, 0.201 ns |
| SRAM clock lead with fill, slow corner | 0.2 to 0.8 ns | 0.425 to 0.504 ns | 0.417 to 0.507 ns | 0.496 to 0.724 ns |
| SRAM clock lead with fill, fast corner (`check-sram-lead`) | 0.2 to 0.8 ns | 0.190 to 0.239 ns, three groups under (open) | 0.188 to 0.240 ns, one group under (open) | 0.223 to 0.330 ns |
| port skew at port registers | at most 0.5 ns | 0.127 ns | 0.130 ns | 0.169 ns |
| per-core interval, all hitting | at most 24 cycles | 24 | 24 | 24 |
| burst stall, ENTRIES requests | 0 cycles | 0 | 0 | 0 |
| cells | about 56,000, at most 112,000 | 56,229 after synthesis, 82,767 placed and routed | 56,435 after synthesis, 82,905 placed and routed | 49,508 after synthesis, 80,035 placed and routed |
| ECO cells added, resized or moved | at most 300 | | 188 (156 added, 17 resized, 15 moved, 18 removed) | |
| outline, pins, pin order | release 1.0's | 2,894.9 x 1,939.1 um, 5.61 mm2 | unchanged by the ECO | release 1.0's |
| IR drop | 3% per rail | 0.217% | 0.218% | 0.165% |
| power, workload, typical corner | at most 50 mW for the derivative | 61.0 mW | 61.1 mW | 45.1 mW (unfilled extraction; fill adds 3.45% to switching power at one activity, `report-fill-power`) |
| DRC with fill and the density deck, kit's main and extra rules | no marker | 0 markers, 862 rules and density (e83a7c2 record run) | 0 markers (e83a7c2) | 0 markers (f626d18) |
| density windows, Metal1 to 5 | at least 25% in every 800 um window | 29.99% least | 29.94% least | 29.46% least |
| density over the block | Activ, Metal1 to 5 at least 35%, TopMetal 25% | every rule met: Metal3 37.61% least, Activ 38.98% | every rule met: Metal3 37.57%, Activ 38.98% | every rule met: Metal3 38.26%, Activ 39.02% |
| LVS | clean | clean with fill (e83a7c2 run) | clean with fill (e83a7c2) | clean with fill (f626d18) |
| antennas, stricter deck | no marker | 0 markers (e83a7c2 run) | 0 markers (e83a7c2) | 0 markers (f626d18) |
| coverage, mutants | 90%, 26 of 30 | 99.7% lines, 98.9% branches, 28 of 30 | 99.7%, 98.9%, 28 of 30 (e83a7c2) | 99.1%, 98.8%, 28 of 30 (f626d18; survivors 5 and 19) |
| timing models against flat timing | within 0.030 ns optimistic, 0.050 ns pessimistic | pass (e83a7c2 run) | pass (e83a7c2) | pass (f626d18) |

Sign-off's timing, power and IR figures of every level are those of its
routed layout, since sign-off's extraction skips fill: the frozen and ECO
revisions' come from release 1.3's record runs of e83a7c2 (equal to release
1.0's), the derivative's from that of f626d18, with its moved SRAM taps. The
figures "with fill" come from `make check-fill-timing` and `make
check-sram-lead` on each level's filled layout, whose files hash as
runs/release_1_3.sha256 lists (the released revisions' in the working build
at 52e0dab, the derivative's at f626d18), and the density figures from the
kit's deck on those layouts (`make report-density`).

## Open points

- SRAM clock lead at the fast corner: the plan bounds the lead of every SRAM
  group over the flops to 0.2 to 0.8 ns at both corners, and the clock-tree
  check had judged it at the slow corner only. `make check-sram-lead` judges
  each group at both corners. The released revisions' trees were aimed at
  0.5 ns at the slow corner and keep groups under 0.2 ns at the fast corner,
  unfilled as well: compare_lower at 0.190 ns, channel_a_lo at 0.1997 ns and
  channel_b_lo at 0.1999 ns on the frozen revision, compare_lower at 0.188 ns
  on the ECO revision. The plan holds their clock trees as built, so the check
  fails on both and runs in CI and in the sign-off checks of the derivative
  alone, whose taps were moved (run l03). Sign-off times the SRAM reads and
  address hold with the lead as built and passes them at both corners.
- Timing with fill is an own check: sign-off's extraction skips the DEF's fill,
  so its slack, electrical and clock figures are those of the unfilled
  extraction, and `make check-fill-timing` stands in for the fill (grounded
  fill, so its figures err on the safe side). On the unfilled extraction it
  reads sign-off's setup to the picosecond on every level. The derivative's
  skew with fill is 0.299 ns against the own bound of 0.30 ns.
- The derivative's four nets that its fill copy put over a load limit keep
  fill 2.0 um away, as the released revisions' seven do, instead of having
  their drivers sized up by a routed repair as the plan has it for the
  derivative. The keep-out of four nets costs no density rule (Metal4 39.89%),
  and the routed layout changes only by its SRAM taps.
- The derivative's power (45.1 mW) is sign-off's on the unfilled extraction.
  The workload's power with fill was not measured. `make report-fill-power
  LEVEL=lp` times the same activity (0.1 on every input) on the unfilled and
  the filled extraction: switching power rises 3.45% and internal power
  0.02%, at commit f626d18. Were all of sign-off's power switching power,
  3.45% more would be 46.7 mW, under the 50 mW limit. This is an
  estimate, not the workload's figure.
- Sign-off with fill: every level was signed off filled, level by level from
  clean checkouts of two commits whose stage inputs for the released
  revisions are equal (e83a7c2, and f626d18 for the derivative), and each
  ended SIGNOFF PASS. A call of `make signoff` over all three levels was not
  run in one session (about five hours).
- Mutants: 28 of 30 on both draws; survivors 4 (frozen, the same as the
  derivative's 5) and 19. Mutant 5 inverts the sign bit of a part-select offset:
  the simulator reads X and fails 12 of 15 runs, but Verilator, which sign-off
  uses, drops the bit, so no stimulus can reach it there
  ([doc/verification.rst](doc/verification.rst)).
- The `--release` runs leave out the kit's extra DRC rules, which the record
  runs ran.

## Build and test

The test command, which CI runs:

    make ci

It runs, side by side where they are independent: sign-off's lock, design,
bench, coverage and mutants checks of all three levels; the checks that the
ECO's and the derivative's design files repeat the runs they must, with their
self-checks, and the self-check of make's verdict lines; the testbench,
compared cycle by cycle with the reference model, on the original, the
restructured, the ECO and the derivative's RTL, and the LRU walk's self-check;
the frozen revision's and the derivative's synthesis, placement, early
sign-off and floorplan check, their route stage (with the derivative's SRAM
taps) and sign-off's placement, macro, grid, routing, slack, sdc, constrained
and exceptions checks, the equivalence proof of each routed netlist against its
RTL, the fill stage with its timed copy and the timing check with fill (and
its self-check on the frozen revision, and the SRAM lead check on the
derivative), and the scan-shift and four-state reset runs; the derivative's
spare-cell check; then the ECO (`make eco`) with the same routed checks, its
early sign-off, its equivalence proof, its fill and timing with fill, its scan
and reset runs and its cell count; and at the end the hash check of the routed
and filled layouts of all three levels with its self-check. Any part that
fails or is not reached fails CI, and CI prints each sign-off run's verdict
word. CI passed from a fresh clone of commit f626d18 with an
empty HOME and an empty build folder in 4,207 s (70 minutes), inside the
180-minute limit, while the derivative's sign-off and release runs went on
beside it; its longest parts were the three fill stages with their timed
copies (1,573 to 1,782 s) and the routed sign-off checks (1,155 to 1,461 s).
Commits after f626d18 change documents and records only.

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
corners on the filled extraction; it fails on the released revisions, see
Open points), `make check-fill-frozen-eco` and `check-fill-frozen-lp`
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
