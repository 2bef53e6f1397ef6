Pyroxene-L2C interface
======================

Pyroxene-L2C is seen from outside through four core ports, a memory-controller
read and write channel, an AHB-Lite register slave and the I/O pass-through.
This document gives what is seen at those ports and registers, cycle by cycle,
so that a testbench and a reference model can be written from it alone. Every
rule below holds in both RTL revisions (original and restructured). Rules that
only the early-slot-release revision adds are marked ECO.

Cycles are counted on ``core_clk``. "Cycle X" is the clock period that begins
with a rising edge; a signal "in cycle X" is its value during that period and
is sampled at the rising edge that ends it. "Registered at the start of X"
means the value of a flip-flop as it stands during X.

Clocks, resets and modes
------------------------

========== ======= ============= ===============================================
Name       Kind    Value         Use
========== ======= ============= ===============================================
core_clk   clock   8.0 ns        cores, L2, memory controller side
fab_clk    clock   10.0 ns       AHB-Lite slave and pass-through, asynchronous
core_rst_n reset   active low    core domain, asynchronous assert
fab_rst_n  reset   active low    fabric domain, asynchronous assert
scan_en    input   1 in shift    scan shift enable, 0 in ``func``
test_mode  input   1 in shift    bypasses the reset synchronizers, 0 in ``func``
========== ======= ============= ===============================================

Each reset is released through a two-flop synchronizer in its own domain. Let
E0 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled
high. The internal core reset is released after edge E0+1, so the first cycle
out of reset is the one that begins with edge E0+1. The tag and duplicate-tag
arrays are then swept invalid, one set per cycle, in the 256 cycles that begin
with edges E0+1 to E0+256. ``cpuN_req_ready`` and ``mc_rdata_ready`` are low
during reset and the sweep and are first high in the cycle that begins with
edge E0+257.

Minimum reset lengths: ``core_rst_n`` must be held low for at least 4
``core_clk`` cycles, and ``fab_rst_n`` for at least 4 ``fab_clk`` cycles. Both
may be asserted together or alone, at any time.

A core reset alone clears every core-side structure (port buffers, slot state,
miss buffers, write queue, bank pipelines, counters, status) and then sweeps
the tag arrays. The cores and the memory controller share the chip's core
reset, so no transfer with them spans a core reset. The fabric side of the
register crossing sees the reset values of the core-side status within 8
``fab_clk`` cycles.

Let F0 be the first rising edge of ``fab_clk`` at which ``fab_rst_n`` is
sampled high. A fabric reset alone clears the AHB registers and both
pass-through stages (``pte_req_out`` and ``ptw_rsp_out`` are all zero during
it and until new data has passed both stages). Stage 1 first captures at edge
F0+2 (F0 with ``test_mode`` high). The core domain sees the control
registers' reset values within three ``core_clk`` cycles of the assertion of
``fab_rst_n``.

With ``test_mode`` high, each internal reset follows its pin and the
synchronizers are bypassed, so a release takes effect two cycles of its clock
earlier: the core domain's first cycle out of reset begins with edge E0-1
(the edge before the pin is sampled high), ``cpuN_req_ready`` and
``mc_rdata_ready`` are first high in the cycle that begins with edge E0+255,
and ``ahb_hreadyout`` is high from the cycle that begins with edge F0. Assertion
is asynchronous in both cases. ``test_mode`` also holds every clock gate open,
so it is meant for scan and for resets with the core idle. It must not change
in the first three cycles after a release, while the synchronizer still differs
from the pin.

Ports
-----

All ports are registered at the boundary: every output comes from a flip-flop
and every input is first captured by one (data inputs may be captured under a
valid qualifier). In the core domain every payload output (``cpuN_rsp_data``,
``cpuN_rsp_last``, ``cpuN_rsp_err``, ``cpuN_inv_addr``, ``mc_rd_addr``,
``mc_rd_id``, ``mc_wr_addr``, ``mc_wr_data``, ``mc_wr_strb``) is zero in a cycle
whose valid is low. A request or read beat that has not been accepted may
change or be withdrawn. N is 0 to 3.

Core N request (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===================================================
Signal           Dir   Width Meaning
================ ===== ===== ===================================================
cpuN_req_valid   in    1     a request is offered
cpuN_req_ready   out   1     the port accepts a request in this cycle
cpuN_req_cmd     in    2     00 fill, 01 store, 10 swap, 11 invalidate
cpuN_req_addr    in    32    byte address
cpuN_req_wdata   in    64    store or swap data, big-endian in the doubleword
cpuN_req_be      in    8     byte enables, ``be[7]`` is byte offset 0
cpuN_req_way     in    1     L1 way that a fill replaces
================ ===== ===== ===================================================

A request is accepted in cycle X when ``valid`` and ``ready`` are both high in
X. ``ready`` in cycle X is high exactly when the port buffer holds fewer than
``ENTRIES`` requests at the start of X and the core domain is out of reset and
sweep. The buffer keeps requests in order. The head is the oldest request not
yet retired.

A core drops the line in L1 way ``way`` of the fill's set when it sends the
fill, and sends no other fill to that set and way until the fill is answered.

Core N response (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===================================================
Signal           Dir   Width Meaning
================ ===== ===== ===================================================
cpuN_rsp_valid   out   1     a response beat
cpuN_rsp_data    out   128   beat data, zero when unused
cpuN_rsp_last    out   1     last beat of the response
cpuN_rsp_err     out   1     the request failed
================ ===== ===== ===================================================

There is no back-pressure on responses. Every request gets exactly one
response, of one beat, except a fill that succeeds, which gets two. Responses
of one port come in request order.

Core N invalidation (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===================================================
Signal           Dir   Width Meaning
================ ===== ===== ===================================================
cpuN_inv_valid   out   1     one-cycle pulse, drop the line from the L1
cpuN_inv_addr    out   27    line address ``addr[31:5]``
cpuN_inv_ack     in    1     acknowledge, one cycle, the cycle after the pulse
================ ===== ===== ===================================================

Memory read channel (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===================================================
Signal           Dir   Width Meaning
================ ===== ===== ===================================================
mc_rd_valid      out   1     a line read request
mc_rd_ready      in    1     the memory controller takes it
mc_rd_addr       out   27    line address ``addr[31:5]``
mc_rd_id         out   2     the requesting core's number
mc_rdata_valid   in    1     a read data beat
mc_rdata_ready   out   1     the block takes the beat
mc_rdata         in    128   beat data
mc_rdata_last    in    1     second beat of the line
mc_rdata_err     in    1     the memory controller's error for this beat
mc_rdata_id      in    2     id of the read
================ ===== ===== ===================================================

A line is returned in two beats, the first 16 bytes then the second, with
``mc_rdata_last`` on the second. Beats of different ids may interleave. The
memory controller keeps accepted reads and writes to one address in order.

Memory write channel (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===================================================
Signal           Dir   Width Meaning
================ ===== ===== ===================================================
mc_wr_valid      out   1     a write
mc_wr_ready      in    1     the memory controller takes it
mc_wr_addr       out   28    16-byte address ``addr[31:4]``
mc_wr_data       out   128   data, ``[127:64]`` at ``addr[3]`` = 0
mc_wr_strb       out   16    byte strobes, ``strb[15]`` is byte offset 0
================ ===== ===== ===================================================

AHB-Lite slave (``fab_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The usual AHB-Lite slave signals ``ahb_hsel``, ``ahb_haddr[7:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready`` (inputs), and ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata[31:0]`` (outputs). The slave has no wait states and ``ahb_hresp``
is always OKAY (0). ``ahb_hreadyout`` is low during a fabric reset and up to
the cycle that begins with edge F0+2, and high from then on. The first transfer
may start in that cycle. A transfer is taken when ``hsel``, ``htrans[1]`` and
``hready`` are high in its address phase. Only word accesses (``hsize`` = 010)
write; narrower writes are ignored. Reads return the whole word in the data
phase. Unmapped addresses read zero and ignore writes.

A read returns the register as it stands after any write in the same cycle.
A read whose address phase is the data phase of a write to the same register
therefore returns the written value. For example, a write of 1 to ``CTRL``
followed at once by a read of ``CTRL`` reads 1 in the ECO revision (0 without
it), and an ``INJECT`` write that arms reads back at once with ``ARM`` = 1 and
the new fields. A write that the register ignores (a narrow write, a read-only
or unmapped offset, ``INJECT`` with ``ARM`` = 0 or while ``ARM`` reads 1)
leaves the value read unchanged.

Pass-through (``fab_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``pte_req_out`` is ``ptw_req_in`` delayed by exactly two ``fab_clk`` cycles,
and ``ptw_rsp_out`` is ``pte_rsp_in`` delayed by exactly two. Nothing else is
done to the bits.

Byte order and commands
-----------------------

Addresses are big-endian, as on the cores: byte offset 0 of a doubleword is
``data[63:56]``. Sizes and alignment follow the SPARC store rules ("SPARC
Architecture", section "Alignment"), and SWAP exchanges a memory word with a
register ("Arquitectura SPARC: formato de instrucción", section "Cartilla
reducida de instrucciones SPARC"). In a 128-bit
beat, ``[127:64]`` is the doubleword at ``addr[3]`` = 0.

The legal byte-enable patterns follow natural alignment. With ``o`` =
``addr[2:0]``:

========== ============================ ==========================
Size       Legal when                   ``be``
========== ============================ ==========================
byte       any ``o``                    ``8'h80 >> o``
halfword   ``o[0]`` = 0                 ``8'hC0 >> o``
word       ``o[1:0]`` = 0               ``8'hF0 >> o``
doubleword ``o`` = 0                    ``8'hFF``
========== ============================ ==========================

A store accepts any legal pattern. A swap accepts a word (SWAP) or a byte
(LDSTUB, the core supplies ``8'hFF`` in that byte). Fill and invalidate ignore
``be``, ``wdata`` and ``addr[4:0]``. A store or swap with another pattern is
illegal.

================== ====== ===================================================
Command            Code   Function
================== ====== ===================================================
fill               00     returns the 32-byte line in two beats, allocates
store              01     posted write-through of the enabled bytes
swap               10     writes the enabled bytes, returns the old doubleword
invalidate         11     drops the line from the L2 and the other cores' L1s
================== ====== ===================================================

The L2 is 4-way with 256 sets of 32-byte lines: tag ``addr[31:13]``, set
``addr[12:5]``. Bank ``b`` holds the sets with ``addr[6:5]`` = ``b``. Each
core's L1 data cache is 4 KB, two-way, 32-byte lines, so its duplicate tags
have 64 sets (``addr[10:5]``) and a 21-bit tag (``addr[31:11]``).

The slot
--------

The cores share the tag arrays and the banks by time division. A slot belongs
to one core (the owner) and processes that core's head request. Cycle t0 is the
first cycle of a slot.

Eligibility
~~~~~~~~~~~

Port N is eligible in cycle X when all of these hold for its state registered
at the start of X:

1. its head has been the head since cycle X-1 or earlier (the rules below use
   the head's fields after correction, or as stored when its header has an
   uncorrectable error), so a request accepted
   into an empty buffer in cycle A is first eligible in A+2, and the request
   behind a head retired at the end of cycle R is first eligible in R+2;
2. the port is not the owner of a slot whose op is still running (from its
   grant until the end of its t5);
3. its miss buffer is idle, filled or failed (see Misses), and no line clear
   queued by one of its requests is pending (this includes the clear of a
   partial store that has already retired);
4. a store or swap head: the write queue's entries plus the stores and swaps
   already granted and not yet entered are fewer than 4, and no miss buffer
   holds the head's line;
5. an invalidate head: no miss buffer holds the head's line or is filled
   with it.

A miss buffer "holds" a line while it is fetching or waiting, and is "filled"
with it from its tag write until its owner's rerun (see Misses).
The owner is not eligible from its t0 to its t5. A store or swap counts as
granted and not yet entered in its t0, t1 and t2, by its command alone, even
if it will turn out illegal.

Owner choice and slot start
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle X the next owner is chosen from the eligibility in X: the first
eligible port in round-robin order after the last port that owned a slot
(after port 3 at reset). The choice is registered at the end of X.

A cycle X is free when no slot is in progress in X. A slot is in progress from
its t0 until its end. It ends at the end of t5, or, when it sent
invalidations, at the end of the cycle in which the last of them is
registered as acknowledged, or at the end of t20 when an acknowledge is
missing (see Invalidations). ECO: a slot that releases early ends at the end
of its t2.

In a free cycle X:

- if a tag-array write is pending at the start of X, it takes X and no slot
  opens;
- otherwise, if a port was chosen in X-1, a slot opens in X (X is its t0) for
  that port, and the round-robin pointer moves to it;
- otherwise X stays idle.

The next slot may therefore open in the cycle right after the last acknowledge
registers. With all four cores busy and hitting, and cores that acknowledge in
time, a slot lasts six cycles and each core is served every 24 cycles.

Slot table
~~~~~~~~~~

======== =================================================================
Cycle    What happens
======== =================================================================
t0       set ``addr[12:5]`` read from both tag arrays; for a store, swap
         or invalidate the three other cores' duplicate tags read at
         ``addr[10:5]``
t1       tag and duplicate-tag words captured at the SRAM pins; a pending
         tag-array write may use the arrays; the write-bus word (store
         or swap data with its check bits) is on the bus
t2       tag check and compare, hit way, LRU update, miss-buffer match,
         write-bus check; sharer flags registered; a store enters the write
         queue, a hitting swap enters it held; a fill or swap miss loads
         its miss buffer; bank row read (fill: first half; store or swap:
         the addressed doubleword's row)
t3       a miss clears its victim's valid bit; an invalidate that hit
         clears the line's valid bit; sharers' duplicate-tag entries are
         cleared; the owner's duplicate tag is written on a fill hit;
         second half read (fill); first row captured
t4       ``cpuN_inv_valid`` at the sharers' pins; first row corrected; swap
         or store old doubleword checked; a held swap entry is committed
         or cancelled
t5       acknowledges sampled; store or swap doubleword written to the
         bank; second row corrected (fill); the head retires (except a
         miss or a rerun)
t6       single-beat response, or fill beat 0, at the owner's pins
t7       fill beat 1 at the pins
======== =================================================================

The port retires its head at the end of t5 unless the request missed (a fill
or swap miss), or must run again because of an uncorrectable data error.
Every response leaves one cycle after the data it carries has been
corrected, so a bank's corrected word is registered before it crosses the
block to the port.

Outcome by command
~~~~~~~~~~~~~~~~~~

In the table "hit" means the tag compare at t2 finds the line valid in a way.

=================== ======================================================
Case                Outcome
=================== ======================================================
fill hit            beats at t6 (``last`` = 0) and t7 (``last`` = 1), the
                    two rows of the line, corrected; LRU updated; the
                    owner's duplicate tag for ``addr[10:5]``, way ``way``
                    is written valid with ``addr[31:11]`` at t3
fill miss           no response in this slot; the miss buffer fetches the
                    line; the request runs again in a later slot and then
                    hits
store hit           enters the write queue at t2; the merged doubleword is
                    written to the bank at t5; LRU updated; invalidations
                    to sharers; response at t6 (data 0)
store miss          enters the write queue at t2; no allocation;
                    invalidations to sharers; response at t6 (data 0)
swap hit            enters the write queue held at t2; old doubleword read
                    and checked; new bytes written at t5; LRU updated;
                    invalidations to sharers; response at t6 with the old
                    doubleword (corrected) in ``rsp_data[63:0]``
swap miss           no response; the miss buffer fetches the line and the
                    swap runs again (invalidations are sent in each run)
invalidate          the line's valid bit cleared at t3 if it hit;
                    invalidations to the other cores that share it;
                    response at t6 (data 0)
illegal ``be``      nothing changes; response at t6 with ``err`` = 1
failed check        a request whose buffer entry or write-bus word has an
                    uncorrectable error: nothing changes; response at t6
                    with ``err`` = 1
=================== ======================================================

"Nothing changes" means no tag, LRU, bank, write-queue, miss-buffer,
duplicate-tag or invalidation effect. Sharers are the other cores whose
duplicate tag for ``addr[10:5]`` holds ``addr[31:11]`` valid in either way,
or has an uncorrectable error in either way. Fills never invalidate. The pseudo-LRU is updated at t2 by a fill, store or
swap hit (a swap also when its old doubleword fails later), never by an
invalidate or an allocation. A line clear writes the all-zero codeword
(valid 0).

Invalidations
~~~~~~~~~~~~~

Each sharer gets one ``cpuN_inv_valid`` pulse in t4 with
``cpuN_inv_addr`` = ``addr[31:5]``. Its acknowledge is expected in t5. An
acknowledge is counted when it is high in one of the cycles t5 to t20 after an
invalidation of that slot; it is registered at the end of that cycle. The
slot ends in the cycle in which the last acknowledge is registered, at the
earliest t5, so the next slot opens in the following cycle. If an acknowledge
has not come by the end of t20, the slot ends there, the core's timeout bit in
``STATUS`` is set, and later acknowledges are ignored. An acknowledge with no
invalidation outstanding is ignored.

Every duplicate-tag way of a sharer that matched is cleared at t3. A way with
an uncorrectable error is left as it is, so it counts as a sharer for every
later write to that set until a fill of that core into that way rewrites it.
Its core, set and way are recorded in ``DUP_ERR``.

Misses and fills
~~~~~~~~~~~~~~~~

A fill or swap miss at t2 loads the owner's miss buffer with the line address
and the set. If another miss buffer that is fetching holds the same line, the
new one is waiting on it and reads nothing from memory. Otherwise it is
fetching, and a victim way is chosen at t2 and reserved, and its valid bit is
cleared at t3. A miss buffer's states are so:

========= =================================================================
State     Meaning
========= =================================================================
idle      nothing
fetching  from its t2 until its tag write; reserves its victim way
waiting   on a fetching buffer with the same line, until that one's tag
          write or failure
filled    from its tag write until the t2 of its owner's next slot; still
          reserves the way, so the line cannot be evicted before the rerun
failed    from the last beat of a failed fetch until the t2 of its owner's
          next slot
========= =================================================================

A filled or failed buffer becomes idle at the end of the t2 of its owner's
next slot, whatever that slot's outcome. Victim choice:

1. ways reserved by other fetching or filled miss buffers of the same set are
   excluded;
2. of the rest, the lowest-numbered way that is invalid (an uncorrectable tag
   error counts as invalid);
3. else the pseudo-LRU way, if not excluded;
4. else the lowest-numbered way not excluded.

The pseudo-LRU is a 3-bit tree per set, all zero at reset. Bit 0 picks the
pair (0: ways 0-1, 1: ways 2-3), bit 1 the way in pair 0-1, bit 2 the way in
pair 2-3. A hit on way w points the bits away from w.

Memory read requests go out one at a time through the ``mc_rd_*`` register.
In cycle X, if the register is empty or is taken in X, it is loaded at the end
of X with the lowest-numbered miss buffer that still has to send its read and
whose line matches no write-queue entry registered at the start of X. A miss
buffer loaded at the end of t2 can therefore be on ``mc_rd_valid`` from t4.

``mc_rdata`` beats are accepted one at a time. ``mc_rdata_ready`` is high in
cycle X when the beat register is empty at the start of X. An accepted beat is
written into its bank (both doublewords with fresh check bits, row ``{set[7:2],
victim way, beat}``) in the first cycle Y at or after two cycles past
acceptance in which no slot reads or writes that bank, and ``mc_rdata_ready``
is high again from Y+1. A slot uses its bank in its t2, t3 and t5, whatever
its command. A beat with ``mc_rdata_err`` is not written.

After the last beat is written, the miss buffer's tag write is pending.

A beat whose id has no fetching miss buffer takes a write cycle and is not
written. It waits, as any beat does, for a cycle in which no slot uses the bank
of the line that miss buffer id held in the cycle before. That is the line of
core id's last fill or swap miss, including a miss that waited on another
buffer, and a core reset keeps it. For example, after core 1's fill of a line
in set 6 has completed, a beat with id 1 and no read behind it waits while
slots use bank 2. Two cases are left open, and the reference model reports
them as errors of the stimulus rather than comparing them: such a beat
meeting a slot that uses any bank before core id's first miss after power-up,
when the line has no defined value, and miss buffer id starting or ending a
fetch while such a beat waits.

Once a fetch has seen ``mc_rdata_err`` on a beat, none of its beats from then
on is written, but each still takes its write cycle, so ``mc_rdata_ready``
behaves the same. After its last beat the fetch has failed: no tag is
written, and the miss buffer is failed until the owner's request runs in
its core's next slot. That op does nothing else, is answered at t6 with
``err`` = 1 and retires. Miss buffers waiting on a failed fetch become idle at
the end of its last beat's write cycle, so they run again and the first to
miss starts its own read. A miss whose t2 meets the failure of the fetch it
would wait on leaves its buffer idle, and its request runs again. An op that
finds its miss buffer failed and also fails its own check is answered with
``err`` once, and the buffer becomes idle.

Tag-array writes
~~~~~~~~~~~~~~~~

Apart from the sweep and the t3 clears of a slot's own line or victim, the tag
arrays take two kinds of queued writes: a line clear after an uncorrectable
data error (see Errors), and the tag write of a completed fetch. A queued write
is pending from the cycle after it is queued. It is done in the t1 of a slot or
in a free cycle (see Owner choice), one per cycle, line clears first in the
order they were queued, then the lowest-numbered miss buffer. A slot whose t0
read the same set compares against the written entry. A fetching miss buffer,
and every miss buffer waiting on it, leave those states at the end of its tag
write (the fetching one becomes filled, the waiting ones idle), so their cores
are eligible again.

Write queue
~~~~~~~~~~~

The write queue has four entries and drains in order. An entry holds
``addr[31:4]``, 128 bits of data and 16 strobes: the store's doubleword and
enables are placed at ``addr[3]``. ``mc_wr_valid`` is high in cycle X when the
oldest entry is ready at the start of X. The entry leaves at the end of a
cycle with ``mc_wr_ready`` high. A store that enters an empty queue at the end
of t2 is on the pins from t3. A held swap entry is not ready until it is
committed at the end of t4 (its old doubleword had no uncorrectable error); a
cancelled entry is removed without a write.

Errors
------

Tags, duplicate tags, bank doublewords, port buffer entries and the write-bus
word are protected by SEC-DED codes. A single error is corrected and counted
in ``CE_COUNT``, and an uncorrectable one in ``UE_COUNT``. A codeword is
counted each time a slot uses it: tag entries (all four ways, the forwarded
word where there is one) at t2 of every slot, duplicate-tag entries (both
ways of the three other cores) at t2 of every store, swap or invalidate,
failed or illegal ones included, the port entry's two codewords (data and
header, each on its own) at t2 of every op, the write-bus word at t2 of a
store or swap, and the
bank doublewords that a hit reads, when they are checked: the addressed
doubleword of a store or swap at t4 (whatever its byte enables), the two of a
fill's first row at t4 and of its second row at t5. A miss reads no bank
doubleword. Bank doublewords are counted only for hits that proceed, and a
fill counts all four of its doublewords even when its first row failed.
Nothing is written back corrected. Several errors in one cycle
add together. The data line clear for a fill or swap is queued at the end of
the cycle that finds the error, and that request runs again only after the
clear. Uncorrectable errors are handled so:

=============================== ==============================================
Where                           Outcome
=============================== ==============================================
tag entry                       that way counts as invalid (a miss), and may
                                become the victim
duplicate-tag entry             counts as a sharer, recorded in ``DUP_ERR``,
                                not cleared
bank row of a fill              no beats; a line clear is queued; the
                                request runs again as a miss
swap's old doubleword           the held entry is cancelled, nothing is
                                written, a line clear is queued, and the
                                swap runs again as a miss
partial store's doubleword      nothing is written to the bank, a line
                                clear is queued, the memory write goes
                                ahead, normal response
doubleword store                the new doubleword overwrites the bad one
port buffer entry, bus word     answered with ``err``, nothing changes
memory controller error         answered with ``err`` (see Misses)
=============================== ==============================================

Registers
---------

The registers sit in the fabric domain. Core-side values cross to it through
synchronizers and are at most 8 ``fab_clk`` cycles older than the start of the
read's address phase. Written control values reach the core domain within 8
``core_clk`` cycles.

======= ========= ====== =====================================================
Offset  Name      Access Contents
======= ========= ====== =====================================================
0x00    CTRL      RW     bit 0 ``ESR_EN``: early slot release. Reset 0.
                         Reads 0 and ignores writes without the ECO
0x04    STATUS    RO     bits 3:0 acknowledge timeout of core 3..0, bit 4 a
                         duplicate-tag uncorrectable error seen, bit 8 core
                         domain ready (out of reset and sweep)
0x08    DUP_ERR   RO     last duplicate-tag uncorrectable error (lowest
                         core, then lowest way, of the last op that found
                         one): bits 1:0 core, bits 7:2 set, bit 8 way
0x0C    CE_COUNT  RO     corrected errors, 16 bits, saturating
0x10    UE_COUNT  RO     uncorrectable errors, 16 bits, saturating
0x14    INJECT    RW     error injection, see below
0x1C    ID        RO     0x4C32_0001
======= ========= ====== =====================================================

STATUS, DUP_ERR and the counters are cleared only by the core reset.

Error injection
~~~~~~~~~~~~~~~

``INJECT`` flips two bits (one when they are equal) of the next codeword
written into the selected structure, so that the testbench can create single
and double errors from the ports.

======== ======================================================================
Bits     Field
======== ======================================================================
0        ``ARM``: write 1 to arm; reads 1 until the flip has been applied
3:1      ``TARGET``: 0 port buffer of core ``CORE``, 1 write-bus word,
         2 bank doubleword, 3 tag entry, 4 duplicate-tag entry of core ``CORE``
5:4      ``CORE``
13:6     ``BIT_A``
21:14    ``BIT_B``
======== ======================================================================

Bit numbering per target:

============ =========================================================== ====
Target       Codeword and bit order                                      Bits
============ =========================================================== ====
port buffer  the next request accepted by that core: bits 0-63 data,      122
             64-71 data check, 72-114 header (72-73 ``cmd``, 74-105
             ``addr``, 106 ``way``, 107-114 ``be``, each field least
             significant bit first, so bit 72 is ``cmd[0]``, 74
             ``addr[0]`` and 107 ``be[0]``), 115-121 header check. A
             fill or invalidate stores its data, ``be`` and
             ``addr[4:0]`` as zeros
write bus    the next store or swap word on the bus: 0-63 data, 64-71     72
             check. The word is encoded afresh from the corrected
             entry, so a port-entry error never shows on the bus
bank         the next bank write (store, swap or fill row): 0-71 the      144
             doubleword at ``addr[3]`` = 0 with check, 72-143 the one
             at ``addr[3]`` = 1 (a store or swap writes one of them; the
             flip applies only if it falls in the written one). When two
             banks write in one cycle the lower-numbered bank takes it
tag          the next tag write of a fill: 0-18 tag, 19 valid, 20-25       26
             check
dup tag      the next duplicate-tag write of a fill hit by that core:      28
             0-20 tag, 21 valid, 22-27 check
============ =========================================================== ====

A write with ``ARM`` = 0 changes nothing, and so does any write to ``INJECT``
while ``ARM`` reads 1. ``ARM`` reads 1 until the core domain has applied the
flip and its acknowledge has crossed back. A read whose address phase starts 8
``fab_clk`` cycles or more after the ``core_clk`` edge that writes the flipped
codeword returns ``ARM`` = 0. A core reset alone leaves an armed injection
armed, and a flip applied before a core reset is not applied again. A fabric
reset disarms an armed injection. The flip is used up by the next write of the
target even where it does not land in the written doubleword. Arm an injection
only while the selected structure is idle, and wait 20 ``core_clk`` cycles
before the traffic that it should hit.

Where requests meet
-------------------

Two requests can meet on one line, set, bank or channel. The outcome is fixed
by the slot order, except where the table says the order is free.

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
two cores store to one line                 in slot order; both reach memory
                                            in that order through the queue
two cores fill one line that misses         the second waits on the first's
                                            buffer, reads nothing, and hits
                                            after the tag write
store to a line that a miss buffer holds    the store waits (not eligible)
                                            until the buffer is idle
invalidate of a line that a miss buffer     the invalidate waits until the
holds or is filled with                     buffer is idle, so the fill's
                                            rerun hits before the line is
                                            dropped
fill miss while the queue holds a store to  the read waits until the store
that line                                   has left the queue
fill beat arriving while a slot uses its    the beat waits in the beat
bank                                        register; ``mc_rdata_ready``
                                            stays low
two misses in one set                       they get different ways
invalidation to a core with a fill in       the core's duplicate tag is
flight for that line                        written only by its fill hit, so
                                            a write before that hit sends no
                                            invalidation and the fill returns
                                            the written data
memory controller back-pressure             ``mc_wr_ready`` low fills the
                                            queue; stores and swaps stop
                                            being eligible; fills and
                                            invalidates go on
responses of different cores                order between cores is free
AHB read in the cycle after a write to the  returns the written value (see
same register                               AHB-Lite slave)
beat with no fetch while slots use banks    waits for the bank of its core's
                                            last miss (see Misses and fills)
reads of different ids from memory          order is free
=========================================== ==================================

Early slot release (ECO)
------------------------

With ``CTRL.ESR_EN`` set, a store or swap that hits at t2 with no sharer, legal
byte enables and no failed check ends its slot after t2, and the next slot opens in t3, but
only when the next owner (chosen in t2) has its head on a different bank
(``addr[6:5]``). Fills, invalidates and misses never release early, nor does a
slot whose next owner is on the same bank. When no port was chosen in t2, the
slot still ends after t2 and t3 is a free cycle. The rest of the op (t3 to t5)
runs in its bank pipeline under the next slot, and still reserves its bank in
t3 and t5.

A released op still counts against the write queue from its grant until it
enters at t2, like any store or swap (see Eligibility). Where requests meet
after a release, the outcomes are so:

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
next owner's head on the same bank, for     no release, and the next slot
example a store to the same doubleword      opens after t5 and reads the
                                            written doubleword
store to the released op's doubleword two   the slot opens at the earliest in
slots later                                 the released op's t6 and reads the
                                            written doubleword
release with three entries queued and       the op's entry fills the queue, so
``mc_wr_ready`` low                         no store or swap is eligible in
                                            its t2, and a fill or invalidate
                                            on another bank may take the next
                                            slot
released swap and the next slot's store or  the swap's held entry is committed
swap                                        (or cancelled) at its t4, and the
                                            next op enters at its own t2, the
                                            swap's t5, behind it
=========================================== ==================================

``CTRL.ESR_EN`` is cleared by a fabric reset. With it clear, every port
behaves exactly as in the revision without the ECO.
