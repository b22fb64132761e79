==========================
Kerkrade-L1D specification
==========================

1 Design
========

Kerkrade-L1D (top module ``l1d``) is the L1 data cache of a shader core, with
a write-combining victim buffer between the cache and the L2. It holds 32 KB
in 4 ways of 64 sets, with 128-byte lines of four 32-byte sectors. It is
implemented on ASAP7 at 850 MHz as one flat level that contains all 23 SRAM
macros.

Store hits stay in L1 under per-byte dirty masks. Store misses are not
allocated, and their bytes go to the write-combining buffer. A load miss
allocates a line and reads one 64-byte half-line from the L2. When a line is
evicted or released, its dirty sectors move to the buffer, which merges
repeated sectors of a line and drains its oldest entry to the L2 in four
256-bit beats while the L1 tags stay valid.

The ports, the APB registers and the outcome of requests that meet on one
address or resource are specified in Kerkrade-L1D ports and registers.

The block contains the units below, one module per file. Every SRAM, clock
gate and synchronizer is instantiated through a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Contents
   * - ``l1d``
     - Ports, unit instances, reset synchronizers, scan ports
   * - ``l1d_lsu_if``
     - Two-entry request buffer and the response output register, at the
       west edge
   * - ``l1d_pipe``
     - Issue (P1), tag compare, way encode and victim choice (P2), stage
       control and waits
   * - ``l1d_tag_array``
     - Four tag macros and tag initialization after reset
   * - ``l1d_data_lane`` (8 instances)
     - Data macros j (half 0) and j+8 (half 1) with byte lane j's write
       multiplexer, merge and read registers
   * - ``l1d_dirty_lane``
     - Two dirty-mask macros and their merge logic
   * - ``l1d_replace``
     - Pseudo-LRU state and the per-line dirty and fill-pending flags
   * - ``l1d_miss_queue``
     - Six load-miss entries, the L2 read request, the fill sequencer and
       the answers to waiting loads
   * - ``l1d_wcb``
     - Buffer macro port, line-address match, byte masks, age order, pins,
       release marks and the drain to L2
   * - ``l1d_apb_regs``
     - APB slave in the ``pclk`` domain, event counters and the
       domain-crossing handshake
   * - ``l1d_tex_stage`` (2 instances)
     - One 544-bit texture register stage each (``u_tex_stage_north``,
       ``u_tex_stage_south``)
   * - ``l1d_sram_256x64``, ``l1d_sram_64x28``, ``l1d_sram_64x256``
     - Macro wrappers, which hold the chip enable low in scan shift
   * - ``l1d_clock_gate``, ``l1d_sync``, ``l1d_reset_sync``
     - Clock gate, two-flop synchronizer and reset synchronizer wrappers

The buffer size is the parameter ``WCB_ENTRIES`` (8 to 12, default 12). It is
set to the value whose logic cell count comes nearest 47,000, which the first
synthesis found to be 12 (section 12.1). The miss queue has a fixed depth of
6, which must stay below ``WCB_ENTRIES`` (section 6).


2 Memories
==========

All 23 macros are the PDK's fakeram views, single-port, without a write mask.
The data and dirty-mask macros are addressed by ``{way, set}``, so one read of
the 16 data macros returns a whole line. The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 10 46

   * - Instance
     - Macro
     - Count
     - Word
     - Contents
   * - ``u_data[0..15]``
     - ``fakeram_256x64``
     - 16
     - 64 bits
     - Bytes 8i to 8i+7 of each line. Half h is macros 8h to 8h+7 and
       sector k is macros 4k to 4k+3.
   * - ``u_tag[0..3]``
     - ``fakeram7_64x28``
     - 4
     - 28 bits
     - One way each, addressed by set: ``tag[20:0]``,
       ``sector_valid[3:0]``, ``in_buffer``, ``line_valid`` and one
       reserved bit written as zero
   * - ``u_dirty[0..1]``
     - ``fakeram_256x64``
     - 2
     - 64 bits
     - Per-byte dirty mask of half 0 and of half 1
   * - ``u_wcb_data``
     - ``fakeram7_64x256``
     - 1
     - 256 bits
     - One sector per row at row ``{entry, sector}``. Twelve entries use
       48 rows.

The tag is address bits [33:13], the set is [12:7] and the half is bit 6. The
per-line dirty flags (256), the fill-pending flags (256) and the pseudo-LRU
state (64 sets of 3 bits) are flops, so that a store hit does not write the
tag macros.

The ``in_buffer`` bit has no reader that correctness depends on, because fills
and releases find a line's entry by the buffer's address match. It is set by a
store or migration into the buffer for a present line and by an allocation
whose buffer match hits, and it is cleared only by an allocation without a
match, so a present line with a buffer entry has it set.

A macro output is valid only in the cycle after a read. When the chip enable
is low the output may change, and the RTL does not rely on a held output. The
macros have only typical views. Their timing carries the 10% derate for
typical-only views, and figures that rest on them are estimates.


3 Request buffer and pipeline
=============================

3.1 Request buffer
------------------

Requests enter a buffer of two slots in ``l1d_lsu_if``. A write pointer names
the slot that the next request is loaded into, and a read pointer names the
head slot, which is the operand of P1. A slot is loaded only by the handshake
into it and never moves. A request that finds the buffer empty becomes the
head at once, so the buffer adds no cycle to a load hit.

``lsu_req_ready`` is a flop. It is high in a cycle when at most one request
was held after the previous edge and tag initialization is done, so a request
taken in that cycle always finds a free slot, even when P1 is held. With one
request per cycle and no hold, at most one request is held and ready stays
high.

3.2 Stages
----------

Every lookup reads the tag first and the data next. One operation enters per
cycle. Each operation makes its tag, data, dirty-mask and buffer accesses at a
fixed stage and in issue order, and a resource conflict holds the younger
operation without reordering the two. A macro access is presented during its
stage and captured by the macro at the stage's closing edge.

The stage table counts clock edges from edge E0, at which the LSU handshake
loads a request slot.

.. list-table::
   :header-rows: 1
   :widths: 7 9 24 60

   * - Stage
     - Closing edge
     - Register loaded
     - Work
   * - P1
     - E1
     - P2 register
     - Issue from the fill sequencer or the head slot, the fill sequencer
       first.
       Tag read presented to the four tag macros.
   * - P2
     - E2
     - P3 register
     - Tag data. Four-way compare, sector check and way encode. Data and
       dirty-mask access presented. Dirty flags and pseudo-LRU bits read
       and updated. Tag write presented. Hit or miss, victim choice,
       miss-queue entry and buffer match.
   * - P3
     - E3
     - Field response register in the lanes
     - Read data. Partial-store merge and write-back presented from the
       macro output in the lane. Buffer macro access presented. Half
       select into the field response register.
   * - P4
     - E4
     - ``lsu_rsp_*`` output register
     - Field response register to the output register at the west edge.

A load hit whose handshake is sampled at E0 loads the output register at E4,
and the LSU samples the response at E5. The load-hit latency is 5 cycles
against the limit of 6.

P2 acts only on tag data that was read in the cycle before, and only when P3
can take its result at the end of the cycle. The P3 register is loaded in
every cycle in which P2 acts, and ``p3_valid`` is set only when the operation
goes to P3. Otherwise the operation stays in
P2, reads its tags again in the next cycle in which the tag port is free, and
decides again. P1 advances only in a cycle in which it has read its own tags
and P2 completes or is empty. The tag port serves, in this order of priority:

#. the fill sequencer's tag read and tag write,
#. the final tag write of the eviction and release sequence,
#. the ``in_buffer`` tag write of a store at P3,
#. a tag read again by the operation in P2,
#. the tag read of P1.

A tag write holds the operation in P1 for one cycle, so a lookup sees all
older tag writes. Dirty flags and pseudo-LRU bits are read and written at P2,
so each operation sees the update of the operation ahead of it without a
bypass.

A full-width store hit writes its eight data macros and its dirty-mask macro
(all ones) at P2, so load hits and full-width store hits both run at one per
cycle. A partial store reads the data and dirty-mask macros at P2 and writes
the merged words back at P3, because the macros have no write mask. P1 does
not advance behind a store in P2 whose byte enable is neither zero nor all
ones, whether it hits or not, so a partial store takes two cycles.

The tag compare and the way encode that forms the data macro address are the
critical path. Its budget is derived in section 12.3. The other sources of the
data and dirty-mask macro address (a partial store at P3, the eviction and
release sequence and the fill sequencer) are selected by flops alone, because
they never share a cycle with a P2 access, so the final select does not wait
for the P2 decision.

The buffer line match is one compare of all entries against either the P2 line
or the LOOKUP line, selected by a flop loaded in the cycle before LOOKUP. The
fill does not use it. No entry is allocated in the two cycles before the
fill's TAG step, because P2, P3 and the sequencer are idle then, so the
registered compare that the fill uses is current.

The match and the miss-queue compare come from the east band, so the terms of
a decision that acts only in the next cycle are registered first and combined
in that cycle. The store event that ``STORES`` counts is formed this way, and
the counter still counts one cycle after the store leaves P2. The
``in_buffer`` bit that FINAL writes for an allocation comes from the match of
the cycle before FINAL, taken against the entries as they stand after that
edge. It equals the match in FINAL, because FINAL is entered from P2 or from
the last MIGRATE step with the P2 line as the lookup line in both cycles, and
no allocation takes effect in FINAL.
A release mark is formed the same way from the registered match.

The miss-queue hit of the P2 half-line is registered one cycle ahead, from
the half-line that P2 will hold, the entries that stay and a primary entry
allocated at the edge, so the P2 decision takes it from a flop. The
buffer's free-entry and open-mark flags are registered the same way from the
entry updates at the edge and the allocation decided in the cycle.


4 Operations
============

4.1 Load
--------

A load hits when its line is present and every sector that its byte enable
touches is valid. A hit returns the addressed half from the data macros. A
load with a zero byte enable is treated as a hit whether the line is present
or not. It passes P3 without a macro read, returns unspecified data at hit
latency, and neither allocates nor reads the L2.

A load miss to a present line takes a primary miss-queue entry, which issues a
read for the half. A load miss to an absent line also allocates a way through
the eviction and release sequence (section 4.4). A load to a half that is
already being fetched takes a secondary entry and issues no read.

A way with a fill outstanding is never chosen as a victim. Among the other
ways the victim is the lowest-numbered invalid way that is not pending, else
the way that the pseudo-LRU tree points to, with pending ways skipped. A load
hit with a nonzero byte enable, a store hit to L1 and an allocation of way w
point the root bit away from w's pair and the pair's bit away from w. Zeroing the dirty-mask rows on allocation makes the
contents after power-up or a core reset harmless.

4.2 Fill
--------

The miss queue issues the read of the lowest-index primary entry that has not
been requested, with the entry index (0 to 5) as ``l2_req_id``. A read waits
while its line has a buffer entry that is draining or that carries a release
mark, until that entry's fourth beat is accepted (section 5). A read loaded
into the request register in the cycle in which a mark is set counts as issued
before the mark. A read and the drain start of an entry of its line never fall
in the same cycle, because an unmarked entry is pinned from the allocation of
the read's miss-queue entry and a marked entry blocks the read from its flop.
The request register holds its value until ``l2_req_ready``. Fills may return
in any order.

The block has one fill register of 512 bits. ``l2_fill_ready`` is a flop that
is high while the register is empty and the core is out of reset and tag
initialization. The register takes the fill bus in every cycle in which
``l2_fill_ready`` is high, and the register is marked full only by a
handshake. After a fill is taken, P2 stops acting at once, and the fill
sequencer runs the steps below as soon as P3 is empty and the eviction and
release sequencer is idle.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Step
     - Cycles
     - Work
   * - TAG
     - 1
     - Tag read of the set. The registered compare of the fill's
       miss-queue entry against every buffer entry gives the line's entry
       and the mask of its half (64 bits).
   * - ROW0
     - 1
     - Tag word of the way captured. Buffer row of sector 2h read if its
       mask is nonzero.
   * - ROW1
     - 1
     - Buffered bytes merged over sector 2h. Buffer row of sector 2h+1
       read.
   * - MERGE
     - 1
     - Buffered bytes merged over sector 2h+1.
   * - WRITE
     - 1
     - Merged data written to the invalid sectors of the half and the tag
       written with them valid. The fill-pending flag is cleared unless the
       other half is still being fetched.
   * - ANSWER
     - 1 per load
     - Waiting loads answered from the merged data, lowest entry first,
       one per cycle into the field response register. Their entries are
       freed.

The fill register is freed after ANSWER. No operation can see a valid sector
before its data is written. The sequence is short and does not depend on the
write channel, so the block accepts each fill within the bound of
Kerkrade-L1D ports and registers, section 3.1.

4.3 Store
---------

A store writes L1 only when every sector that it touches is valid, and it then
sets their dirty bits and the line's dirty flag. Otherwise the whole store
goes to the buffer. Because fills validate a whole half and nothing
invalidates a single sector, sector validity is in practice per half. In its
first P3 cycle, a store to the buffer for a present line whose ``in_buffer``
bit is 0 writes the tag word with ``in_buffer`` set. Sectors become valid only
through fills. A store with a zero byte enable completes at P2 and changes
nothing.

4.4 Eviction and release sequence
---------------------------------

A release (op 2) names the line ``addr[33:7]``. A release of a present line
with its dirty flag set, and an allocating load miss, start the eviction and
release sequence at P2. The sequence holds P2, so no younger operation can
touch the line or its buffer entry until its sectors are in the buffer. Its
steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Step
     - Cycles
     - Work
   * - LOOKUP
     - 1
     - Only when data moves. Buffer match on the victim or released line.
       The line's open entry is locked, or a free entry is allocated. With
       no entry free (W2), or with the line's open entry marked by a release
       (W7), the sequence is cancelled and P2 decides again.
   * - MIGRATE
     - 5
     - Step k reads the four data macros of sector k and the dirty-mask
       macro of its half (k = 0 to 3). Step k+1 writes sector k to buffer
       row ``{entry, k}`` and ORs its dirty mask into the entry mask. A
       sector whose mask is zero is skipped.
   * - FINAL
     - 1
     - Both dirty-mask rows of the way written to zero, the dirty flag
       cleared and the tag written.

On allocation, FINAL writes the new tag with no sector valid and the line
valid, and sets ``in_buffer`` if an open entry of the new line exists. It also
sets the fill-pending flag, updates the pseudo-LRU bits and allocates the
primary miss-queue entry. A clean victim goes from P2 straight to FINAL.

On release, FINAL sets ``in_buffer`` and marks the line's entry to drain
whatever the drain level. The entry keeps the mark until it has drained. A
release of a line with nothing dirty in L1, or of a line absent from L1,
completes at P2 and marks the line's open entry if one exists. A release of a
line whose only entry is draining marks nothing, because that entry is already
on its way to the L2.

4.5 Reserved operation
----------------------

Op code 3 completes at P2 and is otherwise ignored. It returns no response,
changes no state and counts in no counter.


5 Write-combining buffer
========================

The buffer keeps for each entry the line address, a 128-bit byte mask, the age
order, and flags for draining and release-marked. The data is in
``u_wcb_data`` and everything else is in flops. An open entry is one that is
valid and not draining.

A migration or a store merges into the line's open entry, or else takes a free
entry. A migration writes whole sectors and ORs the masks, which is correct
because a valid L1 sector holds the newest value of every byte in it. A store
to an open entry reads each touched row and then writes it merged, and a store
to a new entry only writes, so a store takes one to four P3 cycles. An entry
that an operation at P2 or P3 has chosen as its merge target is locked and
does not start draining until that write is done.

The allocation, merge lock, release mark and entry wait leave ``l1d_pipe``
from registers and act in the buffer one cycle after the decision at P2 or at
the LOOKUP step. In that cycle the buffer already treats the allocated entry
as in use, so it matches the entry's line with an empty mask and does not
offer the entry as free, and it treats an entry whose mark arrives as marked,
so the operation that decides at P2 or LOOKUP in that cycle waits for it (W6
or W7). The store that allocated an entry may write its first
row in the cycle in which the allocation takes effect, and the mask then
starts from that row's enables. P1 does not advance behind a store to the
buffer while no entry is free, which keeps the buffer line match off the
request-buffer path at the cost of one cycle in that case.

An entry is pinned from the allocation of a primary miss-queue entry for its
line until that entry's fill has been merged and its loads answered, whether
the buffer entry existed at the allocation or was created later. This covers
the interval that the protocol needs, from the issue of the read until the
fill sequencer has merged the fill's rows (section 14, M3), which outlasts the
read at the ports, because the sequencer may start some cycles after the fill
is taken. A pinned entry does not drain, and each fill merges the rows of its
half that the line's open entry holds when the fill runs. An entry marked by a
release is pinned only by primary entries whose read has been issued, so a
read that waits for the marked entry cannot also hold it back. The line
compare between miss-queue and buffer entries is registered. To cover its
one-cycle lag, a new miss-queue entry is not loaded into the read request
register until the cycle after its allocation, and a new buffer entry is
locked when it is allocated.

The buffer drains while any of these holds:

* the registered count of valid entries that are not draining exceeds the
  drain level (``DRAIN_LEVEL``),
* a store or a migration has found no free entry (W1 or W2), until the next
  allocation,
* an open entry carries a release mark.

The drain level is held below ``WCB_ENTRIES``. In each cycle the oldest entry
that is valid, not draining, not pinned and not locked is registered as the
drain candidate. It starts draining in the next cycle if it is still eligible
and is not of the line that P2 (holding a store or a release, with tags read
in the cycle before) or the LOOKUP step may pick in that cycle. An entry that
became the oldest eligible one in the same cycle can be passed over once. A
mark does not move an entry ahead in this order. An entry drains in four beats
of 256 bits, sectors 0 to 3 in order, each with its 32-bit byte mask and its
sector address. A beat with a zero mask is still sent. The rows are read one
per cycle into a beat queue of three slots whose head drives ``l2_wr_*``,
which sustains one beat per cycle while ``l2_wr_ready`` is high. A row read is
granted only with a free slot for it, so a row that lands always finds the
last slot free. Each row read
also registers the entry's line and the row's 32-bit mask, which travel with
the data through the queue, so ``l2_wr_addr`` and ``l2_wr_mask`` are selected
among the queue slots only. A draining entry takes no writes, so these values
equal those at the beat. The next entry is chosen in the cycle of the previous
entry's last row read, so consecutive drains leave no gap, and two entries can
carry the draining flag for a few cycles. Their beats do not interleave. An
entry is freed when its fourth beat is accepted.

When the miss queue has a read to issue for a line that has a draining entry
or an entry marked by a release, the read waits until that entry's last beat
is accepted. These are the cases in which a reload waits for a drain.
Otherwise a reload merges the buffered bytes over the fill.

A marked entry must reach the L2 in bounded time, and three rules keep any
operation from holding it back indefinitely:

* no L2 read is issued for a line while it has a marked entry,
* a miss-queue entry whose read is not yet issued does not pin a marked
  entry, while a read issued before the mark keeps the entry pinned until its
  fill has merged and its loads are answered,
* stores and migrations do not merge into a marked entry that has not started
  draining. They wait at P2 (W6 and W7) and take a new entry once the marked
  entry drains.

Every wait on a marked entry E of line X therefore ends. The mark keeps the
drain trigger true until E is freed. E is pinned only by reads of X issued
before the mark, and each of those ends once its fill has been taken and
answered, which the fill sequencer does beside a held P2 within the fill
bound. E is locked only by a store or migration that passed P2 or LOOKUP
before the mark took effect, and that write ends within a few cycles. P2
claims E's line only in cycles in which it holds fresh tags, and a waiting
operation reads its tags again every second cycle, so at least every other
cycle leaves E free to start. Entries allocated after E are younger, so E
starts after at most ``WCB_ENTRIES`` minus 1 other drains, each of which ends
once the L2 accepts its four beats. No step in this chain waits for a read
that waits for E, so the waits form no cycle. The bound that this gives at the
ports is stated in Kerkrade-L1D ports and registers, section 3.3.

The buffer macro has a single port, which serves, in this order of priority:

#. the fill sequencer's row reads,
#. the migration writes of the eviction and release sequence,
#. a store at P3,
#. the drain.

A drain that has waited four cycles for P3 takes the next cycle in which the
P3 step is a read or a write without merge. A write that merges the row read
in the cycle before is not delayed, because the macro output is valid for one
cycle only.


6 Waits
=======

An operation that cannot go on waits at P2 and holds the operations behind it.
Every wait is decided with tag data read in the cycle before, and the waiting
operation reads its tags again every second cycle and decides again. The waits
are listed below. W6 and W7 come from the release marks (section 5).

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Wait
     - Condition
     - Ends when
   * - W1
     - A store goes to the buffer, the line has no open entry and no entry
       is free
     - A drain frees an entry
   * - W2
     - The LOOKUP step of an eviction or release finds no open entry of its
       line and no free entry
     - A drain frees an entry
   * - W3
     - A store goes to the buffer and its half-line has a primary
       miss-queue entry
     - The fill of that half is done
   * - W4
     - A load miss (primary, secondary or allocating) finds all six
       miss-queue entries in use
     - A miss-queue entry is freed
   * - W5
     - An allocating load miss finds all four ways of its set waiting for
       fills
     - A fill of that set is done
   * - W6
     - A store goes to the buffer and its line's open entry is marked by a
       release and has not started draining
     - The marked entry starts draining
   * - W7
     - The LOOKUP step of an eviction or release finds its line's open entry
       marked by a release
     - The marked entry starts draining

The fill sequencer and the drain use the tag, data, dirty-mask and buffer
ports while P2 is held, so each wait ends without the held operation moving.

W1 and W2 set a flag in the buffer that makes it drain until the next
allocation. W6 and W7 need no flag, because the mark itself starts the drain.
P1 does not advance behind a store to the buffer while any entry is marked and
has not started draining, or while a mark arrives in the buffer, which costs
one cycle and is decided from flops.

Pins come only from primary miss-queue entries, so at most 6 entries are
pinned and at least 2 can drain when the buffer is full. W1 and W2 end once
the L2 accepts the drain. The store that waits in W3 makes the loads ahead of
it see the half without its bytes and the loads after it see them.


7 Ordering and invariants
=========================

Loads and stores to the same bytes take effect in request order. A load
returns the newest value written by any earlier store, never the value of a
later store. Responses may return in any order, including two loads to one
line or one half, and the LSU matches them by ``lsu_rsp_id``.

The block keeps the five invariants below. The protocol models and the
testbench check them.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Name
     - Invariant
   * - I1
     - Every dirty byte lies in a valid sector.
   * - I2
     - A valid L1 sector holds the newest value of every byte in it.
   * - I3
     - A line has at most one buffer entry that is not draining, and at most
       one entry drains at a time.
   * - I4
     - An entry does not drain while an L2 read of its line is outstanding.
       At the ports, no write beat for line X appears while a read for
       either half of X is outstanding (issued and its fill not yet
       accepted).
   * - I5
     - No L2 read is issued for a line while an entry of that line is
       draining, that is, between the first and last beat of its drain.

When one drain follows another, two entries carry the draining flag for a few
cycles (section 5). The rows of only one entry are read at a time, and the
beats of the two do not interleave.


8 Reset
=======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop reset synchronizer
(``l1d_reset_sync``) in its own domain. The other flops that have a reset take
it synchronously from the synchronized reset, because no scan flop of the PDK
has an asynchronous reset. The core synchronizer has three more output flops,
the port copies, one for each of ``l1d_lsu_if``, ``l1d_miss_queue`` and
``l1d_wcb``, each loaded from the second stage and cleared with it. Each
handshake output named below is its flop ANDed with its unit's copy, and
``apb_pready`` is its flop ANDed with the APB synchronizer's output. Only
the second stage of each synchronizer loads from the first stage, which can
go metastable at the release, and a copy rises one ``clk`` edge after the
second stage, inside the tag initialization. The synchronizer outputs and
the copies follow the reset at once, so each output is low at every edge at
which its reset is low, and the block's own use of each handshake (the
request buffer's push, the miss queue's read-request select, the beat
queue's pop and the APB completion) takes the same gated value as the port.
The seven flops of the two synchronizers are the only flops off the scan chains.
A core reset clears the APB read
acknowledge only once its request has fallen, so the read data is not loaded
again while ``pclk`` samples it. The texture stages and registers that only
hold data have no reset.

After the synchronized release of ``rst_n``, the tag array writes all tag
words invalid in 64 cycles, one set per cycle. While ``rst_n`` is low and
during these 64 cycles, ``lsu_req_ready``, ``lsu_rsp_valid``,
``l2_fill_ready``, ``l2_req_valid`` and ``l2_wr_valid`` are low.

A core reset alone (``rst_n``) discards the buffer and all dirty bytes. After
it the cache is empty, and memory as seen by loads is the L2's memory. The L2
agent is reset with the core, drops the reads and fills in flight, and keeps
its memory. The event counters restart from zero. The APB domain keeps its
registers, and after the core's reset ends, the core's copy of ``DRAIN_LEVEL``
equals the APB register again within 64 clk + 8 pclk cycles.

An APB reset alone (``presetn``) returns the APB registers to their reset
values while the core keeps running. The core's copy of ``DRAIN_LEVEL``
returns to the register's reset value. The counters are not affected.

The outcome of an APB access during and after a core reset is given in
Kerkrade-L1D ports and registers.


9 Clocks and modes
==================

The clock and mode names below are the ones that the sign-off limits use.

.. list-table::
   :header-rows: 1
   :widths: 10 10 25 15 40

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - Core, L2, LSU and texture ports
   * - ``pclk``
     - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB registers

The core clock is the LPDDR5-6800 command clock, which the GPU shares with the
memory fabric, so the L2 ports need no asynchronous crossing. The two clocks
are asynchronous in ``func``. Crossings use ``l1d_sync`` and a request and
acknowledge handshake with qualified data. Every path between the clocks is
bounded to 1,176 ps, one ``clk`` period, which is the least time that a
two-flop synchronizer takes to pass a request, and has no hold check. The same
bound applies from ``rst_n`` and ``presetn`` to the clear pins of their reset
synchronizers.

In ``shift``, ``scan_en`` is held at 1, the clock gates are enabled through
their SE pin and the macro chip enables are held low. Both clocks are driven
in phase at 10 ns and are timed together. All flops except the seven
reset-synchronizer flops (two stages in each synchronizer and the core
synchronizer's three port copies) are scan flops on 16 chains of equal length, and a
chain that passes from one clock to the other has a lockup latch. The texture
stages pass data in ``func`` and are part of the chains in ``shift``.

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The uncertainty
is 35 ps for setup and 8 ps for hold. The tightened PDK is applied by the
constraints with the delay factors below, in which the slow late factors are
the 5% OCV times the 5% aging derate and the fast late clock factor is the 5%
OCV times the 3% hold derate on capture-clock cells.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Object
     - SS early
     - SS late
     - TT early
     - TT late
     - FF early
     - FF late
   * - Nets
     - 0.95
     - 1.05
     - 0.95
     - 1.05
     - 0.95
     - 1.05
   * - Data cells
     - 0.95
     - 1.1025
     - 0.95
     - 1.05
     - 0.95
     - 1.05
   * - Clock cells
     - 0.95
     - 1.1025
     - 0.95
     - 1.05
     - 0.95
     - 1.0815
   * - Macros (typical view only)
     - 0.90
     - 1.155
     - 0.90
     - 1.10
     - 0.90
     - 1.10

The maximum transition is 70 ps on data nets and 45 ps on clock nets at all
corners. Clock nets above the leaf level route on M6 and M7, which the clock
tree stage sets as a routing rule.


10 Floorplan
============

The RTL is frozen at commit c22bf36, and with it the outline. The outline is
a 3:2 rectangle, wide east-west, sized from the frozen RTL's synthesized cell
area and the macros at 52% utilization (section 12.1). It is 249.696 by
166.320 um (41,529 um²) with a core margin of 1.08 um. Later RTL changes need
a reason from a report, a review finding or a failing test. The regions are
placed as below, with coordinates for that outline.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Region
     - Place (um)
     - Contents
   * - West band
     - x 0 to 52.9
     - LSU registers at the pins. Four tag macros stacked at mid-height with
       pins east, 18 um west of the data field, with the compare and the P1
       and P2 control in that channel.
   * - Data field
     - x 52.9 to 190.9, y 14.2 to 152.2
     - Nine lane units in three columns and three rows, with 6 um between
       rows. The dirty lane is the centre unit.
   * - East band
     - x 190.9 to 249.7
     - Buffer macro flush with the data field at mid-height with pins east.
       Buffer state, miss queue, L2 and APB registers, scan ports.
   * - North band
     - y above 152.2
     - Texture stage 1 at the north pins
   * - South band
     - y below 14.2
     - Texture stage 2 at the south pins

A lane unit is the half-0 macro of lane j, mirrored so that its pins face
east, and the half-1 macro with its pins west, across a 12.56 um channel that
holds the lane's write multiplexer, merge and read registers. The lane's
64-bit store, fill, response and buffer slices meet at its pins. A unit is 46
um wide, so three units fill the 138 um field exactly. The tag stack spans x
20.29 to 34.92 um and y 71.18 to 95.18 um. The buffer macro spans x 190.92 to
224.17 um and y 59.76 to 106.56 um, flush with the field, because a narrow
strip between them would hold rows with no room for taps and cells. The 25.5
um east of it holds the L2 registers. The two 6 um gaps between unit rows
carry soft placement blockages across the field, because a placement without
them packed the gaps with logic that only crosses the field. A partial
blockage on the lane channels stalled the legalizer, so the channels stay
open. Every macro origin lies on the 0.048 um M4 track pitch in y, so the
macro pins land on M4 tracks, and rows stop 1 um short of each macro. The
macros block M1 to M4 only. The response, store and fill lanes cross the field
on M6, and the texture bus crosses it north to south on M5 and M7. Signals
route on M2 to M7.

The pins are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - LSU pins in three bands that follow the lane rows. Each byte of
       ``lsu_req_wdata``, its ``lsu_req_be`` bit and the same byte of
       ``lsu_rsp_data`` sit together. The request and response control pins
       are in the middle band between lanes 3 and 4.
   * - East
     - M4
     - From south to north: APB and the fill data of lanes 0 to 3, then the
       L2 read and fill control with the lower L2 write bits, ``clk`` at the
       middle, the upper write data with ``rst_n``, and the fill data of
       lanes 4 to 7 with the scan ports.
   * - North, south
     - M5
     - Bit i of ``tex_in`` straight above bit i of ``tex_out``, bit 0 at the
       west, at a pitch of 0.384 um centred on the edge.

The power grid is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 22 34

   * - Layer
     - Shape
     - Width (um)
     - Pitch per net pair (um)
     - Use
   * - M1, M2
     - Rails
     - 0.018
     - 0.54
     - Follow the rows
   * - M7
     - Spines
     - 0.544
     - 10.8
     - Carry the via stacks from M2 up to M8
   * - M8
     - Straps
     - 1.76
     - 5.556 (50/9)
     - Horizontal mesh, a strap of each rail on each bump row
   * - M9
     - Straps
     - 2.0
     - 6.0
     - Vertical mesh and block supply pins
   * - M5
     - Macro stripes
     - 0.12
     - 4.32
     - Over the data, dirty and buffer macros, from their M4 stripes to M8
   * - M7
     - Tag stripes
     - 0.544
     - 2.16
     - Over the tag macros, from their M4 pins to M8

The M8 and M9 straps are as wide as the deck allows (2 um, 1 um apart),
because a bump feeds one point of the mesh and most of the drop lies in the
spread from that point. The M8 pitch is chosen so that every bump row lies on
a strap of its own rail, which makes each feed point an M8 and M9 crossing.
The kit allows one V5 cut in a climb from M5, so each macro has many climbs,
each held to four cuts a level so that its M6 pads block about 10% of the M6
tracks over the field. A tag macro is only 6 um tall and can miss both M8
straps of a net, so it gets M7 stripes of its own. The spines take 2 x 0.544
um of each 10.8 um of M7 and, through the via stacks, about the same share of
M3 and M5. That is roughly 10% of the vertical signal tracks, and it comes off
the texture and lane budgets.

The static IR analysis feeds each rail from bumps at a 50 um pitch on the M9
mesh. It takes each macro as active in each cycle at the power listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - ``fakeram_256x64``
     - 18
     - 1.6
     - 28.8
   * - ``fakeram7_64x28``
     - 4
     - 0.6
     - 2.4
   * - ``fakeram7_64x256``
     - 1
     - 3.0
     - 3.0
   * - All macros
     - 23
     -
     - 34.2

The limit is 3% static drop per rail. The share of it that the block may use
is stated in Kerkrade-L1D integration notes.


11 Clock tree
=============

The core clock enters at the middle of the east edge. A strong buffer
(``BUFx16f``) at each clock port carries the trunk toward the middle of the
core, because the port's ``BUFx4_ASAP7_75t_R`` driver cannot do so within the
clock transition limit. The stock tree builder builds one register tree for
each clock, with ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers and a
``BUFx12f`` root, 30 um apart at most, sized for 40 ps, which keeps 5 ps of the
45 ps limit for routing. Clock cells take the flops' Vt. Branch nets longer
than 50 um are cut by repair. Clock wires are estimated as M6 wires, since the
trunks route there.

The flops of one clock gate spread over much of the die, so each gate is
copied once for every group of up to 16 of its flops within a 20 um bin, as
an ``ICGx4`` at the middle of its group that drives the group directly. While
the tree is built, every gate copy and every macro clock pin is stood in for
by a flop at its place, so that the builder clusters and balances them with
the ungated registers. Afterwards each copy takes its stand-in's leaf net, and
each macro gets a ``BUFx12f`` of its own on that leaf net, because a macro
clock pin loads 25 fF. A gated flop is thus clocked one gate delay (about 45
ps at SS) after an ungated one, and a gate sees its clock with the flops that
launch its enable. The enable of a gate reaches its copies through a
``BUFx12f`` beside its driver and a ``BUFx4f`` for each 60 um group of copies.
A copy takes its scan enable from the net that serves its own flops.

Clock nets above the leaf level are held on M6 and M7 by routing-layer rules,
and leaf nets route as signals. The global route takes the clock nets first
and alone, and then the signal nets around them, so that the signals that
cross the macro field on M6 do not push the upper tree nets into detours. The targets are 80 ps of skew, 350 ps of
insertion delay and at least 90% of trunk wire length on M6 and M7, measured
by ``make clock-report`` on the routed block. ``pclk`` drives only the
``pclk`` side of the APB slave in the east band.


12 Derived sizes and margins
============================

12.1 Outline
------------

The macro area follows from the PDK's abstracts.

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 20

   * - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeram_256x64``
     - 18
     - 16.720 x 42.000
     - 12,640
   * - ``fakeram7_64x28``
     - 4
     - 14.630 x 6.000
     - 351
   * - ``fakeram7_64x256``
     - 1
     - 33.250 x 46.800
     - 1,556
   * - All macros
     - 23
     -
     - 14,547

The first estimate put the standard cells at 7,000 um² for about 47,000
instances, which gave (14,547 + 7,000) / 0.52 = 41,437 um² of core and an
outline of about 250 by 167 um. The synthesis that the floorplan now uses
measured the standard cells below. The outline was sized from the netlist of
the frozen RTL and is set in the floorplan script since the freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Planned
     - Synthesized
     - Unit
   * - Logic cells, without buffers and ties
     - 47,000
     - 45,793
     - cells
   * - All standard cells
     -
     - 50,176
     - cells
   * - Flops
     -
     - 9,835
     - cells
   * - Clock gates
     -
     - 116
     - cells
   * - Standard-cell area
     - 7,000
     - 6,682.5
     - um²
   * - Core area at 52% utilization
     - 41,437
     - 40,827
     - um²
   * - Outline
     - 250 x 167
     - 249.696 x 166.320
     - um

The synthesized core area gives a 3:2 core of 247.5 by 165.0 um. With the core
margin of 1.08 um on each side, and the width rounded to 0.432 um (whole sites
and M5 tracks) and the height to 2.16 um (whole rows and M4 tracks), the
outline is 249.696 by 166.320 um at 52.2% utilization. Taps and endcaps, about
2,500 cells, come after this figure. ``WCB_ENTRIES`` stays at 12, because 8
and 10 entries gave 39,514 and 41,975 logic cells at the first synthesis,
further from 47,000. Each entry costs about 1,200 logic cells.

The data field follows from the lane units. A lane unit is two macros of 16.72
um and a 12.56 um channel, 46 um wide and 42 um high. Three columns take 138
um, and three rows with two 6 um gaps also take 138 um.

12.2 Port budgets, drivers and loads
------------------------------------

Port budgets count from the mean clock arrival at the port registers, with a
minimum delay of 0 at each port. The time left inside the block is the period
less the outside delay and the 35 ps setup uncertainty, as below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Ports
     - Outside delay
     - Inside (``func``)
     - Inside path
   * - ``lsu_*``
     - 470 ps
     - 671 ps
     - Pin to request buffer, output register to pin
   * - ``l2_*``
     - 590 ps
     - 551 ps
     - Pin to east-band register and back
   * - ``tex_*``
     - 530 ps
     - 611 ps
     - Pin to stage 1, stage 2 to pin
   * - ``apb_*``
     - 50% of 10 ns, 5 ns
     - 4,965 ps
     - Pin to APB register and back
   * - ``scan_in``, ``scan_out``
     - 50% of the ``clk`` period, 588 ps in ``func`` and 5 ns in ``shift``
     - 553 ps
     - Pin to first flop of a chain, last flop to pin

In ``shift`` the functional ports keep their ``func`` budgets, so only the
scan ports gain from the slower clock. The LSU, L2 and texture ports have
their registers next to the pins. ``lsu_req_ready`` and the valid and ready
outputs are driven by flops, so their inside path is the clock-to-output and
the drive to the pin.

Each input is driven by ``BUFx4_ASAP7_75t_R``, which stands for the register
or repeater that the neighbouring block places at its edge. The same cell
drives the clock, reset and scan-enable inputs, and it lies within the PDK's
limit of drive strength 8 for a port driver. An output load is the wire to the
first receiving cell at the flow's signal-wire estimate of 0.173 fF/um
(between the M5 and M4 values), plus that cell's input, a
``BUFx4_ASAP7_75t_R`` pin of 0.51 fF at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Outputs
     - Wire to the receiver
     - Wire
     - Load
   * - ``lsu_*`` (west), ``tex_out`` (south)
     - 20 um, which covers the pin, the gap between abutted blocks and the
       neighbour's register row
     - 3.5 fF
     - 4 fF
   * - ``l2_*``, ``apb_*``, ``scan_out`` (east)
     - 250 um, the long side of the block, as the shortest run to the far
       side of the core before the chip inserts a repeater
     - 43.3 fF
     - 44 fF

At SS a ``BUFx4_ASAP7_75t_R`` drives 4 fF with a transition of about 30 ps.
Into 44 fF it would take about 165 ps, so the east outputs need a buffer of
about ``BUFx16f_ASAP7_75t_R`` (53 ps) to stay within the 70 ps limit. The port
buffers are sized by repair in placement. In the netlist of the first
synthesis, timed without wires, every port path meets its budget, and the
least slack is 131 ps on ``l2_wr_valid``, a flop output through one inverter
into the 44 fF load.

12.3 Critical path
------------------

The tag compare and way encode that form the data macro address must finish in
one cycle with the fanout to the data and dirty-mask macros (18 address pins
for each bit, about 90 fF). The planned budget at SS with OCV and the aging
derate is given below beside the netlist of the first synthesis, which was
timed with ideal clocks and no wires.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item (ps)
     - Planned
     - Synthesized
   * - Clock period
     - 1,176
     - 1,176
   * - Setup uncertainty
     - 35
     - 35
   * - Skew target
     - 80
     - 0
   * - Clock derate on an unshared path of 350 ps (10.25% late, 5% early)
     - 53
     - 0
   * - Time left for the path
     - 1,008
     - 1,141
   * - Tag macro clock to output (218 ps in the typical view, times 1.155
       for the typical-only view and aging)
     - 252
     - 252
   * - Four-way compare and way encode
     - 170
     - 312
   * - Fanout to the data and dirty-mask macros
     - 200
     - 650
   * - Data macro setup (50 ps in the typical view)
     - 60
     - 50
   * - Path total
     - 682
     - 1,264
   * - Margin
     - 326
     - -123

The clock derate line takes the whole insertion delay as unshared, which is
the worst case. In the first synthesis each address bit leaves one AOI21x1
that drives all 18 pins unbuffered, and the 144 failing endpoints are all
macro address pins. The compare and encode take 142 ps more than planned,
which leaves 384 ps of the planned budget for the buffered fanout across the
data field. Placement repair buffers these nets. The current RTL, synthesized
the same way (45,308 logic cells, 9,832 flops), has a worst slack of -174 ps
on 18 endpoints without wires, all on bit 7 of the data macro address, driven
from the tag compare through one unbuffered driver of 18 pins.

In the first synthesis the next deepest path ran from the tag macros through
the compare, the buffer allocation decision and the line match to the
clock-gate enable of a buffer entry. It arrived at 900 ps against 1,089 ps
without wires and crossed from the west band to the east band, 150 to 200 um
apart. The allocation, lock, mark and wait commands now leave P2 from
registers (section 5), which cuts that path.


12.4 Request ready
------------------

``lsu_req_ready`` has 671 ps inside the block (section 12.2). From its scan
flop ``request_ready`` the path is the clock-to-output (about 105 ps at SS
with derates), the AND with the LSU's copy of the synchronized reset and the
output buffer, well inside the budget. Had ready been formed
from the tag compare in the same cycle, the path would have held the tag macro
clock-to-output (252 ps), the compare (170 ps), the hold logic and the drive
across the west band to the pin, plus any insertion of the macro clock beyond
the mean of the port registers. That path does not fit 671 ps, which is why
ready comes from a flop and the request buffer has two entries.

12.5 Texture segments
---------------------

Each texture segment from a pin to its stage has the period less the 530 ps
outside delay and the 35 ps uncertainty, which is 611 ps. Stage 1 is placed at
the north pins and stage 2 at the south pins, so these segments are short. The
segment between the stages crosses the data field on M5 and M7, about 140 um,
and has a whole cycle less the uncertainty, 1,141 ps. Its repeaters are set by
the 70 ps transition limit and not by delay.


12.6 First placement
--------------------

The first placement of the earlier RTL was timed with placement parasitics and
ideal clocks, after design repair and one setup repair pass, without
timing-driven placement. Repair of the 70 ps transition limit alone inserted
about 25,000 to 32,000 buffers, 12% to 16% of the cell area, most of them
strings of ``BUFx2`` at 10 to 20 um steps on nets that cross the macro field.
The worst paths are listed below (WNS -328 ps, TNS -372 ns, 2,471 failing
endpoints).

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - Start
     - End
     - Slack (ps)
     - Cause
   * - ``u_pipe.sequence_state``
     - ``u_miss_queue.fill_half_mask``
     - -325
     - Buffer lookup line selected from the sequencer state in the same
       cycle, compared in the east band, and returned west and east again.
       The path crossed the field three times.
   * - ``u_wcb.slot_valid``
     - ``u_wcb.l2_wr_addr``
     - -321
     - Drain slot select fanned out to the 12 entry line registers, which
       the placer pulled west, and the 29-bit result came back east.
   * - ``u_miss_queue.fill_half_mask``
     - ``u_wcb`` entry masks
     - -831 before repair
     - The fill mask gated the merge into every entry's 128-bit mask in
       one cycle after the compare.

The RTL has since been changed for the first two paths. The fill uses the
registered compare of its miss-queue entry (section 4.2), the beat queue
carries the line and mask with each row (section 5), and the data macro
address select is decoded from flops (section 3.2). With timing-driven global
placement the current RTL places with a worst slack of +26.8 ps at SS with
derates and ideal clocks, once the texture stage registers are held at their
own pins (run 02d in the run records). These figures rest on placement
parasitics and the typical-only fakeram views, so they are estimates.


12.7 Clock-gate enables
-----------------------

Every clock gate is copied once for each group of up to 16 of its flops, and
the copies of one gate are spread over the die and clocked with the ordinary
flops. An enable pays about 150 to 250 ps for its distribution, the gate setup
of about 65 ps and, when its launching flop is itself gated, about 55 ps of
gate delay at the launch. An enable must therefore be complete about 450 ps
after the launching edge. It is formed from flops and ports through a few
gates, and never from a tag compare, a buffer match, macro read data, a
miss-queue lookup or a P2 stall decision.

Where a register's contents are not used while it is not loaded, its gate
opens on a shallow condition that covers every load, and only the valid flops,
which are not gated, follow the exact condition. Where the register must hold,
the exact condition selects on the data side, which is allowed only when that
condition is itself shallow. The following table lists the gates whose enable
differs from the exact load condition.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Gate
     - Enable
     - Exact condition and where it acts
   * - ``u_lsu_if.u_cg_slot0``, ``u_cg_slot1``
     - Handshake and write pointer
     - Same as the enable. The head is selected by the read pointer.
   * - ``u_pipe.u_cg_p3``
     - P2 acts (``p2_ready``)
     - Operation goes to P3, on ``p3_valid``
   * - ``u_pipe.u_cg_sequence``
     - P2 acts, LOOKUP step or reset
     - Sequence starts, on ``sequence_state``. The registers are read only
       while the sequencer is busy.
   * - ``u_wcb`` entry gates
     - Allocation, or a row write scheduled on the buffer port
     - A migrated row with an empty dirty mask merges an empty mask
   * - ``u_wcb.u_cg_slot0``, ``u_cg_slot1``
     - A beat may move in
     - Slot free or popped (``l2_wr_ready``), on the data side
   * - ``u_wcb.u_cg_slot2``
     - A row lands
     - Same as the enable, because a landing row finds the slot free
   * - ``u_miss_queue.u_cg_fill_data``
     - ``l2_fill_ready`` or a merge step
     - Fill handshake, on ``fill_valid``
   * - ``u_replace`` set gates
     - P2 acts or final sequence step, on the set
     - Touch, dirty and pending updates, on the data side

The P2 register gate still opens on the P1 advance, which waits for the P2
decision, because P2 must hold its operation while it waits and the hold
condition contains the tag compare.


13 Performance figures
======================

The testbench's workload run prints the figures below, and the sign-off report
names each one ``bench_<name>``. A rate is counted in a window of 1,000
cycles, which starts 60 cycles after the LSU begins to offer a request of that
kind in every cycle to lines that are present. The measured column is from the
RTL, in the bench check of the sign-off command with all runs passing. The
figures on the synthesized and final netlists are not measured yet.

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 10 10

   * - Figure
     - Definition
     - Goal
     - Planned
     - Measured (RTL)
   * - ``load_hits_per_kcycle``
     - Loads taken in the window while a hitting load is offered in every
       cycle
     - ≥ 1000
     - 1000
     - 1000
   * - ``full_stores_per_kcycle``
     - Full-width store hits (all 64 byte enables) taken in the window
     - ≥ 1000
     - 1000
     - 1000
   * - ``partial_stores_per_kcycle``
     - Partial store hits taken in the window
     - ≥ 500
     - 500
     - 500
   * - ``drain_beats_per_kcycle``
     - Write beats taken while a full buffer drains with ``DRAIN_LEVEL`` at
       0, ``l2_wr_ready`` held high and no other traffic, scaled to 1,000
       cycles as beats x 1000 / (last beat cycle less first beat cycle
       plus 1)
     - ≥ 1000
     - 1000
     - 1000
   * - ``load_hit_latency_cycles``
     - Edges from the handshake edge of a load hit, with the pipeline
       otherwise idle, to the edge at which ``lsu_rsp_valid`` is sampled
       high with its id
     - ≤ 6
     - 5
     - 5


14 Protocol models
==================

The ordering between the L1, the buffer, the miss queue and the L2 is
model-checked in Murphi (``make model``, with a limit of five minutes for each
model). Both models check I1 to I5, the age of the data returned to each load,
and freedom from deadlock, and both hold each release mark until its entry
drains. Their sizes, which are the smallest at which requests collide, and
their results are given below. The models are described in full in
Kerkrade-L1D protocol and pipeline models.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - Message model
     - Pipeline model
   * - Steps
     - Messages between the L1 line, the miss queue, the buffer and the L2
       channels. A message that a state does not expect is an error.
     - One clock cycle per rule, P1 to P4 with the fill sequencer and the
       drain, with only the stalls and bypasses stated here
   * - Lines
     - One line with both halves, four sectors, one modelled byte per
       sector
     - One set of two ways, three lines, one modelled sector per half
   * - Buffer and miss queue
     - 2 entries, 2 miss-queue entries, drain level 0 and 1
     - 2 entries, 2 miss-queue entries, drain level 1, drain wait 4 cycles
   * - Requests
     - Unbounded, with a core reset in any state
     - 5 per run, after which the run must settle
   * - Result
     - Pass, 2,586,714 states in 63 s
     - Pass, 6,672,745 states in 133 s

The message model leaves the byte-mask merge within a sector to the testbench,
and it takes eviction as one operation and a fill as one step. The pipeline
model leaves out the second sector of each half, stores and releases of its
third line, runs longer than five requests, the core reset, tag
initialization, the APB side and backpressure on the L2 read channel.

The models found the three faults below. Each fix is part of this
specification, and each counterexample is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Counterexample
     - Fix
     - Test
   * - M1
     - A store to absent line X, a load miss of X's other half and a
       release of X. The read issued after the release pins X's marked
       entry again, and repeated evictions and reloads of X can keep a read
       of X outstanding indefinitely, so the released bytes never reach the
       L2.
     - No L2 read is issued for a line while it has an entry marked by a
       release. The read waits for that entry's last beat (section 5).
     - message model, bench run test=model_cases
   * - M2
     - At drain level 1, the drain start of line A's entry and the read of
       A's other half are both decided from the flops of one cycle, so A
       drains while a read of A is outstanding (I4 and I5 fail).
     - A read does not issue in the cycle in which a drain of its line
       starts. The drain start is decided first (section 4.2).
     - pipeline model, bench runs test=model_cases and test=drains (load
       miss after a store miss at every relative cycle)
   * - M3
     - The pin ended when the L2 handed over the fill, but the fill
       sequencer merged some cycles later. In between, the released entry
       of line B started draining, and the fill wrote L2's old bytes as
       valid (I2 fails).
     - An entry stays pinned from the read's issue until the fill sequencer
       has merged that fill's rows (section 5). I4 at the ports keeps the
       shorter definition, which the longer pin implies.
     - pipeline model, bench run test=model_cases

The models also settled the points below, which were open before them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Decision
   * - ``in_buffer`` bit
     - No reader for correctness. Set and cleared as in section 2.
   * - Entry a fill merges
     - The line's open entry. With the pin of M3, no draining entry of the
       line can exist while the fill is pending.
   * - Release of a line with only a draining entry
     - Nothing is marked.
   * - Drain order
     - Oldest entry that is neither pinned nor a merge target. A mark
       starts the drain but does not move the marked entry ahead. The order
       does not affect data, because one line cannot have two entries that
       could drain in either order.
   * - Store wait for a fill (W3)
     - Matched per half-line on the miss-queue addresses, not on the
       per-line fill-pending flag.
   * - Merge-target lock
     - Seen by the drain start in the cycle of the P2 choice, so an entry
       chosen at P2 does not start draining at that edge.
   * - Fill sequencer slot
     - A waiting fill takes P1 ahead of the request buffer. It starts when
       P3 is empty and P2 is empty or held, and not during a migration.
       While it runs, P1 and P2 stand still, and the held P2 operation reads
       its tags again afterwards.
   * - Victim
     - An invalid way that is not pending, else the pseudo-LRU way if it is
       not pending, else another way that is not pending, else a wait (W5).
   * - Core reset
     - Drops the buffer, the miss queue and all dirty bytes. From then on
       the L2 holds the newest value of every byte.

To show that the models can fail, each fix was removed in turn from a copy of
one model. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Fix removed
     - Model
     - Result
   * - Pin of entries created after the read (O4)
     - message
     - Fails (pin invariant)
   * - Store waits for a fill (O3)
     - message
     - Fails (a load returns an old value)
   * - Pending ways are never victims (O5)
     - message
     - Fails (fill for an absent line)
   * - Read waits for a draining entry (I5)
     - message
     - Fails (I4)
   * - Fill merges the buffer rows
     - message
     - Fails (a load returns an old value)
   * - Read waits for a marked entry (M1)
     - message
     - Fails (released entry pinned again)
   * - Read yields to a drain start (M2)
     - pipeline
     - Fails (I4)
   * - Pin until the merge (M3)
     - pipeline
     - Fails (I2)
   * - Partial-store hold of the next operation (O1)
     - pipeline
     - Fails (a clean byte differs from the L2)
   * - Oldest-first drain order
     - message
     - Passes, because the order cannot matter at this size
   * - Read waits for a marked entry (M1)
     - pipeline
     - Passes, because five-request runs cannot show starvation
   * - Merge-target lock at drain start (O6)
     - pipeline
     - Passes, because with one sector per half the drain's four-cycle wait
       already lets the store's write land first. The testbench covers O6.
