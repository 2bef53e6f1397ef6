# Pyroxene-L2C

Pyroxene-L2C is the shared L2 cache and coherence unit of a radiation-hardened
quad-core SPARC processor. It holds 32 KB of SEC-DED protected data in four
banks, keeps a duplicate of each core's L1 data-cache tags, and invalidates the
other cores' copies of a line when one core writes it. The four cores reach it
over a time-division bus with six-cycle slots, and it writes every store
through to the memory controller. It is built as one flat block in IHP SG13G2
at 125 MHz, with 18 SRAM macros.

![layout](runs/layout.png)

The picture shows the low-power derivative's routed layout (l01, a3).

## Status

Three levels of the block are built from this repository, each by its own make
target into its own folder under `build/`:

| Level | What it is | Built by | Status |
|---|---|---|---|
| `pyroxene_l2c` | the frozen revision (RTL f5f89f7, layout r14c) | `make gds` | SIGNOFF PASS, release 1.0 |
| `pyroxene_l2c_eco` | the early-slot-release ECO on the frozen layout (e03) | `make eco` | SIGNOFF PASS, release 1.0 |
| `pyroxene_l2c_lp` | the low-power derivative: the ECO's RTL with clock gates, laid out anew (l01, a3) | `make lp` | SIGNOFF PASS, release 1.1 |

**Release 1.1 is made from commit 547c318.** It adds `pyroxene_l2c_lp`
(release note below, record [runs/release_1_1.rst](runs/release_1_1.rst)).
**Release 1.0 is made from commit d37c719** and holds the two released levels
(record [runs/release_1_0.rst](runs/release_1_0.rst)).

The released levels are held as released: `make check-released` rebuilds both
and compares their routed DEF and GDS with the hashes of
[runs/release_1_0.sha256](runs/release_1_0.sha256) (taken from a build of
d37c719, GDS dates left out), and CI does the same. With the hashes equal,
their release 1.0 sign-off stands and is not run again. Their RTL, constraints,
flow settings, sign-off configurations and records are those of release 1.0;
the shared layout scripts gained hooks that only a level's own settings
(`flow/settings/lp`) switch on.

**pyroxene_l2c_lp: SIGNOFF PASS** on layout l01 a3 with `--record`, 29
checks, power 45.1 mW against the goal of 50 mW and the ECO revision's
61.05 mW. It is the ECO revision's RTL (`CTRL.ESR_EN` reset off) with
`lp/rtl.patch`, which puts 2,627 flops behind 277 more clock gates and changes
no port, laid out anew in release 1.0's outline with release 1.0's pin shapes
and with 960 spare cells. The breakdown that chose the fix is in the plan's
section "Low-power derivative", the attempts in
[runs/l01_lowpower.rst](runs/l01_lowpower.rst). In the same clean clone
`make release LEVELS=pyroxene_l2c_lp` passed (31 checks, the record compared),
and every own check of the derivative passed: design file, floorplan, clock
tree at both corners, TopMetal2 spacing, spare cells, the stricter antenna
deck, scan shift through all 16 chains, the four-state reset run, its views
and the timing models against flat timing. [tb/pending](tb/pending) is empty
for every level.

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

| Target | Specification | Frozen revision (r14c) | ECO revision (e03) | Low-power derivative (a3) |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.165 ns | WNS +0.160 ns | WNS +0.291 ns |
| hold, every corner and mode | no negative slack | +0.093 ns | +0.077 ns | +0.094 ns |
| fab_clk, functional mode: setup (slow), hold (fast) | 10 ns, 0.30 ns uncertainty | +1.044 ns, +0.093 ns | +1.151 ns, +0.093 ns | +0.366 ns, +0.094 ns |
| shift mode: setup (slow), hold (fast) | 40 ns on both clocks | +1.781 ns, +0.093 ns | +1.713 ns, +0.077 ns | +0.734 ns, +0.094 ns |
| port skew at port registers | at most 0.5 ns | 0.127 ns | 0.130 ns | 0.170 ns |
| clock skew, own bound | at most 0.30 ns | 0.254 ns slow, 0.120 ns fast (core_clk) | 0.255 ns slow, 0.121 ns fast | 0.285 ns slow, 0.195 ns fast |
| SRAM clock lead | 0.2 to 0.8 ns | 0.429 to 0.505 ns | 0.421 to 0.506 ns | 0.247 to 0.719 ns |
| per-core interval, all hitting | at most 24 cycles | 24 | 24 | 24 |
| burst stall, ENTRIES requests | 0 cycles | 0 | 0 | 0 |
| cells | about 56,000, at most 112,000 | 56,229 after synthesis, 82,767 placed and routed | 56,435 after synthesis of the patched RTL, 82,905 placed and routed | 49,508 after synthesis, 80,035 placed and routed, spare cells included |
| ECO cells added, resized or moved | at most 300 | | 188 (156 added, 17 resized, 15 moved, 18 removed) | |
| spare cells | about 1%, in clusters | | | 960 in 64 clusters of 15 (1.2%) |
| outline, pins, pin order | release 1.0's | 2,894.9 x 1,939.1 um, 5.61 mm2 (at most 5.62) | unchanged by the ECO, clock tree and SRAMs too | release 1.0's, checked by sign-off against the frozen layout |
| utilization | 62% | 63.1% routed | 63.1% routed | 63.1% routed |
| IR drop | 3% per rail | 0.217% (2.60 mV, VDD) | 0.218% (2.61 mV) | 0.165% (1.98 mV) |
| power, workload, typical corner | at most 50 mW for the derivative | 61.0 mW | 61.1 mW | 45.1 mW |
| DRC | no marker | 0 markers (density not checked) | 0 markers (density not checked) | 0 markers (density not checked) |
| LVS | clean | clean | clean | clean |
| antennas, stricter deck | no marker | 0 markers | 0 markers | 0 markers |
| scan chains | 16, balanced per clock | 15 of 1,019 or 1,020 flops on core_clk, one of 471 on fab_clk; all shift | 1,019 or 1,020 and 472; all shift | 1,019 or 1,020 and 472; all shift |
| coverage, mutants | 90%, 26 of 30 | 99.7% lines, 99.2% branches, 28 of 30 | 99.7% lines, 98.9% branches, 28 of 30 | 99.1% lines, 98.8% branches, 27 of 30 |
| timing models against flat timing | within 0.030 ns optimistic, 0.050 ns pessimistic | 229 input checks outside | 229 input checks outside | within tolerance at both corners |
| metal density, kit's rules | no marker | under the minimum on Metal1 to 5, TopMetal1 and 2 and Activ | same | same |

The released levels' figures come from release 1.0's record run (a clean clone
of commit 40733a5, runs/release_1_0.rst), whose layouts hash as
runs/release_1_0.sha256 lists. The derivative's come from release 1.1's run
(a clean clone of commit f7c7e27, runs/release_1_1.rst). The fab_clk and shift
mode slacks are read from the same runs' timing reports.

## Open points

- Metal fill: no level carries fill, and every level is under the kit's
  minimum density on Metal1 to Metal5, TopMetal1, TopMetal2 and Activ, with the
  800 um window rule failing on Metal2 to Metal5 over the block. The chip cannot
  make that up from outside, and fill at the kit's spacing would take more
  setup slack than the blocks have, so the block must be filled in its own
  flow, extracted and timed again. Until then the chip's fill keeps out of the
  block ([doc/integration.rst](doc/integration.rst), "Metal density and fill").
  Sign-off's DRC does not check density.
- Timing models: the released levels' models fail `make
  check-timing-models` at 229 input checks (model lumps the routed input wire
  into the pin load; `pte_rsp_in` hold up to 0.126 ns optimistic), and stay as
  released; the chip times those inputs from the netlist and SPEF. The
  derivative's models carry corrected input arcs and pass, for an
  `sg13g2_buf_4` driver. Scan shift is timed from the netlist and SPEF for
  every level, since the models hold the functional mode only.
- Mutants: 28 of 30 in the released draws (survivors 4 and 19), 27 of 30 in
  the derivative's (survivors 5, 19 and 23); the specification asks 26. The
  testbench is locked for this job, so no run was added for them
  ([doc/verification.rst](doc/verification.rst)).
- The `--release` runs leave out the kit's extra DRC rules, which the record
  runs ran and passed.
- `make signoff` with all three levels fails on the released levels' timing
  model comparison above, which is listed here and not hidden; `make signoff
  LEVELS=pyroxene_l2c_lp` is the release 1.1 run.

## Build and test

The test command, which CI runs:

    make ci

It runs, side by side where they are independent: sign-off's lock, design,
bench, coverage and mutants checks of all three levels; the checks that the
ECO's and the derivative's design files repeat the runs they must, with their
self-checks, and the self-check of make's verdict lines; the testbench,
compared cycle by cycle with the reference model, on the original, the
restructured, the ECO and the derivative's RTL; the frozen revision's and the
derivative's synthesis, placement, early sign-off and floorplan check, their
route stage with sign-off's placement, macro, grid, routing, slack, sdc,
constrained and exceptions checks, the equivalence proof of each routed
netlist against its RTL and the scan-shift and four-state reset runs; the
derivative's spare-cell check; then the ECO (`make eco`) with the same routed
checks, its early sign-off, its equivalence proof, its scan and reset runs and
its cell count; and at the end the hash check of both released layouts with
its self-check. Any part that fails or is not reached fails CI, and CI prints
each sign-off run's verdict word. CI passed from a fresh clone of commit 973952b with an empty HOME and an
empty build folder in 1,849 s (31 minutes), inside the 180-minute limit, with
nothing else running. Earlier it passed on a fresh clone of commit f7c7e27 in
2,122 s while release 1.1's sign-off run built its layouts beside it; the longest
parts were the routed sign-off checks (1,192 s frozen, 1,183 s ECO, 1,133 s
derivative), the derivative's route (934 s, with the frozen route's 558 s
beside it) and sign-off's function checks (577 s, 653 s and 431 s). Between the two
commits only documents, records and tools/README.rst changed.

`make signoff` first rebuilds the released levels and compares their hashes,
then builds each level in `LEVELS` (default: all three), signs it off and runs
its own checks, and prints each level's verdict as sign-off gives it: a level
that ends SIGNOFF OPEN is named "OPEN, not signed off", and only SIGNOFF PASS
counts as signed off. `make signoff LEVELS=pyroxene_l2c_lp
SIGNOFF_FLAGS=--record` signs off the derivative alone; `make release
LEVELS=...` runs the release bars of the levels given. About an hour each,
most of it DRC, and close to 30 GB of memory each, so the levels run one after
the other.

Own checks, per level (`LEVEL=lp` selects the derivative's build):
`make check-layout` (floorplan, clock tree at both corners, TopMetal2 spacing),
`make check-antenna` (a stricter copy of the kit's antenna deck, about 30
minutes), `make sim-scan` and `make sim-reset-x` (scan shift through all 16
chains and the four-state reset run on the routed netlist), `make views` and
`make check-timing-models` (hand-off views, and the models against flat timing
of a top, see [doc/integration.rst](doc/integration.rst)), `make check-spares`
(the derivative's spare cells), `make check-eco-cells` and the `-eco` variants
for the ECO, `make check-design-eco` and `make check-design-lp` (design files),
`make check-released` (hashes of the released layouts) and `make
report-density` (the kit's density deck on a GDS, a report for the
integration notes). Each check has a `-selfcheck` target that must see it fail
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
