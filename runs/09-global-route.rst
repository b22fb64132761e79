=====================================================
Run 09: late ready select, grid stacks, slew margins
=====================================================

Run 09 takes four changes, each answering a figure of run 08, from
synthesis to the global route and into the detailed route. It ran in its
own build folder beside run 08's, at the flow's pinned thread counts.

1 Changes
=========

The table gives each change with the run 08 figure that calls for it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Run 08 figure
     - Commit
   * - ``free_available`` and ``marked_open`` select on ``l2_wr_ready`` at
       the flop
     - setup func SS -64.9 ps, ``l2_wr_ready`` to ``u_wcb.free_available``
       (-61.3 ps to ``marked_open``), 15 cells behind 590 ps
     - f2616df (RTL)
   * - Rail-to-spine stacks two cuts wide
     - 19 M3 shorts to VDD and VSS on the landings of seven-cut stacks
     - f2616df (``flow/pdn.tcl``)
   * - Slew and load repaired with a margin before the detailed route, and
       once more after setup repair
     - 2,838 pins over 70 ps extracted, 1,002 on the global-route estimate;
       ``l2_req_addr[1]`` at 242.8 ps on a 64 um wire behind a setup-repair
       buffer
     - f2616df, c98dbc7, 2b7e9c9 (run 09), e70a2f5 (run 10)
   * - Clock wire model 17.6 ohm/um, 0.155 fF/um
     - upper tree nets extracted at 17.6 ohm/um and 0.155 fF/um against the
       M6 figures (11.9 ohm/um); 178.6 ps clock slew at SS
     - f2616df (``flow/cts.tcl``)

The RTL change forms both outcomes of the beat, no entry freed and the entry
of a last beat freed, from registers, and ``l2_wr_ready`` selects between
them in front of the two flops. ``scripts/equiv_wcb 663a9a4`` proves the new
buffer equivalent to the old one (yosys ``equiv_simple`` and
``equiv_induct`` over five cycles, clock gate and RAM replaced by the same
stand-ins in both) in about 4 minutes, and fails on
``tests/cases/wcb_equiv/bad_select.sv``, where the two outcomes of
``free_available`` are swapped. Bench, coverage and mutants pass on the new
RTL.

The failing nets of run 08 were measured on its final database. The sample
below compares each net's routed length (from the DEF) with the span of its
pins, and its extracted resistance and capacitance with the estimate's
32.3 ohm/um and 0.173 fF/um.

================  =========  ==========  ==========  =========  ============
Net               Pin span   Routed      Slew (ps)   ohm/um     fF/um
================  =========  ==========  ==========  =========  ============
net100381         46 um      162 um      241.6       27.3       0.182
net101159         47 um      181 um      223.6       21.0       0.188
net100251         62 um      194 um      171.6       15.6       0.176
net78960          60 um      151 um      192.5       26.9       0.182
net86196          135 um     169 um      248.8       28.6       0.214
net101024         116 um     123 um      161.8       29.8       0.208
================  =========  ==========  ==========  =========  ============

The wires cost what the estimate assumes per micron; the routed length is
what grows. On the same database the placement estimate counts 287 pins
over the limit against 2,835 extracted.

2 Through the clock tree
========================

Figures at SS on placement parasitics, from each stage's summary.

=========================  ==============  ==============
Stage (ps)                 Run 08          Run 09
=========================  ==============  ==============
Placement, WNS / TNS       +1.8 / 0.0      -16.3 / -25.9
Scan, WNS / TNS            -14.6 / -21.6   -52.4 / -175.2
Tree, repaired, WNS / TNS  -29.4 / -102.2  -3.1 / -4.8
Tree, hold WNS             +9.0            +7.6
Clock buffers              336             336
Slew misses (estimate)     322             335
=========================  ==============  ==============

Setup after the tree repair is 26 ps better than run 08's. The
builder placed the same 336 clock buffers as in run 08, so the clock wire
model changed only the sizing pass after it (23 and 13 buffers sized up,
against 26 and 11).

3 Global route
==============

The first global route of the tree's database, before any repair, shows the
grid change:

=====  ==================  ==================  ==========  ==========
Layer  Resources, run 08   Resources, run 09   Use, 08     Use, 09
=====  ==================  ==================  ==========  ==========
M2     691,671             691,814             52.7%       49.5%
M3     877,181             944,473             55.5%       49.4%
M4     722,684             722,073             42.3%       38.3%
M5     806,330             852,828             36.3%       30.3%
M6     989,521             991,378             37.5%       37.2%
M7     710,507             710,507             13.6%       10.1%
=====  ==================  ==================  ==========  ==========

No overflow, 1,187,274 um of wire against 1,284,756 um, 6 min 24 s.

4 Repair with margins
=====================

The first attempt repaired slew at 70% of the limit on global-route
parasitics. Each repeater that the resizer inserts there re-routes the
dirty nets (a stack taken with gdb showed ``resizeToTargetSlew`` in
``GlobalRouter::updateDirtyRoutes``), and after 51 minutes the repair had not
ended, so the run was stopped. The second repaired on placement parasitics
after the global route; detailed placement then crashed in the router's
dirty-net callback (``grt::GlobalRouter::addDirtyNet``, SIGSEGV), since the
new nets came before the incremental mode. The third, commit 2b7e9c9,
repairs on placement parasitics before the global route: 6,273 slew misses
at 49 ps, 5,812 buffers in 3,377 nets and 3,620 cells resized, 2.2% more
area. The global route after it used 36.8% of the resources with no
overflow and 1,209,644 um of wire, and repair on its parasitics at the same
margins inserted 3,904 more buffers in 2,622 nets.

Setup then failed by far more than in run 08:

============================================  ==================  ==================
Global route, SS                              Run 08              Run 09
============================================  ==================  ==================
Slew repair buffers before timing repair      2,138               9,716
Setup before timing repair, WNS / endpoints   -252.1 ps / 1,221   -333.6 ps / 2,710
Setup after 100 repair iterations             -47.9 ps / 57       -128.4 ps / 658
TNS after repair (endpoints)                  -0.80 ns            -19.8 ns
Hold endpoints before hold repair             267                 561
============================================  ==================  ==================

The margins cost the setup, not the global route: on the tree's database,
placement parasitics alone, setup went from -3.1 ps (TNS -4.8 ps) to
-148.4 ps (TNS -27.1 ns) across the first repair, 3,313 cells were sized up
and 125 down, and the worst path (``u_pipe.sequence_state[0]`` to a buffer
entry's mask) gained chains of two to four BUFx2 and BUFx3 repeaters on each
long net, 25 to 37 ps apiece.

After hold repair (561 endpoints, 415 buffers) and the last slew repair
(746 misses, 493 buffers), the stage's summary at the global route read:

=========================  ==============
``summary_global.txt``     Run 09
=========================  ==============
Overflow                   0
Slew misses (70 ps)        461
Utilization                67.5%
Setup WNS / TNS            -273.0 ps / -25.6 ns
Hold WNS                   -18.7 ps
=========================  ==============

Run 09 is judged at the global route as not fit for the detailed route, and
its route session was stopped once it had written this database. A margin
of 15% cost -39.8 ps on the tree's database (placement parasitics), against
-148.4 ps at 30%; a trial with BUFx2 and BUFx3 barred from the repair did
not finish in time to be read. Commit e70a2f5 takes 15% and 10% into the
first two repairs and repairs at the limits after setup and hold repair;
that is run 10, below.

5 Clock tree trials
===================

The tree of run 09 was measured on placement parasitics with the extracted
clock wire figures (17.6 ohm/um, 0.155 fF/um), at SS. On that estimate 150
clock pins break 45 ps, the worst (79.4 ps) at the inputs of the cluster
buffers behind the last H-tree level: each of its 16 buffers drives 6 to 14
cluster buffers spread over its sixteenth of the die, and 13 of them are
already BUFx24. The port buffer's trunk to the root reaches 66.5 ps.
Four trials rebuilt the tree from run 09's scan database:

=====  ===============================================  ==========  ==========  =========  ==========
Trial  Change                                           clk sinks   Spread      Pins over  Worst
                                                        (ps)        (ps)        45 ps      (ps)
=====  ===============================================  ==========  ==========  =========  ==========
09     tree of run 09                                   287 to 340  52.5        150        79.4
t1     ``-sink_clustering_levels 2``                    287 to 340  52.5        150        79.4
t2     ``-sink_clustering_max_diameter 25``             269 to 347  78.1        154        87.9
t3     BUFx24 over 38 ps cloned on its input net,       299 to 361  62.5        99         91.0
       loads split at the median
t4     t3 without clones under the root, then two       282 to 357  75.0        84         75.9
       more sizing rounds
=====  ===============================================  ==========  ==========  =========  ==========

The builder ignored the second clustering level (the same 336 buffers). t3
halves the overloaded leaf nets but clones the two level-1 buffers too, and
the root, a BUFx16f, then drives four BUFx24 inputs at 91 ps, with 21 ps more
insertion. t4 keeps the upper levels and sizes up the parents that the
clones load, and leaves 84 pins over 45 ps, but the spread of the clock
arrivals grows from 52.5 to 75.0 ps. None of the trials is taken into the
flow. A tree that meets
45 ps needs the last H-tree level split without loading the levels above it,
and a root and trunk sized for what they drive; that stays open.

6 Run 10: margins of 15% and 10%
================================

Run 10 repeats the route stage of run 09 from the same tree database, with
commit e70a2f5: slew and load repaired to 85% and 90% of their limits before
and after the global route, and at the limits after setup and hold repair.

============================================  ==================  ==================  ==================
Global route, SS                              Run 08              Run 09              Run 10
============================================  ==================  ==================  ==================
Buffers from slew repair, all rounds          2,138               10,209              4,471
Wire after the first global route             1,284,756 um        1,209,644 um        1,192,868 um
Resources in use, first global route          39.9%               36.8%               36.5%
Setup before timing repair, WNS / endpoints   -252.1 ps / 1,221   -333.6 ps / 2,710   -195.0 ps / 937
Setup after 100 repair iterations             -47.9 ps / 57       -128.4 ps / 658     -21.4 ps / 14
Hold buffers                                  259                 415                 578
Setup at the end of the stage, WNS / TNS      n/a                 -273.0 / -25.6 ns   -33.1 / -0.42 ns
Hold at the end of the stage                  n/a                 -18.7 ps            +10.0 ps
Slew misses (70 ps, estimate)                 1,002               461                 442
============================================  ==================  ==================  ==================

Hold repair and the last slew repair (214 misses, 140 buffers) cost 11.7 ps
of setup after the timing repair. The stage's database after the global
route is kept (``route/l1d_global.odb``), and ``L1D_ROUTE_RESUME=1 make
route`` starts the detailed route from it. Setup after the tree was -3.1 ps,
within a few ps of zero, so the detailed route of run 10 was started from
that database on 12 threads. Its first pass ended with 28,532 markers in
about 28 minutes, against 36,233 in 31 min 34 s on run 08, and the route was
stopped there at the end of the working session; its later passes, the ECO,
the finish and the sign-off run of run 10 have not run.
