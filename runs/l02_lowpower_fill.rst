l02: metal fill of the low-power derivative
===========================================

The derivative (l01, a3) was filled by ``make lp-fill`` with the plan of run
f01, on its own unfilled extraction, and timed with ``make check-fill-timing
LEVEL=lp``. Its routed layout is release 1.1's (the DEF hashes as before).

========= ================================== ========= ======= ============ ===========
Attempt   Keep-outs                          Setup     Hold    core_clk     Electrical
                                             (ns)      (ns)    skew (ns)    misses
========= ================================== ========= ======= ============ ===========
unfilled  --                                 +0.291    +0.094  0.285        0
b1        f01's plan: clock 2.0 um, nets      +0.326    +0.090  0.299        1
          near a limit at +20%
b2        clock 3.0 um, nets near a limit at  +0.326    +0.090  0.299        0
          +40%
b3        clock 2.0 um, nets near a limit at  +0.326    +0.090  0.298        0
          +40% (shipped)
========= ================================== ========= ======= ============ ===========

Setup is at the slow corner in the functional mode (+0.532 ns in shift mode
for b3), hold the least over three corners and both modes. The unfilled row is
sign-off's figure of release 1.1, and the skew there is the project's clock
check on the unfilled extraction.

The setup and hold of b1 to b3 in the table were read by the first version of
the timing check, which read the constraints before the wires. On the
unfilled extraction it read +0.337 ns of setup, 0.046 ns above sign-off's
+0.291 ns. The cause: the constraints give the port budgets against the
register nearest the mean clock arrival, and that register was chosen from
delays without wires. Sign-off's worst path here starts at the input port
``cpu1_req_valid``, so its slack moved with the choice, while on the frozen
revision the worst path is between registers and the two agreed. The check
now reads the parasitics first. Re-read so, with ``make check-fill-timing
LEVEL=lp`` on the working build at the commit that corrected it:

=================== ========= ========= ============ =====================
Extraction          Setup     Shift     Hold         Worst setup path
                    (ns)      (ns)      (ns)
=================== ========= ========= ============ =====================
unfilled            +0.291    --        --           ``cpu1_req_valid`` to
                                                     ``u_port1.head_entry_q[72]``
b3 filled           +0.275    +0.532    +0.096 fast  the same
=================== ========= ========= ============ =====================

The unfilled figure now equals sign-off's to the picosecond, and fill costs
the derivative 0.016 ns of setup. b1 and b2 were not read again.

The fill stage's own query of the nets nearest failure (``flow/fill_nets.tcl``)
still reads the constraints before the wires. A copy of it with the wires read
first was run outside the flow on each level's unfilled extraction, in the
functional mode, and its keep-out list compared with the shipped one:

========== =============== ========================== ===================== ============
Level      Nets kept out   kept 1.0 um, not needed    not kept, would be    1.0 um, would
           (shipped)       by the corrected ranking   1.0 um                be 2.0 um
========== =============== ========================== ===================== ============
frozen     6,006           273                        7                     0
ECO        6,043           243                        7                     0
derivative 6,854           38                         267                   14
========== =============== ========================== ===================== ============

The shift mode's lists are the same either way. So the frozen revision and
the ECO keep fill from some nets that the plan does not name, which costs only
density, while the derivative lays fill 0.42 um from 267 nets of paths with
0.4 to 0.8 ns of slack and 1.0 um from 14 nets of paths under 0.4 ns, nearer
than the plan says. The corrected timing check judges the filled layouts as
they are, and all three meet setup, hold and the limits with fill. The query
was left as it is, since changing it changes the fill of every level and the
records made from it; the deviation stays listed.

b1 put one buffer output over its limit::

    load_slew64289/X                        0.30    0.33   -0.03 (VIOLATED)

That net carried less than 0.25 pF unfilled, so it was not among the 21 nets
that break a limit with 20% more wire capacitance. At 40% the query names 205
nets, and none breaks a limit with fill. The skew rose by 0.013 to 0.014 ns
in every attempt, and a wider keep-out beside the clock nets (b2) did not lower
it: the latest and earliest flops both moved later by about 0.05 ns, on gated
branches. The derivative's tree keeps 0.002 ns of its 0.30 ns bound, the least
of the three levels, and its SRAM lead stays at 0.242 to 0.723 ns.

Fill in b3 adds 4.0% to all signal nets, 3.1% to the 4,888 clock nets and 2.1%
to the nets of the 100 worst paths. Density by the kit's deck:

============ ========= ========== =============================================
Rule         Limit     b3         Attempts b1 and b2 (the fill script's measure)
============ ========= ========== =============================================
AFil.g       35%       34.03%     the same Activ fill
M2.j         35%       34.25%     35.3%, 33.8%
M3.j         35%       34.62%     35.4%, 34.6%
M4.j         35%       33.90%     35.9%, 33.1%
M5.j         35%       36.81%     39.8%, 38.4%
windows      25%       27.11%     28.1%, 26.0% least
============ ========= ========== =============================================

The fill script's own measure reads up to 2 points above the deck over the
block, so b1's Metal4 may have met 35%. It also broke a limit, so Activ,
Metal2, Metal3 and Metal4 stay listed for the derivative with the die's share
in the integration notes. b1 and b2 were not run through the deck.
