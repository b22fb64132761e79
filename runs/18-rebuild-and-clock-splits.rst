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
