==============================================================
Run 14: full rebuild, moved output drivers routed before repair
==============================================================

Run 14 is the first build of the whole flow from an empty ``build/`` on a
replaced machine since run 12: ``make signoff SIGNOFF_ARGS=--record`` in a
worktree of commit 4a43607 (RTL of commit f70c672), whose build folder was
empty at the start. It is the first run on the route stage of commit
35b462d (scan-enable repair with its case lifted, output drivers moved to
their pins) with the change of commit 4a43607 (the moves routed and their
parasitics estimated before the last slew repair), and the first on the
size ECO of commits 35b462d and b7cb9c2 (section 5 of
runs/13-slew-and-size-eco.rst: run 13's databases were lost with the
machine before its ECO ended).

1 Stages up to the clock tree
=============================

Synthesis to the clock tree took 45 min (06:10 to 06:55, 8 threads, beside
a CI rehearsal). The clock tree stage's summary equals run 12's line for
line: 340 clock buffers, 397 slew violations on placement parasitics,
setup +1.6 ps and hold +9.7 ps after the tree repair, 5,977 hold buffers in
func and 18 in shift.

2 Global route
==============

=====================================  ========  ========  ======  ========
Estimate at the end of global routing  WNS ps    TNS ns    Slew    Hold ps
=====================================  ========  ========  ======  ========
Run 12                                 -48.1     -0.378    618     n/a
Trial B of run 13 (commit 35b462d)     -25.0     -0.102    236     +10.0
Run 14 (commit 4a43607)                -13.9     -0.085    40      +5.3
=====================================  ========  ========  ======  ========

The first global route took 23.6 min (27 extra iterations, 0 overflow,
1,297,524 um). Repair on its parasitics found 2,623 slew violations
(3,727 buffers in 2,424 nets), timing repair resized 1,146 cells (1,132 of
them threshold swaps) and left 576 hold endpoints for 479 buffers. 422
output drivers moved to their pins (the farthest 5.7 um from it after
legalization); once the moves were routed, the slew repair found 232
violations and inserted 336 buffers in 232 nets, and the stage's estimate
ended at 40 slew violations with no overflow.

3 Detailed route
================

The router took 79 min on 12 threads (peak 37.5 GB) and ended at 0
markers after 8 passes (31,466; 6,061; 4,684; 281; 27; 2; 1; 1; 0). Run
13 had needed 42 min for the same passes on the earlier machine. The
stage's summary on its extracted parasitics, both corners loaded:

=====================  ========  ========  ======  ========
Routed database        WNS ps    TNS ns    Slew    Hold ps
=====================  ========  ========  ======  ========
Run 12                 -81.4     -2.22     911     +5.8
Run 13                 -82.1     -4.87     607     -1.6
Run 14                 -46.5     -1.84     316     +7.5
=====================  ========  ========  ======  ========

4 Clock transition on the routed database
=========================================

``scripts/analysis/clock_slew_nets.tcl`` on the route stage's database and
SPEF at SS (func SDC, clocks propagated) lists each clock net with a pin
over 45 ps: 207 pins on 28 nets, 120 of them on 19 non-leaf nets. 15 of
the 16 nets of the last H-tree level (``clknet_4_*__leaf``, each a BUFx24
driving 6 to 16 leaf buffers over a pin span of 64.7 to 134.1 um) are over,
the worst ``clknet_4_12__leaf_clk_port93049`` at 117.8 ps (6 loads, 116.8
um); the port's trunk to the root (``clk_port93049``, 124.6 um) reads 51.5
ps. The leaf nets over 45 ps are gate copies' nets of 11 or 12 flops
(45.1 to 53.8 ps over 23.5 to 37.5 um) and three leaf buffers' nets.

A double-width rule on those nets was judged on the SPEF before any layout
change: ``scripts/analysis/spef_scale.py`` halved the resistance of the 19
non-leaf nets and raised their ground capacitance by 20%, and the same
report on that copy read 185 pins over 45 ps, the worst 79.7 ps on the
same net. Half the wire resistance therefore leaves the last H-tree level
over the limit; its spans of up to 134 um need more drivers at that level
(shorter nets), with or without the wider rule. This is an estimate on
changed parasitics, not a routed trial.

5 ECO
=====

``build/l1d/eco/summary.txt`` (10 threads; setup and hold in ps, both
corners loaded in each session):

===================================  =======  =======  =====  =====  ====  =======  =======
Step                                 WNS      TNS ns   Setup  Hold   Slew  Changed  Markers
===================================  =======  =======  =====  =====  ====  =======  =======
Routed database                      -46.5    -1.79    111    +0.6   316   0        0
Slew swaps (166 drivers to SLVT)     (-986.8) -15.09   111    +0.6   98    166      0
Setup swaps, chosen and applied      -13.4    -0.04    9      +0.6   98    213      0
Size round, routed                   +2.3     0.00     0      +0.2   97    47       257
Swaps again after the round          +2.3     0.00     0      +0.2   97    1        257
===================================  =======  =======  =====  =====  ====  =======  =======

The row of the slew swaps reads -986.8 ps, where the setup repair that
follows in the same session starts from -46.5 ps; the figure is not
understood and is not used. The size round resized 47 cells (no cell
added) and routed 130 nets again; one pin without an access point
(DRT-1231) had its net's wires rebuilt and the route run again. The
router took 59 min and stopped at its pass 20 with 257 markers in its own
report (147 shorts, 68 end-of-line keep-outs, 22 metal spacings, 8 cut
spacings, 7 end-of-line spacings, 5 cut shorts; 79 on M2, 66 on M3, 55 on
M4, 26 on M6).

6 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off (44 min, 8
threads) and the own checks; excerpt in runs/14/signoff.txt, figures in
runs/signoff.csv. SIGNOFF FAIL, 25 checks passed:

- ``slack`` failed on one item only: nothing failed under the pending row
  ``l1d:slack`` any more, which is removed. Setup +2.3 ps at SS (+181.5 ps
  TT, +250.1 ps FF), hold +20.4 / +15.7 / +8.3 ps at SS / TT / FF, the same
  in ``shift``.
- ``electrical`` open: 97 pins over 70 ps at SS, 30 at TT and FF, the worst
  ``clkbuf_leaf_55_clk_port93049/A`` (117.8 ps at SS), on the last H-tree
  level of section 4.
- ``routing`` (no marker), ``lvs`` and ``drc`` pass, although the ECO's
  router reported 257 markers (section 5); the difference has not been
  traced. ``ir`` passes at 2.47% (17.3 mV), ``clocks`` with a port-register
  skew of 35.3 ps.

Own checks: SLVT share 4.6%, texture stages, floorplan check, four-state
reset check and the scan-shift simulation (16 chains) pass. The clock
report misses at SS (runs/14/clock_report_ss.txt: skew 81.3 ps against 80,
insertion 357.9 ps against 350, clock slew 117.8 ps against 45, trunk on M6
and M7 83.6% against 90%; at FF skew 60.4 ps and insertion 234.6 ps are
met), and so does the transition record (runs/14/transition_record.txt,
doc/timing_record.rst: data 89.5 ps at SS with 71 pins over 70 ps, clock
117.8 ps with 216 pins over 45 ps).

Against run 12, setup went from -45.2 to +2.3 ps and the sign-off's slew
count at SS from 911 to 97; clock skew from 91.7 to 81.3 ps and insertion
from 392.5 to 357.9 ps came with the same tree stage (its summary is equal
to run 12's), from the routed wires and the swaps of the later stages.
