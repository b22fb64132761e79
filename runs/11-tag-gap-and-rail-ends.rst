==============================================
Run 11: tag gap, rail-end spines, ECO revert
==============================================

Run 11 is the RTL of commit f2616df with two changes that answer causes
found on run 10 (runs/10-route-and-signoff.rst, section 6), built from an
empty ``build/`` in its own worktree (``make eco``, then the finish stage,
the views and ``signoff run signoff/l1d.toml -j 8 --record``):

- Commit 74149fa, floorplan: the four tag macros stand 0.288 um (six M4
  tracks) apart instead of abutting, so that each tag's ``rd_out[0]`` pin,
  an M4 shape 48 nm above its lower edge, can be reached without breaking
  M4 spacing to the tag below (run 10: three M4 Metal Spacing markers, one
  at each inner edge).
- Commit 59c1924, grid: rail-end spines. Rows stop at the macros' halos, so
  a rail beside a macro is fed from one end only; run 10's worst VDD node
  was a BUFx24 leaf clock buffer 8.7 um from its channel's only VDD spine.
  The grid stage now adds an M7 spine of a rail's own net wherever a rail
  end lies more than half a spine pitch (5.4 um) from one, 1 um inside the
  end and at least 1 um from every other spine, reads the spines back after
  pdngen and stops (FLW-0073) on a rail end still out of reach. On this
  floorplan it adds 16 spines (9 VDD, 7 VSS): at the core's west and east
  edges, beside the tags, in the three lane channels and east of the buffer
  macro. ``make grid-selftest`` runs the stage without them and must see
  FLW-0073 (16 rail segments out of reach); it does, and CI runs it.

A third change came from the run itself: commit c241484 (ECO) puts a
reverted resize back at its old origin; see section 4.

1 Tree and global route
=======================

=============================================  ==================  ==================
Figure                                         Run 10              Run 11
=============================================  ==================  ==================
Setup after the tree repair, WNS / TNS         -3.1 ps / -4.8 ps   -0.3 ps / -0.3 ps
Hold after the tree repair                     +7.6 ps             +9.2 ps
Tree summary: clock buffers, slew misses       336, 335            330, 275
Global route: wire                             1,192,868 um        1,229,116 um
Global route: M3 / M5 / M7 resources           944,473 / 852,828   931,888 / 840,690
                                               / 710,507           / 682,993
Global route: overflow                         0                   0
Setup after 100 repair iterations              -21.4 ps / 14       -37.1 ps / 28
Hold buffers                                   578                 255
End of stage: setup WNS / TNS                  -33.1 ps / -0.42 ns -81.1 ps / -0.36 ns
End of stage: hold, slew misses (estimate)     +10.0 ps, 442       +10.0 ps, 321
=============================================  ==================  ==================

The extra spines cost 3.9% of the M7 resources and 1.3 to 1.4% of M3 and
M5, with no overflow. The last repairs (hold, then slew at the limits) cost
44 ps of setup on one path, against 11.7 ps in run 10.

2 Detailed route
================

31 passes were allowed; the router reached 0 markers after pass 7 and
stopped there, in 49 min on 12 threads (peak 37.1 GB):

=====  =======  =====
Pass   Markers  Time
=====  =======  =====
0      24,118   11.8
1      5,725    16.0
2      4,821    11.7
3      265      6.0
4      17       0.9
5      6        0.3
6      6        0.3
7      0        1.9
=====  =======  =====

Wire 1,066,489 um (M2 174,302, M3 288,929, M4 203,496, M5 151,220, M6
204,303, M7 44,236), 1,073,808 vias. The tag gap removed the three M4
markers of runs 08 and 10. Stage summary: 0 markers, 672 slew misses on the
routed parasitics (run 10: 815), setup -103.8 ps (TNS -1.25 ns, 51
endpoints), hold +4.5 ps.

3 Setup: the request clock gate of the miss queue
=================================================

The worst endpoint after the route is ``u_miss_queue.u_cg_request.u_icg/ENA``,
the enable of the miss queue's request clock gate, from the L2 input
``l2_req_ready``, the same path family as run 10's worst (-42.9 ps at
sign-off, ``u_icg_region1``, a copy of the same gate). The port is on the
east edge and the miss queue is placed in the west band beside the tags and
the LSU port: its register ``u_miss_queue.l2_req_valid`` stands at x 45.5 um
in run 10 and at x 36.2 um in run 11, so the input crosses about 200 um of
the die inside its 590 ps budget, and the gate copy is clocked early.
Global placement moved the miss queue 9 um further west in run 11, and the
path lost about 40 ps.

4 ECO
=====

The first ECO session stopped at FLW-0065: "Vt swap changed the layout: 0
cells added, 1 moved". The resizer's swaps included five size-ups, which
the session reverts because they change a cell's outline; one of them had
also moved its cell, and the revert restored the master but not the
position. Commit c241484 restores the old origin of every instance whose
master has its old outline and pins again; the checks after it are
unchanged. With it (``build/l1d/eco/summary.txt``):

===========================  ========  ========  =====  ========  ======  =======  ======
Step                         WNS ps    TNS ns    Setup  Hold ps   Slew    Swapped  SLVT %
===========================  ========  ========  =====  ========  ======  =======  ======
Routed database, func        -103.8    -1.25     51     +4.5      672     0        3.4
Vt swap, wires kept, func    -99.0     -0.29     3      +4.5      672     92       3.5
Check session, shift         +1,094.6  0         0      +4.5      672     0        3.5
===========================  ========  ========  =====  ========  ======  =======  ======

Threshold swaps took 48 of the 51 endpoints; the request gate's enable
stays at -99.0 ps (the resizer reached -63.4 ps only with the five
size-ups that the wires do not allow).

5 Sign-off run
==============

``signoff run signoff/l1d.toml -j 8 --record`` on the final database of
commit a51e203, in the run's worktree (no lock folder lies beside it, so
``lock`` reads N/A there; it passes in the main checkout), with run 10's
pending list less its routing and ir rows: SIGNOFF FAIL, 24 checks passed;
``clocks`` failed only because the pending row of run 10's port skew had
nothing left under it (the row is removed), and slack and electrical are
open. Excerpt in runs/11/signoff.txt.

============  ======  ==========================================================
Check         Result  Figures (run 10 in brackets)
============  ======  ==========================================================
size, design, pass    design 14/14, bench 16/16, coverage 3/3, mutants 2/2,
bench, ...            equiv 6/6, gatesim 24/24, rtl 7/7, structure, placement,
                      macros, crossings, grid, power, corners, parasitics, sdc,
                      constrained, exceptions, goals
routing       pass    no marker, no short, no open (3 M4 spacing markers)
lvs           pass    (pass)
drc           pass    (pass)
ir            pass    VDD 1.42%, 9.9 mV at ``wire101098`` (198.6, 58.1 um);
                      VSS 2.44%, 17.1 mV at ``clkbuf_group_clk_83`` (95.9, 2.2
                      um) (VDD 3.10%, VSS 2.50%)
clocks        pass*   port-register skew 43.3 ps at SS, 42.8 TT, 43.0 FF
                      against 58.8 ps (71.7 ps); clock slew 32.4 ps at TT
                      (limit 45); failed only on the stale pending row
slack         open    setup func SS -106.9 ps, ``l2_req_ready`` to
                      ``u_miss_queue.u_cg_request.u_icg/ENA``, 8 of 22,501
                      endpoints, TNS -0.320 ns; TT +76.2 ps, FF +152.9 ps
                      (-42.9 ps, 20 endpoints, TNS -0.354 ns); hold +21.6 ps
                      SS, +6.8 ps FF in both modes (+16.2, +2.0)
electrical    open    slew over 70 ps at 672 pins SS, 188 TT, 161 FF; worst
                      183.2 ps at ``u_pipe.u_cg_p3.u_icg_region28/CLK`` (812,
                      worst 265.8 ps)
power         pass    126.0 mW at TT on the workload test (125.9 mW)
============  ======  ==========================================================

A second run with the clocks row removed is recorded in section 7.

6 Own records
=============

``make own-checks``, ``make report-excerpts EXCERPT_DIR=runs/11`` and
``make timing-record RUN=11`` (runs/11/, doc/timing_record.rst):

=====================  ============  ============  ==========
Figure                 Run 11, SS    Run 10, SS    Limit
=====================  ============  ============  ==========
Data transition        143.4 ps      148.7 ps      70 ps
Pins over (data)       641           785           0
Clock transition       183.2 ps      265.8 ps      45 ps
Pins over (clock)      141           214           0
clk skew               124.1 ps      137.9 ps      80 ps
clk insertion          424.6 ps      431.2 ps      350 ps
Trunk on M6 and M7     83.8%         83.5%         90%
=====================  ============  ============  ==========

At FF: data 135.1 ps, clock 173.7 ps, skew 95.4 ps, insertion 289.7 ps
(met). SLVT share 3.7%; texture stages, four-state reset check, floorplan
check and the scan-shift simulation (16 chains) pass. Of the setup groups
of ``make reports`` only the clock-gate enable and L2-in groups miss
(-106.9 ps); register to macro is +22.4 ps (run 10: -26.4 ps).

7 Second sign-off run
=====================

``signoff run signoff/l1d.toml -j 8 --out build/signoff/confirm`` on the
same database, at commit 00d93fb (clocks row removed, runs/signoff.csv from
the first run), took 28 minutes: SIGNOFF OPEN, 26 checks passed, slack and
electrical open with the figures of section 5, and the record check passed
(21 of 21 figures within 2% of runs/signoff.csv). ``lock`` reads N/A in the
worktree (section 5). Excerpt in runs/11/signoff_confirm.txt.

8 What is left
==============

- Setup: every miss is ``l2_req_ready`` into the miss queue's request clock
  gate (section 3). The answer lies in the floorplan (the miss queue's L2
  side by the east edge) or in the RTL (``l2_req_ready`` taken into a
  register before the gate's enable, a change under the freeze that needs
  this report line); threshold swaps do not reach it.
- Transition: 672 pins at SS, the worst at clock-gate copies' clock pins.
- Clock tree: skew, insertion, clock transition and trunk share, as in
  section 6.
