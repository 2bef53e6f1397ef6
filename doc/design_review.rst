Pyroxene-L2C design review
==========================

The plan was reviewed before design work began by working concrete cases
through it step by step and recording only faults that could be shown with a
failing case. Rows R1 to R13 are the result, and rows L1 to L6 are cases found
after that review whose fixes changed the architecture. Each fix is part of the
plan and of Pyroxene-L2C interface, and no fix eases a requirement.

Severity is high for wrong data, a lost request, a hang or a missed exit
criterion, medium for a missed target or a floorplan that does not close, and
low for a fallback that does not work. A row stays open until its test or run
exists and passes. None of them exists yet.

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
     - bench run test=workload (FIGURE core_op_interval_cycles), bench run
       test=invalidate (cycle of ``cpuN_inv_valid`` and of the next slot's
       response)
     - open
   * - R2. With cores 1 to 3 idle, core 0's fill miss waited for its tag
       write, which waited for the t1 of a slot that never came.
     - high
     - A queued tag write also takes a cycle with no slot in progress, and no
       slot opens in that cycle.
     - bench run test=idle_fill (one core missing alone, and all four
       missing at once)
     - open
   * - R3. The victim stayed valid while the new line's beats overwrote its
       rows, so another core's fill of the victim hit and got the new line's
       bytes with good check bits.
     - high
     - The miss clears the victim's valid bit in its own t3 and a slot with a
       miss never releases early. The tag is written after the last beat and
       forwarded to a same-set slot's compare.
     - bench run test=victim (slow and fast memory responses)
     - open
   * - R4. Cores 0 and 1 missed on one line in consecutive slots, and both
       allocated it, so the line was valid in two ways.
     - high
     - A fill or swap miss is matched against the other miss buffers in t2
       and waits on a match without reading memory.
     - bench run test=collisions (two and four cores filling one line), with
       the RTL assertion that no set holds a tag twice
     - open
   * - R5. The restructured RTL copied the head into a staging register,
       which opened its slots a cycle later than the original's and used older
       write-queue state.
     - high
     - The eligibility rules are specified from registered state (eligible
       from the cycle after a request becomes the head, owner chosen in the
       cycle before the slot), and both revisions build them.
     - bench runs test=workload, test=collisions and test=backpressure on
       the original and restructured RTL, compared cycle by cycle with the
       model
     - open
   * - R6. (ECO) With early release, two stores to one doubleword in
       consecutive slots read it before the first write landed, and the
       second wrote back the old byte.
     - high
     - A slot releases early only when the next owner's head is on another
       bank.
     - ECO bench run test=eco_release (stores and fills to one word and one
       bank, bit on and off)
     - open until the ECO exists
   * - R7. (ECO) With ``mc_wr_ready`` low and three stores queued, a released
       store filled the queue and the next owner, chosen from three entries,
       met a full queue.
     - high
     - Queue space counts stores and swaps granted and not yet entered.
     - ECO bench run test=eco_backpressure (long ``mc_wr_ready`` stalls, no
       store lost)
     - open until the ECO exists
   * - R8. An LDSTUB meeting a double error put 0xFF into the write queue
       before the error was found, so the refetch returned 0xFF and the lock
       never freed. A partial store merged into the bad word and re-encoded it
       as good.
     - high
     - A swap's new word goes to memory only after its old word checks clean,
       and on a double error it writes nothing and runs again as a miss. A
       partial store meeting a double error writes nothing to the bank and
       clears the line.
     - bench run test=errors (injection under swap, LDSTUB and partial store)
     - open
   * - R9. Core 1 stored to a line in each of its slots while core 0's fill of
       that line was fetched, and each store forced a refetch, so the fill
       never completed.
     - medium
     - A store or swap is not eligible while a miss buffer holds its line.
     - bench run test=starvation (store stream to a line under fill, with a
       bound on the fill's completion)
     - open
   * - R10. A double error in a duplicate-tag entry was taken as a miss, so a
       store sent no invalidation and the core kept old data. A double error in
       a posted store's buffer entry reached the bank as a good word.
     - high
     - A double error in a duplicate tag counts as a sharer and is logged in
       ``DUP_ERR``. A request whose buffer entry or bus word fails its check
       writes nothing and is answered with ``err``.
     - bench run test=errors (injection into duplicate tags, buffer entries
       and the bus word)
     - open
   * - R11. With both tag arrays and two duplicate-tag arrays below the
       corridor, each of the two channels there got about 64 um, against about
       120 um that the tag logic needs.
     - medium
     - All four duplicate-tag arrays stack above the corridor with two
       compare channels, and the tag arrays sit below it around a 340 um
       channel.
     - floorplan run (macro placement and channel utilization)
     - open
   * - R12. ``mc_rdata`` fed both bank channels, which are about 590 um apart
       with SRAM rows between them, and the only short path was the 40 um east
       halo that the corridor's 381 pins already needed.
     - medium
     - ``mc_rdata`` enters at channel A, and a registered copy runs to channel
       B through a 100 um strip along the east edge, taken from the spine. The
       corridor's east pins use Metal3 and Metal5.
     - global route run (east edge overflow), with the congestion map in the
       run record
     - open
   * - R13. The fallback for a small synthesis result changed the height of
       the die but not its width, which is fixed near 2,980 um by the macro
       column, the spine and a bank row.
     - low
     - The breakpoint is stated (1.35 mm2 of cells). Below it the check-bit
       macros move into the bands, which brings the width to about 2,740 um.
     - outline from the first synthesis
     - open
   * - L1. A second miss in a set, taken before the first miss's fill had
       finished, could be given the same victim way, and both fills wrote its
       rows.
     - high
     - The victim choice excludes all ways reserved by other fetching miss
       buffers. The other cores hold at most three, so one way is always
       free.
     - bench run test=collisions (four cores missing in one set)
     - open
   * - L2. Clearing a duplicate-tag entry with a double error lost the only
       record of the core's L1 copy, so later writes to the line sent no
       invalidation.
     - high
     - The entry is left as it is and counts as a sharer for each write to the
       set until the owner's next fill into that way rewrites it.
     - bench run test=errors (duplicate-tag double error followed by writes)
     - open
   * - L3. Fill beat 0 left before the second row had been checked, so a
       double error there was found after half the line had been delivered.
     - high
     - Beats leave in t6 and t7, after both rows are checked. The next slot's
       response comes no earlier than t11, and the 24-cycle rate holds.
     - bench run test=errors (double error in a fill's second row), bench run
       test=workload (FIGURE core_op_interval_cycles)
     - open
   * - L4. (ECO) A swap that released early entered the write queue in its
       t5, the cycle in which the next slot, opened in t3, entered its store.
       The queue has one write port.
     - high
     - A hitting swap enters in t2 as a held entry, committed in t4 when its
       old word checks clean and cancelled on a double error.
     - ECO bench run test=eco_release (swap followed by a store on another
       bank, bit on)
     - open until the ECO exists
   * - L5. An invalidate run while its line was being fetched found nothing,
       and the fill then brought the line in behind it.
     - high
     - An invalidate is not eligible while a miss buffer holds its line.
     - bench run test=collisions (invalidate of a line under fill)
     - open
   * - L6. A miss waiting on another buffer's fetch was never run again when
       that fetch ended in a memory error.
     - high
     - The fetch's owner is answered with ``err`` in its next slot, and the
       waiting misses run again in their cores' next slots. The first to miss
       starts its own read.
     - bench run test=errors (``mc_rdata_err`` with misses waiting)
     - open
