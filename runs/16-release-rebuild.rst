=====================================================================
Run 16: rebuild from an empty build folder, tree trials, release 1.0
=====================================================================

Run 16 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean
worktree of commit bfd2537, whose ``build/`` was empty at the start, on a
replaced machine (the databases of runs 14 and 15 were gone with the old
one). The RTL is that of commit f70c672 and the files under ``flow/`` and
the Makefile's flow part equal those of commit 4a43607, so run 16 is the
flow of run 14 built once more; ``THREADS`` sets only the sign-off run's
core count, and every stage runs at the thread count that it pins, as in
run 14. Beside its first stages, four tree-stage trials on its scan
database (section 2) made a fourth recorded attempt on the last tree
level.

1 Stages up to the clock tree
=============================

Synthesis to scan stitching took 18 min (18:32 to 18:50, 8 threads), and
the tree stage ended at 18:56. The tree stage's summary equals run 14's
line for line: 340 clock buffers, 397 slew violations on placement
parasitics, setup +1.6 ps and hold +9.7 ps after the stage's repair,
setup skew 201.8 ps, 5,977 hold buffers in func and 18 in shift.

2 Tree-stage trials: the last level matched again
=================================================

Run 15's record ends on a tree whose nets all stay short. The builder
matches its leaf clusters to the leaves of its H-tree and leaves each
last-level BUFx24 beside its level-3 driver, so a last-level net starts at
one corner of its region and reaches leaf buffers in the neighbouring
regions. The trials keep the builder's tree and change its last levels
after the build (``scripts/analysis/tree_rematch.tcl``, run by
``scripts/analysis/tree_trial.sh`` on a copy of run 16's scan database,
4 threads each):

- C1: the 133 leaf buffers are matched again to the 16 last-level drivers
  by nearest distance (a capacity-limited k-means, at most 11 loads a
  driver), and each driver moves to the middle of its loads; 31 leaf
  buffers changed driver.
- C2: C1, and the level above treated the same way (16 drivers to 8).
- C4: C1, then the loads of each last-level net are cut by halves until no
  part spans more than 40 um, each part gets a BUFx16f at its middle,
  driven by the last-level buffer, which moves to the middle of the parts
  (16 nets into 50 parts, one level more for every sink); and a BUFx24
  halfway along the 124 um trunk from the clk port buffer to the root.

The trials ran from an earlier copy of these scripts in a scratch
worktree; ``L1D_TREE_LEVELS=1 scripts/analysis/tree_trial.sh`` as
committed ran C1 once more and wrote the same stage summary, placement
list and global-route figures, byte for byte. Each was judged at SS on
placement parasitics with the tree stage's clock
wire figures (``scripts/analysis/clock_slew_nets.tcl``) and on a plain
global route of the stage's database, without repair before or after
(``scripts/analysis/tree_global.tcl``: the route stage's layers and
adjustments, clock nets on M6 and M7). Insertion and skew are the late
rising arrival at the register and macro clock pins and its spread, as
``scripts/clock_report.tcl`` measures them; the setup figure of the plain
global route is before any repair and only compares the trees.

================  =======  ============  ============  ==========  ======  ======  =========  ======  ==========
Tree              Clock    Placement:    Global        Global      Insert  Skew    Setup,     Hold    Stage
                  buffers  worst (ps) /  route:        route:      (ps)    (ps)    plain GR   bufs    setup /
                           pins over 45  worst (ps)    pins over                   (ps)               hold (ps)
================  =======  ============  ============  ==========  ======  ======  =========  ======  ==========
Run 16 (= 14)     340      78.8 / 135    143.9         233         396.2   79.1    -218.7     5,977   +1.6 / +9.7
C1                340      67.0 / 82     289.5         198         455.6   126.0   -321.1     16      -11.1 / +9.6
C2                340      77.3 / 90     130.6         188         400.2   74.9    -347.9     2,529   -6.3 / +9.7
C4                391      50.6 / 48     98.5          128         453.7   157.7   -363.9     2,883   -9.7 / +9.6
================  =======  ============  ============  ==========  ======  ======  =========  ======  ==========

On placement parasitics C4 leaves one tree-net pin over 45 ps (the rest
are gate copies' nets of 11 or 12 flops); on the global route its worst
clock pin is 98.5 ps against 143.9, and 128 pins are over against 233.
But every changed tree moved the arrivals apart: skew rose from 79.1 to
126.0 ps (C1) and 157.7 ps (C4), insertion from 396.2 to about 455 ps,
and setup after the stage's repair fell from +1.6 to about -10 ps. The
builder balances its tree with its own wire buffers and dummy loads;
moving the last-level drivers and their loads after the build undoes that
balance, and nothing here restores it. C2 kept skew and insertion
(74.9 and 400.2 ps) but moved the long wire to the level-1 nets (130.6 ps
at a 178 um span). C1's 289.5 ps pin is on a 97 um net of 5 loads whose
global route runs far longer than its span; that was not traced.

The hold-buffer column shows that the stage's hold repair does not measure
the tree: in every trial it met hold (+9.6 to +9.7 ps) from 5,045 to 5,252
endpoints at about -100 ps (LSU inputs at the ``u_lsu_if`` slots), and its area
grew by 2.3% each time, but it inserted 5,977 buffers on run 16's tree,
16 on C1's (with 1,041 cells resized) and 2,529 and 2,883 on the others.
The count of hold buffers is therefore not a figure of the tree's skew.

None of the trials is taken into the flow: each trades the clock
transition against skew and insertion, which run 14 misses by 1.3 and 7.9
ps. A tree that meets all three at SS needs the levels rebalanced after
the last level is rebuilt (by the builder, on sinks it is given, or by
delay padding), which none of the four recorded attempts did. The
route-stage run of C4 (global route with repair) was stopped once the
plain global route had shown its skew.

3 Global route
==============

The route stage's global part (18:56 to 19:57, 8 threads; run 14: 1 h 35
min on the earlier machine) wrote ``summary_global.txt`` equal to run
14's: no overflow, setup -13.9 ps, TNS -0.085 ns, 40 slew violations and
hold +5.3 ps on the global-route estimate. Every stage up to here thus
repeated run 14 on another machine.

4 Detailed route
================

The router took 43 min on 12 threads (peak 37.2 GB) and ended at 0
markers after 8 passes: 31,327; 5,984; 4,658; 232; 7; 3; 3; 0. Run 14's
router, from the same database at the same thread count, read 31,466
after its first pass, so the detailed route does not repeat across
machines, and every figure from here on is run 16's own. The stage's
summary on its extracted parasitics, both corners loaded:

=====================  ========  ========  ======  ========
Routed database        WNS ps    TNS ns    Slew    Hold ps
=====================  ========  ========  ======  ========
Run 14                 -46.5     -1.84     316     +7.5
Run 16                 -46.2     -1.74     303     +7.6
=====================  ========  ========  ======  ========

5 ECO
=====

The ECO took 41 min (20:45 to 21:26, 10 threads). ``build/l1d/eco/summary.txt``
(setup and hold in ps, both corners loaded in each session):

====================================  =======  =======  =====  =====  ====  =======  =======
Step                                  WNS      TNS ns   Setup  Hold   Slew  Changed  Markers
====================================  =======  =======  =====  =====  ====  =======  =======
Routed database                       -46.2    -1.68    104    +0.2   303   0        0
Slew swaps (166 drivers to SLVT)      (-987.2) -9.95    104    +0.2   90    166      0
Setup swaps, chosen and applied       -27.6    -0.09    16     +0.2   90    209      0
Size round, routed                    +5.7     0.00     0      +0.2   89    74       0
Swaps again after the round           +5.7     0.00     0      +0.2   89    0        0
====================================  =======  =======  =====  =====  ====  =======  =======

The size round resized 76 cells (18 to a larger outline, 58 threshold
swaps; 74 kept) and routed 152 nets again. Its router took 23 min and
ended at 0 markers after four passes (812; 65; 49; 0), where run 14's
round had stopped at its pass 20 with 257. The slew-swap row again reads
about -987 ps, as in runs 13 and 14; its cause stays open.

6 Fill, views and sign-off
==========================

The finish stage (fill, GDS, SPEF) and the views with their read-back
took 19 min (21:26 to 21:45). The sign-off run took 25 min on 14 threads
(excerpt in runs/16/signoff.txt, figures in runs/signoff.csv) and ended in
SIGNOFF OPEN, 26 checks passed and ``electrical`` open:

- ``slack`` passes: setup +5.7 ps at SS (+176.4 ps TT, +247.2 ps FF),
  hold +12.4 / +6.6 / +0.8 ps at SS / TT / FF, the same in ``shift``. The
  worst hold path at FF is a scan path inside the buffer
  (``u_wcb.draining[0]`` to the SI pin of ``u_wcb.valid[4]``); run 14's
  worst was +8.3 ps.
- ``electrical`` open: 89 pins over 70 ps at SS, 32 at TT, 27 at FF, the
  worst ``clkbuf_leaf_55_clk_port93049/A`` (118.4 ps at SS).
- ``routing`` (no marker), ``lvs`` and ``drc`` pass; ``ir`` passes at
  1.44% on VDD and 2.47% on VSS; ``clocks`` passes with a port-register
  skew of 34.4 ps against 58.8 ps.

The own checks of ``make signoff`` then ran: the four-state reset check,
SLVT share (4.6%), texture stages, the scan-shift simulation (16 chains, 0
mismatches) and the floorplan check pass; the clock report (runs/16/
clock_report_ss.txt and clock_report_ff.txt) and the transition record
(runs/16/transition_record.txt) miss, so the target ended with an error:

=======================  =========  =========  ==========
Clock and transition     Run 16     Run 14     Target
=======================  =========  =========  ==========
clk skew at SS (ps)      80.0       81.3       80
clk insertion at SS      356.9      357.9      350
clk skew at FF (ps)      58.6       60.4       80
clk insertion at FF      233.3      234.6      350
Worst clock pin at SS    118.4      117.8      45
Worst data pin at SS     86.3       89.5       70
Data pins over at SS     63         71         0
Trunk on M6 and M7 (%)   82.6       83.6       90
=======================  =========  =========  ==========

``make slew-classes`` on the final database (runs/16/slew_classes_ss.txt)
counts 89 pins over at SS: 26 clock pins (the leaf buffers' inputs of the
last H-tree level, as in run 14), 2 output ports (``l2_wr_data[94]`` 71.5
ps, ``l2_req_addr[24]`` 70.8 ps) and 61 data pins. 60 of the data pins are
driven by SLVT buffers (BUFx2 to BUFx12f) over pin spans of 23 to 86 um,
so the ECO's threshold swaps have no step left for them. The 61st is
``u_pipe.p3_word[25]`` (75.5 ps at SS and at FF), one of seven flop inputs
that the block's only TIEHIx1 drives over a 123.6 um net; the only
TIELOx1 drives 16 loads within 4.5 um. The flow places one tie cell per
constant and has no step that gives each load its own.

``scripts/cell_breakdown.tcl`` on the final database (runs/16/
cell_breakdown.txt) gives the counts of run 14 class for class: 6,474 hold
buffers, 33,812 repair buffers, 37,436 logic cells, 357 clock buffers and
inverters, 1,127 clock-gate copies, 98,643 cells without fill.

7 Release
=========

The aged-corner reports (``make reports``, then ``make report-excerpts
EXCERPT_DIR=runs/16``), the one-page record (``make timing-record
RUN=16``, doc/timing_record.rst), the slew classes and the layout picture
(runs/l1d_final.png) were made from the final database after the finish
stage, in the same worktree. ``signoff run signoff/l1d.toml --release -j
10 --out build/signoff/release`` ran on the same database from the
project folder (build/ linked to run 16's build folder), after
runs/signoff.csv and the pending rows had been brought level with run 16;
its excerpt is runs/16/release.txt.
It ended in SIGNOFF FAIL with 28 checks passed: ``electrical`` failed,
being open, which the release bars do not allow; ``lock`` passed against
the locked limits, and ``record`` held the 21 figures of runs/signoff.csv
(slack, area, wire length, power, drop and the rest). Nothing of the
block is signed off.
