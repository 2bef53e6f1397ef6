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

Not signed off. The block is synthesized, placed, clock-tree built, routed and
streamed to GDS at full size (layout run r06, commit c7bdb89, RTL of commit
6f507a7), and the whole sign-off has run on that layout. It ends in SIGNOFF
FAIL: setup misses by 0.54 ns at the slow corner, 13 pins are over their slew
or capacitance limit, three scan inputs lacked a buffer, and DRC finds 20
well-spacing markers in the seam between the two check-bit macros of each
band. Each open item is listed with its
figure in [signoff/pending](signoff/pending). The testbench, coverage,
mutants, equivalence, RTL match, LVS, IR drop, power and routing checks pass.
The early-slot-release ECO has not been started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS -0.541 ns (open) | sign-off on r06 |
| hold, slow and fast corners | no negative slack | +0.045 ns | sign-off on r06 |
| fab_clk, shift mode | 10 ns and 40 ns | met | sign-off on r06 |
| per-core interval, all hitting | at most 24 cycles | 24 | bench run workload, commit 6f507a7 |
| burst stall, ENTRIES requests | 0 cycles | 0 | bench run workload, commit 6f507a7 |
| cells | about 95,000 | 56,323 after synthesis, about 82,000 placed, ENTRIES = 16 | sign-off on r06 |
| die area | under 7 mm2 | 5.61 mm2 (2,894.9 x 1,939.1 um) | r06 |
| utilization | 62% | 62.2% routed | r06 |
| IR drop | 3% per rail | passes | sign-off on r06 |
| power, workload | | 57.8 mW | sign-off on r06 |
| DRC | no marker | 20 markers, 3 rules (open) | sign-off on r06 |
| LVS | clean | clean | sign-off on r06 |

The cell count stays far below the planned 95,000 with every unit at full
size and the largest accepted buffer depth, see the plan's Sizes section.
Nothing was padded to reach it.

## Build and test

The test command, which CI runs:

    make ci

It runs the sign-off's lock, design and bench checks, the testbench on both
RTL revisions, synthesis with the cell count, placement, the early sign-off
check on the placed layout and the project's floorplan check. It then runs
the route stage and reports it without failing: a clean build of the
committed flow stops at its global-route gate (-2.09 ns), although the r06
layout was routed by the flow shortly before its last edits. That gap is
open (ci_route in signoff/pending). `make model` runs the protocol
model checks (rumur) outside CI. `make signoff` rebuilds every stage from
a clean checkout and runs the whole sign-off.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst) for which tool runs each step and
their versions), OpenROAD and KLayout for pictures and the GDS, and the IHP
SG13G2 process kit in `$PDK_ROOT`. `build/` must be a link to a folder outside
the checkout.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/verification.rst](doc/verification.rst): the testbench and reference model
- [doc/model_check.rst](doc/model_check.rst): protocol model checks
- [runs/README.rst](runs/README.rst): layout runs and their records
