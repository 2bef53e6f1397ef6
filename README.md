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

**SIGNOFF PASS** on layout r13h: `make signoff` from a clean checkout of commit b08ea44 passed all 29 applicable sign-off checks (see [runs/r13_clock_tree.rst](runs/r13_clock_tree.rst)). Figures below are from that run unless a row says otherwise.

The block is synthesized, placed, clock-tree built, routed and streamed to GDS
at full size, and `make signoff` has rebuilt every stage from a clean checkout
of commit b08ea44 and run the whole sign-off on it (layout run r13h, which
keeps r12's placement with a new clock tree). The RTL is frozen at commit
f5f89f7 (see the plan's RTL revisions). `make views` writes the hand-off views,
see [doc/integration.rst](doc/integration.rst).

Open items are listed with their figures in [signoff/pending](signoff/pending):
the project's own clock-tree check finds 0.358 ns of core_clk skew at the slow
corner against the 0.30 ns bound that it sets itself, while the fast corner,
the SRAM clock lead and sign-off's clock checks pass. Two of sign-off's 30
mutants survive (4 and 19); the verification document gives why no legal
stimulus reaches an output through them.

The early-slot-release ECO exists as an RTL patch (`eco/rtl.patch`), and the
bench passes on the patched copy (`make sim-eco`, `make sim-eco-all`). A first
layout step on the frozen routed database (`eco/`, run
[e01](runs/e01_eco_first.rst)) changes 84 cells, routes clean and is proved
equal to the patched RTL, but misses setup by 0.563 ns and is not yet read by
the Makefile. The ECO's sign-off configuration and views have not been built.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.359 ns | sign-off on r13h |
| hold, every corner and mode | no negative slack | +0.070 ns | sign-off on r13h |
| fab_clk, shift mode | 10 ns and 40 ns | met | sign-off on r13h |
| port skew at port registers | at most 0.5 ns | 0.219 ns (core_clk, slow corner) | sign-off on r13h |
| per-core interval, all hitting | at most 24 cycles | 24 | sign-off bench on b08ea44 |
| burst stall, ENTRIES requests | 0 cycles | 0 | sign-off bench on b08ea44 |
| cells | about 56,000, at most 112,000 | 56,229 after synthesis, 88,049 placed and routed, ENTRIES = 16 | r13h |
| die area | at most 5.62 mm2 | 5.61 mm2 (2,894.9 x 1,939.1 um) | r13h |
| utilization | 62% | 63.4% routed | r13h |
| IR drop | 3% per rail | 0.214% (2.57 mV, VSS) | sign-off on r13h |
| power, workload | | 62.0 mW at the typical corner | sign-off on r13h |
| DRC | no marker | 0 markers (density not checked) | sign-off on r13h |
| LVS | clean | clean | sign-off on r13h |
| antennas, stricter deck | no marker | 0 markers | make check-antenna on r13h |
| scan chains | 16, balanced per clock | 15 of 1,019 or 1,020 flops on core_clk, one of 471 on fab_clk, all shift end to end | make sim-scan on r12 |

The planned size was corrected from a first estimate of about 95,000 cells
to the measured 56,000 at the largest accepted buffer depth, see the plan's
Sizes section. Nothing was padded or cut.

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
