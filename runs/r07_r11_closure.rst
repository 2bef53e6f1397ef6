r07 to r11: response bus, extraction and the row gap
===================================================

Sign-off of r06 missed setup by 0.54 ns on the response buses, although the
router's own extraction had met it. These runs cut the response path in the
RTL and brought the flow's timing in line with sign-off's. Each was judged with
``signoff run --only slack,electrical`` on its routed DEF (3 minutes), the
whole sign-off being left for the last one.

========= ================================================ ========= ========= ===========
Run       Change                                           Flow (ns) Sign-off  Electrical
                                                                     (ns)      at sign-off
========= ================================================ ========= ========= ===========
r07a      response bus as the OR of the banks' shown       -0.845    -1.222    12 slew,
          rows, port loads registered                                          5 load
r07b      r07a with the router's sign-off forecast on      -5.42 at  --        --
                                                           groute
r08       repair may spend area, 0.4 ns setup margin at    +0.021    -0.441    13 slew,
          the tree, vias at the LEF's resistance                               3 load
r09       r08 with slew and load margins and reset nets    stopped   --        --
          free for repair                                  at groute
r10       r09 with the reset nets held again               stopped   --        --
                                                           at groute
r11a      row gap 40 um wider, routed repair in rounds on  +0.053    +0.250    passed
          the corner-scaled extraction                               hold
                                                                     +0.073
r11b      r11a with estimates from the extraction rules    +0.022    +0.156    1 slew
========= ================================================ ========= ========= ===========

Flow figures are setup at the slow corner in the functional mode, from the
stage report after routing. Sign-off figures are its worst setup over all
modes and corners, and hold where given.

Findings
--------

- **r07a.** The response paths met, and the worst paths became the
  duplicate-tag compare (``u_bcast.g_core[0].raw_q`` to ``inv_sent``) and the
  error-injection mask to the ports' entries. Their wires ran at 1.7 to 3.9 ns
  a millimetre against about 0.15 for a buffered wire. The router's repair at
  global route had stopped where 1% of the period cost more than 1.2% of area,
  and took its own repairs back twice.
- **r07b.** The router's forecast of sign-off read the clocked layout at
  -2.77 ns and the global routes at -5.4 ns, far below what sign-off read on
  r06, and was dropped.
- **r08.** The router's extraction had taken each via at 0.002 ohm, as the
  platform's wire values overwrite the technology LEF's resistance with their
  estimate in kilohms. With the LEF's values the router read r08 at +0.021 ns,
  where sign-off read -0.441 ns. Sign-off's loads on the worst path were 10 to
  12% higher: it times the slow corner with 1.12 times the capacitance of the
  typical extraction and the fast corner with 0.88 times (2,014, 1,798 and
  1,582 pF of wire on r06). The flow now does the same by scaling its SPEF.
  A net from the centre to all four ports' response gates
  (``net10001``, 1.06 pF) broke the slew limit at 4.3 ns.
- **r09 and r10.** Global routing overflowed in the gap between the two data
  macros of each bank row (x about 1,900 to 2,030 um), where 2,184 gcells were
  reported congested against 99 in r08, and the incremental route after
  repair stopped with GRT-0232. Both runs started from the same placement as
  r08, so the gap was on the edge already.
- **r11a.** The east strip gave 40 um to the row gap (131 to 171 um). Global
  routing still asks up to 156% near (1944, 1138) um but routes, and the
  repaired global routes read -0.166 ns. The routed repair now runs in rounds
  on the scaled extraction until setup, hold, slew and load are met (four
  rounds, the third one worse and the fourth better again). Sign-off read
  setup +0.250 ns and hold +0.073 ns, with every slew and load limit met.
- **r11b.** Estimates from the extraction rules brought the global routes
  close to the extraction (+0.301 ns), but the routed rounds ended with one
  pin at 4.0 ns of slew. r11a was taken.

Final r11a layout
-----------------

================================ ========= =========== ========== ==========
Stage                            WNS slow  TNS slow    Hold slow  Hold fast
================================ ========= =========== ========== ==========
clock tree                       0.470     0           0.162      0.031
global route, no repair          -3.072    -135.9      --         -0.449
after two repair rounds          -0.166    -0.48       --         -0.400
routed, round 0                  -0.603    -31.5       0.012      -0.070
routed, round 4, final           0.053     0           0.224      0.059
================================ ========= =========== ========== ==========

The final layout has 86,193 cells without fill at 62.7% utilization. A clean
checkout of commit e1d81dd rebuilt the same placement and clock tree,
bit for bit, with eight threads.

On the r11a netlist all 16 scan chains shift a pattern end to end
(``make sim-scan``), and no output carries X or Z after reset in the
functional mode (``make sim-reset-x``). Before the scan outputs were gated by
``test_mode``, eight of them showed X in the functional mode on r06.

The reports are in ``build/signoff/r07a_timing`` to ``r11b_timing`` of the
build folder, which is not kept in the repository.
