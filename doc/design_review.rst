Pyroxene-L2C design review
==========================

The plan was reviewed before design work began by working concrete cases
through it step by step and recording only faults that could be shown with a
failing case. Rows R1 to R13 are the result, and rows L1 to L6 are cases found
after that review whose fixes changed the architecture. Each fix is part of the
plan and of Pyroxene-L2C interface, and no fix eases a requirement.

Severity is high for wrong data, a lost request, a hang or a missed exit
criterion, medium for a missed target or a floorplan that does not close, and
low for a fallback that does not work. A row is closed when the test or run
that covers it exists and passes, and the row then names that run and its
commit. The bench runs are those of Verification, section "Runs". All twelve
passed on both RTL revisions at commit 6f507a7. The ECO runs, listed in the
same section, pass on the ECO revision, which ``eco/rtl.patch`` makes from the
frozen RTL (Verification, section "Results"), and the layout ECO is recorded
in Runs (e01). The layout runs r01 to r06 are recorded in Runs and were
committed with 3704664 (r01) and c7bdb89 (r02 to r06), together with the
floorplan, clock-tree and TopMetal2 checks in ``checks/``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 24 8

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1. The tags are captured at their pins at the end of t1, so the
       compare cannot be in t1. Shifting the later steps made slots seven
       cycles long and the per-core interval 28 cycles.
     - high
     - Compare in t2, with the hit way driving the bank row address in the
       same cycle. The sharer flags load the ports' invalidation registers at
       the end of t3, so the pulses are still at the pins in t4.
     - bench run workload (``FIGURE core_op_interval_cycles`` is 24.00 and
       the run fails above 24), and ``cpuN_inv_valid`` and every response
       compared with the model in every cycle of all twelve bench runs
     - closed, bench at 6f507a7
   * - R2. With cores 1 to 3 idle, core 0's fill miss waited for its tag
       write, which waited for the t1 of a slot that never came.
     - high
     - A queued tag write also takes a cycle with no slot in progress, and no
       slot opens in that cycle.
     - bench run idle_fill (one core missing alone, and all four missing at
       once)
     - closed, bench at 6f507a7
   * - R3. The victim stayed valid while the new line's beats overwrote its
       rows, so another core's fill of the victim hit and got the new line's
       bytes with good check bits.
     - high
     - The miss clears the victim's valid bit in its own t3 and a slot with a
       miss never releases early. The tag is written after the last beat and
       forwarded to a same-set slot's compare.
     - bench run collisions (a victim hit during a miss, with slow and fast
       memory)
     - closed, bench at 6f507a7
   * - R4. Cores 0 and 1 missed on one line in consecutive slots, and both
       allocated it, so the line was valid in two ways.
     - high
     - A fill or swap miss is matched against the other miss buffers in t2
       and waits on a match without reading memory.
     - bench runs collisions (two and four cores filling one line) and
       idle_fill, with the model's check on every tag write that no set
       holds a line twice
     - closed, bench at 6f507a7
   * - R5. The restructured RTL copied the head into a staging register,
       which opened its slots a cycle later than the original's and used older
       write-queue state.
     - high
     - The eligibility rules are specified from registered state (eligible
       from the cycle after a request becomes the head, owner chosen in the
       cycle before the slot), and both revisions build them.
     - all twelve bench runs (workload, random with seeds 1 and 2,
       collisions, errors, timeouts, resets, registers, idle_fill, entries,
       fetches, sets) on the original and the restructured RTL, compared
       cycle by cycle with the model
     - closed, bench at 6f507a7
   * - R6. (ECO) With early release, two stores to one doubleword in
       consecutive slots read it before the first write landed, and the
       second wrote back the old byte.
     - high
     - A slot releases early only when the next owner's head is on another
       bank.
     - ECO bench runs eco_same_word (a store, swap or fill of the same
       doubleword or bank in the next slot, and of the same doubleword in
       the slot after a release), eco (random traffic with the bit set and
       cleared) and eco_off (the same stimuli with the bit clear), on the ECO
       revision (``make sim-eco``)
     - closed in the ECO revision's RTL, layout ECO open
   * - R7. (ECO) With ``mc_wr_ready`` low and three stores queued, a released
       store filled the queue and the next owner, chosen from three entries,
       met a full queue.
     - high
     - Queue space counts stores and swaps granted and not yet entered.
     - ECO bench runs eco_full_queue (a release with three entries queued and
       ``mc_wr_ready`` low, the stall ending at 12 points), eco (long
       ``mc_wr_ready`` stalls) and eco_off, with the model's check that the
       write queue never overflows, on the ECO revision
     - closed in the ECO revision's RTL, layout ECO open
   * - R8. An LDSTUB meeting a double error put 0xFF into the write queue
       before the error was found, so the refetch returned 0xFF and the lock
       never freed. A partial store merged into the bad word and re-encoded it
       as good.
     - high
     - A swap's new word goes to memory only after its old word checks clean,
       and on a double error it writes nothing and runs again as a miss. A
       partial store meeting a double error writes nothing to the bank and
       clears the line.
     - bench run errors (injection under swap, LDSTUB and partial store)
     - closed, bench at 6f507a7
   * - R9. Core 1 stored to a line in each of its slots while core 0's fill of
       that line was fetched, and each store forced a refetch, so the fill
       never completed.
     - medium
     - A store or swap is not eligible while a miss buffer holds its line.
     - bench run collisions (a store stream to a line under fill, with a
       bound of the fetch plus 120 cycles on the fill)
     - closed, bench at 6f507a7
   * - R10. A double error in a duplicate-tag entry was taken as a miss, so a
       store sent no invalidation and the core kept old data. A double error in
       a posted store's buffer entry reached the bank as a good word.
     - high
     - A double error in a duplicate tag counts as a sharer and is logged in
       ``DUP_ERR``. A request whose buffer entry or bus word fails its check
       writes nothing and is answered with ``err``.
     - bench runs errors (injection into duplicate tags, buffer entries and
       the bus word) and entries (every header field of a port entry)
     - closed, bench at 6f507a7
   * - R11. With both tag arrays and two duplicate-tag arrays below the
       corridor, each of the two channels there got about 64 um, against about
       120 um that the tag logic needs.
     - medium
     - All four duplicate-tag arrays stack above the corridor with two
       compare channels, and the tag arrays sit below it around a 300 um
       channel.
     - layout runs r05, r06 and r11a, with ``checks/floorplan.tcl`` (macros
       facing their channels, halos free, and the tag channel's use)
     - closed on r11a. The tag channel between the halos is 784 x 261 um and
       52.8% used after placement, under the placement density of 70%, and
       1,238 of the 1,286 tag pipeline cells (96.3%) lie in it, against the
       check's least of 90%. The check failed as it should on the unplaced
       floorplan (0 of 978 cells in the channel)
   * - R12. ``mc_rdata`` fed both bank channels, which are about 590 um apart
       with SRAM rows between them, and the only short path was the 40 um east
       halo that the corridor's 381 pins already needed.
     - medium
     - ``mc_rdata`` enters at channel A, and a registered copy runs to channel
       B through a 100 um strip along the east edge, taken from the spine. The
       corridor's east pins use Metal3 and Metal5.
     - layout runs r05 and r06 (global route without overflow, worst
       congestion in the row gap at the top of the corridor, not at the east
       edge, and detailed routing without violations)
     - closed, r05 and r06 at c7bdb89
   * - R13. The fallback for a small synthesis result changed the height of
       the die but not its width, which is fixed near 2,980 um by the macro
       column, the spine and a bank row.
     - low
     - The breakpoint is stated (1.35 mm2 of cells). Below it the check-bit
       macros move into the bands, which lets the core narrow to about
       2,780 um.
     - layout runs r01 (first synthesis, 1.33 mm2, below the breakpoint) and
       r02 (outline derived from the measured area)
     - closed, r02 at c7bdb89. The outline was derived from the area of the
       synthesis of r02 onwards (1.41 mm2), 2,874.72 um wide against
       2,980 um. The layout of r01 itself was still widened to the full
       arrangement
   * - L1. A second miss in a set, taken before the first miss's fill had
       finished, could be given the same victim way, and both fills wrote its
       rows.
     - high
     - The victim choice excludes all ways reserved by other fetching or
       filled miss buffers. The other cores hold at most three, so one way
       is always free.
     - bench runs collisions (four misses in one set) and fetches (a miss
       beside a filled buffer), with the model's check on every tag write
     - closed, bench at 6f507a7
   * - L2. Clearing a duplicate-tag entry with a double error lost the only
       record of the core's L1 copy, so later writes to the line sent no
       invalidation.
     - high
     - The entry is left as it is and counts as a sharer for each write to the
       set until the owner's next fill into that way rewrites it.
     - bench run errors (a duplicate-tag double error followed by writes)
     - closed, bench at 6f507a7
   * - L3. Fill beat 0 left before the second row had been checked, so a
       double error there was found after half the line had been delivered.
     - high
     - Beats leave in t6 and t7, after both rows are checked. The next slot's
       response comes no earlier than t12, and the 24-cycle rate holds.
     - bench runs errors (a double error in a fill's second row) and
       workload (``FIGURE core_op_interval_cycles`` is 24.00)
     - closed, bench at 6f507a7
   * - L4. (ECO) A swap that released early entered the write queue in its
       t5, the cycle in which the next slot, opened in t3, entered its store.
       The queue has one write port.
     - high
     - A hitting swap enters in t2 as a held entry, committed in t4 when its
       old word checks clean and cancelled on a double error.
     - ECO bench runs eco_swap_store (a released swap's entry and the next
       slot's store or swap, with entries queued, with a cancelled swap and
       with ``mc_wr_ready`` at 50%), eco and eco_off, on the ECO revision
     - closed in the ECO revision's RTL, layout ECO open
   * - L5. An invalidate run while its line was being fetched found nothing,
       and the fill then brought the line in behind it.
     - high
     - An invalidate is not eligible while a miss buffer holds its line.
     - bench runs collisions (an invalidate while its line is fetched) and
       entries (a fill stored as an invalidate)
     - closed, bench at 6f507a7
   * - L6. A miss waiting on another buffer's fetch was never run again when
       that fetch ended in a memory error.
     - high
     - The fetch's owner is answered with ``err`` in its next slot, and the
       waiting misses run again in their cores' next slots. The first to miss
       starts its own read.
     - bench runs errors (``mc_rdata_err`` with misses waiting) and fetches
       (a second miss swept across a failing fetch)
     - closed, bench at 6f507a7

Low-power derivative
--------------------

Rows P1 to P5 are findings on the plan for the low-power derivative
``pyroxene_l2c_lp``, made before its layout. Each names the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 24 8

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - P1. Signing off three levels did not fit a session: release 1.0's
       ``make signoff`` took 12,569 s for two levels, and two sign-offs
       cannot run side by side in the machine's memory.
     - medium
     - ``make signoff`` and ``make release`` take ``LEVELS``. The released
       levels are held by the hashes of their routed DEF and GDS
       (``runs/release_1_0.sha256``, from a build of d37c719, GDS dates left
       out), so a release of the derivative signs off that level alone.
     - ``make check-released`` (CI part ``released``): both released levels
       rebuilt to the listed hashes after every change to a shared layout
       script; ``make check-released-selfcheck`` fails a DEF with one cell
       moved by a site
     - closed
   * - P2. The bench compares ``cpuN_rsp_data``, ``inv_addr`` and
       ``mc_rd_addr`` every cycle and wants ``mc_wr_data`` zero while
       ``mc_wr_valid`` is low, so holding a port bus to save power fails in
       its first idle cycle.
     - high
     - The power patch changes no port and no register's loaded value. It
       moves existing enables into clock gates and drops the hold
       multiplexers, and the breakdown that chose it was measured first
       (plan, section "Low-power derivative").
     - the locked bench on the derivative's RTL, cycle-exact against the
       model: ``make sim-lp sim-lp-all`` (20 runs, CI part ``bench-lp``),
       Verilator, and sign-off's bench and gate-level checks
     - closed
   * - P3. The locked open-items row ``*`` also covered the released levels,
       so a regression of a released level from a shared script could end
       OPEN with exit 0.
     - medium
     - ``tb/pending`` names ``pyroxene_l2c_lp`` only, and ``signoff/pending``
       is gone. A released level now fails on any failed item.
     - ``signoff lock`` with the narrowed row; CI's sign-off parts of the
       released levels run with no row for them
     - closed
   * - P4. ``make signoff`` looked only at exit codes and printed that the
       revisions passed, while SIGNOFF OPEN exits 0.
     - medium
     - ``make signoff``, ``make release`` and CI print each level's verdict
       as sign-off gives it. An OPEN level is named "OPEN, not signed off"
       and never counted as passed.
     - ``make check-verdicts-selfcheck`` (in CI): a run that ends OPEN must be
       printed as open and not signed off; it failed when OPEN was counted
       as a pass
     - closed
   * - P5. The timing models are written from the functional constraints, so
       they have no shift-mode arcs, and a comparison in both modes fails on
       the released views.
     - medium
     - The models are compared with flat timing in the functional mode only,
       and the integration notes say that shift mode is timed from the
       netlist and SPEF.
     - ``make check-timing-models`` on all three levels and its self-check
       (the slow model as the fast one fails); the released models fail it
       at 229 input checks, the derivative's corrected models pass
     - closed for the derivative; the released models stay as released

Metal fill
----------

Rows F1 to F4 are findings on the plan for the metal fill of all three levels
(release 1.2), made before the fill stage was written. Run f01 is the trial on
the frozen layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 24 8

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - F1. Filling to the windows does not meet the global minimum of 35%:
       the SRAMs take no fill on Metal1 to Metal4, so the rest of the block
       must reach about 34% on Metal2, which needs fill near the least
       spacing over most of the core.
     - medium
     - The spacing plan was set from measured trials, not from the rules'
       least spacing (f01): fill at the least space between fill shapes,
       with wider keep-outs only where timing and limits need them. Activ,
       Metal2 and Metal3 stay under 35% over the block after the attempts
       A3, E and F, and are listed with their figures and the die's share.
     - run f01 (density by the kit's deck and capacitance by class for each
       trial); sign-off's density check on every level
     - closed in release 1.3: the fill drawn to the deck's rules (run f02)
       meets every global minimum on every level by the deck (Metal3
       37.57% the least, Activ 38.98%), and ``tb/pending`` holds no row;
       release 1.2's record runs had ended SIGNOFF OPEN on AFil.g, M2.j,
       M3.j and, on the derivative, M4.j
   * - F2. Fill breaks electrical limits that name no path: the route stage
       holds loads only 10% under their limits.
     - high
     - The keep-out query takes every net that breaks a slew or capacitance
       limit with 20% more wire capacitance (52 on the frozen layout) and
       keeps fill 2.0 um from it on its layer and the layers next to it. The
       check with fill includes slew, capacitance, fanout and clock-pin slew.
     - f01 trials D (``u_pt.rsp_stage2_q[61]`` at 0.30 pF) and E; ``make
       check-fill-timing`` on every level
     - closed
   * - F3. The ECO revision's own logic was repaired without fill, and its
       long new paths could go negative once filled.
     - high
     - Fill is laid once, after the ECO route, with the keep-outs found on
       the ECO layout's own extraction. Timed with its fill, the ECO revision
       meets setup by 0.133 ns and hold by 0.076 ns, so neither released
       revision needed a repair, and the ECO stays at 188 cells.
     - ``make check-fill-timing-eco``; ``make check-eco-cells``
     - closed
   * - F4. The hashes covered the routed files, not the filled ones that
       ship.
     - medium
     - ``runs/release_1_2.sha256`` holds the routed and the filled DEF and GDS
       of every level, read by ``make check-released`` and CI. Each level's
       filled layout is held to its routed one by sign-off's frozen check.
     - ``make check-released-selfcheck`` (a fill shape moved by 1 um in a
       copy of the filled DEF fails); the frozen check in the frozen
       revision's sign-off and ``make check-fill-frozen-eco``,
       ``check-fill-frozen-lp``
     - closed

Rows D1 to D5 are findings on the plan for release 1.3, which fills every level
to the kit's rules so that each meets the density minima on its own area. Run
f02 is the trial on the frozen layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 24 8

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - D1. A load limit broken by the denser fill had no fix on the released
       revisions: the screen of 20% more wire capacitance missed nets that
       fill puts over a limit.
     - high
     - The fill stage lays the fill on a copy first and times it with the
       fill as grounded metal. Every net that the copy puts over a limit or
       on a failing path keeps fill 2.0 um away, and the fill is laid again.
       The copies named 7 nets on the frozen layout, 7 on the ECO revision
       and 4 on the derivative, all output pins at 0.30 to 0.66 pF against
       0.30 or 0.60 pF. With their keep-outs every level meets every limit,
       so no routed layout was repaired and the ECO stays at 188 cells.
     - run f02; ``make check-fill-timing`` and ``check-fill-timing-eco`` on
       every filled layout; ``make check-eco-cells``
     - closed
   * - D2. The clock nets were taken from the DEF's signal type, which nets
       behind clock gates or made by the tree may not carry, and the query
       read the constraints before the wires.
     - medium
     - ``flow/fill_nets.tcl`` reads the wires first and takes the clock nets
       from the timer's clock network. Both queries give the same clock nets
       on every level (3,650, 3,650 and 4,888, every clock-gate output
       included), so the derivative's rise in skew did not come from there.
       Its skew with fill is 0.299 ns against 0.30 ns at the slow corner and
       0.201 ns at the fast corner. The SRAM lead, which the plan bounds to
       0.2 to 0.8 ns at both corners, was judged at the slow corner only.
       Judged by group at the fast corner, two of the derivative's nine
       groups lie under 0.2 ns (compare_lower 0.095 ns, channel_a_lo
       0.168 ns), and so do three of the frozen revision's (0.190 to
       0.200 ns) and one of the ECO revision's (0.188 ns), unfilled as well.
       The trees were aimed at 0.5 ns at the slow corner, and the lead
       shrinks to about 0.4 of it at the fast corner. The derivative's two
       groups take earlier taps on its routed database.
     - run f02 (clock-net counts of both queries); the clock tree's check
       with fill at both corners in ``make check-fill-timing LEVEL=lp``;
       ``make check-sram-lead`` on every level
     - closed. On the layouts r21, e11 and l08 every SRAM group leads by
       0.2007 ns or more at the fast corner, the derivative's tree being
       aimed at 0.60 ns, and the route stage's clock trim holds the skew
       with fill at 0.279 ns or less (record ``runs/r21_clock_trim.rst``)
   * - D3. The derivative's repair aimed at release 1.2's one net, its
       routed hashes were not renewed, and its Metal4 figures came from the
       fill script's own measure.
     - medium
     - The derivative's copy names its own nets (4, ``load_slew64289``
       among them), and they keep fill 2.0 um away instead of having their
       drivers sized up, a keep-out that costs no density rule (Metal4
       39.89%). The 205 nets of the 40% screen are gone. The derivative's
       routed layout changes by its moved SRAM taps (run l03), so its routed
       and filled hashes, recorded timing and power were taken again
       (setup +0.270 ns, hold +0.094 ns, 45.12 mW, record run of f626d18).
       Every density figure is now the deck's.
     - ``make check-fill-timing LEVEL=lp``; ``make report-density
       LEVEL=lp``; ``make check-hashes`` against ``runs/release_1_3.sha256``
     - closed
   * - D4. The estimate assumed a spacing that the stage did not use, and
       counted area that Activ fill cannot take.
     - medium
     - The stage reads the fill width and space from the kit's full deck
       (1.0 and 0.42 um) and uses 0.42 um for its own test of close shapes
       too. Activ fill now covers 463,140 um2 of the 648,363 um2 that no
       cell covers (71%, against 28%).
     - run f02 (density per rule by the deck, Activ fill area)
     - closed
   * - D5. TopMetal fill cannot take the dense pattern.
     - low
     - Only Metal1 to Metal5 and Activ take the new rectangles. TopMetal1
       and TopMetal2 keep the kit's 5 x 10 um shape at 3 um (40.07% and
       43.20%, under their maximum of 70%).
     - sign-off's DRC with the kit's main and extra rules on each filled
       layout: 0 markers in the record runs of release 1.3 (frozen and ECO
       e83a7c2, derivative f626d18)
     - closed

After release 1.3: RTL mends
----------------------------

Rows M1 and M2 are faults of the frozen RTL, and so of all three levels, found
after release 1.3. Every level was laid out again with the mended RTL (record
``runs/r17_mended_layouts.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 24 8

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - M1. Core 0's fill of a line missed while core 1 kept invalidating the
       same line. At the tag write core 1's invalidate became eligible
       together with core 0's rerun, won the round robin, and dropped the
       line, so the rerun missed again. Core 0 was answered after all 30
       invalidates, with 31 reads of the line on ``mc_rd``.
     - high
     - An invalidate is also not eligible while a miss buffer is filled
       with its line (Pyroxene-L2C interface, section "Eligibility", rule
       5), so the rerun hits first. The reference model has the same rule.
     - ``+test=fill_invalidates`` in the bench lists and every level's
       sign-off bench (answer bound L+29, one read of the line), and ``make
       sim-mend`` on the original, restructured, ECO and derivative RTL,
       with ``make sim-mend-selfcheck`` failing on each without the mend
     - closed in RTL; layouts in ``runs/r17_mended_layouts.rst``
   * - M2. The status crossing loaded its holding register in the fab_clk
       cycle in which a core reset changed it, so a read of STATUS,
       DUP_ERR, CE_COUNT or UE_COUNT could return a mix of old and reset
       bits.
     - high
     - ``l2c_handshake_stream`` loads ``hold_q`` and toggles its request
       only while its out-of-reset flop is set, so a source reset never
       changes ``hold_q`` and no snapshot from before the reset is sent
       after it. The derivative's clock gate on ``hold_q`` takes the same
       enable.
     - ``tb/l2c_stream_tb.sv`` in ``make sim-mend`` (resets at every phase
       against a loading fabric side) and its self-check
     - closed in RTL; layouts in ``runs/r17_mended_layouts.rst``
