Pyroxene-L2C plan
=================

Pyroxene-L2C is the L2 cache and coherence unit of a radiation-hardened
quad-core SPARC processor, and the only L2 on the chip. The cores keep
write-through L1 data caches (4 KB, two-way, 32-byte lines) whose coherence is
managed by software. The block holds 32 KB of SEC-DED protected data, writes
every store through to memory, and keeps a copy of each core's L1 tags, so that
a write by one core invalidates the other cores' copies of the line. The cores
share the block by time division. Each core owns a six-cycle slot in turn and
passes it on when it has nothing to send. With all four cores busy and
hitting, each core completes a line fill or a write-through every 24 cycles.

The cores reach the block on its north and south edges and the memory
controller on its east edge. The I/O DMA path from the SpaceWire controllers to
the memory controller crosses it from west to east, and the AHB-Lite fabric
reaches its registers on the west edge. The block is built flat in IHP SG13G2
at 125 MHz with 18 SRAMs, planned at about 56,000 cells (first estimated at
about 95,000), and then receives one functional ECO, early slot release.

What is seen at the ports and registers is specified in Pyroxene-L2C
interface, and this plan refers to it for port-level rules. The restructured
RTL has been synthesized, placed and routed in the layout runs r01 to r06,
which are recorded in Runs. A measured figure names the run that gave it. The
other figures are derived from the macro sizes and the cell library, or are
estimates and marked as such.

Units
-----

=============================== ============== ============================ ==========================
Unit                            Instance       Memories                     Home
=============================== ============== ============================ ==========================
core port (four)                ``u_port0..3`` none                         band at its core's edge
slot sequencer and TDM bus      ``u_seq``      none                         spine
invalidation broadcaster        ``u_bcast``    4 x 64x64 duplicate tags     west column, upper part
tag pipeline                    ``u_tags``     2 x 256x64 tags              west column, lower part
miss buffers and memory read    ``u_miss``     none                         corridor
write queue and memory write    ``u_wq``       none                         corridor, east end
data bank (four)                ``u_bank0..3`` 2 x 512x64 + 1 x 512x16 each bank channels A and B
AHB-Lite registers, crossings   ``u_regs``     none                         band N, west end
pass-through                    ``u_pt``       none                         corridor, both ends
=============================== ============== ============================ ==========================

Each macro sits behind a wrapper with ``A_DLY`` tied high and the BIST inputs
tied off, and its outputs are captured by flops at its pins with no logic in
between, because the reads take 6.4 ns (512 rows) and 5.2 ns (64 and
256 rows) at the slow corner.

**Core ports.** A port accepts its core's requests into a write-through buffer
of ``ENTRIES`` entries (16, the top of the accepted range of 4 to 16) and
keeps them in order.
Every entry is held in ECC-protected flops. The 64-bit data is kept as a
(72,64) codeword and the 43-bit header (command, address, way and byte enables)
as a (50,43) codeword, both encoded as the request is accepted. The head is decoded
and corrected on its way into a head register, which removes a single error in
the address before the tags are read. The port also holds the invalidation
queue and the response register. The invalidation queue needs one entry only,
because a slot cannot end before its acknowledges register, and a core
therefore never has two invalidations outstanding. The response register drives
``cpuN_rsp_*`` from the band's response bus.

**Commands.** A request is a fill (a 32-byte line in two beats), a store
(posted write-through of the enabled bytes), a swap, or an invalidate, which
drops the line from the L2 and from the other cores' L1s. Byte lanes follow the
SPARC store rules. A byte may be stored at any address and a halfword, word or
doubleword only at a multiple of its size (SPARC Architecture, section
"Alignment"). SPARC is big-endian, and byte 0 of a doubleword is its
most significant byte (the big-endian numbering is drawn in DLX procesors un
instrukcijas, section "Atmiņa"). The swap serves SWAP, which exchanges a
register with a memory word (Arquitectura SPARC: formato de instrucción,
section "Cartilla reducida de instrucciones SPARC"), and LDSTUB, which the core
sends as a byte swap with 0xFF. Encodings and legal byte-enable patterns are
given in Pyroxene-L2C interface, section "Byte order and commands".

**Slot sequencer and TDM bus.** The sequencer chooses the next owner in each
cycle from registered eligibility (rules in Pyroxene-L2C interface, section
"Eligibility"), opens slots, counts their cycles and ends them when the
acknowledges are in. It also gives the queued tag-array writes their cycles.
The bus carries the owner's head (address, command, way and byte enables) to
both tag arrays in t0, and the store data one cycle later. There is one
write-data bus and one response bus per band.

**Invalidation broadcaster.** Each core has a 64x64 duplicate-tag array with
one row per L1 set (``addr[10:5]``) and both L1 ways in one word. For a store,
swap or invalidate, the other three cores' arrays are read in t0, checked and
compared in t2, and the sharers' invalidation registers are loaded at the end
of t3. Matching entries are cleared in t3, and the owner's entry is written on
a fill hit. The broadcaster counts acknowledges and closes the slot after 16
cycles without one, setting the core's timeout bit.

**Tag pipeline.** The L2 is 4-way with 256 sets of 32-byte lines. Ways 0-1 and
2-3 share a 64-bit word in each of the two 256x64 arrays. In t2 all four ways
are checked and compared, the pseudo-LRU (three bits per set, 768 flops) is
updated on a hit, the line is matched against the other miss buffers, and on a
miss a victim is chosen. The victim choice excludes all ways of the set that
other fetching or filled miss buffers have reserved. Since the other cores hold
at most three such ways, one way is always free. The victim's valid bit is cleared in
t3, before any fill data can reach its rows.

**Miss buffers and memory read channel.** There is one miss buffer per core. A
fill or swap miss loads the owner's buffer in t2 with the line, the set and the
victim way. A miss whose line another fetching buffer holds waits on that
buffer and reads nothing from memory, so a line is never allocated twice. After
the tag write the buffer is filled and keeps its way reserved until the t2 of
its owner's next slot, so the line cannot be evicted before the rerun. Reads
leave one at a time through the ``mc_rd_*`` register, and not while the write
queue holds a write to the line. Beats are captured in one beat register at the
mouth of channel A, and a registered copy runs down the east strip to channel
B. Each beat is written into its bank with fresh check bits in a cycle that no
slot has reserved for that bank. After the last beat the tag write is queued.

**Write queue and memory write channel.** The queue has four entries that drain
in order, each holding ``addr[31:4]``, 128 data bits and 16 strobes. A store
enters in t2. A hitting swap enters in t2 as a held entry, which is committed
at the end of t4 when its old doubleword checks clean and cancelled on a double
error. Space is counted together with the stores and swaps that have been
granted a slot and have not entered yet.

**Data banks.** Bank ``b`` holds the sets with ``addr[6:5]`` = ``b``. A row is
``{addr[12:7], way, addr[4]}``, the 512x64 pair holds the doublewords at
``addr[3]`` = 0 (``u_data_lo``) and 1 (``u_data_hi``), and the 512x16 holds
both doublewords' check bits. The data macros stand in the bank rows and the
check-bit macros in bands N and S (see Floorplan). Each bank corrects what it reads, merges a
store's or swap's bytes into the old doubleword, encodes the result and writes
it back in t5 through the bit mask. The bank phase of an op (t2 to t5) runs in
a pipeline of its own in each bank, with clock-gated stages.

**Registers and crossings.** The AHB-Lite slave and its registers run on
``fab_clk`` (see Pyroxene-L2C interface, section "Registers"). Single bits
cross through two-flop synchronizers (``l2c_sync2``), and multi-bit values as
handshake-qualified transfers, held stable and captured under an enable derived
from a synchronized toggle. Errors are injected from the ``INJECT`` register,
because the testbench cannot reach inside the design.

**Pass-through.** The I/O path is registered twice on ``fab_clk`` in each
direction, 104 bits west to east and 72 back. Stage 1 sits at the entry edge
and stage 2 at the exit edge, which gives each crossing of the block one full
fabric cycle.

The slot
--------

A slot serves one request of its owner. The owner is chosen in the cycle before
t0, and the slot normally ends at the end of t5. The port-level cycles and the
outcome of each command are given in Pyroxene-L2C interface, section "The
slot". The table below adds what each part of the block does in each cycle.

===== ============================== =========================== ===============================
Cycle Tag column                     Bank                        Spine, corridor and ports
===== ============================== =========================== ===============================
t-1                                                              next owner chosen from
                                                                 registered eligibility
t0    tag arrays read at                                         owner's head drives the tag
      ``addr[12:5]``, the other                                  addresses
      cores' duplicate tags at
      ``addr[10:5]`` (store, swap,
      invalidate)
t1    words captured at the pins,                                store data on the write-data
      queued tag write may take the                              bus
      arrays
t2    check and compare, hit way,    row read (fill: first row,  head and bus word checked,
      LRU, miss-buffer match,        store or swap: the          store enters the queue,
      victim choice, sharer flags    doubleword's row)           hitting swap enters it held,
                                                                 miss loads its miss buffer
t3    victim or invalidated line     second row read (fill),     sharers' invalidation
      cleared, sharers' duplicate    first row captured          registers loaded
      tags cleared, owner's written
      on a fill hit
t4                                   first row corrected, old    invalidations at the pins,
                                     doubleword checked, merged  held swap entry committed or
                                     and encoded                 cancelled
t5                                   store or swap written,      acknowledges sampled, head
                                     second row corrected (fill) retires
t6                                                               single-beat response or fill
                                                                 beat 0
t7                                                               fill beat 1
===== ============================== =========================== ===============================

=============== ======================== ======================== ====================== ==========
Case            t2                       t3                       t4 and t5              Response
=============== ======================== ======================== ====================== ==========
fill hit        LRU updated              owner's duplicate tag    both rows corrected    t6 and t7
                                         written
fill miss       miss buffer loaded (or   victim cleared                                  none
                waits on another)
store hit       enters queue, LRU        sharers cleared          merged doubleword      t6
                                                                  written
store miss      enters queue             sharers cleared                                 t6
swap hit        enters queue held, LRU   sharers cleared          old doubleword         t6, old
                                                                  checked, new bytes     doubleword
                                                                  written
swap miss       miss buffer loaded       victim and sharers                              none
                                         cleared
invalidate hit                           line and sharers                                t6
                                         cleared
invalidate miss                          sharers cleared                                 t6
=============== ======================== ======================== ====================== ==========

Four slots of six cycles give the 24-cycle rate. Every response leaves one
cycle after its data has been corrected: each bank registers its corrected
row, and only then does the word cross the block to the port, which keeps the
correction and the long wire in different cycles. A bank shows its row only in
the cycles in which it is sent and zeros otherwise, so the response bus is the
OR of the four banks' rows with no select. The op pipeline registers each
port's load signal too, so no logic of the op pipeline lies on the path from a
bank's row register to a port's response register. The fill beats leave in t6
and t7, after both rows have been checked. A double error in the second row is
found in t5, and a beat 0 sent earlier could not be taken back. The next slot's
response comes in its t6, no earlier than t12, which leaves the band's
response bus free for the beats, and the rate still holds.

Each resource has fixed cycles in a slot, which keeps the sequencing simple.
The tag arrays are read in t0, take queued writes in t1 and the slot's own
clear in t3, and never see a read and a write in one cycle. The
duplicate-tag arrays are read in t0 and written in t3. A slot reserves its bank
in t2, t3 and t5 whatever its command, and memory beats are written in the
other cycles. Queued tag writes (fill tags and line clears) take the t1 of a
slot or a free cycle. No slot opens in that free cycle, which keeps an idle bus
from holding back an allocation. A slot whose t0 read the same set gets the
written entry forwarded into its t2 compare.

A fill or swap miss waits in its miss buffer while its core's slots pass on,
and runs again in the core's next slot after the tag write, where it hits. A
store, swap or invalidate is not eligible while a miss buffer holds its line,
and an invalidate also while a buffer is filled with it. For a store this
bounds the wait of the fill. An invalidate run during the fetch would find
nothing, and the fill would bring the line in behind it. One run between the
tag write and the rerun would drop the line before the rerun, and a core that
keeps invalidating the line could then keep the fill from ever hitting. With
the filled state in the rule, no invalidate comes between the tag write and the
rerun, and a fill completes however often other cores invalidate its line. When
a fetch ends in a memory error, its owner is answered with ``err`` in its next
slot, and the misses waiting on it run again in their cores' next slots. The
first of them to miss then starts its own read.

Error protection
----------------

Every code is an extended Hamming code (Hamming check bits plus an overall
parity bit).

============== ============================== ======= ============================
Structure      Protected bits                 Code    Check bits kept
============== ============================== ======= ============================
tag            19-bit tag and valid           (26,20) in the 32-bit field, 6 unused
duplicate tag  21-bit tag and valid           (28,22) beside it, both ways in 56 bits
bank           64-bit doubleword              (72,64) in the bank's 512x16
port data      64-bit store data              (72,64) in the entry's flops
port header    command, address, way, enables (50,43) in the entry's flops
write bus      the corrected entry's data     (72,64) encoded afresh for the bus
============== ============================== ======= ============================

The write-bus word is the corrected entry data with its check bits encoded
afresh, so an error in the buffer flops never shows again on the bus, and the
check in t2 covers the bus wires and the spine registers on their own. The bit
order that error injection uses is given in Pyroxene-L2C interface, section
"Error injection".

Because the L2 holds no dirty data, an uncorrectable error in a tag or a line
is handled as a miss and the line is fetched again. Single errors are corrected
and counted but not written back. The outcome of each uncorrectable error is
listed in Pyroxene-L2C interface, section "Errors", and two choices there need
a reason. A duplicate-tag entry with a double error is left as it is and counts
as a sharer for each write to that set until the owner's next fill into that
way rewrites it. Clearing it would be wrong, because the core's L1 may still
hold the line, and later writes would then send no invalidation. An
uncorrectable data error queues a line clear, which is done in the t1 of a slot
or in a free cycle like a fill's tag write. This keeps the tag arrays from
seeing a read and a write in one cycle, also under the ECO.

Reset and sweep
---------------

``core_rst_n`` and ``fab_rst_n`` assert asynchronously and are released through
two-flop synchronizers (``l2c_reset_sync``) in their own domains. After a core
reset the tag and duplicate-tag arrays are swept invalid, one set per cycle for
256 cycles (the 64-row duplicate-tag arrays in the first 64 of them), with
correct check bits. The ports and the beat register stay closed during the
reset and the sweep. The exact cycles, the minimum reset lengths and the effect
of each reset alone are given in Pyroxene-L2C interface, section "Clocks,
resets and modes". The data banks are not swept. A bank row is read only after
a tag hit, and a fill writes both doublewords of a row with fresh check bits
first.

RTL revisions
-------------

The slot loop is the path from the acknowledge registers through the start of
the next slot to the tag addresses, and it must fit one cycle because the next
slot opens in the cycle after the last acknowledge registers. The first RTL
builds it plainly, with the owner chosen beside the ports and the head read out
of the owner's buffer at its band. That loop runs from acknowledge flops at
both bands to the sequencer, back out to the owner's buffer and from there to
the tag column. It is kept as the original revision and simulated against the
reference model, but it is not implemented.

The restructured RTL keeps the whole loop inside the west column and the part
of the spine beside it. Each port's head register sits in the spine (about 45
bits, the corrected header and its two error flags) and is loaded at the end of
the first cycle in which a request is the head. The acknowledges are captured
in flops beside the sequencer, since the 3.2 ns input budget covers the wire
from the pins. The next owner is registered one cycle ahead. The loop then
starts at flops in the spine and ends at the tag and duplicate-tag pins next to
it, and the long wires to the bands lie outside the loop cycle. Both revisions
build the same eligibility registers (a request is eligible from the cycle
after it became the head), and each port therefore behaves identically cycle
for cycle. The original revision is kept as a patch that make applies to a copy
of the RTL.

**Freeze.** The RTL of the frozen revision is that of commit f5f89f7, the last
change being the response bus of r07, which the routed timing of r06 called
for. Sign-off met timing on the layout built from it (r11a). From that commit
on, an RTL change needs a reason from a report, a review row or a failing test,
given in its commit message and its run record. The early slot release is
applied to the frozen revision as an ECO (below).

Early slot release (ECO)
------------------------

With ``CTRL.ESR_EN`` set, a store or swap that hits with no sharer and no
failed check ends its slot after t2, provided that the next owner's head is on
another bank. The rules are in Pyroxene-L2C interface, section "Early slot
release (ECO)". The ECO must keep the clock tree, the SRAMs and the pins,
change at most 300 cells (the specification's limit), and put new flops on
existing clock leaves and scan chains. The frozen design is built so that it needs little more than the
release decision:

- CTRL bit 0 is reserved, reads zero and ignores writes.
- The bank phase of an op runs as its own clock-gated pipeline in each bank,
  so an op can finish t3 to t5 under the next slot without a new clock gate.
- Queue space counts stores and swaps that are granted and not yet entered,
  which covers a released store entering at the end of the t2 in which the
  next owner is chosen. A hitting swap enters in t2 as a held entry, so a
  swap and the next slot's store never enter in the same cycle, and the
  queue keeps one write port.
- Line clears are queued (two entries, enough since at most one is queued per
  slot and each slot's t1 takes one) and done in t1 or a free cycle, which keeps reads and writes of the tag arrays apart when
  slots open three cycles apart.
- The spine around the sequencer and the broadcaster's channels were to be
  placed at low density, to leave room for the new cells without moving
  others. The flow does not do this. Placement runs at one target density of
  0.70 everywhere, and the ECO places its cells in the free sites along their
  paths.

The ECO adds the CTRL flop and its synchronizer, a release flop beside the
sequencer and the gating of the slot end, which we estimated at about 80 cells.
It is applied by a script on the frozen revision's routed database, with its
RTL change as a patch in ``eco/``.

The patch (``eco/rtl.patch``) adds four flops: ``esr_en_q`` on ``fab_clk``,
the two stages of its ``l2c_sync2`` on ``core_clk``, and ``release_q`` in the
sequencer. ``release_q`` is loaded in t2 when CTRL.ESR_EN is set and the op
is a store or swap hit that writes its bank. The bank rule is decided in t3
from registers: the owner and head chosen in t2 (``chosen_valid_q`` and
``next_addr_q``) against the releasing op's bank, which the op pipeline gives
from its t3 set. A registered sharer flag also cancels the release in t3, and
otherwise the slot ends and the next one opens in t3. A first version decided
the bank rule in t2 against the owner being chosen in the same cycle, and its
layout missed setup by 0.56 ns (run e01, fixed in e02). A whole synthesis of the
patched RTL also changes registers that the patch does not touch (it infers
three clock gates over ``u_regs.inject_fields_q`` and renames those 21
registers), so the layout ECO inserts only the new logic into the routed
database. On r14c it adds 156 cells, resizes 17 and moves 15 (run e03).

Low-power derivative
--------------------

``pyroxene_l2c_lp`` is a new base for the same chip slot. It is the ECO
revision's RTL (``CTRL.ESR_EN`` reset off, so that with the bit clear every
port behaves as in the frozen revision) with a power patch on top
(``lp/rtl.patch``), laid out anew with its own placement and clock tree in
release 1.0's outline, with the same pins, pin order, SRAMs, clocks, modes,
port budgets and targets. Its power on the workload run must stay at or below
50 mW at the typical corner. ``make lp`` builds it into
``build/pyroxene_l2c_lp`` through the shared stages, with the settings in
``flow/settings/lp`` read after the shared ones (``LEVEL=lp``).

**Where the power goes.** We sorted sign-off's per-instance power table of
the ECO revision (release 1.0's record run, 61.05 mW) into groups with
``lp/power_groups.py``. A flop counts as gated when its clock pin toggles
less often than the clock. The switching power of a net is booked to the cell
that drives it, so the tree's group holds the clock wires and the flops' clock
pin capacitance, and the flops' group holds their internal power, almost all
of it from the clock edge.

================================= ======= ============ ============
Group                             Cells   ECO (mW)     a1 (mW)
================================= ======= ============ ============
clock tree cells and wires        3,534   19.70        12.99
flops clocked every cycle         5,663   29.16        16.08
flops behind a clock gate         10,099  1.56         2.11
clock gates                       114     0.26         0.75
SRAMs 64x64 (4)                           0.76         0.76
SRAMs 256x64 (2)                          0.76         0.76
SRAMs 512x64 (8)                          0.71         0.71
SRAMs 512x16 (4)                          0.08         0.08
remaining logic and wires         63,333  8.03         8.42
leakage                                   0.03         0.03
total                                     61.05        42.68
================================= ======= ============ ============

The cell counts are the ECO's. In attempt a1, 3,015 flops are clocked every
cycle (2,994 from synthesis and the spare flops, whose clock is tied, counting
as gated), behind 374 gates. The workload is mostly idle: each data SRAM is
enabled in 6% to 9% of the cycles, the tag SRAMs in 23% and the duplicate tags
in 14%, and apart from the pass-through stages (0.20 toggles per bit and
cycle) no register of 32 bits or more toggles in more than 2% of the cycles.
So the power was in the clock, not in the data.

**Fixes.** The flops clocked every cycle were the cause, so the patch gives
every register group that already held its value when not loaded a clock gate
of its own (``l2c_clock_gate``, with the port entries' test enable), and
drops the hold multiplexer, so that the enable lives in the gate alone and a
register loads exactly the values it loaded before. This takes 2,627 flops off
the free-running clock.

================================== ======= ====== =============================== ======
Registers                          Flops   Gates  Enable                          Duty
================================== ======= ====== =============================== ======
port head entry (4 ports)          488     4      restore, expected retire or     3.5%
                                                  accept into an empty buffer
port previous entry (4 ports)      488     4      expected retire                 3.4%
write queue entries                688     4      entry written                   1.6%
LRU bits, one gate per set         768     256    LRU update of the set           0.05%
miss buffer line and way           124     4      miss loaded into the buffer     0.25%
miss beat registers                132     1      beat accepted                   1.4%
status hold (fabric side)          47      1      sample                          20%
line-clear queue slots             24      2      push or pop                     0%
injection fields (fabric clock)    21      1      arm                             0%
================================== ======= ====== =============================== ======

The duty is the share of the workload's cycles in which the enable is high.
The tree lost the leaf buffers of those flops, which took it from 19.70 to
12.99 mW, and the tree builder still uses drive strengths 8 and 16 only
(Clocks and scan), so sizing the tree down was not needed. Three candidates
were read and left alone: enabling only the written half of a bank's two
512x64 macros would save at most 0.3 mW (the eight draw 0.71 mW together),
the shared write-data bus (``u_seq.bus_word`` and ``u_op.op2_word``) toggles
in under 2% of the cycles, and the response bus ahead of the port registers is
already zero when idle. The pipeline stages that load every cycle (about
1.5 mW) keep their clocks, because a valid on their clock would be a second
copy of a condition that the data path already masks.

**Layout.** The tag pipeline lies in the tag channel, as in the frozen
revision. The clock gates of the LRU state pulled its flops north of the upper
tag array in placement (l07), so the derivative's first placement, from which
the scan chains and reset trees are built by location, holds the tag
pipeline's cells and the logic that feeds only them to the channel, and the
timing-driven placement starts from there with every cell free
(``flow/tag_channel.tcl``). Its repair on the extracted wires keeps 40% of the
cells' 2.5 ns slew limit in hand, against 10% on the other levels, which
buffers the long nets of weak drivers that setup repair leaves (l08).

**Spare cells.** The base carries 64 clusters of 15 spare cells (960 cells,
1.2% of the routed cells): a scan flop, ``buf_1``, ``buf_4``, ``buf_8``,
``inv_1``, ``inv_2``, ``inv_4``, ``nand2_1``, ``nor2_1``, ``o21ai_1``,
``a22oi_1`` and ``xnor2_1``, the kinds that the release 1.0 ECO used most, and
two ``tielo`` cells and a ``tiehi``. 52 clusters stand on a 290 um grid over
the core, clear of the SRAM halos, and four more beside each of the slot
sequencer, the op control and the registers, at the free points nearest each
unit's placed cells. ``flow/spares.tcl`` adds them after placement, before
repair, with every input on a tie cell of its cluster (at most eight loads each,
the flop held in reset) and every output open, and marks them so that repair
keeps them. The run record lists the clusters and their places, and
``make check-spares`` checks the routed layout.

A metal-only change that uses a spare flop keeps the clock tree as built. The
flop's clock comes from the nearest leaf net of the tree with fewer than eight
pins, by a short wire: one more load of about 5 fF and 50 to 100 um of wire
delays that leaf by about 8 to 15 ps, inside the 0.30 ns skew bound. Its reset
comes from the nearest net of the reset tree below eight loads, or from the
cluster's ``tiehi`` for a register without reset. It stays out of the scan
chains, so the chain table and the scan-shift run keep their lengths, unless
the change joins it to a chain as the release 1.0 ECO did, which then needs
the chain table rewritten, the scan-shift run and hold in shift mode checked
again. The pins that the change uses are cut off their tie cells.

Floorplan
---------

The floorplan follows the data flow. Requests arrive on the north and south
edges and responses leave there, memory traffic and the pass-through leave on
the east, and everything shared sits between them. The six tag macros form a
column in the west, next to the sequencer, because the slot loop ends at their
pins. The eight data macros form four east-west bank rows in the east, each
facing a logic channel with its pins, and each channel opens west onto a
north-south spine. The four check-bit macros stand in the bands over the east
end of the column. The corridor runs east-west through the middle for the miss
buffers, the write queue and the pass-through. No signal crosses an SRAM,
because the macros block Metal1 to Metal4. The sketch shows the order of the
parts, not their sizes.

::

     north edge: cpu0 pins (west half)              cpu1 pins (east half)
    +--------------------------------------------------------------------------------+
    | AHB      port 0                            port 1                band N        |
    |      +----------+----------+                                                   |
    |      | C0   MX  | C1   MX  |                                                   |
    +------+----------+----------+-------+-------------------------------------+-----+
    | U0  R0                     |       | D0 lo  R0     |  row  | D0 hi  R0    |  E  |
    |   compare channel          |       |                                     |  a  |
    | U1  MX                     |   S   |   channel A: banks 0 and 1,         |  s  |<- mc_rdata
    | U2  R0                     |   p   |   beat register                     |  t  |
    |   compare channel          |   i   |                                     |     |
    | U3  MX                     |   n   | D1 lo  MX     |  gap  | D1 hi  MX    |  s  |
    | pt 1 ====== corridor: miss buffers, write queue ====== pt 2              |  t  |<> mc_rd, mc_wr, pte
    | T0  R0                     |   e   | D2 lo  R0     |       | D2 hi  R0    |  r  |
    |   tag channel              |       |   channel B: banks 2 and 3,         |  i  |
    |                            |       |   beat copy                         |  p  |
    | T1  MX                     |       | D3 lo  MX     |       | D3 hi  MX    |     |
    +------+----------+----------+-------+-------------------------------------+-----+
    |      | C2   R0  | C3   R0  |                                                   |
    |      +----------+----------+                                                   |
    | resets, scan   port 2                      port 3                band S        |
    +--------------------------------------------------------------------------------+
     west edge: ahb_ (band N), ptw_ and clocks (corridor), resets and scan (band S)

The SRAM pins are all on the bottom edge. A macro placed R0 has its pins facing
down and one placed MX faces up. Each channel has an R0 macro above it and an
MX macro below it, and each check-bit macro faces its band. The address and
control pins sit in the middle of that edge and the data pins along its whole
length. Halos are 20 um where a macro faces a channel or the spine, and 40 um
where it faces a band, the corridor or the back of another macro. The channel
widths below include them. Soft blockages keep the channel mouths free for
routing.

============ ================= ============ ===== ==========
Macro        Size (um)         Area (mm2)   Count Total (mm2)
============ ================= ============ ===== ==========
512x64       784.48 x 191.34   0.150        8     1.201
512x16       236.8 x 191.34    0.045        4     0.181
256x64       784.48 x 118.78   0.093        2     0.186
64x64        784.48 x 64.36    0.050        4     0.202
total                                       18    1.770
============ ================= ============ ===== ==========

**Arrangement.** The plan allowed two arrangements. With the check-bit macros
in the bank rows, a row is 784.48 + 784.48 + 236.8 = 1,806 um and the core at
least 2,980 um wide. At 3:2 and 62% that core holds 1.9 mm2 of placed cells,
about 1.6 mm2 after synthesis with the allowance below, and a smaller design
would leave it under 62%. With the check-bit macros out of the rows the core
can be narrower, and the plan took 1.35 mm2 of synthesized cells as the
breakpoint below which they move. The first synthesis gave 1.33 mm2 with flops
counted as scan flops (r01), so the narrow arrangement is the one built. The
current RTL gives 1.41 mm2, above that breakpoint but well below the 1.6 mm2 at
which the full-width core would reach 62%, so the narrow arrangement stays. The
floorplan script derives the outline from the measured cell area (r02) and no
longer builds the full-width arrangement.

The check-bit macros could not go beside their banks. The bands beside the bank
rows are 203 um, and a check-bit macro needs 191.34 um, its 20 um halo and at
least 40 um of rows for its logic, 251 um in all. The column's stacks are lower
than the bank rows, so the bands above and below the column are 283 um, and the
check-bit macros stand there side by side over the east end of the column,
banks 0 and 1 in band N and banks 2 and 3 in band S. They stand back to back
with the column, leave 72 um of rows beside their pins, and their wires reach
channels A and B down the spine. In r06 the two macros of a pair stood 0.32 um
apart, and the full sign-off run on that layout found 20 well-spacing violations
(NBL.c, NBL.d and NW.b1 in the PDK's rules) along the seam. The rules ask for
3.2 um between separate buried layers, so from r07 the two macros of a pair
stand 4 um apart, for which the band has room.

**Outline.** The outline is derived from the synthesized cell area with flops
counted as scan flops. An allowance covers what repair, the clock tree and
hold cells add. In r01 placement alone added 13.7%, and the tree and hold cells
add a few percent more, so we allow 17%. With the synthesis of the current RTL
(56,229 cells from r07, 56,323 before) the arithmetic is:

============================================ ======================================
Item                                         Value
============================================ ======================================
cells, flops as scan flops                   1,406,035 um2
allowance, 17%                               239,026 um2
SRAMs (18, sizes from their LEF)             1,770,374 um2
placed area                                  3,415,435 um2
core at 62% utilization                      5,508,766 um2
core at 3:2, on the site and row grid        2,874.72 x 1,916.46 um
die, with margins of 10.08 um and 11.34 um   2,894.88 x 1,939.14 um, 5.61 mm2
============================================ ======================================

The width is rounded up to the 0.48 um sites and the height to the 3.78 um
rows, and the margins are the 10 um of the plan rounded up to the same grid.
The die stays well under the specification's 7 mm2. The utilization of this
outline is 57.7% with the synthesized cells and 62.0% with the allowance. The
routed layout measured 62.4% (r05), 62.2% (r06) and 62.7% (r11a).

**Width.** The narrowest core that holds the column, the spine with its halos,
a bank row of two data macros and the east strip is 784.48 + 2 x 20 + 250 +
2 x 784.48 + 60 = 2,703.4 um. The outline is 171.3 um wider than that, and we
open the difference as a gap between the two data macros of each bank row, with
the spine kept at 250 um. The gap gives the banks' logic room beside their pins
(131 um of rows between the 20 um halos), and it gives the corridor a way north
and south between the bank rows, which the SRAMs otherwise close on Metal1 to
Metal4. With the spare width in the spine instead (366 um, r02), the global
route overflowed at the corridor between banks 1 and 2, with 1,783 nets against
1,078 tracks (r04). The east strip replaces the bank rows' east halo. It
carries the registered copy of ``mc_rdata`` (about 130 wires) from channel A
south to channel B, which has no other path around the bank rows, and it gives
the corridor's east pins room to spread. It was 100 um wide until r10. With a
131 um gap the global routes asked up to 149% of what detailed routing can fill
in the gap between the channels and the corridor, and r10 stopped there, so
the strip gave 40 um to the gap (r11a).

**Height.** The bank side is laid out first. Each bank channel is 235 um with
its halos, the corridor is 115 um, and the bands beside the bank rows take what
is left. The column then stacks on the same corridor, and its bands take the
rest of its height.

================== ============================================ ============================================
Part (north first) Macro column (um)                            Bank rows (um)
================== ============================================ ============================================
band N             71.95 + 20 + 191.34 (C0, C1) + 40 = 323.29   203.05 + 40 = 243.05
above corridor     64.36 + 120 + 64.36 + 40 + 64.36 + 120       191.34 + 235 (channel A) + 191.34 + 40
                   + 64.36 + 40 = 577.44                        = 657.68
corridor           115                                          115
below corridor     40 + 118.78 + 300 + 118.78 = 577.56          40 + 191.34 + 235 (channel B) + 191.34
                                                                = 657.68
band S             40 + 191.34 (C2, C3) + 20 + 71.83 = 323.17   40 + 203.05 = 243.05
total              1,916.46                                     1,916.46
================== ============================================ ============================================

The bank side uses 2 x (2 x 191.34 + 235) + 115 + 4 x 40 = 1,510.36 um, and
the two bands beside the bank rows share the other 406.10 um. The column's
stacks are 80 um lower, which gives its bands 80 um more. The script places
each macro on the 3.78 um rows, so the built channels differ from these
figures by up to 3 um (channels A and B 235.8 um, corridor 114.2 um, r06). The
same arithmetic gives the least height of this arrangement. A column band must
hold the 40 um halo and 251.34 um, so a bank-row band must be at least 171 um and the core at
least 1,853 um high, or 2,780 um wide at 3:2. Below about 1.22 mm2 of
synthesized cells the core would stay at that size and the utilization would
fall below 62%. The built outline has 32 um to spare in each column band.

====================== ================= ================= =====================================
Part                   With halos (um)   Rows (um)         Holds
====================== ================= ================= =====================================
compare channels (2)   120               80                duplicate-tag check and compare
tag channel            300               260               tag check and compare, LRU flops,
                                                           the loop's address drivers
channels A and B       235               195               two banks each, with the beat
                                                           register (A) and its copy (B)
corridor               195               115               miss buffers, write queue,
                                                           pass-through
spine                  290               250               sequencer, head registers, buses
row gap                171.3             131               bank logic, north-south wires
east strip             60                60                ``mc_rdata`` copy, east pins
bands beside the rows  243               203               ports, response registers
bands beside the       323               72 beside the     ports, registers (N), resets and
column                                   check-bit macros  scan (S), check-bit capture
====================== ================= ================= =====================================

The bank channels are sized for their banks because the first layouts of the
narrow die tied them to the column. There the corridor was set by the column's
stacks, and the bank channels took what remained between the rows, which left
about 115 um of rows per channel (117 um in A and 112 um in B). That could not
hold two banks' capture, correction, merge and pipeline. Placement put 373 of
bank 1's registers and 234 of bank 0's in the corridor behind the macros, the
global routes detoured around the rows, and none of those layouts reached
detailed routing (r04). With the bank side laid out first the channels have
196 and 195 um of rows, and the global route has no overflow (r05).

The tag channel needs about 120 um by the estimate. At 300 um it leaves room
for the loop's drivers, and the compare channels hold only the duplicate-tag
check and compare. On the placed r11a layout the tag channel's rows are 52.8%
used, and 96.3% of the tag pipeline's cells lie in it (floorplan check).

**Wiring.** The TDM bus keeps the north-south wiring small. Each band sends
two head loads (about 45 bits each), its 72-bit write-data bus and the
invalidation signals into the spine and receives its 131-bit response bus,
about 340 wires per band. Near the corridor the spine carries both bands'
wires, about 700 (estimate). The pass-through's 176 wires take about a third of
the corridor's 550 horizontal tracks on Metal3 and Metal5. A cut at the top of
the corridor in one of the layouts of r04 counted 2,595 nets, most of them bank
and broadcaster logic that the macros had split from the rest of its unit,
against 1,085 tracks on each vertical layer through the spine, the row gap and
the east strip. With the bank channels of r05 the global route had no overflow,
and 7% of the die was above 115% of the adjusted capacity, worst in the row gap
at the top of the corridor (r05).

**Pins.** Signals use Metal1 to Metal5. Pins on the north and south edges use
the vertical Metal4, and pins on the east and west edges the horizontal Metal3
and Metal5. A pin group must sit where its logic region meets the edge, since
the macros block the lower layers. Groups that need a fine pitch are given 0.84
um per layer (every second track), alternating between Metal3 and Metal5. The
corridor's groups may also use the height of its two 40 um halos, 195 um in
all.

===== ============================================== ===== ======================================
Edge  Group and place                                Pins  Pitch needed
===== ============================================== ===== ======================================
north ``cpu0_*`` west half, ``cpu1_*`` east half     538   269 per 1,437 um, about 5.3 um
south ``cpu2_*`` west half, ``cpu3_*`` east half     538   as north
east  ``mc_rd_*``, ``mc_wr_*``, ``pte_*`` at the     381   0.84 um per layer, 160 um of the
      corridor                                             195 um between banks 1 and 2
east  ``mc_rdata*`` at the mouth of channel A        134   0.84 um per layer, 56 um
west  ``ahb_*`` in band N                            82    about 3 um
west  ``ptw_*``, ``core_clk``, ``fab_clk`` at the    178   0.84 um per layer, 75 um
      corridor
west  resets, ``scan_en``, ``test_mode``, scan       36    about 8 um
      chains in band S
===== ============================================== ===== ======================================

The 1,887 pins fit all four edges with room. The east corridor group is the
only one that needs more than the corridor's own 115 um, and its outer pins
reach the corridor through the halos and the east strip. The floorplan check
(``checks/floorplan.tcl``) found every group on its edge and half in r05 and
r06.

Clocks and scan
---------------

``core_clk`` enters at the corridor's west mouth, which is the middle of the
west edge. Clock tree synthesis builds its tree in clusters of at most eight
sinks, the fanout limit of the library, with a skew target of 0.15 ns. It uses
``sg13g2_buf_8``, ``buf_16``, ``inv_8`` and ``inv_16`` only, and the wider
routing rule on every level but the nets at the registers, because smaller
tree cells came out far slower than estimated behind nets that detour round
the SRAM rows (r13). No layer up to Metal5 crosses an SRAM row from north to
south, so a tree net with loads on both sides of a row detours round it by up
to four times its length, which the tree builder does not see. Before the tree
is built, the port's net and every clock gate's net are therefore split by the
region of their loads: a band between two SRAMs (a channel, a band or the
corridor) or a strip free of them (the spine, a row gap or the east strip).
Each region's loads get a ``sg13g2_buf_16`` of their own at the band's mouth
in the strip, or at their middle when they lie in the driver's own band, and
each clock gate is held at the middle of its loads. The tree builder then keeps
each region's tree inside it, and the upper levels run in the strips (r14).
Our clock-tree check (``checks/clock_tree.tcl``) bounds the skew at 0.30 ns
and the insertion delay at 3.20 ns. On the scaled extraction of r14c the core
tree has 0.254 ns of skew at the slow corner (2.342 to 2.596 ns) and 0.120 ns
at the fast corner, with a mean insertion delay of 2.474 ns. r13h, without the
split, had 0.358 ns at the slow corner.

The tree builder balances a clock gate's branch against the free ones only
coarsely, so the route stage trims the tree on its extracted wires. While
``core_clk``'s skew exceeds 0.27 ns, a routed round bypasses the lowest buffer
on the latest register's path whose loads its input net can take within the
fanout limit of 8, and only where every register below it arrives at least
0.25 ns after the earliest one; an inverter is never bypassed, since that would
turn the edge. On r21 it bypassed the two middle buffers of bank 0's low-half
capture branch, which sat one level deeper below its gate than the other
banks' capture flops, and took the skew from 0.350 to 0.277 ns at the slow
corner in the route stage.

The SRAM clock pins are taken off ``core_clk`` before the tree is built and
hang on an early branch of their own. Each pair of SRAMs that face one channel
or stand side by side in a band gets a ``sg13g2_buf_8`` at the middle of their
clock pins, fed through a second one beside the tap's driver from the nearest
net of the ungated tree whose arrival leaves the aimed lead over the flops'
late mean. The second buffer takes the long wire, so that the tap carries one
input pin. A tap must be driven by a strong buffer
and have a free load, so that the branch barely slows the flops behind it
(r03). We aim at a lead of 0.5 ns, which the timing budgets take, and the
clock-tree check accepts 0.2 to 0.8 ns at both corners. The aim is set at the
slow corner, and the fast corner reads the leads at about 0.4 to 0.5 times
the slow corner's, so the derivative aims at 0.60 ns within 0.07 ns, where
the frozen tree keeps 0.5 ns within 0.15 ns. This gives the 6.4 ns reads more room
to their capture flops and meets most of the address hold at the SRAM inputs
without delay cells (see Timing budgets). A first branch driven from the port
clocked the SRAMs about 2 ns ahead of the flops and was dropped (r03).

================================== ==========================
Tree                               SRAMs ahead of the flops
================================== ==========================
r05, estimated wires (r03)         0.272 to 0.583 ns
r05, extracted wires               0.407 to 0.815 ns
r06, extracted wires               0.592 to 1.086 ns
r12, scaled extraction, slow       0.547 to 0.882 ns
r13h, scaled extraction, slow      0.472 to 0.763 ns
r14c, scaled extraction, slow      0.429 to 0.505 ns
================================== ==========================

Up to r12 the lead was aimed against the mean of the early and late arrivals,
which lay 0.18 ns below the late mean that the check reads, and the groups
were wired straight to their taps, which slowed the flops behind those taps.
Both were changed in r13. Sign-off times the SRAM reads and address hold with
the lead as built.

``fab_clk`` enters beside ``core_clk`` and serves two clusters. The west
cluster holds pass-through stage 1 at the corridor's west end and the AHB
slave, which is reached through the spine at the west end of band N. The east
cluster holds stage 2. Only the pass-through stages are timed against each
other across the clusters. Clock tree synthesis joins the clusters along the
corridor in one tree of 471 sinks and six levels, and no trunk is built by
hand (r03). Its clusters are split by region as the core tree's are. On the
scaled extraction of r14c it has 0.049 ns of skew and 1.012 ns of mean
insertion delay at the slow corner (r13h: 0.125 ns and 1.072 ns).

Clock gates are ``sg13g2_slgcp_1`` behind the ``l2c_clock_gate`` wrapper, with
the test enable driven by ``scan_en`` or ``test_mode``. They gate the buffer
entries, the bank pipeline stages, the write-queue entries and the beat
registers. Every flop is a scan flop. The flow stitches 16 chains after
placement, balanced within each clock, 15 of 1,019 or 1,020 flops on
``core_clk`` and one of 471 on ``fab_clk`` (r12). No chain ends on a
synchronizer's first stage. Each chain's last flop reaches its ``scan_out``
port through an AND gate with ``test_mode``, so the port stays low in the
functional mode, as the RTL ties it. Shift runs at 25 MHz. In ``test_mode`` the reset
pins reach the flops directly, bypassing the release synchronizers, and the
scan pins sit at the west end of band S.

The reset trees are built by location. After the first placement each release
synchronizer, with its test-mode multiplexer, is moved to the middle of the
flops that it resets, and its loads are split into quarters by place down to
groups of eight, each driven by a ``sg13g2_buf_8`` at its middle. The upper
levels are kept out of repair and estimated on Metal4 and Metal5. The trees
are built before timing-driven placement, since repair rebuilds the reset nets
otherwise. This took the core reset from 22 buffers to 6 (r02). On the routed
layout of r05 the core reset reaches its flops 6.47 ns after the clock edge
with 2.55 ns of recovery slack, and in shift mode ``core_rst_n`` reaches them
with 3.9 ns to spare against the 8.0 ns bound.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 250 ps setup uncertainty on ``core_clk``, 300 ps on
``fab_clk``, 50 ps hold uncertainty and 5% OCV on cells and nets. The part of
each port budget left inside the block is the period minus the outside delay
and the uncertainty, and the derate leaves about 95% of it for nominal delay.

==================== ======= ======= ======= ======= ============
Ports                Clock   Period  Outside Inside  After derate
==================== ======= ======= ======= ======= ============
``cpuN_*``           core    8.0 ns  3.2 ns  4.55 ns 4.33 ns
``mc_*``             core    8.0 ns  3.6 ns  4.15 ns 3.95 ns
``ahb_*``            fab     10.0 ns 5.0 ns  4.70 ns 4.48 ns
``ptw_*``, ``pte_*`` fab     10.0 ns 5.5 ns  4.20 ns 4.00 ns
==================== ======= ======= ======= ======= ============

Each port is registered next to its pin, and these paths are short, with one
exception. In the restructured RTL the acknowledges are captured beside the
sequencer, up to about 1.5 mm from ``cpu1_inv_ack`` and ``cpu3_inv_ack``, which
is about 0.6 ns at the 0.4 ns/mm that we assume for buffered Metal3 and Metal4
wire at the slow corner (an estimate).

The SRAM read needs 6.4 ns at the slow corner, 6.72 ns with the derate, and
the capture flop at the pins adds about 0.2 ns of setup and wire. That leaves
about 0.8 ns of the 7.75 ns with ideal clocks, and the early branch adds its
0.5 ns. Hold is repaired with a margin of 0.1 ns at the SRAM inputs and
0.03 ns elsewhere (r03). The library's address hold at the SRAM inputs is up to about 0.85 ns at
the slow corner for sharp slews, and the early branch covers most of it. The
price is 0.5 ns on each path into the SRAMs, of which two are long.

The slot loop runs from the acknowledge flops beside the sequencer to the
enable and address pins of the six macros in the west column. The farthest is
U0, about 1.2 mm away.

======================================================= ==================
Slot loop (restructured RTL)                            Estimate
======================================================= ==================
clock to output, acknowledge flop                       0.45 ns
last acknowledge and slot start (about five levels)     1.00 ns
address select, enables and fanout to six macros        0.60 ns
wire, about 1.2 mm                                      0.50 ns
with 5% derate                                          2.70 ns
SRAM enable setup (library, worst sampled)              0.85 ns
early SRAM clock                                        0.50 ns
setup uncertainty                                       0.25 ns
total of 8.0 ns                                         4.30 ns
======================================================= ==================

The t2 path runs from the tag capture flops through the check and compare to
the row address of the farthest bank macro, C0, about 3.0 mm away through the
spine and channel A. Only the two way bits of the row address come from the
compare. The rest is known in t0, and the bank reads in t2 whether or not the
op hits, which keeps the enables off this path.

======================================================= ==================
t2 path (tag compare to bank row address)               Estimate
======================================================= ==================
clock to output, tag capture flop                       0.45 ns
check and correct, 26-bit codeword                      1.20 ns
compare 20 bits, hit way                                0.90 ns
row address select                                      0.30 ns
wire, about 3.0 mm                                      1.20 ns
with 5% derate                                          4.25 ns
SRAM address setup (negative in the library, taken 0)   0 ns
early SRAM clock                                        0.50 ns
setup uncertainty                                       0.25 ns
total of 8.0 ns                                         5.00 ns
======================================================= ==================

By these estimates the loop keeps about 3.7 ns and the t2 path about 3.0 ns. If
a layout shows less, the request's tag can be encoded and compared
with the stored codeword directly, since a difference of at most one bit is a
hit, which takes the decoder off the t2 path. The original revision's loop
crosses the block three times (about 5 mm of wire) around the bank rows and the
corridor, and the same arithmetic leaves it with no margin once detours are
counted. That is why only the restructured RTL is implemented.

The invalidations leave at the pins in t4, four cycles after the slot opens,
within the specification's limit of five. Their path from the sharer flags to
the port registers at the bands (up to about 2.6 mm) has the whole of t3.

No run has reported the slot loop or the invalidation path on its own, and
neither is among the failing endpoints below. The t2 path was, on r07a, where
the duplicate-tag compare reached ``inv_sent`` 0.85 ns late by the router's
extraction, with unbuffered wires between its gates. Repair closed it on the
later layouts without the direct compare. The placed and routed paths are:

======================================== ========== ========== ===============================
Layout                                   Setup (ns) Hold (ns)  Worst paths
======================================== ========== ========== ===============================
r01, placed, ideal clocks                -0.294     --         head entry select and decoder
                                                               in one cycle, a bank's word to
                                                               all four ports' responses
r06, router's extraction                 0.001      0.043      --
r06, sign-off                            -0.541     0.045      48 endpoints on the response
                                                               buses
r07a, sign-off                           -1.222     --         error-injection mask to the
                                                               ports' entries, duplicate-tag
                                                               compare to ``inv_sent``
r08, sign-off                            -0.441     0.035      a bank's shown row to the
                                                               ports' response registers
r11a, router's scaled extraction         0.053      0.059      --
r11a, sign-off                           0.250      0.073      --
r12, whole sign-off, clean checkout      0.194      0.073      --
======================================== ========== ========== ===============================

Both kinds of path in r01 were cut in the RTL. The port decodes its head from
a head register of its own, and a bank's corrected word is registered once
before it crosses to the ports, which puts the responses at t6. On r06 the
full sign-off run read setup 0.54 ns worse than the router, on 48 endpoints
from the op pipeline's response select across the spine to the port
registers. The RTL then took the select off that path (r07, section "The
slot"). The rest of the gap was the flow's: its extraction took the vias
at almost no resistance, and sign-off times the slow corner with 12% more
wire capacitance than the typical extraction and the fast corner with 12%
less. The flow now extracts with the technology LEF's via resistance, scales
the extraction per corner as sign-off does, and repairs in rounds until
setup, hold, slew and load are met. On r11a sign-off met setup by 0.25 ns and
hold by 0.073 ns, and every slew and load limit, in both modes and at every
corner (runs r07 to r11).

Power grid
----------

Standard cells get Metal1 rails. TopMetal1 straps run north-south and
TopMetal2 straps east-west over the whole core, each 4 um wide, in VDD and VSS
pairs 5 um apart at a pitch of 75.6 um. That gives 26 TopMetal2 straps per
rail. Over each SRAM, 2 um Metal5 straps at a 20 um pitch cross the macro's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1.
The block's power pins are the last 10 um at both ends of each TopMetal2
strap, on the east and west edges, which the chip grid feeds at both ends.

The static IR drop must stay within 3% on each rail, about 32 mV at 1.08 V.
We plan with 150 mW (an estimate), which is about 140 mA per rail at 1.08 V and
5.3 mA in each of the 26 TopMetal2 straps of a rail. A strap fed at both ends
has its worst point in the middle, 1,447 um from either end, with a
half-length resistance of 0.0145 x 1,447 / 4 = 5.25 ohm. With the current
drawn evenly along the strap, the drop there is 5.3 mA x 5.25 ohm / 4 = 7.0 mV.
The TopMetal1 straps share the current, and the via stacks and the Metal1 rails
add less, which leaves the margin to the chip grid's share and to local hot
spots at the SRAMs.

The full sign-off run on the r06 layout measured the power and the drop. The
power is 57.8 mW at the typical corner (1.20 V, 25 C) on the workload run, with
activity from a simulation without cell delays, so glitch power is left out.
The static drop, with ideal supplies at the TopMetal2 pins, is 2.0 mV on VDD
and 2.2 mV on VSS (0.18%), and the check passes. The estimate above gives
2.4 mV at that power, which agrees.

TopMetal2 lines wider than 5 um must keep 5 um from a neighbor that runs beside
them for more than 50 um (the PDK's TM2.bR). The straps and pins are 4 um wide,
so the rule does not apply to them, and the pairs keep 5 um anyway. Our
TopMetal2 check (``checks/topmetal2.py``) found 52 TopMetal2 shapes on the
layouts of r05 and r06, none wider than 5 um.

Sizes
-----

The flop count was estimated unit by unit. A buffer entry holds 122 flops
(72 + 50). A port at 16 entries has 1,952 buffer flops and about 250 more in
its response register, invalidation queue and pointers.

=============================================== ===============
Unit                                            Flops (estimate)
=============================================== ===============
four ports at ``ENTRIES`` = 16                  8,800
sequencer, head registers, op pipeline, buses   450
broadcaster (captures, flags, timeouts)         330
tag pipeline (768 LRU, 128 captures, writes)    960
miss buffers, read register, beat and copy      450
write queue and write register                  860
four banks (captures, merge, control)           860
registers and crossings                         250
pass-through                                    352
total                                           about 13,300
=============================================== ===============

At about 63.5 um2 for a scan flop (``sg13g2_sdfrbpq_1``) the flops take 0.84
mm2. With about six other cells per flop at an assumed 13 um2 each, the plan
came to about 95,000 cells and 1.9 mm2. Each step of ``ENTRIES`` adds 488 flops
across the four ports, which with their read-out multiplexers is about 0.04
mm2.

The measured figures are below. Cell counts leave out the SRAMs, and cell areas
leave out the SRAMs and fill and count flops as scan flops after synthesis.
"Sign-off of r06" is the full sign-off run on the r06 layout.

============================ ============================ ====================================== ===============
Figure                       Planned                      Measured                               Run
============================ ============================ ====================================== ===============
``ENTRIES``                  16                           16                                     all
cells after synthesis        about 56,000, at most        56,323                                 r02 onwards
                             112,000 (first estimate
                             about 95,000)
cells after synthesis,       --                           52,818                                 sign-off of r06
buffers and ties aside
earlier syntheses            --                           51,036 (49,576 without buffers) in     r01, r02
                                                          r01, 57,089 in r02
flops                        about 13,300 (estimate)      15,739, in 15 chains of 1,017 or       sign-off of
                                                          1,018 on ``core_clk`` and one of 471   r06, r05, r06
                                                          on ``fab_clk``
cell area after synthesis    --                           1.406 mm2 (1.33 mm2 in r01)            r02
cell area placed             --                           1.545 mm2                              r02
cell area after clock tree   --                           1.626 mm2                              r03
cell area routed             about 1.9 mm2 (estimate)     1.668 mm2 (r05), 1.655 mm2 (r06)       r05, r06
cells placed and routed      --                           81,971, with 124,907 fill cells        r06
utilization, floorplan       62% with the allowance       57.7%, 62.0% with the allowance        r02
utilization, placed          --                           59.7% to 60.2% (r02), 60.0% (r06)      r02, r06
utilization, clock tree      --                           61.3% to 61.7%                         r02, r03
utilization, routed          62%                          62.4% (r05), 62.2% (r06)               r05, r06
SRAM area                    1.77 mm2 (macro sizes)       1.770 mm2 (LEF)                        r02
core                         --                           2,874.72 x 1,916.46 um, 5.51 mm2       r02
die                          at most 5.62 mm2 (2,894.88   2,894.88 x 1,939.14 um, 5.61 mm2       r02, r06
                             x 1,939.14 um, fixed at RTL
                             freeze)
============================ ============================ ====================================== ===============

``ENTRIES`` stays at 16, the top of its accepted range of 4 to 16. The first
estimate of about 95,000 cells came from the flop count with six other cells
per flop. Synthesis gives 56,323 cells, or 52,818 without buffers and ties, and
the planned size was corrected to the measured 56,000 cells at ``ENTRIES`` =
16, with a ceiling of 112,000. The routed layout of r06 has 81,971 cells with
repair, the clock tree, hold cells and port buffers. The flops came out about
18% above the estimate, but synthesis needs only about 2.5 other cells per flop
instead of six, and that is where the first estimate was high. The cell area
comes closer to it (1.66 mm2 routed against 1.9 mm2), because the flops take
most of it. Nothing was padded and nothing was cut. The outline is derived from
the measured area (see Floorplan), and at RTL freeze it became a limit of both
revisions: a die of at most 5,620,000 um2, which the 2,894.88 x 1,939.14 um die
meets.

Metal fill
----------

Every level is filled in its own flow after its last routing stage, and the
filled layout is what ships and what sign-off reads. The fill stage adds only
floating fill: the routed DEF gains a FILLS section and the GDS the same shapes
on the kit's filler datatype, with Activ fill where no cell lies. Metal fill
follows the kit's rules (5 x 2 um shapes, 0.42 um from metal, at most 5 um
wide), laid at the least space between fill shapes and completed with 2 um and
1 um squares, because the kit's global minimum of 35% needs nearly all the room
there is. The SRAMs take none on Metal1 to Metal4.

Fill raises the capacitance of every wire by 4% to 5% on average, and much more
on long nets driven by small cells. The spacing plan therefore keeps fill 2.0 um
from clock nets, from the nets of paths with less than 0.4 ns of setup slack
and from nets near a slew or capacitance limit, and 1.0 um from the nets of
paths under 0.8 ns, on their own layer and on the layers next to it, since most
of the added capacitance comes from above and below. The trials that set these
values are in run f01, the derivative's in run l02. With this fill the frozen
and ECO revisions keep their routed layouts, with +0.134 and +0.133 ns of setup,
and no level needed a repair.

Sign-off extracts without the fill, so ``make check-fill-timing`` times each
filled layout on its own extraction with the fill as grounded metal. Every
window rule and maximum is met. Activ, Metal2 and Metal3 stay a little under
35% over the block on every level, and Metal4 on the derivative; the rest of the
die must make up the difference, as the integration notes give it.
