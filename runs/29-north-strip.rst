=====================================================================
Run 29: the north strip kept free, chains ending on clk, to sign-off
=====================================================================

Run 29 lays out the RTL of commit c7eae43 again, from synthesis, on a new
machine whose build folder started empty. Against run 28 it changes the
floorplan (a soft blockage over the strip north of the field, commit
82c3666), the scan chain order (pclk flops first, commit a5b82b2) and the
route stage (one-pin nets built again inside the incremental route,
commit 865751d). The synthesized netlist and the placement up to the
floorplan change equal run 28's: a first placement on this machine,
with the flow of commit 7f19f75, gave run 28's figures to the last digit
(+3.7 ps, 1,202 M6 edges over).

1 Placement: the north strip
============================

Runs 26 to 28 put 16,687 instances above y 140.5 um. Counted by region on
the global placement (north: y 152.2 um and above, over the whole width;
east: x 190.9 um and above, below that; logic cells: the cells that
synthesis flattened, which keep no unit name):

=================================  ===========  ===========  ===========
Global placement                   Unchanged    North strip  North and
                                                blocked      south blocked
                                                (run 29)     (trial 29b)
=================================  ===========  ===========  ===========
Entry-mask registers, north        862          239          283
Entry-mask registers, east         603          1,293        1,253
Logic cells, north                 9,034        3,547        3,836
Placement, setup (ideal clocks)    +3.7 ps      +17.3 ps     +13.9 ps
Estimate, M6 overflow (edges)      1,202        213          461
Estimate, all layers (edges)       1,706        221          529
Estimate, wire length (um)         1,219,985    1,114,031    1,054,445
=================================  ===========  ===========  ===========

On run 29's global placement 1,532 of the 1,536 mask registers stand at
x 190.9 um or more (the 239 in the north row above are in the east band's
top), and none above the field.

The mask registers and their merge logic (1,536 registers fed by the
32-bit write mask and row of the buffer port, read by the fill and drain
selects) sat in the 13 um strip between the top unit row and the north
edge, where the wires that cross the top of the field on M6 also run.
Of the 1,152 congested cells of the unchanged estimate, 774 lay at y 130
um and above, between x 50 and 200 um. With the strip blocked for
global placement (the north texture stage is placed there by its own
script, and repair buffers may still go there), the masks go to the east
band by the buffer macro and the estimate's congestion falls to 183
cells, spread over the field. Blocking the south strip as well (trial 29b,
not kept) pushed the replacement state into the west band and left 461
M6 edges over. The trials ran in worktrees of their own, in parallel,
from the same netlist; run 29 continues from the first.

2 Scan and tree
===============

The scan stage stitched 9,842 flops into 16 chains of 615 or 616 with
three lockup latches, now with the pclk flops of each chain first and a
latch clocked by the last of them, so that every chain ends on a clk flop
(listed in ``build/l1d/scan/chains.txt``: the APB counter and read-data
flops, the buffer's L2 write and mask registers and a north texture
register end them). The func crossing entry for pclk flops into
``scan_out`` was dropped with it, since no such path remains.

The tree stage built 325 clock buffers; after its repair setup stood at
+0.7 ps (TNS 0) and hold at +9.0 ps on placement parasitics (run 27:
-36.3 ps and +10.0 ps).

3 Route stage
=============

The first start of the route stage stopped 21 min in with a
segmentation fault in ``GlobalRouter::addDirtyNet``: after the first
repair on global-route parasitics the legalizer, inside an incremental
route, moved a cell whose output net has one pin, and the router did not
know that net, since the clock-first route left one-pin nets out when it
built the signal nets again. A copy of the stage's first steps on the
tree database (not committed) moved a cell on such a net inside an
incremental route: the old form crashed in the same place, the form of
commit 865751d, which builds one-pin nets again with the others, did
not. The stage was started again at 08:06 with that commit.

==========================================  ===========  ===========
Route stage (log and summary_global.txt)    Run 27       Run 29
==========================================  ===========  ===========
Slew repair on placement parasitics         2,607 buf.   2,059 buf.
Signal nets around the clock routes         91,058       90,849
Global route overflow                       0            0
After slew repair on the route's estimate   -254.7 ps    -147.7 ps
After setup repair (100 iterations)         -53.4 ps     -4.0 ps
Hold repair                                 395 buf.     218 buf.
Output drivers moved to their pins          412          646
Stage summary, setup                        -85.7 ps     -46.5 ps
Stage summary, TNS                          -1.31 ns     -0.24 ns
Stage summary, hold                         +9.8 ps      +10.0 ps
Stage summary, slew violations              14           5
Time to the detailed route                  1 h 25 min   35 min
==========================================  ===========  ===========

The detailed route (12 threads, up to 37.2 GB) started at 08:41 and
left 31,490 markers after its first pass (run 27: 46,455; run 25:
32,786), then 6,939, 5,582, 415, 76, 55, 55, 4, 4 and 0 after the
tenth, 1 h 46 min of routing after pin access (run 28: 31 passes, 2 h
23 min, one short left). On the extracted database the stage's summary
reads -80.1 ps (TNS -2.15 ns), hold +7.0 ps (both corners in one
session) and 427 slew violations (run 28: -188.8 ps, TNS -21.47 ns, 957).

4 ECO
=====

With the routed database at -80.1 ps on 159 endpoints, the ECO ran as
the threshold swaps alone (``ECO_KIND=vt``), so that fill, views and the
sign-off run could follow without a further detailed route; the size round, which
resizes cells and routes their nets again, was not run.

======================================  ==============  ==========
ECO step (build/l1d/eco/summary.txt)    Setup at SS     Slew pins
======================================  ==============  ==========
Routed database                         -81.0 ps, 159   427
Slew swaps chosen (230 drivers)         -645.0 ps, 156  48
Threshold swaps chosen (270 cells)      -48.8 ps, 2     48
Swaps applied, every wire kept          -48.8 ps, 2     48
======================================  ==============  ==========

The worst endpoint after the swaps is ``u_miss_queue.l2_req_id[0]``, fed
from the input ``l2_req_ready``. As on run 28, the figure after the slew
swaps alone is far below the routed one and was not traced; the
threshold repair in the same session started from it, and the swaps
applied to the routed database with every wire kept give the session's
final figure.

5 Sign-off
==========

``make signoff THREADS=14 SIGNOFF_ARGS=--record ECO_KIND=vt`` ran the
ECO, fill and GDS, the views, the ``signoff`` run (44 min) and the own
checks. The ``signoff`` run ended in SIGNOFF FAIL with 24 checks passed
(runs/29/signoff.txt):

- ``routing`` and ``lvs`` failed on one item each, the pending rows
  ``l1d:routing`` and ``l1d:lvs`` that run 28's short had left, which had
  nothing left to fail; every other item of both passed (no marker, no
  short, no open). The rows were removed after the run; no full run has
  judged the pending list since.
- ``slack`` open: setup -54.3 ps at SS on 2 of 22,498 endpoints (TNS
  -0.065 ns); TT +115.1 ps, FF +182.4 ps; hold +21.9, +16.0 and +8.3 ps
  at SS, TT and FF in func and shift.
- ``electrical`` open: 48 pins over 70 ps at SS, 2 at TT and 8 at FF
  (run 28: 347, 122, 102; release 1.0: 89, 32, 27), worst 78.9 ps at SS.
- ``crossings`` passes with no entry for chain ends; ``drc``, ``ir``
  (VSS 2.40%, VDD 1.49%), ``clocks`` (port-register skew 22.6 ps),
  ``gatesim``, ``equiv`` and ``rtl`` pass.

The worst setup path (runs/29/timing_func_ss.txt) starts at the input
``l2_req_ready`` (590 ps of input delay from the reference register, whose
clock arrives at 307.6 ps) and ends at ``u_miss_queue.l2_req_id[0]``,
whose clock gate delivers the clock at 244.9 ps: 62.7 ps of the miss
come from the capture clock arriving before the reference, and the data
path takes 519 ps through 17 cells, the load select (OR3), the entry
select (AND3) and the register's AO21 among 14 wire and placement
buffers. Every other path group meets at SS; reg to reg by 0.3 ps.

=====================================  ===========  ===========
Figure                                 Run 28       Run 29
=====================================  ===========  ===========
Global route, setup (stage)            -85.7 ps     -46.5 ps
Detailed route, passes and markers     31, 1        10, 0
Routed, setup                          -188.8 ps    -80.1 ps
Routed, TNS                            -21.47 ns    -2.15 ns
After the ECO's threshold swaps        -136.3 ps    -48.8 ps
Sign-off setup at SS                   -136.3 ps    -54.3 ps
Sign-off hold (worst, FF)              -2.2 ps      +8.3 ps
Output setup at scan_out, SS           -31.1 ps     +263.0 ps
Sign-off slew pins at SS/TT/FF         347/122/102  48/2/8
Clock skew, insertion at SS            61.1, 344.2  58.2, 334.4
Clock transition at SS, FF             87.8, 85.0   77.9, 70.2
Trunk share on M6 and M7               84.0%        83.7%
Static IR drop, worse rail             2.42%        2.40%
Hold buffers in the final netlist      5,165        7,475
Standard-cell area                     12,606.4     12,140.9
SLVT share                             5.7%         3.3%
=====================================  ===========  ===========

6 Own checks and records
========================

The own checks of ``make signoff`` ran after the ``signoff`` run: the
four-state reset check, the SLVT share (3.3%), the texture stages, the
scan-shift simulation of the hand-off netlist (16 chains of 615 or 616,
64 bits each, 0 mismatches) and the floorplan check pass; the clock
report misses its clock transition (77.9 ps at SS, 70.2 ps at FF) and
trunk share (83.7%) targets, and the transition record misses SS data,
SS clock and FF clock transitions and the trunk share
(runs/29/transition_record.txt), so the target fails, as listed in
``signoff/pending``. ``make scan-shift-selftest`` then passed on run 29's
final database: the netlist with chain 5's hop skipped and the one whose
first clock-gate copy takes SE and its enable from a tie-low cell are
both reported broken.

The excerpts in runs/29/ come from ``make reports slew-classes`` and the
clock reports of the final database; doc/timing_record.rst is written by
``make timing-record RUN=29``. The finish stage recorded the source as
``865751d-dirty`` (``build/l1d/final/source.txt``): when it ran, the
working tree differed from commit 865751d only in the README,
doc/integration.rst and this record, none of which the flow reads.

7 What run 29 leaves
====================

- Setup at SS misses by 54.3 ps on two endpoints, the L2 request id
  registers behind ``l2_req_ready``; the request registers' clock gate
  delivers the clock 62.7 ps before the register that the input delay
  refers to, and the path runs through 14 buffers. The ECO's size round
  was not run.
- 48 pins at SS, 2 at TT and 8 at FF exceed 70 ps, fewer than release
  1.0's 89, 32 and 27.
- The clock transition (77.9 ps at SS) and trunk share (83.7%) are missed,
  better than release 1.0's 118.4 ps and 82.6%.
- The final netlist holds 7,475 hold-repair buffers (run 28: 5,165).
- The sign-off run failed ``routing`` and ``lvs`` on run 28's stale
  pending rows, which are removed; no full run has judged the pending
  list since.
- The ECO's slew-swap intermediate figure (-645.0 ps) is not traced.
