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
| `pyroxene_l2c` | the frozen revision (RTL f5f89f7, layout r14c), with metal fill | `make fill` | SIGNOFF OPEN, not signed off: only the density rows AFil.g, M2.j and M3.j are open (record run of f596b8b); `make release` fails on them; release 1.0's SIGNOFF PASS covers the routed layout |
| `pyroxene_l2c_eco` | the early-slot-release ECO on the frozen layout (e03), with metal fill | `make eco-fill` | SIGNOFF OPEN, not signed off: only AFil.g, M2.j and M3.j are open (record run of 762ea6d); `make release` fails on them; release 1.0's SIGNOFF PASS covers the routed layout |
| `pyroxene_l2c_lp` | the low-power derivative: the ECO's RTL with clock gates, laid out anew (l01, a3), with metal fill | `make lp-fill` | SIGNOFF OPEN, not signed off: only AFil.g, M2.j, M3.j and M4.j are open (record run of f323ad4); `make release` fails on them; release 1.1's SIGNOFF PASS covers the routed layout |

**Release 1.2 is commit b8c0c5f, and no level of it is signed off.** Each
level's filled layout was signed off from a clean checkout with the density
check on and ended SIGNOFF OPEN, with only the kit's global density minima
open (AFil.g, M2.j, M3.j, and M4.j on the derivative), which the block cannot
reach with the fill that its timing allows after three recorded attempts
each; every other check of sign-off and every own check passed, and `make
release`, on which nothing may be open, fails on those rows alone
([runs/release_1_2.rst](runs/release_1_2.rst)). The rest of the die must add
the fill that [doc/integration.rst](doc/integration.rst) gives. Release 1.1
(commit 547c318) added `pyroxene_l2c_lp`, release 1.0 (commit d37c719) the
two released revisions (records
[runs/release_1_1.rst](runs/release_1_1.rst),
[runs/release_1_0.rst](runs/release_1_0.rst)).

What release 1.2 changes: every level gets metal fill in its own flow, after
its last routing stage (`make fill`, `make eco-fill`, `make lp-fill`), and its
sign-off reads the filled DEF and GDS with the kit's density deck on
(`[decks] density = true`). The fill changes no cell, wire, via or pin, which
sign-off's frozen check confirms for each level, so the routed layouts stay
release 1.0's and 1.1's: [runs/release_1_2.sha256](runs/release_1_2.sha256)
holds the routed and filled DEF and GDS of every level, and the routed ones
hash as before. The spacing plan comes from measured trials on the frozen
layout ([runs/f01_fill_trial.rst](runs/f01_fill_trial.rst)) and the
derivative's attempts ([runs/l02_lowpower_fill.rst](runs/l02_lowpower_fill.rst)).
Sign-off's extraction does not see fill in the DEF (a million fill shapes leave
the wire capacitance at 1,712.43 pF), so `make check-fill-timing` times every
filled layout on an extraction that sees the fill as grounded metal, with the
electrical limits, the clock-pin slew and the clock tree's own bounds; no level
needed a repair, and the ECO stays at 188 cells. The hand-off views are written
from the filled layouts, and every level's timing models now carry corrected
input arcs and pass the comparison with flat timing. The testbench's sets run
now walks every set's pseudo-LRU, which catches the derivative's mutant 23.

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
| core_clk setup, slow corner, sign-off (unfilled extraction) | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.165 ns | WNS +0.160 ns | WNS +0.291 ns |
| setup with fill, functional and shift (`check-fill-timing`) | no negative slack | +0.134 ns, +1.375 ns | +0.133 ns, +1.410 ns | +0.275 ns, +0.532 ns |
| hold, every corner and mode, sign-off | no negative slack | +0.093 ns | +0.077 ns | +0.094 ns |
| hold with fill, least over three corners | no negative slack | +0.096 ns | +0.076 ns | +0.096 ns |
| slew, capacitance, fanout with fill | Liberty's and the SDC's | no pin over | no pin over | no pin over |
| clock-pin slew with fill, typical | at most 150 ps | 59.1 ps | 59.4 ps | 59.5 ps |
| clock skew with fill, own bound | at most 0.30 ns | 0.260 ns slow, 0.126 ns fast | 0.261 ns, 0.127 ns | 0.298 ns, 0.201 ns |
| SRAM clock lead with fill | 0.2 to 0.8 ns | 0.425 to 0.504 ns | 0.417 to 0.506 ns | 0.242 to 0.723 ns |
| port skew at port registers | at most 0.5 ns | 0.127 ns | 0.130 ns | 0.170 ns |
| per-core interval, all hitting | at most 24 cycles | 24 | 24 | 24 |
| burst stall, ENTRIES requests | 0 cycles | 0 | 0 | 0 |
| cells | about 56,000, at most 112,000 | 56,229 after synthesis, 82,767 placed and routed | 56,435 after synthesis, 82,905 placed and routed | 49,508 after synthesis, 80,035 placed and routed |
| ECO cells added, resized or moved | at most 300 | | 188 (156 added, 17 resized, 15 moved, 18 removed) | |
| outline, pins, pin order | release 1.0's | 2,894.9 x 1,939.1 um, 5.61 mm2 | unchanged by the ECO | release 1.0's |
| IR drop | 3% per rail | 0.217% | 0.218% | 0.165% |
| power, workload, typical corner | at most 50 mW for the derivative | 61.0 mW | 61.1 mW | 45.1 mW (unfilled extraction; fill adds 2.50% to switching power at one activity, `report-fill-power`) |
| DRC with fill, kit's main and extra rules | no marker | open on AFil.g, M2.j, M3.j only (f596b8b record run); fill rules clean | open on AFil.g, M2.j, M3.j only (762ea6d) | open on AFil.g, M2.j, M3.j, M4.j only (f323ad4) |
| density windows, Metal1 to 5 | at least 25% in every 800 um window | 28.09% least | 28.05% least | 27.11% least |
| density over the block | Activ, Metal1 to 5 at least 35%, TopMetal 25% | Activ 33.96%, Metal2 34.41%, Metal3 34.49% under; others met | Activ 33.96%, Metal2 34.41%, Metal3 34.45% under | Activ 34.03%, Metal2 34.25%, Metal3 34.62%, Metal4 33.90% under |
| LVS | clean | clean with fill (f596b8b run) | clean with fill (762ea6d) | clean with fill (f323ad4) |
| antennas, stricter deck | no marker | 0 markers (f596b8b run) | 0 markers (762ea6d) | 0 markers (f323ad4) |
| coverage, mutants | 90%, 26 of 30 | 99.7% lines, 98.9% branches, 28 of 30 | 99.7%, 98.9%, 28 of 30 (762ea6d) | 99.1%, 98.8%, 28 of 30 (f323ad4; survivors 5 and 19) |
| timing models against flat timing | within 0.030 ns optimistic, 0.050 ns pessimistic | pass (f596b8b run) | pass (762ea6d) | pass (f323ad4) |

Sign-off's timing, power and IR figures of every level are those of its
routed layout, which the fill does not change, since sign-off's extraction
skips fill: the frozen revision's come from release 1.2's record run of
f596b8b, the ECO revision's from that of 762ea6d and the derivative's from
that of f323ad4, each equal to its release 1.0 or 1.1 figures. The figures "with
fill" come from `make check-fill-timing` on each level's filled layout in the
working build at commit e301ccc, whose filled layouts hash as
runs/release_1_2.sha256 lists (the density figures from the kit's deck on
those layouts, `make report-density`, at f596b8b, with the same filled files).

## Open points

- Global density: Activ, Metal2 and Metal3 stay under the kit's 35% over the
  block on every level, and Metal4 on the derivative, after three recorded
  attempts each (runs f01 and l02). The SRAMs take no fill on Metal1 to Metal4,
  Activ fill fits only where no cell lies, and the keep-outs that hold the
  timing take the rest. These are listed in [tb/pending](tb/pending), so those
  levels end SIGNOFF OPEN, not PASS, and the rest of the die must add the
  shares that [doc/integration.rst](doc/integration.rst) gives. Every window
  rule and every maximum is met.
- Timing with fill is an own check: sign-off's extraction skips the DEF's fill,
  so its slack, electrical and clock figures are those of the unfilled
  extraction, and `make check-fill-timing` stands in for the fill (grounded
  fill, so its figures err on the safe side). On the unfilled extraction it
  reads sign-off's setup to the picosecond on every level, since it reads the
  parasitics before the constraints (commit e301ccc; before that it read the
  derivative's worst path, from an input port, 0.046 ns too well, run l02).
  The fill stage's own query of the nets nearest failure still reads the
  constraints first: read the other way, the derivative's plan would keep
  fill 1.0 um from 267 more nets and 2.0 um instead of 1.0 from 14 (run
  l02), so its fill lies nearer to those nets than the plan says. The filled
  layouts are judged by the corrected check and meet timing as they are. The derivative's skew with fill
  is 0.298 ns against the own bound of 0.30 ns.
- The derivative's power (45.1 mW) was measured on the unfilled extraction in
  release 1.1; sign-off's power also reads the layout without fill. The
  workload's power with fill was not measured. `make report-fill-power
  LEVEL=lp` times the same activity (0.1 on every input) on the unfilled and
  the filled extraction: switching power rises 2.50% and internal power
  0.02%, at commit 1c1a65c. Were all of sign-off's 45.13 mW switching power,
  2.5% more would be 46.26 mW, under the 50 mW limit; this is an estimate,
  not the workload's figure.
- Sign-off with fill: every level was signed off filled, level by level from
  clean checkouts of three commits with equal stage inputs, and ended SIGNOFF
  OPEN on the density rows only; `make release` fails on those rows. A call
  of `make signoff` over all three levels was not run in one session (about
  five hours). Sign-off counts 445 rerouted nets on the filled ECO revision
  against 444 on its routed layout, whose nets are the same text; the extra
  one is its reading of the fill (release 1.2 record).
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
sign-off and floorplan check, their route stage with sign-off's placement,
macro, grid, routing, slack, sdc, constrained and exceptions checks, the
equivalence proof of each routed netlist against its RTL, the fill stage with
the timing check with fill (and its self-check on the frozen revision), and the
scan-shift and four-state reset runs; the derivative's spare-cell check; then
the ECO (`make eco`) with the same routed checks, its early sign-off, its
equivalence proof, its fill and timing with fill, its scan and reset runs and
its cell count; and at the end the hash check of the routed and filled layouts
of all three levels with its self-check. Any part that fails or is not reached
fails CI, and CI prints each sign-off run's verdict word. CI passed from a
fresh clone of commit 968898d with an empty HOME and an empty build folder in
3,102 s (52 minutes), inside the 180-minute limit, while the frozen
revision's release run went on beside it; an earlier run of 868c4c3 took
2,822 s, its longest parts the routed sign-off checks of the filled layouts
(1,067 to 1,140 s), the derivative's route (848 s) and the fill stages (788
to 817 s). Commits after 968898d change documents and records only.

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
skips fill), `make check-fill-frozen-eco` and `check-fill-frozen-lp`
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
