r12: the whole sign-off from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
d88c7f8, with an empty build folder and eight threads. It rebuilt every stage
(synthesis, floorplan, placement, clock trees, routing, GDS) in about eight
minutes and ran the whole sign-off in 64 minutes, 72 minutes in all. The
placement and clock tree were bit for bit those of r11a. The route stage is
r11a's with the clock slew repair: one buffer (``clock_slew_0``) now drives the
three flops of ``clknet_leaf_542_core_clk`` that sat beyond an SRAM from their
leaf buffer. The routed rounds ended after round 3 with setup +0.051 ns at
the slow corner, hold +0.055 ns, and no slew, load or clock slew violation by
the flow's scaled extraction.

The run ended in SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record did not apply (record because the run wrote
``runs/signoff.csv``, which is committed as the run wrote it).

============ ============================================================
Check        Result
============ ============================================================
slack        setup +0.194 ns (``u_bank3.row_shown_q`` to
             ``u_port0.rsp_data[49]``, functional mode, slow corner), hold
             +0.073 ns, shift mode setup +1.847 ns, recovery +0.985 ns
electrical   every slew, load and fanout limit met, every port buffered
clocks       clock slew 100 ps at the typical corner (at most 150), port
             skew 0.378 ns on core_clk (at most 0.5)
drc          no marker of the kit's 862 rules; the SRAMs are black boxes and
             density was not checked
lvs          clean, SRAMs as the kit's black boxes
antenna      passed
ir           0.196% on VDD (2.35 mV) and 0.179% on VSS, static, fed at the
             TopMetal2 pin shapes
power        56.29 mW on the workload run at the typical corner, 100% of
             pins annotated, glitch power left out
equiv        1,054 outputs and 15,758 registers proved equal to the
             synthesized netlist
rtl          the netlist matches the RTL with scan_en and test_mode at 0
coverage     lines 99.7% (642 of 644), branches 98.9% (259 of 262)
mutants      28 of 30 caught (93.3%), control logic 20 of 20; survivors 4 and
             19, explained in the verification document
bench        16 items, interval 24 cycles, burst stall 0
============ ============================================================

The uncovered lines are two lines and a branch of ``rtl/l2c_miss.v`` (250 and
251) and one branch each in ``rtl/l2c_reset_sync.v`` (23) and
``rtl/l2c_tag_pipe.v`` (227).

Own checks
----------

``make check-layout`` on r12, which is the same layout:

======================== =======================================================
Check                    Result
======================== =======================================================
floorplan and scan       passed: utilization 62.7%, tag channel 55.5% used with
                         96.3% of the tag pipeline in it, 15 chains of 1,019 or
                         1,020 flops on core_clk and one of 471 on fab_clk
clock tree, slow corner  FAIL: core_clk skew 0.583 ns (2.611 to 3.194 ns)
                         against 0.30 ns, SRAMs 0.547 to 0.882 ns ahead of the
                         flops' mean against 0.2 to 0.8 ns; fab_clk 0.241 ns
clock tree, fast corner  FAIL: core_clk skew 0.308 ns against 0.30 ns; fab_clk
                         0.191 ns
TopMetal2 spacing        52 shapes, none wider than 5 um, no violation
======================== =======================================================

The clock-tree check's bounds are the project's own, tighter than sign-off's
port skew of 0.5 ns. Its skew is the spread of all flops' arrivals, related
or not. The failures stay open in ``signoff/pending``.

``make sim-scan`` shifted a pattern through all 16 chains of the routed
netlist, and ``make sim-reset-x`` found no X or Z on any output after reset
in the functional mode. CI ran both, with their self-checks, on a fresh clone
of d88c7f8 in 19 minutes.

The reports are in ``build/signoff/pyroxene_l2c`` of the clean checkout's
build folder, which is not kept in the repository.

Hand-off views and antennas
---------------------------

``make views`` wrote the hand-off views of the same layout, and
``checks/views.py`` passed all 25 of its items. The fast model's
clock-to-output is at most 0.47 of the slow model's on each of the 1,053
clocked outputs (worst ``pte_req_out[0]``, 1.176 against 2.480 ns), so
neither model carries the other corner's delays. The slow model gives a
minimum ``core_clk`` period of 7.95 ns. The models leave out the clock-domain
crossing bounds, as the writer warns for exceptions with ``-to``.

``make check-antenna`` ran the kit's antenna deck, made stricter so that each
metal level counts only the diffusion joined up to it, on the GDS. It found
no marker in its 31 rules (about 25 minutes). Its self-check, a 400 um2 Metal1
plate on an inverter input, gave 14 markers from Ant.b_Metal1 upwards, and
the kit's own deck flags that plate too.
