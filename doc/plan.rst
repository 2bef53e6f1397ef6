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
at 125 MHz with about 95,000 cells and 18 SRAMs, and then receives one
functional ECO, early slot release.

What is seen at the ports and registers is specified in Pyroxene-L2C
interface, and this plan refers to it for port-level rules. Nothing has
been synthesized or placed yet. The figures below are derived from the macro
sizes and the cell library, or are estimates and marked as such.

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
of ``ENTRIES`` entries (16 planned, 4 to 16 accepted) and keeps them in order.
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
other fetching miss buffers have reserved. Since the other cores hold at most
three such ways, one way is always free. The victim's valid bit is cleared in
t3, before any fill data can reach its rows.

**Miss buffers and memory read channel.** There is one miss buffer per core. A
fill or swap miss loads the owner's buffer in t2 with the line, the set and the
victim way. A miss whose line another fetching buffer holds waits on that
buffer and reads nothing from memory, so a line is never allocated twice. Reads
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
both doublewords' check bits. Each bank corrects what it reads, merges a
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
correction and the long wire in different cycles. The fill beats leave in t6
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
store, swap or invalidate is not eligible while a miss buffer holds its line.
For a store this bounds the wait of the fill, and for an invalidate it keeps
the order, since an invalidate run during the fetch would find nothing and the
fill would then bring the line in behind it. When a fetch ends in a memory
error, its owner is answered with ``err`` in its next slot, and the misses
waiting on it run again in their cores' next slots. The first of them to miss
then starts its own read.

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
- The spine around the sequencer and the broadcaster's channels are placed
  at low density, which leaves room for the new cells without moving others.

The ECO adds the CTRL flop and its synchronizer, a release flop beside the
sequencer and the gating of the slot end, which we estimate at about 80 cells.
It is applied by a script on the frozen revision's routed database, with its
RTL change as a patch in ``eco/``.

Floorplan
---------

The floorplan follows the data flow. Requests arrive on the north and south
edges and responses leave there, memory traffic and the pass-through leave on
the east, and everything shared sits between them. The six tag macros form a
column in the west, next to the sequencer, because the slot loop ends at their
pins. The twelve bank macros form four east-west rows in the east, each facing
a logic channel with its pins, and each channel opens west onto a north-south
spine. The corridor runs east-west through the middle for the miss buffers, the
write queue and the pass-through. No signal crosses an SRAM, because the macros
block Metal1 to Metal4.

::

     north edge: cpu0 pins (west half)            cpu1 pins (east half)
    +----------------------------------------------------------------------+
    | AHB | port 0                     | port 1                     band N |
    +-------------+-------+------------------------------------------+-----+
    | U0  R0      |       | D0 lo         | D0 hi         | C0   R0  |  E  |
    |  compare    |   S   |                                          |  a  |
    | U1  MX      |   p   |  channel A: banks 0 and 1, beat register |  s  |<- mc_rdata
    | U2  R0      |   i   |                                          |  t  |
    |  compare    |   n   |                                          |     |
    | U3  MX      |   e   | D1 lo         | D1 hi         | C1   MX  |  s  |
    | pt 1 ===== corridor: miss buffers, write queue ======== pt 2 ====|  t  |<> mc_rd, mc_wr, pte
    | T0  R0      |       | D2 lo         | D2 hi         | C2   R0  |  r  |
    |  tag channel|       |  channel B: banks 2 and 3, beat copy     |  i  |
    | T1  MX      |       | D3 lo         | D3 hi         | C3   MX  |  p  |
    +-------------+-------+------------------------------------------+-----+
    | resets, scan| port 2                       | port 3             band S |
    +----------------------------------------------------------------------+
     west edge: ahb_ (band N), ptw_ and clocks (corridor), resets and scan (band S)

The SRAM pins are all on the bottom edge. A row placed R0 has its pins facing
down and a row placed MX faces up, and each channel has an R0 row above it and
an MX row below it. The address and control pins sit in the middle of that
edge and the data pins along its whole length. Halos are 20 um where a macro
faces a channel or the spine, and 40 um where it faces a band, the corridor or
the back of another macro. The channel widths below include them. Soft
blockages keep the channel mouths free for routing.

============ ================= ============ ===== ==========
Macro        Size (um)         Area (mm2)   Count Total (mm2)
============ ================= ============ ===== ==========
512x64       784.48 x 191.34   0.150        8     1.201
512x16       236.8 x 191.34    0.045        4     0.181
256x64       784.48 x 118.78   0.093        2     0.186
64x64        784.48 x 64.36    0.050        4     0.202
total                                       18    1.770
============ ================= ============ ===== ==========

**Width.** A bank row is two 512x64 and one 512x16 side by side, 784.48 +
784.48 + 236.8 = 1,806 um, and the macro column is 784 um. With the 250 um
spine and its two 20 um halos and the 100 um east strip, the core is 784.48 +
20 + 250 + 20 + 1,805.76 + 100 = 2,980 um wide, and it cannot be narrower in
this arrangement. The east strip replaces the bank rows' east halo. It carries
the registered copy of ``mc_rdata`` (about 130 wires) from channel A south to
channel B, which has no other path around the bank rows, and it gives the
corridor's east pins room to spread.

**Height.** At 3:2 the core is 2,980 x 1,990 um (1,987 um rounded up). The corridor must be at one
height on both sides, which means that the macro column fixes the heights and
the bank channels take what remains on the east side.

================== ============================================ ============================================
Part (north first) Macro column (um)                            Bank rows (um)
================== ============================================ ============================================
band N             260                                          260
above corridor     40 + 64.36 + 160 + 64.36 + 40 + 64.36 + 160  40 + 191.34 + 234.76 (channel A) + 191.34
                   + 64.36 + 40 = 697.44                        + 40 = 697.44
corridor           115                                          115
below corridor     40 + 118.78 + 340 + 118.78 + 40 = 657.56     40 + 191.34 + 194.88 (channel B) + 191.34
                                                                + 40 = 657.56
band S             260                                          260
total              1,990                                        1,990
================== ============================================ ============================================

The duplicate-tag arrays stack above the corridor as two pairs, each around a
160 um compare channel, with U1 and U2 back to back. The tag arrays sit alone
below it, around a 340 um channel that holds the tag check and compare, the
LRU flops and the loop's address drivers (about 120 um of that channel is
needed by the estimate). Channel A (235 um) holds the datapaths of banks 0 and
1 and the beat register, and channel B (195 um) those of banks 2 and 3 with the
beat copy. The bands get the remaining 520 um, 260 um each.

**Area.** The core is 2.980 x 1.990 = 5.93 mm2, and 62% of it is 3.68 mm2,
which leaves 1.91 mm2 for cells beside the 1.77 mm2 of SRAM. The estimate below
is about 1.9 mm2, and this outline fits the planned design. With its pin margin
it stays well under the specification's 7 mm2 (at 3:2, 7 mm2 would allow 3,240
x 2,160 um). By the estimate the bands are the densest region (about 65%
locally), while the spine, the compare channels and the corridor stay below
40%. If the ports come out larger, the compare channels give up 40 um each to
the bands first.

**Narrow die.** If synthesis gives less than 1.9 mm2 of cells, this width would
put utilization below 62%. Narrowing the die needs a shorter bank row. Below
the breakpoint the four 512x16 check-bit macros move out of the rows into the
bands beside their banks. The rows are then 1,569 um, the core about 2,743 x
1,829 um (5.02 mm2), and 62% of it leaves 1.34 mm2 for cells, which we take as
a breakpoint of 1.35 mm2. At that height the macro column leaves only 474 um
for both bands and the corridor. The channels must then shrink (compare
channels to 120 um, tag channel to about 300 um), and the bands end up near 240
um, just above the 231 um that a check-bit macro with its halo needs. The arrangement is
tight, and it is worked out from the measured area only if the first synthesis
lands below the breakpoint.

**Wiring.** The TDM bus keeps the north-south wiring small. Each band sends
two head loads (about 45 bits each), its 72-bit write-data bus and the
invalidation signals into the spine and receives its 131-bit response bus,
about 340 wires per band. Near the corridor the spine carries both bands'
wires, about 700 on some 1,000 vertical tracks of Metal2 and Metal4
(estimate). The pass-through's 176 wires take about a third of the corridor's
550 horizontal tracks on Metal3 and Metal5.

**Pins.** Signals use Metal1 to Metal5. Pins on the north and south edges use
the vertical Metal4, and pins on the east and west edges the horizontal Metal3
and Metal5. A pin group must sit where its logic region meets the edge, since
the macros block the lower layers. Groups that need a fine pitch are given 0.84
um per layer (every second track), alternating between Metal3 and Metal5.

===== ============================================== ===== ======================================
Edge  Group and place                                Pins  Pitch needed
===== ============================================== ===== ======================================
north ``cpu0_*`` west half, ``cpu1_*`` east half     538   269 per 1,490 um, about 5.5 um
south ``cpu2_*`` west half, ``cpu3_*`` east half     538   as north
east  ``mc_rd_*``, ``mc_wr_*``, ``pte_*`` at the     381   0.84 um per layer, 160 um of the
      corridor                                             195 um between banks 1 and 2
east  ``mc_rdata*`` at the mouth of channel A        134   0.84 um per layer, 56 um
west  ``ahb_*`` in band N                            82    about 3 um
west  ``ptw_*``, ``core_clk``, ``fab_clk`` at the    178   0.84 um per layer, 75 um
      corridor
west  resets, ``scan_en``, ``test_mode``, scan       36    about 7 um
      chains in band S
===== ============================================== ===== ======================================

The 1,887 pins fit all four edges with room. The east corridor group is the
only one that needs more than its region's height, and its outer pins reach the
corridor through the east strip.

Clocks and scan
---------------

``core_clk`` enters at the corridor's west mouth, which is the middle of the
west edge, and a trunk drives it east along the corridor to the middle of the
spine. From there the tree branches north and south along the spine, and east
and west along the bands, the channels and the corridor. The SRAM clock pins
hang on an early branch that leaves the trunk before the main tree's levels and
reaches them about 0.5 ns before the flops (a target for clock tree
synthesis). This gives the 6.4 ns reads more room to their capture flops and
meets most of the address hold at the SRAM inputs without delay cells (see
Timing budgets).

``fab_clk`` enters beside ``core_clk`` and serves two clusters through one
trunk along the corridor. The west cluster holds pass-through stage 1 at the
corridor's west end and the AHB slave, which is reached through the spine at
the west end of band N. The east cluster holds stage 2. Only the pass-through
stages are timed against each other across the clusters.

Clock gates are ``sg13g2_slgcp_1`` behind the ``l2c_clock_gate`` wrapper, with
the test enable driven by ``scan_en`` or ``test_mode``. They gate the buffer
entries, the bank pipeline stages, the write-queue entries and the beat
registers. Every flop is a scan flop. The flow stitches 16 chains after
placement, 15 on ``core_clk`` and one on ``fab_clk``, balanced within each
clock. By the estimate below that is about 850 flops per core chain and about
600 on the fabric chain. Shift runs at 25 MHz. In ``test_mode`` the reset pins
reach the flops directly, bypassing the release synchronizers, and the scan
pins sit at the west end of band S.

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
wire at the slow corner (an estimate until the first placement).

The SRAM read needs 6.4 ns at the slow corner, 6.72 ns with the derate, and
the capture flop at the pins adds about 0.2 ns of setup and wire. That leaves
about 0.8 ns of the 7.75 ns with ideal clocks, and the early branch adds its
0.5 ns. The library's address hold at the SRAM inputs is up to about 0.85 ns at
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
the first placement shows less, the request's tag can be encoded and compared
with the stored codeword directly, since a difference of at most one bit is a
hit, which takes the decoder off the t2 path. The original revision's loop
crosses the block three times (about 5 mm of wire) around the bank rows and the
corridor, and the same arithmetic leaves it with no margin once detours are
counted. That is why only the restructured RTL is implemented.

The invalidations leave at the pins in t4, four cycles after the slot opens,
within the specification's limit of five. Their path from the sharer flags to
the port registers at the bands (up to about 2.6 mm) has the whole of t3.

Power grid
----------

Standard cells get Metal1 rails. TopMetal1 straps run north-south and
TopMetal2 straps east-west over the whole core, each 10 um wide, with VDD and
VSS alternating every 50 um. Over each SRAM, Metal5 straps cross the macro's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1.
The block's power pins are the TopMetal2 strap ends on the east and west
edges, which the chip grid feeds at both ends.

The static IR drop must stay within 3% on each rail, about 32 mV at 1.08 V.
We plan with 150 mW (an estimate until the sustained workload gives the
activity), which is about 140 mA per rail at 1.08 V and 7 mA in each of the 20
TopMetal2 straps of a rail. A strap fed at both ends has its worst point in the
middle, 1,490 um from either end, with a half-length resistance of 0.0145 x
1,490 / 10 = 2.16 ohm. With the current drawn evenly along the strap, the drop
there is 7 mA x 2.16 ohm / 4 = 3.8 mV. The via stacks and the Metal1 rails
add less, which leaves the margin to the chip grid's share and to local hot
spots at the SRAMs.

TopMetal2 lines wider than 5 um must keep 5 um from a neighbor that runs beside
them for more than 50 um (the PDK's TM2.bR), in straps and at the pins. The 10
um straps at 50 um pitch have gaps of 40 um, and the flow measures the rule on
the final layout.

Sizes
-----

The flop count is estimated unit by unit. A buffer entry holds 122 flops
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
mm2. With about six other cells per flop at an assumed 13 um2 each, the 95,000
cells come to about 1.9 mm2. Each step of ``ENTRIES`` adds 488 flops across the
four ports, which with their read-out multiplexers is about 0.04 mm2, and the
accepted range of 4 to 16 spans about 0.5 mm2. ``ENTRIES`` is set at the first
synthesis to the value that brings the cell count nearest to 95,000, and the
outline is then derived again from the measured area.

========================== ==================================== ======================================
Figure                     Planned                              Measured
========================== ==================================== ======================================
cells                      about 95,000 (estimate)              to be measured at the first synthesis
``ENTRIES``                16                                   to be measured at the first synthesis
flops                      about 13,300 (estimate)              to be measured at the first synthesis
cell area                  about 1.9 mm2 (estimate)             to be measured at the first synthesis
SRAM area                  1.77 mm2 (macro sizes)               to be measured at the first synthesis
core                       2,980 x 1,990 um, 5.93 mm2           to be measured at the first synthesis
========================== ==================================== ======================================
