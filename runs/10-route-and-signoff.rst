=====================================================
Run 10: from an empty build folder to the sign-off run
=====================================================

Run 10 is the RTL of commit f2616df and the flow of commit e70a2f5 (slew
and load repaired to 85% and 90% of their limits before and after the
global route, two-cut rail-to-spine stacks). Its first build reached a
resumed detailed route on an earlier machine, whose ``build/`` folder did
not survive; only its global-route figures were recorded
(runs/09-global-route.rst). This record is the whole run made again from
an empty ``build/`` in three make calls at commits b114730 and 68abe5b
(which change only documents and the Makefile's ``signoff`` target):
``make eco``, ``make finish`` and ``make signoff SIGNOFF_ARGS=--record``,
then ``make report-excerpts EXCERPT_DIR=runs/10``, ``make timing-record
RUN=10`` and ``make picture-final``. The machine has 15 cores and 47 GB.

1 Stage times and repeatability
===============================

==============================================  ============  ======================
Stage                                           Wall time     Threads
==============================================  ============  ======================
Synthesis                                       3 min         yosys, ABC
Floorplan and power grid                        1 min         8
Global placement                                9 min         8
Detailed placement, scan stitching, tree        4 min         8
Tree repair, shift hold                         5 min         8
Route stage: repair, global route, repair       25 min        8
Route stage: detailed route, 31 passes          49 min        12 (peak 36.1 GB)
ECO (threshold swaps, three sessions)           6 min         10
Finish (fill, GDS, SPEF) and views read back    14 min        8
``signoff run`` with ``--record``               29 min        8
Own checks (``make own-checks``)                about 4 min   8
==============================================  ============  ======================

From an empty ``build/`` to the GDS took 1 h 45 min, and to the end of the
sign-off run about 2 h 20 min, on this machine; the earlier machine took
3 h 26 min for the detailed route of run 08 alone.

Every stage before the detailed route gave the figures recorded for the
first build of the same commits: after the tree repair setup -3.1 ps, TNS
-4.8 ps, hold +7.6 ps (run 09's tree); at the end of the global route
setup -33.1 ps, TNS -0.416 ns, hold +10.0 ps, 442 slew misses on the
estimate, 1,192,868 um of global-route wire. The flow is repeatable at a
pinned thread count to the last figure up to the detailed route.

The detailed route differs from the first build's resumed route: that one
read the stage's database back (``L1D_ROUTE_RESUME=1``) and left 28,532
markers after its first pass; in one session with the global route the
first pass left 22,142.

2 Detailed route
================

Router markers after each pass (pass time in minutes; passes 12 to 14, 22,
28 and 29 end with no report line of their own in the log):

=====  =======  =====  =====  =======  =====
Pass   Markers  Time   Pass   Markers  Time
=====  =======  =====  =====  =======  =====
0      22,142   10.8   8      3        1.6
1      5,000    13.7   9-11   3        0.6
2      3,920    8.3    15-16  3        0.6
3      339      4.4    17     7        0.2
4      129      1.1    18-21  3        0.8
5      46       0.9    23-27  3        0.7
6      11       1.6    30     3        0.1
7      11       0.4
=====  =======  =====  =====  =======  =====

The router ended at pass 30 with 3 markers (run 08: 22, 19 of them M3
shorts at the grid's via stacks). Wire 1,046,147 um (M2 171,052, M3
287,070, M4 196,280, M5 148,244, M6 203,234, M7 40,264), 1,031,111 vias.
The two-cut rail-to-spine stacks of commit f2616df removed every short:
sign-off's ``routing`` finds 0 shorts and no open in 94,253 signal nets, and
``lvs`` passes.

The three markers are M4 Metal Spacing at x 34.90 um, y 77.21, 83.21 and
89.21 um, each between a tag macro and the ``rd_out[0]`` pin of the tag
above it. The four tags abut in a stack 6 um apart; that pin is an M4 shape
48 nm above the macro's lower edge, and the macro's M4 obstruction fills its
whole outline, so any wire on the pin breaks M4 spacing to the tag below.
The same three markers were in run 08.

Stage summary (``route/summary.txt``): no overflow, 3 markers, 815 slew
misses on the routed parasitics, cell area 26,859 um², utilization 66.1%,
setup -63.1 ps (TNS -0.84 ns), hold -0.6 ps.

3 ECO
=====

``build/l1d/eco/summary.txt`` (route SPEF, both corners in one session):

===========================  ========  ========  =====  ========  ======  =======  ======
Step                         WNS ps    TNS ns    Setup  Hold ps   Slew    Swapped  SLVT %
===========================  ========  ========  =====  ========  ======  =======  ======
Routed database, func        -63.1     -0.84     58     -0.6      815     0        3.2
Vt swap, wires kept, func    -30.8     -0.28     17     -0.7      815     44       3.2
Check session, shift         +1,081.5  0         0      -0.7      815     0        3.2
===========================  ========  ========  =====  ========  ======  =======  ======

The hold figure of the flow's session (-0.7 ps on one endpoint) loads both
corners at once; sign-off, one corner at a time, finds hold met everywhere
(worst +2.0 ps at FF).

4 Sign-off run
==============

``make signoff SIGNOFF_ARGS=--record`` (``signoff run signoff/l1d.toml -j 8
--record``) with the pending list of run 08, at commit 68abe5b (the finish
stage noted 68abe5b-dirty: the working tree held a regenerated
doc/timing_record.rst, uncommitted): SIGNOFF FAIL, 22 checks
passed; ``lvs`` failed only because its pending row has nothing left under
it, ``ir`` and ``clocks`` failed on new misses, and routing, slack and
electrical are open. The record check wrote the figures to
runs/signoff.csv and compared nothing (N/A). Excerpt in runs/10/signoff.txt.

============  ======  ==========================================================
Check         Result  Figures
============  ======  ==========================================================
lock, size,   pass    design 14/14, bench 16/16, coverage 3/3, mutants 2/2,
design, ...           equiv 6/6, gatesim 24/24, rtl 7/7, structure,
                      placement, macros, crossings, grid, power, drc, corners,
                      parasitics, sdc, constrained, exceptions, goals
lvs           pass*   no short, no open; failed only on the stale pending row
routing       open    3 M4 spacing markers at the tag stack; 0 shorts, 0 opens
slack         open    setup func SS -42.9 ps, ``l2_req_ready`` to
                      ``u_miss_queue.u_cg_request.u_icg_region1/ENA``, 20 of
                      22,524 endpoints, TNS -0.354 ns; TT +122.6 ps, FF +190.5
                      ps; hold func and shift +16.2 ps SS, +11.4 ps TT, +2.0
                      ps FF
electrical    open    slew over 70 ps at 812 pins SS, 231 TT, 179 FF; worst
                      265.8 ps at ``clkbuf_leaf_55_clk_port92914/A``
ir            fail    VDD 3.10% (21.7 mV at ``clkbuf_leaf_52_clk_port92914``,
                      125.9, 112.6 um), VSS 2.50%; limit 3%
clocks        fail    13/16: clk port-register skew 71.7 ps SS, 66.8 TT, 64.9
                      FF against 58.8 ps (36 of 4,091 port registers); clock
                      slew 35.5 ps at TT (limit 45)
power         pass    125.9 mW at TT on the workload test
============  ======  ==========================================================

Against run 08 (runs/08-eco-and-signoff.rst): setup -64.9 to -42.9 ps,
slew misses at SS 2,835 to 812, router markers 22 to 3, shorts 19 to 0,
``lvs`` open to pass; IR VDD 1.81% to 3.10% and port skew 46.7 to 71.7 ps
got worse, and so did every clock-tree figure below.

5 Own records
=============

``make own-checks`` and ``make timing-record RUN=10`` (runs/10/,
doc/timing_record.rst):

=====================  ============  ============  ==========
Figure                 Run 10, SS    Run 08, SS    Limit
=====================  ============  ============  ==========
Data transition        148.7 ps      248.8 ps      70 ps
Pins over (data)       785           2,819         0
Clock transition       265.8 ps      178.6 ps      45 ps
clk skew               137.9 ps      88.7 ps       80 ps
clk insertion          431.2 ps      380.7 ps      350 ps
Trunk on M6 and M7     83.5%         87.2%         90%
=====================  ============  ============  ==========

At FF: data 131.1 ps, clock 255.0 ps, skew 112.1 ps, insertion 298.6 ps.
SLVT share 3.5% (``make check-slvt``), texture stages, four-state reset
check, floorplan check and the scan-shift simulation (16 chains) pass.

6 Causes found on this database
===============================

- IR drop. The worst VDD node is the BUFx24 leaf clock buffer
  ``clkbuf_leaf_52`` at the east end of the rows in the lane-6 channel
  (x 116.64 to 127.17 um, between the two data macros of lane 6). Its
  rails reach their only VDD spine at x 117.18 um, 8.7 um away; the rail
  voltage falls steadily from 0.691 V at the spine to 0.678 V at the buffer.
  The next worst VDD node (2.6%) is another leaf buffer at the west end of
  the rows east of the buffer macro (x 225.2 um), where the nearest VDD
  spine lies on the row's end. Rails fed from one end by a spine far from
  the other end drop about four times as much as rails between two
  spines: a grid fault, which the leaf buffers' current exposes.
- Port skew and clock transition. The 36 late port registers are bits 312
  to 347 of the north texture stage, behind the three group buffers
  ``clkbuf_group_clk_118`` to ``120`` on ``clknet_leaf_55``; their clocks
  arrive at 372.6 ps against a mean of 300.9 ps. The leaf buffer
  ``clkbuf_leaf_55`` (146.6, 160.9 um) has the worst clock transition of
  the block at its input (265.8 ps): it is one of five cluster buffers, with
  a load cell, on the net of the last H-tree level's ``clkbuf_4_12__f``
  (162.8, 130.1 um), whose loads span 47 by 66 um (x 119.4 to 166.3, y 94.8
  to 160.9); ``clkbuf_leaf_52``, the worst IR node, is another. The tree
  sizes its buffers on placement parasitics, which see a fraction of such a
  net's routed resistance (runs/09-global-route.rst, section 5).
- Setup. The worst path starts at the L2 input ``l2_req_ready`` (590 ps
  budget) and ends at the enable of a copy of the miss queue's request
  clock gate, which is clocked early (clock-gate enable and L2-in groups,
  -42.9 ps); the register-to-macro group follows at -26.4 ps
  (``u_pipe.field_half`` into a lane-5 data macro's write data), and every
  other group of ``make reports`` has positive slack (runs/10/).
- Routing. The three markers are the abutted tag stack (section 2).
