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
  block takes each fill within the bound of Kerkrade-L1D ports and
  registers, section 3.1, whatever the state of the write channel, so
  holding the write channel off does not block a fill.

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

On the release database (run 16) sign-off's static analysis, with each
rail fed at the bump points of ``signoff/l1d.power.toml`` and 126.5 mW of
activity from the workload test at TT, measured 1.44% on VDD (10.1 mV, at
a repair buffer at (98.3, 12.7) um) and 2.47% on VSS (17.3 mV, at a repair
buffer at (138.7, 2.2) um, by the south edge). The block is flat, so these
figures are the whole block's share.

The specification's limit of 3% per rail is the drop from the bumps to the
cells, which is the block's share. The drops of the levels add, so any drop
above the bumps, in the package or the chip's supply network, is outside this
figure and must be held by the chip within its budget. A chip that spends part
of the 3% above the bumps must lower the block's limit by the same amount.

7 Scan
======

Every flop except the seven reset-synchronizer flops (two stages in each of
the two synchronizers and three port copies in the core one) is a scan flop on one of
16 chains of equal length, about 614 flops each with the current RTL. The
chains run from ``scan_in[n]`` to ``scan_out[n]`` on the east edge and are
stitched in the layout by location, so the RTL leaves ``scan_in`` unused and
ties ``scan_out`` low. The chains invert between flops. A chain that passes
from one clock domain to the other has a lockup latch: its ``pclk`` flops
come first and its ``clk`` flops last, so every chain ends on a ``clk`` flop
and ``scan_out`` is launched by ``clk``.

In shift mode the tester drives both clocks in phase at 100 MHz (10 ns), and
``scan_en`` is held at 1 for the whole shift. ``scan_en`` enables the clock
gates through their SE pins and holds the macro chip enables low, so the
macros keep their contents. In ``func`` it is held at 0.

8 Hand-off views
================

The views are built by ``make views`` from the final database of a routed
run, after the finish stage has filled the layout, streamed the GDS and
extracted the parasitics. The views are written by OpenROAD sessions, the
timing views one session a corner, and each one is read back in the same
target, so a view that cannot be read fails the build. All files are in
``build/l1d/final``. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Contents
     - Written by
   * - ``l1d.gds``
     - Layout with fill and tap cells, the SRAM macros as empty cells
     - KLayout, from the final DEF and the kit's cell GDS (finish stage)
   * - ``l1d.def``
     - Placed and routed design with fill
     - Finish stage
   * - ``l1d.lef``
     - Abstract: outline, pins, obstructions, supply pins
     - ``write_abstract_lef``, with the M8 grid added as obstruction shapes
   * - ``l1d_ss.lib``, ``l1d_tt.lib``, ``l1d_ff.lib``
     - Timing abstract of the ``func`` mode at SS, TT and FF
     - ``write_timing_model``, one session a corner
   * - ``l1d.v``
     - Netlist without fill, tap and decap cells and without supplies
     - ``write_verilog``
   * - ``l1d_physical.v``
     - Netlist with every cell and the ``VDD`` and ``VSS`` connections
     - ``write_verilog -include_pwr_gnd``
   * - ``l1d.spef``
     - Extracted parasitics with coupling capacitance
     - OpenRCX with the platform's rules (finish stage)
   * - ``l1d_MODE_CORNER.sdc``
     - Constraints of ``func`` and ``shift`` as timed at SS, TT and FF
     - ``write_sdc``, one session a mode and corner
   * - ``l1d_func.sdc``, ``l1d_shift.sdc``, ``l1d_kit.tcl``, ``l1d_ports.tcl``
     - The committed constraints that sign-off reads
     - Copied from ``constraints/``
   * - ``source.txt``
     - The commit that built the final database
     - Finish stage

8.1 Layout
----------

The GDS is streamed by KLayout with the platform's technology file, whose
layer map places the DEF's wires, vias, pins and labels on the kit's layers.
The standard cells are merged from the kit's GDS. The kit has no layout for
the fakeram macros, so the 23 macro instances stream as empty cells under
their LEF names, and the chip must place the macro layouts in them. The DEF's
soft placement blockages are not streamed, because the kit's map has no layer
for them.

8.2 Abstract
------------

The abstract is a ``CLASS BLOCK`` macro of 249.696 by 166.320 um. The 3,218
signal pins lie on the block edges, on M4 at the east and west edges and on M5
at the north and south edges. The whole outline is an obstruction on M1 to
M7, so the chip must not route through the block below M8. On M8 only the
grid's stripes are obstructions, and the M9 stripes are the ``VDD`` and
``VSS`` pins, so the chip's mesh can be joined over the block. The abstract
leaves out the implant and cut layers and holds no antenna data.

8.3 Timing abstract
-------------------

Each Liberty view is a model of the routed block at one corner, written from
the final database and SPEF with the ``func`` SDC. Only that corner is loaded
in the session, because with several corners loaded the fast view takes the
slow clock-to-output. The SDC is read without its ``set_driving_cell``
commands, because the model would otherwise count the driver of the clock
port into every arc. The models hold setup and hold arcs at the inputs,
clock-to-output arcs at the outputs and the insertion delay of each clock.
The supplies are ``pg_pin`` groups at the corner's voltage.

The table gives the corner of each view and the derates that its arcs carry.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - View
     - Liberty
     - SDC role
     - Derates
   * - ``l1d_ss.lib``
     - SS
     - ``slow``
     - OCV of 5% early and late, and the aging derate of 5% late on every
       cell, data and clock
   * - ``l1d_tt.lib``
     - TT
     - ``typical``
     - OCV of 5% early and late
   * - ``l1d_ff.lib``
     - FF
     - ``fast``
     - OCV of 5% early and late, and 3% more late on clock cells, so the
       hold arcs see the slower capture clock

The models describe ``func`` only, with ``scan_en`` held at 0. The scan ports
keep the arcs of the first and last flop of each chain at the ``func``
period, so the chip must time scan shift from the netlist, SPEF and ``shift``
SDC. The clock crossings between ``clk`` and ``pclk`` and
the reset bounds lie inside the block and do not show in the models. The
fakeram views are typical only, so every arc that passes through a macro is an
estimate, with the SDC's 10% derate for a typical-only view.

8.4 Netlists, parasitics and constraints
----------------------------------------

``l1d.v`` is the flat netlist with the 16 scan chains stitched, for timing
and simulation. ``l1d_physical.v`` adds the fill and tap cells and the supply
connections of every instance, for LVS and power analysis. The kit's fakeram
Liberty has no supply pins, so a tool that links this netlist against Liberty
drops the 46 macro supply connections with a warning each. The platform has
one set of extraction rules, so ``l1d.spef`` is the one extraction and serves
SS, TT and FF alike. Sign-off extracts the design again with the same rules.
On run 05 its SPEF matched the finish stage's apart from the date line.

The committed SDC sources the kit's derates and the port budgets, and needs
``SIGNOFF_ROLE`` and the sign-off command's ``sdc.tcl`` to be read. The flat
files ``l1d_func_ss.sdc`` to ``l1d_shift_ff.sdc`` are written by ``write_sdc``
after the SDC was read on the final database with the SPEF, as sign-off reads
it. They hold the derates of their corner's role and count the port delays
from a register clock pin near the mean clock arrival (``-reference_pin``),
so they apply only to this netlist.

8.5 Read-back
-------------

Each view is read once more in the target that builds it. The table lists the
reads and what each must match.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - Read by
     - Must match
   * - GDS
     - KLayout
     - Outline of the DEF, wires and vias on layers of the kit's map, fill,
       tap and macro counts of the DEF
   * - LEF and Liberty
     - OpenROAD ``read_lef``, ``read_liberty``
     - Outline of the DEF, every signal pin on an edge on a layer that runs
       across it, obstructions as in section 8.2, the same pins in the three
       models, and setup, hold and clock-to-output arcs
   * - Netlist with physical cells
     - OpenROAD ``read_verilog``, ``link_design``
     - Instance count of the DEF, and every pin linked apart from the macro
       supplies
   * - Netlist, SPEF and SDC
     - OpenROAD ``read_verilog``, ``link_design``, ``read_spef``,
       ``read_sdc``, one session a mode and corner
     - Every net annotated, no SDC name without a match, a clean
       ``check_setup``, and the worst setup and hold slack of the final
       database within 0.5 ps

9 Timing reports and record
===========================

``make reports`` times the final database and SPEF with the committed SDC in
``func`` and ``shift``, setup at SS with OCV and the aging derate and hold at
SS and at FF with the capture-clock derate. Each report in
``build/l1d/reports`` gives the worst paths of each group: register to
register, macro to register, register to macro, macro to macro, clock-gate
enables, and each port group in and out. A summary gives the slack of each
port group against its budget. ``make report-excerpts EXCERPT_DIR=runs/NN``
writes the summary and the worst path of each check into the folder of a run.

The kit's clock-gate cells condition their CLK to GCLK arc on
``ENA + !ENA * SE``. With ``scan_en`` held at 1 the timer drops that arc, and
every gated flop would be left without a clock in ``shift``. The ``shift``
sessions of the views and reports therefore read a copy of the SEQ library
without that condition, written into the build folder, as sign-off does. The
``func`` sessions read the kit's library as it is.

``make timing-record RUN=NN`` writes ``doc/timing_record.rst``, a one-page
record of the worst data and clock transitions at SS and FF with their pins,
the pins within 5 ps of each limit, the clock-trunk wire length per layer and
its share on M6 and M7, and the skew and insertion delay of each clock at each
corner. It names the run and the commit that built the final database. Its
figures come from the release run. The SRAM macros have only typical views,
so every timing figure that rests on them is an estimate.

10 Open items at release 1.0
============================

The block is not signed off. The release database is run 16
(runs/16-release-rebuild.rst), built by ``make signoff`` from an empty
build folder; its sign-off run ends in SIGNOFF OPEN with one open check,
and each item below stands in ``signoff/pending``. Setup and hold are met
at every corner in both modes (setup +5.7 ps at SS; hold +0.8 ps at FF, on
a scan path inside the buffer).

- 89 pins exceed the 70 ps transition limit at SS, 32 at TT and 27 at FF.
  26 of those at SS are inputs of leaf clock buffers on the last level of
  the H-tree (up to 118.4 ps), 61 are data pins inside the block (up to
  86.3 ps) and two are L2 output ports (``l2_wr_data[94]`` 71.5 ps and
  ``l2_req_addr[24]`` 70.8 ps at the 44 fF port load). The integrator
  should read the L2 output slews from the SS Liberty view, not from the
  limit.
- The clock tree misses insertion at SS (356.9 ps against 350) and meets
  it at FF (233.3 ps); skew is 80.0 ps at SS, at the limit, and 58.6 ps at
  FF. Its transition (118.4 ps at SS, 109.5 ps at FF) and its trunk share
  on M6 and M7 (82.6%) miss at both corners. The Liberty views include
  each clock's insertion delay (8.3).
- The SRAM macros have typical views only, so every timing figure through
  them is an estimate, and the kit has no layout for them: the GDS holds
  empty cells in their place (8.1) and is not for tape-out as it stands.


11 Changes from the earlier release
===================================

An earlier release of the block was run 08's database (commit 663a9a4).
Against it, the pin map, the port budgets, the clocks, the resets and the
views' kinds are unchanged; the block changed as follows.

- Commit f2616df: the buffer's ``l2_wr_ready`` selects at the registers'
  inputs (proven equivalent by ``make equiv-wcb``). Run 08's worst setup
  path, from ``l2_wr_ready``, is gone, so the 590 ps L2 input budget of
  section 2 is met as stated.
- Commits d6fe7a0 and f70c672: the miss queue's ``l2_req_ready`` selects
  at the request registers' inputs instead of entering a clock gate's
  enable (``make prove-miss-queue``); port behaviour is unchanged.
- The grid adds a spine wherever a rail end lies far from one of its own
  net (commit 59c1924), and a 0.288 um gap separates the tag macros
  (commit 74149fa): the M3 shorts and M4 spacing markers of run 08 are
  gone, and sign-off's routing, lvs and drc checks pass.
- The route stage repairs the scan enable with its case lifted and moves
  the output drivers to their pins, and the ECO stage swaps threshold
  flavours and resizes cells on the routed database: the pins over 70 ps
  at SS fell from 2,835 (run 08) to 89, and setup at SS went from -64.9
  to +5.7 ps.
