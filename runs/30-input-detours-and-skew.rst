=====================================================================
Run 30: input path detours and input capture skew, to sign-off
=====================================================================

Run 30 lays out the RTL of commit c7eae43 again with two flow changes
aimed at run 29's one miss, setup at SS from ``l2_req_ready`` into the
L2 request id registers (-54.3 ps). The netlist and the global placement
are run 29's (the global stage came from the cache under the same content
key), and the bench is that of commit 4e02b7e, with the counter cases
after a core reset for every event. The run was ``make signoff THREADS=14
SIGNOFF_ARGS=--record ECO_KIND=size`` on this machine, whose build folder
held only the synthesized netlist at the start. A first start of the same
command, with the capture-skew step alone, was stopped in the tree
stage's repair once its skew step had found no request gate, and the
detour step was added before the second start, which made run 30.

1 Placement: the request select's detour
========================================

On the global placement of runs 29 and 30 the path from ``l2_req_ready``
to ``u_miss_queue.l2_req_id[0]`` runs from the east edge to the load
select (an OR3 at x 194 um), through three placement buffers to an AND3 at
x 21.6 um, then through three more to the register's AO21 at x 202 um.
The AND3 takes the select and two terms of the request index from the
entries in the west, and its only load is the AO21 beside the register.
Global placement weighs such a gate the same anywhere on the line between
its inputs and its load, since every one of its nets crosses that line
once, and timing weights did not move it.

The place stage (``flow/place.tcl``, commit dfd6545) now walks every
input path within 150 ps of its budget before repair. A gate that is not a
buffer, whose only load lies past buffers alone, moves beside that load
where the path from its driver then runs at least 30 um shorter, and the
buffers on both sides are removed for repair to build again. Every path
through such a gate ends at the same load, so none runs longer. Three
gates moved, and 16 buffers went:

==========  =====================  =====================  ==========
Gate        From (um)              To (um)                Shorter
==========  =====================  =====================  ==========
AND3        (21.6, 51.1)           (202.3, 50.5)          346.2 um
AND3        (21.5, 50.4)           (193.7, 45.7)          353.3 um
AND4        (47.4, 49.2)           (193.6, 49.5)          294.0 um
==========  =====================  =====================  ==========

The place stage's figures against run 29's, from its log and reports:

=================================  ===========  ===========
Place stage                        Run 29       Run 30
=================================  ===========  ===========
Setup (ideal clocks)               +17.3 ps     +6.9 ps
Estimate, M6 overflow (edges)      213          211
Estimate, all layers (edges)       221          219
Estimate, wire length (um)         1,114,031    1,114,950
=================================  ===========  ===========

The worst placement path stays the crossing from the core reset
synchronizer to the APB side, which is bounded by a max delay.

2 Tree: input capture skew
==========================

Input budgets count from the mean clock arrival, so a gate copy that the
tree clocks early loses that time on every input path that its flops
capture. After the tree, ``flow/cts_repair.tcl`` (commit dfd6545)
finds every gate copy that clocks an input endpoint within 100 ps of its
budget on placement parasitics, the loss that routing added to such paths
on run 29. Where the copy's flops launch with more than 60 ps to spare,
BUFx4f cells ahead of its clock pin delay the gated clock by the
shortfall, by at most half the flops' distance to the latest sink, since
the placement estimate gives the tree's wires about 1.4 times their routed
latency while the buffers' delay stays. Skew and insertion are thus left
as the tree built them.

With the detours the request registers' input paths were no longer within
the margin (their worst, ``l2_req_addr[13]``, stood at +123.0 ps on the
repaired tree database against -70.8 ps before repair on run 29's tree),
so none of their copies was delayed. Of the 67 copies that the step
found, it delayed 62 by 24 to 45 ps with 72 buffers
(``build/l1d/cts/skew.txt``): every copy of the buffer's drain slot gates
0 and 1, whose flops (the L2 write port's registers and the beat behind
them) take selects from ``l2_wr_ready``. The other five had their launch
paths within the reserve or needed under 10 ps. The tree stage then stood
as follows:

=================================  ===========  ===========
Tree stage (summary files)         Run 29       Run 30
=================================  ===========  ===========
Clock buffers                      325          397
Setup after repair                 +0.7 ps      -2.9 ps
Hold after repair                  +9.0 ps      +8.3 ps
=================================  ===========  ===========

The worst path from ``l2_req_ready`` on the tree database now ends at the
entries' requested flags in the west (``entry_requested[5]``, +8.1 ps on
placement parasitics), which take the port's acceptance through the
undelayed load term.

3 Route stage
=============

The global route had no overflow. Setup stood at -88.7 ps after the slew
repair on the route's estimate (run 29: -147.7 ps) and at +0.5 ps after
the setup repair (run 29: -4.0 ps); the stage summary after hold repair
read -30.0 ps on one endpoint (run 29: -46.5 ps, TNS -0.24 ns) and hold
+7.1 ps.

The detailed route (12 threads, up to 37.8 GB) left 31,356 markers after
its first pass (run 29: 31,490), then 6,978, 5,598, 377, 55, 35, 4, 4 and
0 after the ninth, 1 h 8 min of routing after pin access (run 29: 10
passes, 1 h 46 min). On the extracted database the stage's summary reads
-45.3 ps on 6 endpoints (TNS -0.11 ns), hold +7.5 ps (both corners in one
session) and 440 slew violations (run 29: -80.1 ps, TNS -2.15 ns, 427).

4 ECO
=====

The ECO ran in full (``ECO_KIND=size``): threshold swaps with every wire
kept, a size round that resizes cells on the remaining setup paths and
routes their nets again, and the swaps once more on its extracted result.
The figures of each session (``build/l1d/eco/summary.txt``):

======================================  ==============  ==========
ECO step                                Setup at SS     Slew pins
======================================  ==============  ==========
Routed database                         -45.3 ps, 6     440
Threshold swaps applied (261 cells)     +0.1 ps, 0      47
Size round, routed and extracted        +16.7 ps, 0     15
Threshold swaps again (1 cell)          +16.7 ps, 0     14
======================================  ==============  ==========

The size round stepped up 28 drivers of nets over the transition limit
and resized 25 cells for setup (53 in all, no cell added), to a margin of
15 ps. Its router stopped on one pin without an access point (DRT-1231),
rebuilt that pin's wires and started again, and then took the whole block
again, as on run 28: 525 markers after the first pass, then 37, 24 and 0,
38 min in all.

5 Sign-off
==========

The ``make signoff`` target was stopped once the fill, the GDS and the
first view session had run, and its two halves then ran side by side as
separate commands on the final database: the ``signoff`` run (``signoff run
signoff/l1d.toml -j 12 --record``) and, on 4 threads, the views (``make
views``) followed by the own checks (``make -k own-checks``). A first
``signoff`` run, started with the pending row of run 29's setup miss
still listed, passed every slack item and failed that row for having
nothing left to fail; it was stopped after 10 min, the row removed, and
the run started again. The second run took 36 min and ended in
SIGNOFF OPEN with 27 checks passed (runs/30/signoff.txt):

- ``slack`` passes: setup +16.7 ps at SS, +183.3 ps at TT and +252.9 ps
  at FF; hold +22.8, +16.4 and +8.0 ps at SS, TT and FF, in func and
  shift.
- ``routing``, ``lvs`` and ``drc`` pass (no marker, no short, no open),
  as do ``crossings``, ``clocks`` (port-register skew 32.7 ps at SS),
  ``ir`` (VSS 2.40%, VDD 1.52%), ``gatesim`` (twelve runs on the
  synthesized and the final netlist), ``equiv``, ``rtl``, ``bench``,
  ``coverage`` and ``mutants`` (30 of 30, 18 of 20).
- ``electrical`` open: 14 pins over 70 ps at SS, 4 at TT and 4 at FF
  (run 29: 48, 2, 8; release 1.0: 89, 32, 27), worst 79.5 ps at SS
  (``input473/A``) and 81.1 ps at FF (``_54359_/B2``).

The worst setup path at SS (runs/30/timing_func_ss.txt) runs from
``u_wcb.valid[10]`` to ``u_miss_queue.fill_half_mask[6]`` (+16.7 ps, reg
to reg). Among the ports the L2 inputs are the closest, at +17.8 ps
(``l2_wr_ready`` into ``u_wcb.slot1_data[117]``, a flop behind a delayed
gate copy).

=====================================  ===========  ===========
Figure                                 Run 29       Run 30
=====================================  ===========  ===========
Global route, setup (stage)            -46.5 ps     -30.0 ps
Detailed route, passes and markers     10, 0        9, 0
Routed, setup                          -80.1 ps     -45.3 ps
Routed, TNS                            -2.15 ns     -0.11 ns
After the ECO                          -48.8 ps     +16.7 ps
Sign-off setup at SS                   -54.3 ps     +16.7 ps
Sign-off hold (worst)                  +8.3 ps      +8.0 ps
Sign-off slew pins at SS/TT/FF         48/2/8       14/4/4
Clock skew, insertion at SS            58.2, 334.4  68.6, 346.5
Clock transition at SS, FF             77.9, 70.2   73.8, 69.3
Trunk share on M6 and M7               83.7%        83.1%
Static IR drop, worse rail             2.40%        2.40%
Hold buffers in the final netlist      7,475        6,612
Standard-cell area                     12,140.9     12,070.9
SLVT share                             3.3%         3.5%
=====================================  ===========  ===========

6 Own checks and records
========================

The own checks ran on the final database beside the ``signoff`` run: the
four-state reset check, the SLVT share (3.5%), the texture stages, the
scan-shift simulation of the hand-off netlist (16 chains of 615 or 616,
64 bits each, 0 mismatches) and the floorplan check pass. The clock
report misses its clock transition (73.8 ps at SS, 69.3 ps at FF) and
trunk share (83.1%) targets, and the transition record misses SS data,
SS clock, FF data and FF clock transitions and the trunk share
(runs/30/transition_record.txt), as listed in ``signoff/pending``. The
FF data figure (74.7 ps on 4 pins) is over the limit where run 29's
(64.2 ps) was under it; the sign-off count at FF fell from 8 pins to 4.

The excerpts in runs/30/ come from ``make reports report-excerpts
slew-classes`` and the clock reports of the final database;
doc/timing_record.rst is written by ``make timing-record RUN=30``. The
finish stage recorded the source as ``dfd6545``
(``build/l1d/final/source.txt``).

7 What run 30 leaves
====================

- 14 pins at SS, 4 at TT and 4 at FF exceed 70 ps, fewer than release
  1.0's 89, 32 and 27; the transition record's FF data figure is over the
  limit (74.7 ps) where run 29's was under it.
- The clock transition (73.8 ps at SS) and trunk share (83.1%) are missed,
  better than release 1.0's 118.4 ps and 82.6%.
- Skew (68.6 ps) and insertion (346.5 ps) are met, with less room than on
  run 29 (58.2 and 334.4 ps). The latest sink is a drain slot flop behind
  a capture-skew buffer, 9.1 ps after ``u_miss_queue.fill_state[0]``
  (337.4 ps), run 29's latest sink: the
  step's bound of half the distance to the latest sink on placement
  parasitics gave less margin once routed than the estimate's ratio
  suggested.
- The capture-skew step took 22 min, one parasitics estimate of the
  whole block after each of its 72 buffers.
- The final netlist holds 6,612 hold-repair buffers (run 29: 7,475).
- The ECO's slew-swap intermediate figure (-1,092.3 ps) is not traced.
