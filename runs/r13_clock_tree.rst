r13: core clock skew on the routed layout
=========================================

The project's clock-tree check failed on r12 with 0.583 ns of ``core_clk``
skew at the slow corner against its own bound of 0.30 ns, and with the SRAMs
clocked up to 0.882 ns ahead of the flops' mean against 0.8 ns. The tree
builder had reported 145 ps. These runs start from r12's placement, which
they keep bit for bit, and change only the clock tree and the routed repair.

Causes
------

We compared each register's clock arrival on the estimated wires of the tree
stage with its arrival on the extracted wires after routing.

- Each SRAM group's buffer was wired straight to its tap on the tree, over up
  to 1.2 mm, and three groups hung on one trunk net. That load slowed the
  flops behind those taps and took the timer's skew of r12's tree from 0.15 to
  0.28 ns before any routing.
- The SRAM lead was aimed against the mean of the early and late arrivals,
  which lay 0.18 ns below the late mean that the check reads, so the SRAMs
  came out that much further ahead than aimed.
- No layer up to Metal5 crosses an SRAM row from north to south, so tree nets
  that cross the rows detour by up to four times their length. Behind such
  nets the small tree cells came out far slower than estimated (up to 0.20 ns
  for sizes 1 and 2, 0.26 ns for size 4), and sizes 8 and 16 about 0.11 ns.
- The routed repair put a buffer in front of three slow register clock pins,
  which made them the latest registers of the tree, 0.29 ns behind their leaf.

Changes
-------

- The tree is built from ``sg13g2_buf_8``, ``buf_16``, ``inv_8`` and
  ``inv_16`` only, with the wider routing rule on every level but the nets at
  the registers.
- Each SRAM group gets a second buffer beside the tap's driver, which takes
  the long wire, so the tap carries one input pin.
- The lead is aimed against the flops' late mean, as the check reads it.
- A slow register clock pin gets a copy of its leaf driver at the same depth
  instead of a buffer in front of it.
- A pin that stays over its slew limit for two routed rounds gets the
  strongest buffer or inverter of its driver's kind, kept from later repairs.

Runs
----

Skew and lead are from ``checks/clock_tree.tcl`` on the routed DEF. The tree
column gives the tree builder's skew, then the timer's on the estimated wires
after the SRAM branch. Route setup and hold are the flow's last routed round
(scaled extraction, slow corner setup, worse hold of both corners).

======= ================================== ============= ========= ============== ============== ==============
Run     Change                             Skew slow /   SRAM lead Tree           Route setup /  Sign-off
                                           fast (ns)     (ns)                     hold (ns)
======= ================================== ============= ========= ============== ============== ==============
r12     reference                          0.583 / 0.308 0.55-0.88 145 ps / 0.277 0.051 / 0.058 +0.194 / +0.073
r13b    cells 4 to 16, second SRAM         0.433 / 0.241 0.41-0.72 113 ps / 0.125 0.052 / 0.047 not run
        buffer, late mean, driver copy
r13c    cells 8 and 16                     0.435 / 0.257 0.52-0.78 102 ps / 0.109 0.061 / 0.048 not run
r13e    and the wider rule on every level, 0.341 / 0.204 0.47-0.76 as r13c        0.065 / 0.076 not run
        late leaves moved to earlier taps
r13f    r13c and the wider rule            0.358 / 0.205 0.47-0.76 as r13c        0.056 / 0.052 +0.359 / +0.070,
                                                                                                1 slew pin over
r13g    and sizing of lasting slew pins    as r13f       as r13f   as r13c        0.056 / 0.052 not run
r13h    and the new size kept              0.358 / 0.205 0.47-0.76 as r13c        0.056 / 0.052 +0.359 / +0.070
======= ================================== ============= ========= ============== ============== ==============

r13b and r13c stopped at the flow's global-route gate (-1.04 and -1.40 ns
against -1.0 ns) and were routed with the gate lowered by hand. With the wider
rule on every level, global routes read -0.64 ns (r13e, r13f). r13d was r13e
without the leaf moves and was stopped in its routed rounds, since r13f repeats
it. The leaf moves of r13e took 0.02 ns off the skew and swung it from 0.36 to
0.48 ns and back over six rounds, because each move loads its new tap, so they
were left out.

On r13f sign-off's slack and clock checks passed, with setup 0.165 ns better
than on r12, but one pin was over its slew limit: ``rebuffer60360/A`` at
2.662 ns against 2.507 ns, at the end of a 0.58 pF net from an ``inv_4`` that
detours round the bank rows. The routed repair had left it for three rounds.
In r13g the new step sized the driver up, and the next repair sized it back
down, since it times the net on its short global route. r13h keeps the new
size, ends its routed rounds after round 5 with no slew or load violation,
and passed sign-off's slack and electrical checks (setup +0.359 ns, hold
+0.070 ns). It has 88,049 cells and 1.724 mm2 of cell area (63.4%), against
86,147 cells and 1.683 mm2 on r12, since the tree's cells are larger.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
b08ea44 with an empty build folder. It rebuilt every stage and reproduced
r13h exactly (the same routed rounds), and the whole sign-off ended in
SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record
did not apply. ``runs/signoff.csv`` is committed as the run wrote it.

============ ===================================== =====================
Check        r12                                   r13h
============ ===================================== =====================
slack        setup +0.194 ns, hold +0.073 ns       setup +0.359 ns (``u_regs.core_fields_q[7]``
                                                   to ``u_port0.head_entry_q[16]``), hold
                                                   +0.070 ns, shift setup +4.60 ns
clocks       port skew 0.378 ns on core_clk        port skew 0.219 ns on core_clk, clock
                                                   slew 70 ps at the typical corner
electrical   passed                                passed
ir           0.196% (VDD)                          0.190% on VDD, 0.214% on VSS (2.57 mV)
power        56.29 mW                              62.01 mW, of which 20.84 mW in the clock
                                                   network
drc, lvs     no marker, clean                      no marker (density not checked), clean
coverage     99.7% of lines, 98.9% of branches     the same
mutants      28 of 30, control 20 of 20            the same, survivors 4 and 19
============ ===================================== =====================

The power rose by 5.7 mW, because the tree now uses only the largest cells and
the wider rule on every level. The cell area rose by 2.5% and the routed
utilization from 62.7% to 63.4%. ``make views`` on r13h passed its check, and
``make check-layout`` gave the figures in the table above. ``make
check-antenna`` found no marker in r13h's GDS.

What stays open
---------------

``core_clk`` skew is still over the check's bound at the slow corner (0.358
against 0.30 ns on r13f). The remaining spread comes from tree nets that cross
the SRAM rows, which the tree builder does not see as detours. Clusters split
at the rows, or trunks on TopMetal1 across them, would address it. TopMetal1
carries the power grid and the flow keeps signals on Metal1 to Metal5, so
that is a change of plan and was not tried.
