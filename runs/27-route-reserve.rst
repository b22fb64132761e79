=================================================================
Runs 26 and 27: the reset copies laid out, and the route's reserve
=================================================================

Runs 26 and 27 lay out the RTL of commit c7eae43: the three port copies
of the synchronized core reset load from ``rst_n_sync`` instead of the
synchronizer's first stage, which run 25's crossings check barred, and
the L2 read request fields are kept nets, so that the load select meets
them at the request registers (run 25's worst path). Both are ``make
signoff THREADS=14 SIGNOFF_ARGS=--record`` from an empty ``build/``.

1 Netlist, placement and tree
=============================

Synthesis gave 52,387 cells, 47,701 of them logic cells without buffers
and ties, and 9,849 flops (run 25: 52,223 and 47,507). In the netlist the
D input of each ``l2_req_addr`` register is an OA21 and a NAND on the kept
field ``request_next_addr``, the register's output and the load select.
The scan stage stitched 9,842 flops into 16 chains of 615 or 616 with 7
flops off them. Run 26's placement and tree-stage figures, as its log
gave them, and run 27's summary files agree to the last digit:

=================================  ===========  ===========
Stage (summary files)              Run 25       Runs 26, 27
=================================  ===========  ===========
Tie cells added before placement   24           24
Placement, setup (ideal clocks)    +5.5 ps      +3.7 ps
Placement estimate, M6 overflow    552          1,202
Scan stage, setup                  n/a          -30.7 ps
Tree stage, clock buffers          337          344
Tree stage, setup after repair     -25.6 ps     -36.3 ps
Tree stage, TNS                    -0.12 ns     -0.09 ns
Tree stage, hold after repair      +9.9 ps      +10.0 ps (shift)
=================================  ===========  ===========

On the tree database with placement parasitics the worst endpoints are
``u_wcb.read_entry[0]`` (-36.8 ps) and ``u_miss_queue.l2_req_id[1]``
(-27.4 ps); the ``l2_req_addr`` registers that ended run 25 are no longer
among them. The placement estimate's M6 overflow doubled against run 25;
677 of the 1,152 congested cells of its congestion report lie in the
channel north of the top macro row (y 140 um and above).

2 Run 26: the global route detours
==================================

Run 26 started at commit c7eae43 and was cut off by a shutdown
of the machine during its route stage, with its log and build folder; the
figures below were read from the log while it ran. The global route (clock
nets first, signals around them, 25% of the tracks of M2 to M7 in
reserve) had no overflow. Slew repair on its parasitics inserted 4,526
buffers for 3,004 violations, after which setup stood at -258.5 ps; the
100 iterations of setup repair ended at -213.6 ps with 596 violating
endpoints, led by the buffer's ``entry_mask`` registers
(``u_wcb.g_entry[9].entry_mask[20]``), which the tree stage's placement
estimate had given +73 to +85 ps.

3 Diagnosis on the tree database
================================

Run 27 rebuilt the tree database (identical figures, section 1), and
copies of the route stage, stopped after the first global route with its
estimate written before any repair (4 or 3 threads, not committed), gave:

=======================================  =========  ========  =============
Global route of the signal nets          Setup      TNS       Nets 100 um
(clock nets first in each)                                    over span
=======================================  =========  ========  =============
25% reserve on M2 to M7 (the stage)      -272.1 ps  -18.9 ns  318
as above, critical nets 10%              -272.1 ps  -18.9 ns  not counted
20% reserve                              -198.6 ps  -16.9 ns  235
15% reserve                              -115.7 ps  -4.5 ns   80
=======================================  =========  ========  =============

M6 keeps its 5% reserve in every row. On the worst path (the fill
sequencer's ``fill_row_buffered[0]`` through the buffer's write select to
``u_wcb.g_entry[0].entry_mask[16]``), one net, ``net67286``, spans 111 um
between its three pins at y 148 to 156 um and was routed 483 um long
(82.5 fF, 245.7 ps of wire delay at SS): it left the north channel, ran
south to y 26 um over the macro field on M5 and M7, and came back. Maps
of the guides' use per layer show M2, M4 and M6 full along the north
channel; 1,014 signal nets were routed more than 50 um longer than their
span. The signal route is the incremental one that routes each net
around the clock routes (run 25, section 4), and critical-net priority
did not change it.

Commit 4f0a1ba therefore keeps 15% of M2 to M7 in reserve in the route
stage (M6 5%); placement keeps 25% for its congestion estimate.

4 Run 27: route stage
=====================

Run 27 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` at commit
4f0a1ba from run 27's own tree database (the first start at e849212 went
to the tree stage and was stopped in its route stage for the change).

The route stage started at 13:59. Slew repair on placement parasitics
inserted 2,607 buffers (2,061 violations); the clock nets took 1 s and
the 91,058 signal nets around them routed with no overflow. Slew repair
on the global route's parasitics then inserted 3,848 buffers in 2,495
nets (2,664 violations) and took setup from the -115.7 ps of the trial to
-254.7 ps (854 violating endpoints, worst
``g_lane[7].u_data_lane.field_data[39]``). Setup repair worked on the
worst endpoint only, as the stage asks: 100 iterations took it to
-91.6 ps, and its closing threshold swaps (952 cells) to -53.4 ps with 61
endpoints violating (TNS -0.87 ns), worst ``u_miss_queue.l2_req_id[1]``.
Hold repair added 395 buffers (+10.0 ps). After the 412 output drivers
were moved to their pins, the last slew repair inserted 608 buffers in
373 nets, and the stage's summary read -85.7 ps (TNS -1.31 ns, hold
+9.8 ps, 14 slew violations, 67.3% utilization; run 25: -54.1 ps, TNS
-0.71 ns). The detailed route started at 15:24.

The detailed route (12 threads, up to 39.8 GB) left 46,455 markers after
its first pass (run 25: 32,786), then 15,089, 14,370, 4,356, 2,967,
2,097, 1,676, 1,404, 1,116, 927, 571, 293, 246, 150 and 83 after the
fifteenth, each pass from the fifth to the fifteenth taking 4 to 9
minutes (run 25's whole detailed route took 51 min), then 59, 56, 55,
32, 31, 27 and 27 after the twenty-second, and 4 after the twenty-third,
which the log, buffered while the run went on, showed only once the run
was stopped. After the ninth pass most markers were on M2
(251 shorts, 192 end-of-line keep-outs) and M4 (144 keep-outs, 51
shorts). After the fifteenth pass the 83 markers were
shorts (32), end-of-line keep-outs (21) and spacing faults (22) on M2 to
M5. The run was stopped during the twenty-fourth pass, 3 h 5 min after
the detailed route began; the stage writes its database only at its end, so
run 27 left no routed database, and ECO, finish and sign-off did not
run.

5 What run 27 leaves
====================

- No layout of the RTL of c7eae43 is signed off; the README's figures are
  run 25's. Run 27's route stage took 1 h 25 min to the start of its
  detailed route, which ran 3 h 5 min without finishing; the ECO,
  finish and sign-off took about 1 h 30 min on run 25.
- The detailed route at 15% reserve started from 42% more markers than
  run 25's, needed 15 passes to reach 83 and stood at 27 after passes 21
  and 22 and at 4 after pass 23. Run 28 routes the same database to its
  end (runs/28-route-resume-and-signoff.rst).
- Slew repair on the global route's parasitics, at 85% of the transition
  limit, took setup from -115.7 to -254.7 ps in one step; setup repair,
  which works on the worst endpoint only (``-repair_tns 0``) for 100
  iterations, recovered to -53.4 ps and the last slew repair lost 32 ps
  again. A copy of the stage stopped after that first slew repair was
  started on run 27's tree database to find the nets that cost it, and
  was ended before its report.
- The M6 overflow of the placement estimate (1,202 edges, against 552 on
  run 25; 677 of the report's 1,152 congested cells north of y 140 um)
  and the full north channel in the global route's use of M2, M4 and M6
  go with the detours; placement itself was not changed.
- The CI rehearsal of ``.ci/run`` in a clean clone with an empty home at
  commit 756226a passed in 1,265 s, with both caches missing.
- Setup at SS, crossings on the final database, transition, the clock
  transition and trunk share stand as run 25 left them (README, section
  Status; ``signoff/pending``).
