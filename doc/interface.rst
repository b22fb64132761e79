=================================
Kerkrade-L1D ports and registers
=================================

1 Ports
=======

The block ``l1d`` has the ports below, grouped by interface. The LSU, L2 and
texture ports are synchronous to the rising edge of ``clk`` and the APB ports
to the rising edge of ``pclk``. The budget is the input or output delay
outside the block, counted from the mean clock arrival at the port registers.
The only parameter visible at the top is ``WCB_ENTRIES``, which ranges from 8
to 12 with a default of 12.

1.1 LSU request
---------------

The LSU request channel is on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``lsu_req_valid``
     - in
     - 1
     - west
     - 470 ps
     - A request is offered
   * - ``lsu_req_ready``
     - out
     - 1
     - west
     - 470 ps
     - The block takes a request in this cycle. Driven by a flop gated by
       the LSU's copy of the synchronized core reset (section 6), with no
       combinational path from any input or macro.
   * - ``lsu_req_op``
     - in
     - 2
     - west
     - 470 ps
     - 0 load, 1 store, 2 release, 3 reserved
   * - ``lsu_req_addr``
     - in
     - 34
     - west
     - 470 ps
     - Byte address. Bits [33:13] are the tag, [12:7] the set and [6] the
       half. Bits [5:0] are ignored.
   * - ``lsu_req_wdata``
     - in
     - 512
     - west
     - 470 ps
     - Store data. Byte b of the half is ``wdata[8b+7:8b]``.
   * - ``lsu_req_be``
     - in
     - 64
     - west
     - 470 ps
     - Byte enables of the half, bit b for byte b
   * - ``lsu_req_id``
     - in
     - 8
     - west
     - 470 ps
     - Returned with the load's response

1.2 LSU response
----------------

The response channel is on the west edge. It has no ready.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``lsu_rsp_valid``
     - out
     - 1
     - west
     - 470 ps
     - One cycle per load response. Driven by a flop.
   * - ``lsu_rsp_id``
     - out
     - 8
     - west
     - 470 ps
     - The load's ``lsu_req_id``. Driven by a flop.
   * - ``lsu_rsp_data``
     - out
     - 512
     - west
     - 470 ps
     - The half, byte b at ``[8b+7:8b]``. Driven by a flop.

1.3 L2 read request
-------------------

The L2 read request channel is on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - east
     - 590 ps
     - A read is offered. Driven by a flop.
   * - ``l2_req_ready``
     - in
     - 1
     - east
     - 590 ps
     - The L2 takes the read in this cycle
   * - ``l2_req_addr``
     - out
     - 28
     - east
     - 590 ps
     - Half-line address, byte address bits [33:6]
   * - ``l2_req_id``
     - out
     - 3
     - east
     - 590 ps
     - Miss-queue entry, 0 to 5

1.4 L2 fill
-----------

The fill channel is on the east edge. A fill is one beat.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``l2_fill_valid``
     - in
     - 1
     - east
     - 590 ps
     - A fill is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - east
     - 590 ps
     - The block takes the fill in this cycle. Driven by a flop.
   * - ``l2_fill_id``
     - in
     - 3
     - east
     - 590 ps
     - The ``l2_req_id`` of the read that the fill answers
   * - ``l2_fill_data``
     - in
     - 512
     - east
     - 590 ps
     - The 64 bytes of the half named by that read, byte b at ``[8b+7:8b]``

1.5 L2 write
------------

The write channel is on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``l2_wr_valid``
     - out
     - 1
     - east
     - 590 ps
     - A write beat is offered. Driven by a flop.
   * - ``l2_wr_ready``
     - in
     - 1
     - east
     - 590 ps
     - The L2 takes the beat in this cycle
   * - ``l2_wr_addr``
     - out
     - 29
     - east
     - 590 ps
     - Sector address, byte address bits [33:5]
   * - ``l2_wr_data``
     - out
     - 256
     - east
     - 590 ps
     - The sector, byte b at ``[8b+7:8b]``
   * - ``l2_wr_mask``
     - out
     - 32
     - east
     - 590 ps
     - Byte mask of the sector, bit b for byte b

1.6 APB
-------

The APB3 slave is on the east edge. Its budget is 50% of the ``pclk`` period,
which is 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``pclk``
     - in
     - 1
     - east
     - clock
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - east
     - asynchronous
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``
     - in
     - 1
     - east
     - 5 ns
     - Slave select
   * - ``apb_penable``
     - in
     - 1
     - east
     - 5 ns
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - east
     - 5 ns
     - Write when high
   * - ``apb_paddr``
     - in
     - 12
     - east
     - 5 ns
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - east
     - 5 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - east
     - 5 ns
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - east
     - 5 ns
     - The transfer completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - east
     - 5 ns
     - The transfer completes with an error

1.7 Clock, reset and scan
-------------------------

These ports are on the east edge, with ``clk`` at the middle of the edge. The
scan ports have a budget of half the ``clk`` period, which is 588 ps in
``func`` and 5 ns in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - east
     - clock
     - Core clock, 1.176 ns in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - east
     - asynchronous
     - Core reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - east
     - constant in each mode
     - 1 in ``shift`` and 0 in ``func``. Enables the clock gates through
       their SE pin and holds the macro chip enables low.
   * - ``scan_in``
     - in
     - 16
     - east
     - 50% of ``clk`` period
     - Chain inputs. Unused in the RTL and connected when the chains are
       stitched in the layout.
   * - ``scan_out``
     - out
     - 16
     - east
     - 50% of ``clk`` period
     - Chain outputs. Tied low in the RTL and driven by the chains after
       stitching.

1.8 Texture
-----------

The texture bus crosses the block from north to south. Both ports are in the
neighbour's bit order.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 12 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``tex_in``
     - in
     - 544
     - north
     - 530 ps
     - Texture data from the neighbour
   * - ``tex_out``
     - out
     - 544
     - south
     - 530 ps
     - ``tex_in`` delayed by exactly two ``clk`` cycles in ``func``


2 LSU transfers
===============

A request is taken at a rising edge of ``clk`` at which ``lsu_req_valid`` and
``lsu_req_ready`` are both high. The block samples the request fields only at
that edge. ``lsu_req_ready`` stays high for as long as the pipeline takes one
request per cycle. It can fall for a cycle or more when the pipeline holds an
operation, for example behind a partial store, a tag write, a fill, a drain
that takes the buffer port, or a wait. Every request covers one 64-byte
half-line (``addr[33:6]``).

2.1 Operations
--------------

The operations are defined as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Op
     - Effect
   * - 0 load
     - Returns exactly one response carrying its ``lsu_req_id``. The data is
       defined in each 32-byte sector of the half that the byte enable
       touches (``be[31:0]`` for sector 0, ``be[63:32]`` for sector 1), and
       all 32 bytes of such a sector equal the newest value in request
       order. Bytes of untouched sectors are unspecified.
   * - 1 store
     - Writes the enabled bytes and returns no response. A store with all
       64 byte enables set is full-width, any other nonzero enable is
       partial.
   * - 2 release
     - Names the line ``addr[33:7]``. ``wdata`` and ``be`` are ignored and
       no response is returned. The line's dirty bytes are written to the
       L2 in bounded time, whatever the drain level (section 3.3).
   * - 3 reserved
     - Taken and ignored. No response, no state change, no counter.

A load with ``be`` equal to zero returns a response with its id at hit latency
and unspecified data. It neither allocates nor reads the L2 and is counted as
a load hit, whether the line is present or not. A store with ``be`` equal to
zero changes nothing and is counted as a store.

2.2 Order
---------

Loads and stores to the same bytes take effect in request order. A load
returns the newest value written by any earlier store and never the value of a
later store. Response order is free, including for loads to one line and to
one half, and the LSU matches responses by ``lsu_rsp_id``. The LSU never has
two outstanding loads with one id. Because the response channel has no ready,
the LSU must reserve space for each load that it issues.

2.3 Latency and throughput
--------------------------

A load hit whose request is taken at edge E0 is presented on ``lsu_rsp_valid``
from the output register loaded at E4, so the LSU samples it at E5. The
load-hit latency is 5 cycles when the pipeline is not held, against a limit of
6.

One load hit or one full-width store hit is taken per cycle, sustained, with
``lsu_req_ready`` staying high. A partial store hit takes two cycles, so
partial store hits run at 500 per 1000 cycles. The figures that the testbench
measures are defined in Kerkrade-L1D specification, section 13.


3 L2 transfers
==============

The three L2 channels use valid and ready. A transfer takes place at a rising
edge of ``clk`` at which both are high. On each channel, valid and the fields
that go with it hold from the rise of valid until the transfer.

3.1 Read and fill
-----------------

A read requests one half-line. ``l2_req_id`` is the miss-queue entry, 0 to 5.
At most one read per entry is outstanding, so the ids of outstanding reads are
unique. A read is outstanding from its transfer until its fill is taken.
``l2_req_addr`` and ``l2_req_id`` change only at an edge after which
``l2_req_valid`` is high, so the request bus stays quiet while no read is
offered.

A fill is one beat that carries the id of the read it answers and the 64 bytes
of that half. Fills may return in any order. The block takes each fill within
64 cycles of the cycle in which it is first offered, whatever the state of the
write channel, except during reset and tag initialization.

3.2 Write
---------

The drain of one buffer entry is exactly four beats, sectors 0, 1, 2 and 3 of
the line in that order. A beat whose mask is zero is still sent. One entry
drains at a time, and no beat of another entry comes between the beats of one
drain. ``l2_wr_valid`` may fall between beats of one drain when a store or a
migration takes the buffer port, and the drain runs at one beat per cycle when
``l2_wr_ready`` stays high and no buffer access at P3 is waiting.

3.3 Ordering between reads and writes
-------------------------------------

The block guarantees the order below at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Order at the ports
   * - I4
     - No write beat for line X is offered at or between the edges at which
       a read of line X and its fill are taken.
   * - I5
     - No read for line X is taken at or between the edges at which the
       first beat of a drain of line X is first offered and its last beat
       is taken.

The L2 must order a read after every write whose last beat it accepted before
the read, as stated in Kerkrade-L1D integration notes, section 2. With I4 and
I5 a fill then returns all bytes that the block has written back for its half.

The buffer drains while the number of valid entries that are not draining
exceeds ``DRAIN_LEVEL``, while an operation waits for a free entry, or while
an entry carries a release mark. A release marks the line's open entry,
including an entry that exists while the line is absent from L1, and the mark
stays until the entry has drained. While a line has a marked entry, no new
read of the line is issued until that entry's last beat is accepted. A read
that was already outstanding when the mark was set delays the drain until its
fill has been merged.

The last beat of a released entry is accepted within the bounds below. A
bound counts the cycles in which ``l2_wr_ready`` is high and the buffer port
is not taken by a fill's row read or a migration write. The count starts 8
cycles after the release is taken, or once every load taken before the release
has been answered, whichever is later.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Case
     - Bound (cycles)
   * - No later store with a nonzero byte enable to the line and no store at
       P3, whatever loads, evictions and reloads follow
     - 4 x (``WCB_ENTRIES`` + 1)
   * - No later store with a nonzero byte enable to the line, and stores to
       other lines at P3
     - 24 x ``WCB_ENTRIES`` + 4
   * - The released entry is the only entry in the buffer, and stores to
       the line follow in every cycle
     - 28

The first bound follows from the oldest-first drain order, the pass over an
entry at most once and the three-slot beat queue. The other two allow 3 cycles
for the drain start, 6 for each row read (the read itself, four cycles of
waiting for P3 and one for a merging write), and 1 for the last beat to leave
the queue. In the second case the released entry and at most ``WCB_ENTRIES``
minus 1 entries ahead of it drain with four row reads each, and consecutive
drains leave no gap.


4 Texture and scan
==================

``tex_out`` equals ``tex_in`` delayed by exactly two ``clk`` cycles in
``func``. The two texture stages have no reset, so ``tex_out`` is defined two
cycles after ``tex_in`` is, whatever the reset state of the block.

In ``shift``, ``scan_en`` is held at 1 and both clocks run at 10 ns. Each of
the 16 chains runs from ``scan_in[n]`` to ``scan_out[n]``. The chains invert
between flops, because the PDK's scan flop has only an inverted output.


5 APB registers
===============

The APB3 slave decodes ``apb_paddr[11:2]``. The registers are listed below.
Bits not named read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 16 7 8 8 52

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``DRAIN_LEVEL``
     - RW
     - pclk
     - 4
     - [3:0] drain level. A write of any 32-bit value above
       ``WCB_ENTRIES`` minus 1 stores ``WCB_ENTRIES`` minus 1.
   * - 0x004
     - ``STATUS``
     - RO
     - clk
     - none
     - [0] core ready (tag initialization done), [7:4] valid buffer
       entries, draining ones included, [10:8] miss-queue entries in use
   * - 0x008
     - ``LOAD_HITS``
     - RO
     - clk
     - 0
     - Loads that leave P2 as a hit, zero-enable loads included
   * - 0x00C
     - ``LOAD_MISSES``
     - RO
     - clk
     - 0
     - Loads that take a miss-queue entry, primary or secondary
   * - 0x010
     - ``STORES``
     - RO
     - clk
     - 0
     - Stores (op 1) that leave P2, to L1 or to the buffer, zero-enable
       stores included
   * - 0x014
     - ``RELEASES``
     - RO
     - clk
     - 0
     - Releases (op 2) completed
   * - 0x018
     - ``DRAIN_BEATS``
     - RO
     - clk
     - 0
     - L2 write beats accepted
   * - 0x01C
     - ``CONFIG``
     - RO
     - pclk
     - constant
     - [3:0] ``WCB_ENTRIES``, [7:4] miss-queue depth (6)

The counters are 32 bits wide and wrap. Each counts an event one cycle after
it occurs. A load is counted once, as a hit or as a miss, when its outcome is
decided.

An access to ``DRAIN_LEVEL``, ``CONFIG`` or an unmapped offset completes with
no wait state. An unmapped offset completes with ``apb_pslverr`` high and
``apb_prdata`` zero and has no effect. A write to a read-only register
completes without error and changes nothing.

An access to a register in the ``clk`` domain (``STATUS`` and the counters)
takes wait states while a request and acknowledge handshake crosses to ``clk``
and back with qualified data. It always completes, within 7 wait states at
the clock ratio of the specification. The count starts at the access phase.
An access that a pulse on ``presetn`` restarts counts as one whose setup phase
ended at the edge at which the APB slave leaves reset (section 6). The counters are reset by the
core reset and not by ``presetn``.

The core keeps a copy of the drain level. It follows a write to
``DRAIN_LEVEL`` within 8 pclk + 8 clk cycles.


6 Reset at the ports
====================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain. No port takes a transfer while the logic behind it is in reset.

While ``rst_n`` is low and during the 64 cycles of tag initialization after
its synchronized release, ``lsu_req_ready``, ``lsu_rsp_valid``,
``l2_fill_ready``, ``l2_req_valid`` and ``l2_wr_valid`` are low. Each is
gated by a copy of the synchronizer's output, a flop that loads from that
output and clears asynchronously with ``rst_n``, so they are low at every
``clk`` edge at which ``rst_n`` is low, the first edge after it falls and
power-up included. A copy rises one ``clk`` edge after the synchronized
release, inside the tag initialization.
``lsu_req_ready`` rises 66 cycles after the synchronized release, about 68
cycles after ``rst_n`` rises, and ``STATUS[0]`` is set one cycle before.

A core reset discards the buffer and all dirty bytes. After it the cache is
empty, and memory as seen by loads is the L2's memory. The L2 agent is reset
with the core, so reads and fills in flight are dropped while the L2 memory
keeps its content. The APB registers keep their values, and after the core's
reset ends, the core's copy of the drain level equals ``DRAIN_LEVEL`` again
within 64 clk + 8 pclk cycles.

While ``presetn`` is low and until its synchronizer releases, ``apb_pready``
is low and no APB transfer completes. ``apb_pready`` is its flop gated by
the synchronizer's output, which follows ``presetn`` at once. The APB slave leaves reset at the
third rising edge of ``pclk`` that samples ``presetn`` high, and an access in
progress is taken as if its setup phase ended at that edge. ``presetn`` alone returns the APB
registers to their reset values while the core keeps running, and the core's
copy of the drain level returns to the reset value 4.


7 Requests that meet
====================

The table gives the outcome, or states that the order is free, wherever
requests can meet on one address or resource. Every case keeps the order rules
of section 2.2 and the rules I4 and I5 of section 3.3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load, store and release to one line in consecutive cycles
     - They take effect in request order. The load returns the bytes as
       they were before the store. The store's bytes go to L1 if their
       sectors are valid and to the buffer otherwise. The release then moves
       the line's dirty sectors, the store's bytes included, to the buffer
       and marks the entry, and after the drain the L2 holds the store's
       bytes. If the load missed, the store to that half waits until the
       fill is done, and the load is answered without the store's bytes.
   * - Store, then load of the same bytes, next cycle
     - The load returns the store's bytes. A partial store hit holds the
       load for one cycle. If the store's sector was not valid, its bytes
       are in the buffer and the load misses, and the fill merges them over
       the L2 data.
   * - Two stores to the same bytes
     - The later store's bytes are the newest, in L1 and in the L2 after
       the drain.
   * - Store to a half with a fill outstanding
     - The store waits until the fill of that half is done. Loads taken
       before the store are answered without its bytes and loads taken
       after it see them. ``lsu_req_ready`` falls while the request buffer
       is full. A store to the other half of the line does not wait and
       goes to L1 or to the buffer as usual. A buffer entry of the line
       stays pinned while the read is outstanding.
   * - Reload of a line whose buffer entry is draining or marked by a
       release
     - The read waits until the L2 has taken that entry's last beat. The
       fill then holds the drained bytes.
   * - Drain start and read issue for one line in the same cycle
     - The drain starts and the read waits for its last beat (I4, I5).
   * - Reload of a line whose buffer entry is pinned or idle
     - The entry does not drain while any read of the line is outstanding
       (I4). Each fill merges the bytes that the entry holds for its half
       when the fill runs over the L2 data, and the load is answered with
       the merged data. The entry drains later.
   * - Release of a line with a read outstanding
     - The line's dirty sectors move to the buffer and the entry is marked.
       The entry drains once the outstanding read's fill has been merged,
       and no new read of the line is issued until its last beat is
       accepted.
   * - Release, then a reload of the same line
     - The reload's read waits until the released entry's last beat is
       accepted, so the fill returns the released bytes. Repeated evictions
       and reloads of the line cannot hold the released data back.
   * - Release, then a store to the same line
     - A store to valid sectors writes L1 as usual. A store that goes to the
       buffer waits until the marked entry has started draining and then
       takes a new entry, which drains after it. An eviction of the line
       waits in the same way. The L2 receives the released bytes first and
       the store's bytes after them.
   * - Release of a line absent from L1
     - The line's open buffer entry, if there is one, is marked and drains.
       If there is none, or the line's only entry is already draining,
       nothing changes apart from ``RELEASES``.
   * - Drain against a merge target
     - An entry chosen at P2 or P3 as the target of a store or migration
       does not start draining until that write is done. An entry that is
       draining is never merged into, and a later store or migration to its
       line takes a new entry, which drains after it. The L2 receives the
       two drains in that order.
   * - Tag port between a fill and a request
     - Once a fill is taken, P2 stops deciding and the fill sequencer has
       the tag port first, so the younger operations wait until the fill is
       done. A load to the filling half that took a miss-queue entry before
       is answered by the fill, and one that decides after the fill's tag
       write hits. Which of the two happens is free, and the load counts in
       ``LOAD_MISSES`` or ``LOAD_HITS`` accordingly.
   * - Buffer port between P3 and the drain
     - The fill sequencer's row reads come first, then migration writes,
       then a store at P3, then the drain. A drain that has waited four
       cycles takes the next cycle in which the P3 step is a read or a
       write without merge, and P3 is held for that cycle. Neither can
       starve, and the beats of a drain keep their order.
   * - Fill and the write channel
     - Fills are taken within the bound of section 3.1 whatever the state
       of ``l2_wr_ready``. A held write channel can stall stores and
       migrations that need a free entry, but not fills.
   * - Two loads to one line whose responses return out of order
     - The order is free. A miss in half 0 followed by a hit in half 1
       returns the hit first. Each response carries the id and data of its
       load.
   * - Two loads to one half, both missing
     - The first takes a read and the second a secondary entry. Both are
       answered by the one fill, in any order.
   * - Reserved op code 3
     - Taken and ignored. No response, no state change, no counter.
   * - Zero byte enable
     - A load returns a response with its id at hit latency and unspecified
       data, takes no miss-queue entry and reads nothing from the L2. A
       store changes nothing.
   * - APB access to ``STATUS`` or a counter while ``rst_n`` is low
     - Completes with ``apb_pslverr`` high and ``apb_prdata`` zero, as long
       as the reset is seen in ``pclk`` through its synchronizer.
   * - APB access that overlaps the start or the end of a core reset
     - Completes, with or without the error. Which one is free. A read
       returns the value before the reset or the value after it, because
       the read data that crosses to ``pclk`` is held from its acknowledge
       until ``pclk`` has sampled it, a core reset included.
   * - APB access in the first cycle after a core reset ends
     - An access to ``DRAIN_LEVEL`` or ``CONFIG`` completes as usual. An
       access to ``STATUS`` or a counter completes with the error until the
       end of the reset has crossed into ``pclk`` and without it after.
       ``STATUS[0]`` reads 0 during tag initialization, and the counters
       read the events since the reset.
   * - APB access in the first cycle after ``presetn`` ends
     - Completes as usual once the APB slave has left reset (section 6).
       ``DRAIN_LEVEL`` reads 4 and the counters keep their values.
   * - Write to ``DRAIN_LEVEL`` during traffic
     - The core uses the new level within 8 pclk + 8 clk cycles. Which
       drains start under the old or the new level in that window is free.
   * - Counter read while events occur
     - The value read counts the events up to a cycle inside the
       handshake. Which cycle is free.
