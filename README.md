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

**SIGNOFF PASS** on layout r12: `make signoff` from a clean checkout of commit d88c7f8 passed all 29 applicable sign-off checks (see [runs/r12_signoff.rst](runs/r12_signoff.rst)). Figures below are from that run unless a row says otherwise.

The block is synthesized, placed, clock-tree built, routed and streamed to GDS
at full size (layout run r12), and `make signoff` has rebuilt every stage from
a clean checkout of commit d88c7f8 and run the whole sign-off on it. The RTL is
frozen at commit f5f89f7 (see the plan's RTL revisions). Open items are listed
with their figures in [signoff/pending](signoff/pending): the project's own
clock-tree check still finds 0.58 ns of core_clk skew at the slow corner
(0.31 ns at the fast one) and an SRAM clock lead of up to 0.88 ns, beyond the
bounds that it sets itself (0.30 ns and 0.8 ns), while sign-off's clock checks
pass. Two of sign-off's 30 mutants survive (4 and 19); the verification
document gives why no legal stimulus reaches an output through them. The
early-slot-release ECO has not been started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.194 ns | sign-off on r12 |
| hold, every corner and mode | no negative slack | +0.073 ns | sign-off on r12 |
| fab_clk, shift mode | 10 ns and 40 ns | met | sign-off on r12 |
| per-core interval, all hitting | at most 24 cycles | 24 | bench run workload, commit c07611d |
| burst stall, ENTRIES requests | 0 cycles | 0 | bench run workload, commit c07611d |
| cells | about 95,000 | 56,229 after synthesis, 86,147 placed and routed, ENTRIES = 16 | r12 |
| die area | under 7 mm2 | 5.61 mm2 (2,894.9 x 1,939.1 um) | r12 |
| utilization | 62% | 62.7% routed | r12 |
| IR drop | 3% per rail | 0.196% (2.35 mV) | sign-off on r12 |
| power, workload | | 56.3 | sign-off on r12 |
| DRC | no marker | 0 markers (density not checked) | sign-off on r12 |
| LVS | clean | clean | sign-off on r12 |
| scan chains | 16, balanced per clock | 15 of 1,019 or 1,020 flops on core_clk, one of 471 on fab_clk, all shift end to end | make sim-scan on r12 |

The cell count stays far below the planned 95,000 with every unit at full
size and the largest accepted buffer depth, see the plan's Sizes section.
Nothing was padded to reach it.

## Build and test

The test command, which CI runs:

    make ci

It runs the sign-off's lock, design and bench checks, the testbench on both
RTL revisions, synthesis with the cell count, placement with the early
sign-off check and the project's floorplan check, the route stage with
sign-off's placement, macro, grid, routing and slack checks on the routed
layout, and the scan-shift and four-state reset runs of the routed netlist
with their self-checks. `make signoff` rebuilds every stage whose inputs
changed and runs the whole sign-off (about 70 minutes, most of it DRC), and
`make check-layout` runs the project's own floorplan, clock-tree and
TopMetal2 checks on the routed layout. `make views` writes the hand-off views
(GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) and checks
them, see [doc/integration.rst](doc/integration.rst). `make check-antenna`
runs a stricter copy of the kit's antenna deck on the GDS (about 25 minutes). `make model` runs the protocol model
checks (rumur) outside CI.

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
