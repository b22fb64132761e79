=================================================================
Run 18: rebuild from an empty build folder, fifth tree attempt
=================================================================

Run 18 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean
worktree of commit 0b9a5e6 (run 17's ECO), whose ``build/`` was empty at
the start, on a replaced machine (the databases of runs 16 and 17 were
gone with the old one). Beside its first stages, a tree-stage trial on its
scan database made a fifth recorded attempt on the last tree level
(section 2).

1 Stages up to the clock tree
=============================

Synthesis to scan stitching took 15 min (02:48 to 03:03, 8 threads). The
tree stage gave run 16's summary line for line (340 clock buffers, 397
slew violations on placement parasitics, setup +1.6 ps and hold +9.7 ps
after the stage's repair, setup skew 201.8 ps, 5,977 hold buffers), so
every stage up to the tree repeats on this machine too.

2 Fifth attempt on the last tree level: branch end-point buffers
================================================================

The four attempts before this one (runs 09, 14, 15 and 16) changed the
tree after the builder had made it, or changed its clustering. This one
asks the builder itself for a buffer at the end point of every H-tree
branch (``clock_tree_synthesis -branching_point_buffers_distance 20``),
so that each last-level buffer would stand at the middle of its region,
not beside its level-3 driver, and the builder would balance the tree with
those buffers in it. It ran as
``L1D_TREE_LEVELS=0 L1D_CTS_EXTRA='-branching_point_buffers_distance 20'
scripts/analysis/tree_trial.sh`` on a copy of run 18's scan database, 3
threads, and was judged as run 16's trials were. The builder's H-tree
segments are 44, 30, 22 and 14 of its units (2.7 um each), so a distance
of 20 um and one of 10 um both put a buffer at every branch end; the run
with 10 um wrote the same tree and was stopped.

================  =======  ============  ============  ==========  ======  ======  =========  ======
Tree              Clock    Placement:    Global        Global      Insert  Skew    Setup,     Hold
                  buffers  worst (ps) /  route:        route:      (ps)    (ps)    plain GR   bufs
                           pins over 45  worst (ps)    pins over                   (ps)
================  =======  ============  ============  ==========  ======  ======  =========  ======
Run 18 (= 16)     340      78.8 / 135    143.9         233         396.2   79.1    -218.7     5,977
End-point bufs    376      91.0 / 131    311.8         247         549.0   158.2   -200.5     227
================  =======  ============  ============  ==========  ======  ======  =========  ======

Run 18's own figures up to the tree equal run 16's, so the first row is
run 16's plain global route. The builder made 194 tree buffers where it
made 160, with 9 or 10 buffers on every clock path where there were 4 or
5, and insertion rose by 153 ps. The last-level nets kept their spans
(``clknet_4_6_1``: 7 loads over 111.0 um, 311.8 ps on the global route;
``clknet_4_13_1``: 107.4 um; ``clknet_4_7_1``: 134.1 um): the buffer at
the branch end does not change which leaf clusters the builder gives to
which leaf of the H-tree, and that matching, not the place of the
driver, makes the span. Not taken.

3 Global route
==============

The route stage's global part (03:08 to 04:13, 8 threads) wrote
``summary_global.txt`` equal to runs 14 and 16: no overflow, setup -13.9
ps, TNS -0.085 ns, 40 slew violations and hold +5.3 ps on the global-route
estimate.

4 Detailed route
================

The router took 43 min on 12 threads (peak 37.4 GB) and ended at 0
markers after 8 passes: 31,328; 6,044; 4,783; 234; 5; 1; 1; 0 (run 16:
31,327; 5,984; 4,658; 232; 7; 3; 3; 0). The route stage's summary on its
extracted parasitics, both corners loaded:

=====================  ========  ========  ======  ========
Routed database        WNS ps    TNS ns    Slew    Hold ps
=====================  ========  ========  ======  ========
Run 14                 -46.5     -1.84     316     +7.5
Run 16                 -46.2     -1.74     303     +7.6
Run 18                 -47.3     -1.89     287     +7.5
=====================  ========  ========  ======  ========

5 ECO trial: clock splits, repeaters and hold sessions
=====================================================

The make run of commit 0b9a5e6 was stopped when its ECO had written the
threshold swaps (the ``vt`` and ``vt_apply`` sessions), and the ECO ran
again with commit e786166 in the same worktree and build folder (``make
-o`` on the route, tree, scan and placed databases, 05:00), whose size
round adds three edits in ``flow/eco.tcl``, tried first in a dry mode on a
copy of the routed database:

- Clock splits, an ECO-level attempt on the clock transition. Each tree
  net with an input pin over 60 ps at SS on the routed parasitics has its
  loads cut in two at the median along the longer side of their box; the
  half farther from the driver moves to a copy of the driver (a BUFx24) at
  that half's middle, driven from the driver's own input net. Eleven nets
  were split: nine of the sixteen last-level nets (``clknet_4_12__leaf``,
  118.3 ps, 3 of 6 loads moved; ``clknet_4_6__leaf``, 114.2 ps;
  ``clknet_4_13__leaf``, 95.7 ps), the level-1 net ``clknet_1_0_0``
  (79.4 ps, 2 of its 4 loads moved to a copy on the root net) and the leaf
  net ``clknet_leaf_108`` (65.3 ps).
- Output ports over 70 ps step up their driver as data pins do (the size
  steps named a port as a pin and skipped it).
- Repeaters: each data net still over 70 ps after the size steps has its
  loads at half the farthest load's distance from the driver or more moved
  to a new BUFx4f halfway between the driver and their middle (24 added).

The dry run first had a hold guard that left a net unsplit where a path
starting below it had under 20 ps of hold slack; every one of the eleven
nets had such a path (7.5 to 12.8 ps; the route stage repairs hold to a
10 ps margin everywhere), so the guard gave way to hold sessions after the
round (commit 1d4d5c1). Hold cannot be repaired in the round itself: the
new clock nets have no wire until they are routed, so their loads read
early (the dry run read -24.0 ps below ``clknet_1_0_0`` after eight
splits, where it had read +7.5 ps).

The round (56 cells added, 308 resized, 614 nets changed) read 530 setup
endpoints under its 15 ps margin after the edits and resized until 12 were
left. Its router hit DRT-1231 once (the SE pin of a lane data flop), was
run again by the stage's retry, and stopped at pass 20 with 193 markers,
unchanged from about its fifth pass (70 shorts, 66 metal spacings, 39
end-of-line keep-outs; 28 of them on the root net ``clknet_0``, which now
carries the new copy of ``clkbuf_1_0_0``). Extracted, the round read:

=========================  =======  =======  =====  =======  =====  ====  =======
Step (ECO summary)         WNS ps   TNS ns   Setup  Hold ps  Hold   Slew  Markers
=========================  =======  =======  =====  =======  =====  ====  =======
Vt swaps applied           -15.5    -0.07    12     -0.2     1      84    0
Round 1, routed            -162.7   -12.55   272    -22.2    495    57    193
=========================  =======  =======  =====  =======  =====  ====  =======

The slew count fell from 84 to 57, but setup lost 147 ps and hold 22 ps on
hundreds of endpoints: the split copies and their routed wires moved the
clock arrivals of whole subtrees (a quarter of the die below
``clknet_1_0_0``), which the session, reading the new clock nets without
wire, did not see. The run was stopped at 06:12 before its hold sessions,
and its ECO folder was cleared for the next run, so the paths were not
traced further. The flow went back to run 17's ECO (commit 709c27a, the
ECO files equal to 0b9a5e6's). A clock split in the ECO would need the
split nets' arrivals matched to the rest of their level (the copy placed
and sized so that both halves keep the old arrival), judged on routed
parasitics before the data repair; this is the sixth recorded attempt on
the clock transition and the first after routing.

6 ECO of the flow, fill and sign-off
====================================

The ECO of commit 709c27a (run 17's) then ran from the same route
database (``make -o`` on the route, tree, scan and placed databases,
06:12).
Its ECO took 43 min (06:12 to 06:55, 10 threads); the summary
(runs/18/eco_summary.txt; setup and hold in ps, both corners loaded in
each session):

====================================  =======  =======  =====  =====  ====  =======  =======
Step                                  WNS      TNS ns   Setup  Hold   Slew  Changed  Markers
====================================  =======  =======  =====  =====  ====  =======  =======
Routed database                       -47.3    -1.85    119    -0.2   287   0        0
Slew swaps (163 drivers to SLVT)      (-1140.9) -9.34   118    -0.2   84    163      0
Setup swaps, chosen and applied       -15.5    -0.07    12     -0.2   84    211      0
Size round, routed                    +2.4     0.00     0      +0.9   47    177      0
Swaps again after the round           +2.4     0.00     0      +0.9   44    4        0
====================================  =======  =======  =====  =====  ====  =======  =======

The size round added 21 tie cells (one for each load of the two shared
tie nets), stepped up 37 drivers of data nets over 70 ps and resized 156
cells in all, and routed 333 nets again; its router took 29 min and ended
at 0 markers after 7 passes (1,918; 86; 60; 3; 1; 1; 0). The slew-swap
row again reads far below the repair that follows it (-1140.9 ps here);
its cause stays open.

The finish stage, views and read-back took 20 min (06:55 to 07:15), the
sign-off run 27 min on 14 threads (runs/18/signoff.txt, runs/signoff.csv).
It ended in SIGNOFF OPEN, 26 checks passed and ``electrical`` open:

- ``slack`` passes: setup +2.4 ps at SS (+179.8 ps TT, +247.1 ps FF), hold
  +13.5 / +7.4 / +1.5 ps at SS / TT / FF, the same in ``shift``.
- ``electrical`` open: 44 pins over 70 ps at SS, 26 at TT, 26 at FF (run
  16: 89, 32, 27; run 17 on run 16's route: 48, 26, 25), the worst
  ``clkbuf_leaf_55_clk_port93049/A`` (118.3 ps at SS).
- ``routing`` (no marker), ``lvs`` and ``drc`` pass; ``ir`` passes at
  2.47% on the worse rail; ``clocks`` passes with a port-register skew of
  35.7 ps.

The own checks then ran: the four-state reset check, SLVT share (4.6%),
texture stages, the scan-shift simulation (16 chains, 0 mismatches) and
the floorplan check pass; the clock report and the transition record
miss:

=======================  =========  =========  ==========
Clock and transition     Run 18     Run 16     Target
=======================  =========  =========  ==========
clk skew at SS (ps)      81.0       80.0       80
clk insertion at SS      357.0      356.9      350
clk skew at FF (ps)      60.0       58.6       80
clk insertion at FF      233.7      233.3      350
Worst clock pin at SS    118.3      118.4      45
Worst data pin at SS     87.8       86.3       70
Data pins over at SS     18         63         0
Data pins over at FF     2          6          0
Trunk on M6 and M7 (%)   82.7       82.6       90
=======================  =========  =========  ==========

Skew at SS now misses by 1.0 ps: the earliest register clock pin is 1 ps
earlier (276.0 against 277.0 ps) on a detailed route that differs from
run 16's; the ECO does not touch clock nets. ``make slew-classes``
(runs/18/slew_classes_ss.txt) counts 44 pins at SS: 26 clock pins (25
leaf buffers' inputs on seven of the sixteen last-level nets,
``clknet_4_6`` with 7, ``4_0`` with 5, ``4_13`` with 4, ``4_12`` and
``4_7`` with 3, ``4_5`` with 2 and ``4_9`` with 1, and ``clkbuf_3_2_0/A`` on the
level-1 net ``clknet_1_0_0`` at 76.0 ps), one output port
(``l2_wr_data[94]``, 71.4 ps, a BUFx24 over 11.1 um into the 44 fF port
load) and 17 data pins, all driven by SLVT buffers from BUFx5 to BUFx12 (ten of
them BUFx8) over pin spans of 39 to 93 um (worst ``place71902/A``, 87.8 ps, a BUFx8
over 80.4 um). The tie cells are off the list. ``scripts/cell_breakdown.tcl``
(runs/18/cell_breakdown.txt) gives run 16's classes but 23 tie cells:
6,474 hold buffers, 33,812 repair buffers, 37,436 logic cells, 357 clock
buffers and inverters, 98,664 cells without fill.

The aged-corner report excerpts (runs/18/timing_*.txt), the one-page
record (runs/18/timing_record.rst, written by ``make timing-record
RUN=18``; doc/timing_record.rst stays release 1.0's) and the layout
picture (runs/18/l1d_final.png) are of run 18's final database.

7 What run 18 leaves
====================

- The flow of commit 709c27a built from an empty folder halves the slew
  pins of release 1.0 (89 to 44 at SS) and keeps setup and hold met; the
  block is still not signed off, with ``electrical`` open on 26 clock
  pins, 17 data pins and one port at SS.
- The data pins left are long nets of SLVT buffers that the size steps
  cannot make stronger enough; the repeaters of the ECO trial (section 5)
  were never judged on their own, since that round's clock splits spoiled
  its timing. A trial of repeaters without clock splits is next.
- The port ``l2_wr_data[94]`` needs its driver stepped up, which the size
  steps skip because they name ports as pins (fixed in the trial, not in
  the flow).
- Six recorded attempts have not met the clock transition; skew at SS is
  now 1.0 ps over its limit on this route.
