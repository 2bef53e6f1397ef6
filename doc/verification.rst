Verification
============

The testbench drives the design and a reference model with the same inputs and
compares every output of the design with the model's in every cycle of its
clock. The model (``model/l2c_model.sv``) is written from the interface
specification alone. It keeps its own port buffers, slot state, tags, pseudo-LRU,
duplicate tags, data, miss buffers, write queue, beat register, line clears and
registers, and at each edge of ``core_clk`` and ``fab_clk`` it computes what
every output must be in the next cycle. A stored codeword is kept as clean data
beside a count of flipped bits, because a single flip is corrected and data
under a double flip never reaches a port.

Bench structure
---------------

============================= ================================================
File                          Contents
============================= ================================================
``tb/pyroxene_l2c_tb.sv``     top ``pyroxene_l2c_tb``: clocks, resets, the
                              design as ``dut``, the model, the comparison,
                              the watchdog and the tests
``tb/l2c_core_agent.sv``      one per core: a request queue offered under
                              valid/ready, invalidation acknowledges with a
                              set delay (one cycle, later or never), counts of
                              completions, errors and stalls
``tb/l2c_memory_agent.sv``    memory image, read latency, beat interleaving,
                              ``mc_rd_ready`` and ``mc_wr_ready`` back-pressure,
                              ``mc_rdata_err`` on a chosen beat of a line
``tb/l2c_ahb_master.sv``      AHB-Lite master on ``fab_clk`` with back-to-back
                              address phases
``tb/l2c_tb_pkg.sv``          command and register codes, the random generator
``tests/cases/bench_runs.txt`` the runs, one line of plusargs each
``tb/sim.mk``                 make targets for the simulator
============================= ================================================

The comparison works as follows. On ``core_clk`` the valid, ready and
``inv_valid`` outputs are compared in every cycle, and the qualified fields
(``rsp_last``, ``rsp_err``, ``rsp_data``, ``inv_addr``, ``mc_rd_addr``,
``mc_rd_id``, ``mc_wr_addr``, ``mc_wr_strb``) while their valid is high.
``rsp_data`` must also be zero while ``rsp_valid`` is low, and ``mc_wr_data`` is
compared on the strobed bytes. On ``fab_clk`` the pass-through outputs are
compared in every cycle, ``ahb_hreadyout`` and ``ahb_hresp`` from the first
cycle out of the fabric reset, and ``ahb_hrdata`` in the data phase of every
read whose register value is settled. Values from the core domain (STATUS,
DUP_ERR, the counters and INJECT's ARM bit) are settled once they have not
changed for 100 ns before the read, which covers the crossing's 8 ``fab_clk``
cycles. The tests read registers through a task that waits for this and fails
if the read was not compared. The first 20 mismatches are printed with time,
cycle, signal, expected and actual value, and any mismatch, model error or bench
error ends the run with ``BENCH FAIL``.

The model itself checks the rules that the specification promises, and reports
a model error when one breaks: no line is allocated twice in a set, the write
queue never overflows, and read data arrives only for a read in flight.

The bench takes ``ENTRIES`` as its own parameter, equal to the design's default
of 16, since it may not read the design's parameter. Errors are injected only
through the INJECT register, armed while the target is idle and followed by 30
idle ``core_clk`` cycles.

Runs
----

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
                            write stalls and random read errors
``+test=collisions``        two and four cores filling one line, a store stream
                            to a line under fill with a bound on the fill, an
                            invalidate while the line is fetched, a victim hit
                            during a miss with slow and fast memory, four misses
                            in one set, a fill miss behind a queued store, a full
                            write queue with fills and invalidates going on, a
                            write to a line whose fill is in flight
``+test=errors``            single and double errors in port buffer entries (data
                            and header check), the write-bus word, bank
                            doublewords under fill, swap, LDSTUB, partial store
                            and doubleword store, a fill with a double error only
                            in its second half, tag entries, duplicate-tag
                            entries, and memory errors with misses waiting on
                            the failed fetch
``+test=timeouts``          a core that never acknowledges, acknowledges 2 to 18
                            cycles late (the last counted cycle and one past it),
                            two sharers with different delays, acknowledges with
                            nothing outstanding, traffic beside a silent core
``+test=resets``            each reset alone and both together at the minimum
                            length in mid-traffic, a long core reset with fills
                            in flight, requests and AHB transfers waiting for the
                            first cycle out of reset, a reset in each of 14
                            cycles of an INJECT write, a core reset during
                            status reads
``+test=registers``         the register map, writes to read-only and unmapped
                            offsets, INJECT with ARM 0, narrow writes, and
                            transfers with ``hsel``, ``htrans`` or ``hready`` low,
                            back-to-back and sequential reads, narrow reads
``+test=idle_fill``         one core missing with the others idle, then all four
                            missing at once on different lines, sets and one line
=========================== ======================================================

Three more targets run outside the sign-off list. ``make sim-random-start``
runs the resets test from a random start state of every flop in the design.
``make sim-eco`` runs ``+test=eco +eco=1``, which fails until CTRL.ESR_EN can be
set. ``make sim-selfcheck`` runs ``+test=idle_fill +break_model=1``, in which the
model flips one bit of every first fill beat, and passes only if the bench then
reports ``cpuN_rsp_data`` mismatches and ``BENCH FAIL``. That run gave 23
mismatches and ``BENCH FAIL`` on the first RTL.

Design-review findings
----------------------

====== ================================================ ==========================
Item   Failing case                                     Covered by
====== ================================================ ==========================
R1     slot one cycle short (28 against 24)             ``workload`` (interval
                                                        figure, fails above 24),
                                                        ``inv_valid`` compared in
                                                        every cycle
R2     allocation on an idle bus waits forever          ``idle_fill``
R3     victim stays valid while fill data lands         ``collisions`` (victim hit,
                                                        slow and fast memory)
R4     two misses allocate one line twice               ``collisions``,
                                                        ``idle_fill``, model check
                                                        on every tag write
R5     revisions differ cycle by cycle                  every run on ``sim`` and
                                                        ``sim-original``
R6     early release reads a word before the write      ``eco`` (not runnable yet)
R7     write queue overflows after early release        ``eco`` with long write
                                                        stalls, model overflow
                                                        check (not runnable yet)
R8     swap with a double error returns its own value   ``errors`` (swap, LDSTUB,
                                                        partial store)
R9     store stream starves a fill                      ``collisions`` (bound of
                                                        the fetch plus 120 cycles)
R10    duplicate-tag and buffer errors unreported       ``errors``
====== ================================================ ==========================

The second review's six cases are covered as follows: two outstanding misses
in one set (``collisions``, four misses in set 33, and the model's check), a
duplicate-tag double error counting as a sharer until the owner's next fill
into that way (``errors``), a fill with a double error in its second half
(``errors``), a swap and the next store entering the queue with early release
(``eco``, not runnable yet), an invalidate waiting while a miss buffer holds its
line (``collisions``) and misses waiting on a failed fetch running again
(``errors``).

Results
-------

=============================== =========== ============== ====================
Runs                            Simulator   Verilator      Mismatches
=============================== =========== ============== ====================
9 sign-off runs, restructured   9 fail      9 fail         ``ahb_hreadyout`` in
RTL                                                        the first cycle out
                                                           of a fabric reset
9 sign-off runs, original RTL   9 fail      not run        the same
resets from a random start      1 fail      not run        the same
eco                             1 fail      not run        CTRL.ESR_EN reads 0
self-check                      pass        not run        23 expected
=============================== =========== ============== ====================

Apart from ``ahb_hreadyout``, the design and the model agreed on every compared
output in every run. A later change to the RTL moved every single-beat response
from ``t5`` to ``t6``, and with it eight of the nine runs show ``rsp_valid`` and
``rsp_last`` mismatches from the first store, invalidate or error response. The workload gives ``core_op_interval_cycles`` 24.00 and
``burst_stall_cycles`` 0, and all nine runs together take about one second in
Verilator.

Not covered yet
---------------

- Early slot release (R6, R7 and the second review's fourth case) needs the ECO
  revision, since CTRL.ESR_EN reads 0 in this one.
- Single errors in header fields of a port buffer entry are not injected. The
  specification does not say whether eligibility and the ``t0`` reads use the
  raw or the corrected fields, so only the header's check bits are flipped.
- A read of a register in the cycle right after a write to it is not compared,
  since the specification does not give the order.
- ``scan_out`` is not compared (it is not a functional output), and the bench
  holds ``scan_en`` and ``test_mode`` at 0.
- Outputs qualified by a valid are not compared while it is low (except
  ``rsp_data``), nor ``mc_wr_data`` outside its strobes.
- The bench checks cycle behaviour against the model, and data against the
  model's own copy, not against an independent memory scoreboard.
