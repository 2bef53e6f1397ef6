# Pyroxene-L2C

Pyroxene-L2C is the shared L2 cache and coherence unit of a radiation-hardened
quad-core SPARC processor. It holds 32 KB of SEC-DED protected data in four
banks, keeps a duplicate of each core's L1 data-cache tags, and invalidates the
other cores' copies of a line when one core writes it. The four cores reach it
over a time-division bus with six-cycle slots, and it writes every store
through to the memory controller. It is built as one flat block in IHP SG13G2
at 125 MHz, with 18 SRAM macros.

![layout](runs/layout.png)

## Status

**Release 1.0 is made from commit d37c719.** Both revisions are signed off
(release note below, record [runs/release_1_0.rst](runs/release_1_0.rst)).

Two revisions of the block are built from this repository by `make signoff`:
the frozen revision `pyroxene_l2c` and the early-slot-release ECO
`pyroxene_l2c_eco`, which `make eco` makes from the frozen routed database
with `eco/rtl.patch` applied to a copy of the RTL.

**pyroxene_l2c: SIGNOFF PASS** on layout r14c: 29 checks with `--record` and
30 under the release bars (`--release`, where the record check compares the
figures with [runs/signoff.csv](runs/signoff.csv)). The RTL is frozen at
commit f5f89f7 (see the plan's RTL revisions), and
[signoff/pending](signoff/pending) is empty.

**pyroxene_l2c_eco: SIGNOFF PASS** on the ECO layout e03: 30 checks with
`--record`, the frozen comparison among them, and 31 under the release bars.
The ECO changes 188 cells against the limit of 300, keeps the clock tree's
cells, places and wires (three leaves are only extended to the new flops),
the SRAMs and the pins, and is proved equal to the patched RTL.

Both verdicts come from one call of `make signoff SIGNOFF_FLAGS=--record` in a
clean clone of commit 40733a5, which rebuilt both layouts and ran the own
checks of both (floorplan, clock tree at both corners, TopMetal2 spacing, scan
shift through all 16 chains, the four-state reset run, the stricter antenna
deck, the ECO's cell count) in 12,569 s; its records equal the committed ones
byte for byte. In the same clone at commit d37c719, the views of both
revisions, the views self-check, the ECO equivalence proof and its self-check,
the cell-count and design-file self-checks passed, and `make release` passed
on both revisions in 3,001 s.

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
  CI (`make ci`) passed on commit 40733a5 in 1,875 s.
- What is open: the DRC of both revisions leaves out fill density, and the
  release runs leave out the kit's extra DRC rules (the record runs ran them
  and passed); the timing models have not been compared with flat timing of a
  top; mutants 4 and 19 survive in both revisions (28 of 30 killed, the
  specification asks 26), and the verification document gives why no legal
  stimulus reaches an output through them.

| Target | Specification | Frozen revision (r14c) | ECO revision (e03) |
|---|---|---|---|
| core_clk setup, slow corner | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.165 ns | WNS +0.160 ns |
| hold, every corner and mode | no negative slack | +0.093 ns | +0.077 ns |
| fab_clk and shift mode | 10 ns, and 40 ns in shift | met | met |
| port skew at port registers | at most 0.5 ns | 0.127 ns | 0.130 ns |
| clock skew, own bound | at most 0.30 ns | 0.254 ns slow, 0.120 ns fast (core_clk) | 0.255 ns slow, 0.121 ns fast |
| SRAM clock lead | 0.2 to 0.8 ns | 0.429 to 0.505 ns | 0.421 to 0.506 ns |
| per-core interval, all hitting | at most 24 cycles | 24 | 24 |
| burst stall, ENTRIES requests | 0 cycles | 0 | 0 |
| cells | about 56,000, at most 112,000 | 56,229 after synthesis, 82,767 placed and routed | 56,435 after synthesis of the patched RTL, 82,905 placed and routed |
| ECO cells added, resized or moved | at most 300 | | 188 (156 added, 17 resized, 15 moved, 18 removed) |
| clock tree, SRAMs, pins | unchanged by the ECO | | unchanged; 3 clock leaves extended to the new flops |
| die area | at most 5.62 mm2 | 5.61 mm2 (2,894.9 x 1,939.1 um) | same outline |
| utilization | 62% | 63.1% routed | 63.1% routed |
| IR drop | 3% per rail | 0.217% (2.60 mV, VDD) | 0.218% (2.61 mV) |
| power, workload | | 61.0 mW at the typical corner | 61.1 mW |
| DRC | no marker | 0 markers (density not checked) | 0 markers (density not checked) |
| LVS | clean | clean | clean |
| antennas, stricter deck | no marker | 0 markers | 0 markers |
| scan chains | 16, balanced per clock | 15 of 1,019 or 1,020 flops on core_clk, one of 471 on fab_clk; all shift | 1,019 or 1,020 and 472; all shift |
| coverage, mutants | 90%, 26 of 30 | 99.7% lines, 99.2% branches, 28 of 30 | 99.7% lines, 98.9% branches, 28 of 30 |

The figures of both revisions come from the sign-off and own checks of the
clean clone of commit 40733a5 made for release 1.0 (runs/release_1_0.rst),
which repeated those of r14c (f205872) and e03 (1bfa0ac) exactly.
The planned size was corrected from a first estimate of about 95,000 cells
to the measured 56,000 at the largest accepted buffer depth, see the plan's
Sizes section. Nothing was padded or cut.

## Build and test

The test command, which CI runs:

    make ci

It runs, side by side where they are independent: sign-off's lock, design,
bench, coverage and mutants checks of both revisions; the check that the ECO's
design file is the frozen one with the ECO's RTL copy and `+eco=1` on each
bench run, with its self-check; the testbench, compared cycle by cycle with the
reference model, on the original, the restructured and the ECO RTL;
synthesis, placement, the early sign-off and the floorplan check; the route
stage with sign-off's placement, macro, grid, routing, slack, sdc, constrained
and exceptions checks on the routed layout; the equivalence proof of the
routed netlist against the RTL; the scan-shift and four-state reset runs of the
routed netlist with their self-checks; and then the ECO (`make eco`) with the
same routed checks, its early sign-off, its equivalence proof, its scan and
reset runs and its cell count. Any part that fails or is not reached fails CI.
CI passed on commit 40733a5 in 1,875 s (31 minutes), inside the 180-minute
limit and just above the 30-minute aim. `.ci/run` in a fresh clone of commit
0d39d1a with an empty HOME passed every part in 2,230 s on the build machine,
with no other run beside it; the longest parts were the routed sign-off checks
(1,280 s frozen, 1,299 s ECO) after route (620 s) and the ECO (269 s). Earlier, from a fresh clone of commit
6f903a7 with an empty HOME and beside a running sign-off, the parts took:
synthesis 9 s, placement 41 s, clock tree and route 642 s, sign-off's function
checks 614 s (frozen) and 690 s (ECO), the bench 50 s, the early checks 101 s
and 146 s, the equivalence proofs 36 s and 72 s, the ECO 435 s, and the routed
sign-off checks 1,392 s (frozen) and 1,362 s (ECO).

`make signoff` rebuilds every stage whose inputs changed, makes the ECO, signs
off both revisions one after the other (about an hour each, most of it DRC,
and close to 30 GB of memory each), and runs the own checks of both; for
release 1.0 it took 12,569 s, builds included. `make release` runs the
release bars of both (3,001 s). `make views` and `make views-eco` write and
check each revision's hand-off views (GDS, LEF, Liberty and SPEF per
corner, netlists, SDC per mode), see [doc/integration.rst](doc/integration.rst).
`make check-layout` and `make check-layout-eco` run the project's floorplan,
clock-tree and TopMetal2 checks, `make check-antenna` and `make
check-antenna-eco` a stricter copy of the kit's antenna deck (about 30
minutes), and `make check-eco-cells` the ECO's cell count against the frozen
layout. `make check-design-eco` compares the ECO's design file with the
frozen one. `make model` runs the protocol model checks (rumur) outside CI.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst) for which tool runs each step and
their versions), OpenROAD and KLayout for pictures, the GDS and the own
checks, and the IHP SG13G2 process kit in `$PDK_ROOT`. `build/` must be a
link to a folder outside the checkout.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, power, clocks and budgets for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/verification.rst](doc/verification.rst): the testbench and reference model
- [doc/model_check.rst](doc/model_check.rst): protocol model checks
- [runs/README.rst](runs/README.rst): layout runs and their records
