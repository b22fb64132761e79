==============================
Kerkrade-L1D integration notes
==============================

1 Placement in the GPU
======================

Kerkrade-L1D is a hard block, wide east-west. Its outline is fixed at
249.696 by 166.320 um (41,529 um²) since the RTL freeze. The LSU adjoins it on the
west edge. The L2 is reached across the core from the east edge, where the
APB, scan, clock and reset pins also are. The texture-return bus of the
neighbouring block enters on the north edge and leaves on the south edge. The
ports and their budgets are given in Kerkrade-L1D ports and registers, section
1.

2 L2 agent
==========

The L2 agent must meet the rules below, which the block relies on.

* A read must return the data as it stands after all writes whose last
  beat the L2 accepted before the read. The block does not have a read and a
  drain of the same line in flight together (rules I4 and I5), so this
  single rule is enough for each fill to return the newest written-back
  bytes.
* The agent is reset with the core by ``rst_n``. It drops the reads and
  fills in flight and keeps its memory content. A fill for a read issued
  before a core reset must not reach the block after it.
* A fill carries the ``l2_req_id`` of an outstanding read. The block issues
  at most one read per id, 0 to 5, so the ids of outstanding reads are
  unique. Fills may return in any order.
* The agent must accept every write beat in bounded time, because stores
  and evictions wait for a free buffer entry while the buffer is full. The
  block takes each fill within 64 cycles whatever the state of the write
  channel, so holding the write channel off does not block a fill.

The L2 ports run on ``clk``, which is the LPDDR5-6800 command clock that the
GPU shares with the memory fabric, so no crossing is needed on the L2 path.

3 LSU
=====

The LSU must meet the rules below.

* The response channel has no ready. The LSU must reserve space for each
  load that it issues before it issues it.
* The LSU never has two outstanding loads with one ``lsu_req_id``.
  Responses return in any order and are matched by id.
* ``lsu_req_ready`` is driven by a flop in the block, so the LSU can use it
  directly in its logic without a path through the block.

4 Clock and reset entry
=======================

``clk`` enters at the middle of the east edge and feeds one tree that covers
the whole block, gated branches included. The targets are 80 ps of skew and
350 ps of insertion delay, and the port budgets are counted from the mean
clock arrival at the port registers. ``pclk`` enters on the east edge and is
asynchronous to ``clk``.

``rst_n`` and ``presetn`` may be asserted asynchronously. Each is released
inside the block through a two-flop reset synchronizer in its own domain, so
the chip needs no further synchronizer for them. The two resets are
independent. Their effect on the ports is given in Kerkrade-L1D ports and
registers, section 6.

5 Texture bus
=============

The block contains exactly two register stages of the 544-bit texture bus.
``tex_out`` is ``tex_in`` delayed by two ``clk`` cycles in ``func``, and the
neighbour must count these two cycles in its latency. Both ports keep the
neighbour's bit order, so the bus needs no crossing of wires at either edge.
The outside budget is 530 ps at each edge. The stages have no reset and are on
the scan chains in ``shift``.

6 Power and IR drop
===================

The block takes its supply from an M8 and M9 mesh, with M1 and M2 rails below.
The static IR analysis assumes that each rail is fed from bumps at a 50 um
pitch on the M9 mesh, and it takes each macro as active in each cycle at its
stated power (34.2 mW for all 23 macros).

The specification's limit of 3% per rail is the drop from the bumps to the
cells, which is the block's share. The drops of the levels add, so any drop
above the bumps, in the package or the chip's supply network, is outside this
figure and must be held by the chip within its budget. A chip that spends part
of the 3% above the bumps must lower the block's limit by the same amount.

7 Scan
======

Every flop except the four reset-synchronizer flops is a scan flop on one of
16 chains of equal length, about 614 flops each with the current RTL. The
chains run from ``scan_in[n]`` to ``scan_out[n]`` on the east edge and are
stitched in the layout by location, so the RTL leaves ``scan_in`` unused and
ties ``scan_out`` low. The chains invert between flops. A chain that passes
from one clock domain to the other has a lockup latch.

In shift mode the tester drives both clocks in phase at 100 MHz (10 ns), and
``scan_en`` is held at 1 for the whole shift. ``scan_en`` enables the clock
gates through their SE pins and holds the macro chip enables low, so the
macros keep their contents. In ``func`` it is held at 0.

8 Hand-off views
================

The finish stage of the flow writes the views below from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - Layout for chip assembly, with the SRAM macros as the PDK's cells
   * - LEF
     - Abstract with pins and blockages for chip floorplanning
   * - Liberty, slow and fast
     - Timing model of the block with extracted parasitics, one corner each
   * - Netlist
     - Verilog netlist with the scan chains stitched, without fillers and
       taps
   * - DEF and SPEF
     - Placed and routed design and its extracted parasitics
   * - SDC
     - Constraints for ``func`` and ``shift`` with their shared parts

The timing reports at the aged corner and a one-page record of the worst
transitions and the clock-trunk layer share go with the views. The SRAM macros
have only typical views, so the timing figures that rest on them are
estimates.
