Verification
============

The testbench drives the design and a reference model with the same inputs and
compares every output of the design with the model's in every cycle of its
clock. The model (``model/l2c_model.sv``) is written from the interface
specification alone. It keeps its own port buffers, slot state, tags, pseudo-LRU,
duplicate tags, data, miss buffers, write queue, beat register, line clears and
registers, and at each edge of ``core_clk`` and ``fab_clk`` it computes what
every output must be in the next cycle. It follows the current Pyroxene-L2C
interface: filled miss buffers that keep their way until their owner's next t2,
every single-beat response at t6, the counting rules of section "Errors", zero
payloads while a valid is low, ``ahb_hreadyout`` low up to edge F0+2, header
fields used after correction (or as stored under a double error), and the
injection rules (a second INJECT write while ARM reads 1 is ignored, a core
reset keeps an armed injection, a fabric reset drops it, and the lower-numbered
bank takes a flip when two banks write in one cycle). It also follows the
interface on a register read right behind a write (the written value), on the
bank that a beat with no fetch waits for (that of its core's last miss, kept
across a core reset), and on ``test_mode``, which takes the reset pins past
their synchronizers.

A stored codeword is kept as clean data beside a count of flipped bits, because
a single flip is corrected and data under a double flip never reaches a port.
The one exception is a port entry's header, whose fields steer eligibility even
under a double error, so the model keeps them with the flipped bits in place.

Bench structure
---------------

============================== ================================================
File                           Contents
============================== ================================================
``tb/pyroxene_l2c_tb.sv``      top ``pyroxene_l2c_tb``: clocks, resets, the
                               design as ``dut``, the model, the comparison,
                               the watchdog and the tests
``tb/l2c_core_agent.sv``       one per core: a request queue offered under
                               valid/ready, invalidation acknowledges with a
                               set delay (one cycle, later or never), counts of
                               completions, errors and stalls
``tb/l2c_memory_agent.sv``     memory image, read latency, beat interleaving, a
                               late second beat, beats with no read behind them,
                               ``mc_rd_ready`` and ``mc_wr_ready`` back-pressure,
                               ``mc_rdata_err`` on a chosen beat of a line
``tb/l2c_ahb_master.sv``       AHB-Lite master on ``fab_clk`` with back-to-back
                               address phases, held while ``ahb_hreadyout`` is low
``tb/l2c_tb_pkg.sv``           command and register codes, the random generator
``tests/cases/bench_runs.txt`` the runs, one line of plusargs each
``tests/cases/eco_runs.txt``   the runs on the ECO revision
``tb/sim.mk``                  make targets for the simulator
============================== ================================================

The comparison works as follows. On ``core_clk`` every output is compared in
every cycle. Payloads must be zero while their valid is low, and
``mc_wr_data`` is compared on the strobed bytes while ``mc_wr_valid`` is high.
On ``fab_clk`` the pass-through outputs, ``ahb_hreadyout`` and ``ahb_hresp``
are compared in every cycle, and ``ahb_hrdata`` in the data phase of every read
whose register value is settled, a read right behind a write to the same
register included. Values from the core domain (STATUS, DUP_ERR,
the counters and INJECT's ARM bit) are settled once they have not changed for
100 ns before the read, which covers the crossing's 8 ``fab_clk`` cycles. The
tests read registers through a task that waits for this and fails if the read
was not compared, and they write INJECT only while ARM is settled. The bus
joins ``ahb_hreadyout`` into ``ahb_hready``, as a bus with this one slave does.
The first 20 mismatches are printed with time, cycle, signal, expected and
actual value, and any mismatch, model error or bench error ends the run with
``BENCH FAIL``.

The model itself checks the rules that the specification promises, and reports
a model error when one breaks: no line is allocated twice in a set, the write
queue never overflows, and no read data arrives for a fetch before its read was
sent. It also reports the two cases that the interface leaves open for a beat
with no fetch (a busy bank before its core's first miss, and its miss buffer
starting or ending a fetch while it waits), so that no run compares them.

The model counts the events that the directed runs are written to reach: early
releases, releases held back because the next owner is on the same bank or the
same doubleword, releases with a full queue and ``mc_wr_ready`` low, released
swaps meeting the next slot's write, chances to release with the bit clear,
cycles in which a beat with no fetch waited, and reads right behind a write to
the same register. Each directed run fails when its events were not reached.

The bench takes ``ENTRIES`` as its own parameter, equal to the design's default
of 16, since it may not read the design's parameter. Errors are injected only
through the INJECT register, armed while the target is idle and followed by 30
idle ``core_clk`` cycles. Each agent seeds its own random generator from
``+seed`` and assigns each new state back to itself, since one Verilator build
dropped a generator state that was written from the top or passed only to an
``inout`` argument, and two cores then sent nothing.

Runs
----

``tests/cases/bench_runs.txt`` lists sixteen runs. The first twelve are the
sign-off runs, also listed in ``design.json``. In sign-off's Verilator build
they took 3.1 s together on the restructured RTL and 8.7 s on the derivative's
RTL, of which the ``sets`` run with its LRU walk took 0.7 s and 1.9 s.
Sign-off takes twelve runs at most, so the last four (``write_read``,
``beat_bank``, ``test_mode`` and ``fill_invalidates``) stand as an extra bench
in the restructured RTL's sign-off configuration. Its coverage and mutants
count them, but a release binds on the design's own twelve runs alone.

=========================== ======================================================
Run                         What it covers
=========================== ======================================================
``+test=workload``          all four cores hitting (fills and stores, with
                            invalidations acknowledged in time), prints
                            ``FIGURE core_op_interval_cycles`` and fails above 24;
                            then a burst of ``ENTRIES`` requests into an empty
                            buffer, prints ``FIGURE burst_stall_cycles``
``+test=random +seed=N``    random fills, stores, swaps, invalidates and illegal
                            enables on crowded sets that share duplicate-tag sets,
                            with random gaps and idle periods, read latency 4 to
                            40, interleaved beats, ready back-pressure, long
                            write stalls and random read errors (seeds 1 and 2)
``+test=collisions``        two and four cores filling one line, a store stream
                            to a line under fill with a bound on the fill, an
                            invalidate while the line is fetched, a victim hit
                            during a miss with slow and fast memory, four misses
                            in one set, a fill miss behind a queued store, a full
                            write queue with fills and invalidates going on, a
                            write to a line whose fill is in flight
``+test=errors``            single and double errors in port buffer entries, the
                            write-bus word, bank doublewords under fill, swap,
                            LDSTUB, partial store and doubleword store, a fill
                            with a double error only in its second half, single
                            errors on data and check bits of both doublewords of
                            every bank, tag entries, duplicate-tag entries, memory
                            errors with misses waiting on the failed fetch, and
                            both counters driven into saturation
``+test=timeouts``          a core that never acknowledges, acknowledges 2 to 18
                            cycles late (the last counted cycle and one past it),
                            two sharers with different delays, acknowledges with
                            nothing outstanding, traffic beside a silent core
``+test=resets``            each reset alone and both together at the minimum
                            length in mid-traffic, a long core reset with fills
                            in flight, requests and AHB transfers waiting for the
                            first cycle out of reset, a reset in each of 14
                            cycles of an INJECT write, registers read in the
                            middle of a long core reset, a core reset during
                            status reads, and a STATUS read in the middle of a
                            core reset asserted in each of 12 cycles of the
                            status crossing's handshake
``+test=registers``         the register map, writes to read-only and unmapped
                            offsets, INJECT with ARM 0, narrow writes, and
                            transfers with ``hsel``, ``htrans`` or ``hready`` low,
                            back-to-back and sequential reads, narrow reads
``+test=idle_fill``         one core missing with the others idle, then all four
                            missing at once on different lines, sets and one line
``+test=entries``           single errors in each header field of a port entry
                            (``cmd``, ``addr``, ``way``, ``be``, check bits),
                            double errors that change the stored command and
                            address (a fill stored as an invalidate waits on a
                            fetch of its line, a fill stored as a store waits for
                            queue space), a second INJECT write while ARM reads 1,
                            an armed injection across a core reset and a fabric
                            reset
``+test=fetches``           beats whose id has no fetch, a second miss swept
                            across a failing fetch (error on the last beat, and on
                            the first beat with the second one late), a failed
                            fetch meeting a failed check, a miss in the set
                            between a fetch's tag write and its owner's rerun, a
                            line clear and a tag write pending together, a fill
                            beat written in t4 of a fill, swap or partial store
                            hit on its bank, and a store and a fill beat writing
                            banks 0 and 1, or banks 0 and 2, in one cycle under
                            a bank injection
``+test=sets``              every set: four ways filled, hits in a pattern of the
                            set's own, a store, a fifth line and all lines read
                            back, so that each set's pseudo-LRU and each bank row
                            (sets ``s`` and ``s`` + 128 alike) are exercised;
                            then a core reset and the LRU walk of ``+test=lru``
``+test=lru``               the LRU walk alone (not in the run lists): every set
                            filled with eight lines in turn, so that its victims
                            are ways 0, 2, 1 and 3, then the four newest lines
                            read back, which must all hit
``+test=write_read``        reads in the cycle right after a write to the same
                            register: ``CTRL`` set and cleared, a narrow write,
                            read-only and unmapped offsets, ``INJECT`` written
                            with ``ARM`` 0, narrow, arming and while armed; fails
                            unless all 13 such reads were compared
``+test=beat_bank``         beats with no fetch sent at 18 offsets into a stream
                            of slots on one bank: an id whose core last missed
                            on that bank (waits), one whose core missed on
                            another bank (goes ahead), one whose core's miss
                            waited on another buffer, and the first id again
                            after a core reset
``+test=test_mode``         ``test_mode`` high through a core reset, a fabric
                            reset with reads waiting for the first cycle, and
                            both together twice, the core idle, then traffic
                            with ``test_mode`` low
``+test=fill_invalidates``  a fill of core 0 that misses, with core 1 offering
                            30 invalidates of its line from the same cycle;
                            fails unless the fill is answered within 39 cycles
                            and the line is read from memory once (see
                            `Invalidates beside a fill`_)
=========================== ======================================================

The ECO revision has runs of its own in ``tests/cases/eco_runs.txt``, each
with ``+eco=1``. The directed runs set ``CTRL.ESR_EN`` before their traffic
(and fail if it does not read back), except ``eco_off``. The list ends with
``+test=fill_invalidates +eco=1``, which leaves the bit clear.

=========================== ======================================================
Run                         What it covers
=========================== ======================================================
``+test=eco``               stores, swaps and fills on one word and on two banks,
                            long write stalls and random traffic, with the bit
                            set and then cleared
``+test=eco_same_word``     (R6) a store or swap followed in the next slot by a
                            store, swap or fill of the same doubleword, of
                            another line on the same bank, and, after a release
                            to another bank, of the same doubleword two slots
                            later, each read back by a swap; fails unless the
                            release was held 6 times for the doubleword and 12
                            times for the bank, and 6 releases were seen
``+test=eco_full_queue``    (R7) three stores queued with ``mc_wr_ready`` low,
                            then a releasing store or swap, a store on another
                            bank and in half the cases a fill on a third, with
                            the stall ending at 12 different points; fails
                            unless 12 releases met a full queue
``+test=eco_swap_store``    (L4) a released swap and the next slot's store or
                            swap, with two entries already queued under a stall,
                            with a double error that cancels the swap's held
                            entry, and with ``mc_wr_ready`` at 100% and 50%;
                            fails unless 6 released swaps met the next write
``+test=eco_off``           the three directed stimuli above with the bit clear,
                            after a fabric reset that found it set and after it
                            was set and cleared, compared with the model in the
                            frozen revision's behaviour; fails unless the
                            stimuli offered release chances
=========================== ======================================================

``make sim``, ``make sim-original`` and ``make sim-verilator`` run the sixteen
runs on the restructured RTL, on the original RTL and in Verilator. ``make
sim-random-start`` runs the resets test from a random start state of every
flop in the design. ``make sim-eco`` applies ``eco/rtl.patch`` to a copy of the
RTL and runs the ECO runs on it, ``make sim-eco-all`` runs the sixteen runs on
it with ``+eco=1`` (``CTRL.ESR_EN`` then stays clear except where a run writes
it), and ``make sim-eco-verilator`` runs the ECO runs in Verilator. CI runs
``make sim sim-original sim-eco sim-eco-all``. ``make sim-selfcheck`` runs ``+test=idle_fill +break_model=1``, in which the
model flips one bit of every first fill beat, and passes only if the bench then
reports ``cpuN_rsp_data`` mismatches and ``BENCH FAIL``.

Invalidates beside a fill
-------------------------

An invalidate waits while a miss buffer holds its line or is filled with it
(Pyroxene-L2C interface, section "Eligibility", rule 5), so the owner's rerun
hits before the invalidate drops the line. Were it to wait for a fetching or
waiting buffer alone, another core's stream of invalidates could drop the line
before every rerun, and the fill would fetch again once for every invalidate.

``+test=fill_invalidates`` reproduces the case. A core reset first sets the
cycle count back, since the power-on sweep is over when the test starts. Cycles
are then counted from E0, and the read latency is 10 cycles with every
acknowledge in time. In cycle 257, the first in which the ports take requests,
core 0 offers a fill of line 0x01A00880 (tag 0xD00, set 0x44, way 0), which the
L2 does not hold. From the same cycle core 1 offers 30 invalidates of that line
back to back. Besides the comparison with the model, the run fails unless the
fill's second beat comes by cycle 257 + 39, the line is read on ``mc_rd`` once,
and core 0 then gets an invalidation of the line. A lone miss is answered in
cycle 290, and the 39 cycles leave room for one invalidate slot before the
rerun.

On every level the fill is answered in cycle 290 after one read, and core 0's
copy is invalidated in cycle 293. On a copy without the rule (see `Running the
mends`_) the answer comes in cycle 1160, after all 30 invalidates and 31 reads
of the line, with no invalidation of core 0 after it.

Status crossing through a core reset
------------------------------------

``l2c_handshake_stream`` carries the status registers into the fabric domain.
Its holding register ``hold_q`` has no reset. It samples when the synchronized
acknowledge equals the request toggle and its out-of-reset flop
``source_alive_q`` is set, and in the derivative the holding register's clock
gate takes the same enable. Without the second term the sample condition holds
all through a source reset, so ``hold_q`` would take the reset values at the
next source edge while the destination could be loading it in that cycle.

``tb/l2c_stream_tb.sv`` runs the module alone, 32 bits wide, with an 8 ns
source clock and a 10.026 ns destination clock, so the two drift through every
phase. The source value is a counter that keeps running through a reset but
reads zero during it, as a status register would, so a value taken before a
reset is smaller than the count at its release. The bench applies 600 source
resets of 4 to 7 cycles, 20 to 32 cycles apart. Each is asserted at a phase
that moves by 0.733 ns from the last and released 0.2 ns after a source edge,
as by the design's reset synchronizer. The derivative's copy is built with
``HOLD_CLOCK_GATE`` defined, which ties its ``test_enable`` low. The bench
fails on any of these:

- a load of a changing ``hold_q``, that is a destination edge that loads
  (``request_sync`` differs from ``acknowledge_q``) where ``hold_q`` changed
  after the previous destination edge
- a nonzero or unknown ``destination_data`` below the count at the release,
  once ``alive_sync`` has been seen high again after it
- a release after which no new copy arrives before the next reset, or no more
  loads than resets in all

=============================== ======== ================ ===================
RTL                             Loads    Loads of a       Values from before
                                         changing         a reset
                                         ``hold_q``
=============================== ======== ================ ===================
every level                     3,219    0                0
every level, mend taken out     3,401    119              0
=============================== ======== ================ ===================

The second and third checks never fire on either form of the RTL, so each was
seen to fail once on a copy broken by hand. With the ``alive_sync`` term taken
out of ``destination_data``, 469 values from before a reset were found, and
with the request toggle held, none of the 601 releases got a new copy.

Running the mends
-----------------

``mend/rtl.patch`` holds both mends as they apply to the restructured, original
and ECO RTL, and ``mend/lp.patch`` as they apply to the derivative's copy.
``make sim-mend`` makes a copy of every level's RTL under ``$(BENCH_DIR)/mend``
and runs ``fill_invalidates`` and the stream bench on each, eight runs that must
all pass. The ECO and derivative copies run ``fill_invalidates`` with
``+eco=1``. ``make sim-mend-selfcheck`` makes the same copies, takes the mends
out with ``patch -R`` and needs all eight runs to fail.

In a Verilator build with the make targets' options, ``fill_invalidates`` passed
on the restructured RTL and, with ``+eco=1``, on the derivative's, with the
same cycles as in the simulator. The stream bench and the runs without the
mends were run in the simulator only.

Design-review findings
----------------------

The findings are those of Pyroxene-L2C design review. Every run named below
passes on both revisions. The ECO rows (R6, R7 and L4) are covered by the ECO
runs on the ECO revision, and ``eco_off`` runs the same stimuli with the bit
clear.

====== ================================================ ========================== ======
Item   Failing case                                     Covered by                 Result
====== ================================================ ========================== ======
R1     slot one cycle short (28 against 24)             ``workload`` (interval     pass
                                                        figure, fails above 24),
                                                        ``inv_valid`` compared in
                                                        every cycle
R2     allocation on an idle bus waits forever          ``idle_fill``              pass
R3     victim stays valid while fill data lands         ``collisions`` (victim     pass
                                                        hit, slow and fast memory)
R4     two misses allocate one line twice               ``collisions``,            pass
                                                        ``idle_fill``, model check
                                                        on every tag write
R5     revisions differ cycle by cycle                  every run on ``sim`` and   pass
                                                        ``sim-original``
R6     early release reads a word before the write      ``eco_same_word``,         pass
                                                        ``eco``, ``eco_off``
R7     write queue overflows after early release        ``eco_full_queue``,        pass
                                                        ``eco`` with long write
                                                        stalls, ``eco_off``,
                                                        model overflow check
R8     swap with a double error returns its own value   ``errors`` (swap, LDSTUB,  pass
                                                        partial store)
R9     store stream starves a fill                      ``collisions`` (bound of   pass
                                                        the fetch plus 120 cycles)
R10    duplicate-tag and buffer errors unreported       ``errors``, ``entries``    pass
L1     a second miss in a set takes the same victim     ``collisions`` (four       pass
                                                        misses in set 33),
                                                        ``fetches`` (a miss beside
                                                        a filled buffer), model
                                                        check
L2     a cleared duplicate-tag double error loses the   ``errors``                 pass
       L1 copy
L3     fill beat 0 leaves before the second row is      ``errors`` (double error   pass
       checked                                          in the second row),
                                                        ``workload``
L4     a released swap and the next store enter the     ``eco_swap_store``,        pass
       queue in one cycle                               ``eco``, ``eco_off``
L5     an invalidate during a fetch leaves the line     ``collisions``,            pass
                                                        ``entries``
L6     misses waiting on a failed fetch never run       ``errors``, ``fetches``    pass
       again
====== ================================================ ========================== ======

Results
-------

The bench figures below were made with this revision of the model, the bench
and the run lists, on the RTL of commit e8fc5c4, and on the ECO revision made
from ``eco/rtl.patch`` as it stood with them (the release's bank rule checked
in t3 from registered state). Verilator is the sign-off bench build.

=============================== ============= ============= ==================
Runs                            Simulator     Verilator     Mismatches
=============================== ============= ============= ==================
15 runs, restructured RTL       15 pass       15 pass       none
(``make sim``,
``make sim-verilator``)
15 runs, original RTL           15 pass       not run       none
(``make sim-original``)
resets from a random start      1 pass        not run       none
5 ECO runs, ECO revision        5 pass        5 pass        none
(``make sim-eco``,
``make sim-eco-verilator``)
15 runs, ECO revision           15 pass       not run       none
(``make sim-eco-all``)
self-check                      pass          not run       expected ones seen
=============================== ============= ============= ==================

The coverage and mutant figures are those of sign-off's own run on layout
r13h, made from a clean checkout of commit b08ea44 with the twelve sign-off
runs (Runs, r13). That run gave SIGNOFF PASS, its coverage and mutants checks
included.

============================== ============ ===================================
Figure                         Value        Made by
============================== ============ ===================================
``core_op_interval_cycles``    24.00        ``+test=workload``
``burst_stall_cycles``         0            ``+test=workload``
line coverage                  99.7%        sign-off on r13h, passed (three
                                            points not reached, below)
branch coverage                98.9%        sign-off on r13h, passed
mutants, all modules           28 of 30     sign-off on r13h, passed,
                                            survivors 4 and 19
mutants, control logic         20 of 20     sign-off on r13h, passed
releases held for the same     6            ``+test=eco_same_word``
doubleword, for the same bank  12
releases with three entries    24           ``+test=eco_full_queue``
queued and ``mc_wr_ready`` low
released swaps meeting the     8            ``+test=eco_swap_store``
next slot's write
release chances with the bit   108, 144, 52 ``+test=eco_off`` (its three
clear                                       stimuli)
beats with no fetch: cycles    33, 8        ``+test=beat_bank``
waited, beats written beside a
busy bank
============================== ============ ===================================

With the first nine runs alone the mutants gave 24 of 30 and 18 of 20, which
fails. The new parts of ``errors`` (single errors in every bank), ``fetches``
(a line clear beside a tag write) and the ``sets`` run caught four of those
survivors. An earlier sign-off draw then left four survivors (4, 15, 19 and
20), and the tests were improved so that both bench builds catch mutants 15
and 20. The sign-off run on r13h caught 28 of the 30 mutants. Its survivors
are mutant 4, which fails in the simulator but changes nothing in the
Verilator build, and mutant 19, which changes no output at all. The three runs
added since (``write_read``, ``beat_bank``, ``test_mode``) and the ECO runs
are not in that draw.

====== ===================================================== ====================
Number Mutant                                                Result
====== ===================================================== ====================
4      the write-bus word's port offset multiplied by 584    ``errors`` and ten
       instead of 72                                         other runs fail in
                                                             the simulator, since
                                                             ports 1 to 3 select
                                                             beyond the vector
                                                             and read X. The
                                                             Verilator build
                                                             keeps the index to
                                                             nine bits, and 584
                                                             is 72 + 512, so it
                                                             computes the
                                                             unmutated word and
                                                             no stimulus can
                                                             catch it there
15     bank 0's write drops out of bank 2's injection        ``fetches`` fails
       priority                                              (banks 0 and 2
                                                             written in one
                                                             cycle)
19     bank 0's low data array also reads in a write cycle   cannot be caught,
                                                             see below
20     the status crossing's first liveness flop stuck at 1  ``resets`` fails
                                                             (a core reset that
                                                             finds the request
                                                             toggle at rest
                                                             leaves the last
                                                             copy showing)
====== ===================================================== ====================

Mutant 19 changes only what the array shows on its outputs after a write.
The capture registers load at the end of t3 and, for a fill, at the end of t4,
and each time the last access to the array was the read of t2 or t3. A bank
is not written in a cycle in which a slot uses it (t2, t3 and t5), a fill beat
written in t4 shows only after the edge that ends t4, and without early
release the t5 write of one slot never meets the t2 or t3 of the next on the
same bank. A scratch copy of the design with a shadow array that reads in
write cycles showed different array outputs after writes in every run, but
never at a capture.

The points that coverage did not reach in that run are a miss meeting the
failure of the fetch it waits on in one cycle, the reset synchronizers'
``test_mode`` bypass, and a second line clear queued while one is pending.
They are explained below. The bypass is now reached by the ``test_mode`` run,
which sign-off does not run.

Each directed run added here was seen to fail once on a bad input, a copy of
the RTL or of the patched RTL broken by hand in one line and run by hand with
that run alone (simulator, seed 1). The copies are not kept in the repository.

================== ============================================== ==================
Run                Broken copy                                    Result
================== ============================================== ==================
``write_read``     frozen RTL, ``INJECT`` read from the fields'   BENCH FAIL, 2
                   registers instead of their next state          mismatches on
                                                                  ``ahb_hrdata``
``write_read``     ECO revision, ``CTRL`` read from its register  BENCH FAIL, 4
                   instead of its next state                      mismatches on
                                                                  ``ahb_hrdata``
``beat_bank``      frozen RTL, a beat with no fetch waits for     BENCH FAIL, 33
                   bank 0                                         mismatches on
                                                                  ``mc_rdata_ready``
``test_mode``      frozen RTL, the reset synchronizer ignores     BENCH FAIL, 290
                   ``test_mode``                                  mismatches
``eco_same_word``  ECO revision, the release ignores the next     BENCH FAIL, 160
                   owner's bank                                   mismatches
``eco_full_queue`` ECO revision, queue space counts only the      BENCH FAIL, 588
                   entries, not the granted stores and swaps      mismatches
``eco_swap_store`` ECO revision, a store entering while the only  BENCH FAIL, 4
                   entry leaves is not taken straight to the      mismatches on
                   write outputs                                  ``mc_wr_*``
``eco_off``        ECO revision, the release ignores              BENCH FAIL, 450
                   ``CTRL.ESR_EN``                                mismatches
``eco_off``        ECO revision, ``CTRL.ESR_EN`` resets to 1      BENCH FAIL, 135
                                                                  mismatches
================== ============================================== ==================

Low-power derivative
--------------------

The derivative's RTL is the ECO revision's with ``lp/rtl.patch``, which moves
existing enables into clock gates and changes no port. The testbench and the
model are locked for it, so the bench that passed release 1.0 is the one that
judges it, unchanged. ``make lp-rtl`` patches the copy, and ``make sim-lp``,
``make sim-lp-all`` and ``make sim-lp-verilator`` run the ECO runs and the
fifteen runs on it. All twenty passed in the simulator and in Verilator,
cycle-exact against the model, as did the resets from a random start state
(``+test=resets +seed=3 +eco=1``). Its design file repeats the ECO revision's
twelve sign-off runs and workload exactly, and its sign-off configuration the
ECO's five early-release runs (``make check-design-lp``).

Sign-off's coverage and mutants on the derivative's RTL (attempt a2, l01) gave
99.1% of lines, 98.8% of branches, and 27 of 30 mutants, with every one in the
control logic. The survivors are:

====== ===================================================== ====================
Number Mutant                                                Result
====== ===================================================== ====================
5      bit 9 of the write-bus word's select inverted in      no stimulus reaches
       ``u_seq`` (``head_word[72*chosen_q +: 72]``)          it in Verilator, see
                                                             below
19     bank 0's low data array also reads in a write cycle   the frozen draw's
                                                             mutant 19, see above
23     ``u_tags.g_lru[38].bits_q[2]`` stuck at 1             caught by ``sets``
                                                             since the LRU walk
                                                             was added, see below
====== ===================================================== ====================

Mutant 23 lies in the LRU bits that the patch put behind one clock gate per
set, but a stuck register bit acts the same with or without the gate. The draw
passed the specification's 26 of 30. The bench was unlocked afterwards for the
LRU walk below, and the model was not changed.

LRU walk
~~~~~~~~

A set's pseudo-LRU picks a victim only when all four ways are valid, and it
then reads bit 0 and one of bits 1 and 2. In the ``sets`` run set 38 never
chose a victim with bit 0 at 1 and bit 2 at 0, so bit 2 stuck at 1 went
unseen. The LRU walk fills the four ways of every set in order and then misses
on four more lines. From the reset state this evicts ways 0, 2, 1 and 3 in
turn, so in every set bit 0 picks a victim once at 0 and once at 1, and bits 1
and 2 each do the same under the bit 0 that selects them. The four newest lines of every set are then read back and must all hit.
A wrong victim evicts one of them, which the model sees as an unexpected
``mc_rd_valid`` and the bench counts as a memory read. The walk is 2,048
fills and 1,024 hits in about 31,000 cycles.

Sign-off takes twelve runs at most and ``design.json`` already holds twelve,
so the walk runs at the end of the ``sets`` run, after a core reset that
sweeps the tags, and the run lists and design files are unchanged.
``+test=lru`` runs the walk alone. ``make sim-lru-selfcheck`` runs it on the
RTL, where it must pass, and on a copy in which bit 2 of set 38 is stuck at 1,
where it must fail with the bench's message on the missed lines.

The walk was run in the simulator (seed 1) on copies with one LRU bit stuck,
made by hand the same way:

============================================ ============= ==================
Broken copy                                  Run           Result
============================================ ============= ==================
restructured RTL, set 38 bit 2 stuck at 1    ``sets`` as   BENCH PASS
                                             it was,
                                             ``random``
restructured RTL, set 38 bit 2 stuck at 1    ``lru``,      BENCH FAIL, 54
                                             ``sets``      mismatches, 2 of
                                                           the newest lines
                                                           missed
original, ECO and derivative RTL, set 38     ``lru``,      BENCH FAIL, 2
bit 2 stuck at 1                             ``sets``      lines missed
restructured RTL, set 0 bit 0 stuck at 0     ``lru``       BENCH FAIL, 4 lines
or at 1, set 200 bit 0 stuck at 1                          missed
restructured RTL, set 131 bit 1 stuck at 0   ``lru``       BENCH FAIL, 2 lines
or at 1, set 77 bit 2 stuck at 0                           missed
restructured RTL, set 255 bit 2 stuck at 0   ``lru``       BENCH FAIL, 1 line
                                                           missed
============================================ ============= ==================

Mutant 5
~~~~~~~~

Sign-off's reader (Yosys) turns ``head_word[72*chosen_q +: 72]`` into a shift
of the 288-bit ``head_word`` by a 10-bit signed offset,
``{1'b0, 9*chosen_q, 3'b000}``, which is 0, 72, 144 or 216. Mutant 5 inverts
the constant top bit, the sign, so the offset becomes 72 times ``chosen_q``
minus 512 (-512, -440, -368 or -296). Each 72-bit window then lies wholly below bit 0 of ``head_word``, for
every owner. What happens next depends on the simulator:

- Verilator cuts the index of a select from a 288-bit vector to the nine bits
  that it needs before selecting (its WIDTHTRUNC warning, "requires 9 bit
  index, not 10 bits"). The sign bit is dropped and the mutated select
  computes exactly the unmutated word. Sign-off simulates its mutants in
  Verilator, so no stimulus can catch mutant 5 there.
- The simulator follows the language standard and reads X from a select that
  is wholly out of range. Every write-bus word is then X, and the first store
  or swap puts X on ``mc_wr_valid``, ``mc_wr_addr`` and ``mc_wr_strb``. Fills
  do not use the word.

This was checked with a short probe of the emitted select (``sign`` and
``chosen_q`` swept) in both simulators, which gave the unmutated words in
Verilator and X in the simulator, and with a copy of the RTL whose select was
mutated by hand. On that copy 12 of the 15 runs failed in the simulator
(``workload`` from core cycle 845), and ``idle_fill``, ``beat_bank`` and
``test_mode``, which send no store or swap, passed. All 15 passed on it in a
Verilator build made with sign-off's options. The restructured RTL's draw has
the same inverted bit as its mutant 4, and in both draws it stays a survivor
that the bars allow for.

Sign-off's bench, coverage and mutants were run again with the walk in place
(``--only bench,coverage,mutants -j 4``):

=================== ============ ============ ================ ================
Configuration       Lines,       Mutants, all Mutants, control Survivors
                    branches
=================== ============ ============ ================ ================
derivative          99.1%, 98.8% 28 of 30     20 of 20         5 and 19
restructured RTL    99.7%, 98.9% 28 of 30     20 of 20         4 and 19
=================== ============ ============ ================ ================

In the derivative's run mutant 23 was caught by ``sets``, and the draw was
the earlier one, mutant for mutant. Its twelve bench runs took 8.7 s in
Verilator (``sets`` 1.9 s) and the five early-release runs another 0.9 s.
The whole run took 7 min 12 s. The restructured RTL's draw holds no LRU bit,
and its mutant 19 is the derivative's. Its twelve bench runs took 3.1 s
(``sets`` 0.7 s) and its extra bench's three runs 0.2 s, and the whole run
8 min 57 s. In the make targets' own Verilator build (``make sim-verilator``)
the fifteen runs took 4.8 s on the restructured RTL, ``sets`` 1.2 s of that.

Not covered yet
---------------

- The eco run was seen to fail on four broken copies of the patch made by hand
  (release on the same bank, release despite a sharer, release of misses, and
  no release at all), with 2,681 to 3,068 mismatches each.
- The ECO runs and the four runs added after the sign-off list was full are
  not part of sign-off's bench check, because sign-off takes twelve runs at
  most. The four stand as an extra bench in the restructured RTL's sign-off
  configuration and the ECO runs in the ECO's and the derivative's, so that
  coverage and mutants count them. All run in CI through the make targets.
- A miss whose t2 falls in the write cycle of the last beat of the fetch it
  would wait on cannot be made, since both use the line's bank in that cycle.
  A miss whose t2 comes after the fetch has seen an error waits on it and runs
  again after the last beat, and the design does the same.
- The two cases that the interface leaves open for a beat with no fetch (a
  busy bank before its core's first miss after power-up, and its miss buffer
  starting or ending a fetch while it waits) are reported by the model and
  never run. In the RTL the first gives an unknown bank in the four-state
  simulator, and in the second the beat is written or counted by the state
  of the cycle before and by that of its own cycle, which then disagree.
- Without early release a queued line clear is always done (in the next t1 or
  free cycle) before another can be queued, so two clears are never pending
  at once.
- ``scan_out`` is not compared (it is not a functional output). ``scan_en``
  stays 0 in every run, and ``test_mode`` is high only in the ``test_mode``
  run, with the core idle, because it holds every clock gate open.
- ``mc_wr_data`` is not compared outside its strobes while ``mc_wr_valid`` is
  high.
- The bench checks cycle behaviour against the model, and data against the
  model's own copy, not against an independent memory scoreboard.
