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

Synthesis to scan stitching took 23 min (18:27 to 18:50, 8 threads), and
the tree stage ended at 19:00. The tree stage's summary equals run 14's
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
