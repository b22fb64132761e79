=====================================
Run 08: first full detailed route
=====================================

Run 08 is the RTL of commit 7795100 (the setup changes of run 07) through the
flow of commit 1d4b7b9, from an empty ``build/`` on a new machine. Its
stages up to the clock tree repeat run 07 to the last figure (synthesis,
placement +1.8 ps, scan -14.6 ps, tree -29.4 ps / -0.10 ns with hold +9.0
ps), which shows that the flow repeats at its pinned thread counts. The
route stage then ran alone on the machine (12 threads), and for the first
time the router ran past its second pass.

Global route and repair
=======================

Global route: 9 min 30 s, no overflow, 39.9% of the resources in use,
1,284,756 um of wire (M2 52.7%, M3 55.5%, M6 37.5%, M7 13.6%). Repair on the
global-route parasitics took about 35 minutes on one core: repair_design
inserted 2,138 buffers for 1,386 slew misses, setup repair went from -252.1
ps (the clock-gate enable ``u_miss_queue.u_cg_fill_data.u_icg_region43/ENA``
before the slew repair) to -47.9 ps on 57 endpoints (TNS -0.80 ns, worst
``u_wcb.marked_open``), and hold repair added 259 buffers, mostly on scan
inputs.

Detailed route
==============

The router ran 31 passes (0 to 30, ``-droute_end_iter 30``) in 3 h 26 min on
12 threads, with a peak of 40.7 GB. Markers after each pass:

=====  =======  ========  =====  =======  ========
Pass   Markers  Time      Pass   Markers  Time
=====  =======  ========  =====  =======  ========
0      36,233   31:34     16     65       2:25
1      9,757    34:04     17     94       6:52
2      8,851    26:28     18     56       2:00
3      1,452    16:03     19     55       1:39
4      663      6:54      20     54       1:42
5      432      3:52      21     53       1:50
6      257      2:43      22     53       1:20
7      197      3:37      23     52       3:11
8      122      3:15      24     52       1:20
9      115      4:42      25     78       5:47
10     79       2:49      26     51       3:36
11     71       2:02      27     51       1:29
12     69       2:28      28     22       about 17
13     67       2:14      29     22       0:40
14     66       2:10      30     22       1:53
15     65       2:22
=====  =======  ========  =====  =======  ========

The first pass left more than run 06 (36,233 against 30,028), as the global
route of run 07 had 14% more wire. Detailed wire is 1,119,112 um (M2 178,362,
M3 292,480, M4 213,646, M5 169,226, M6 207,925, M7 57,470). Pass 28, the
router's first "stubborn tiles" pass, took the count from 51 to 22, and
passes 29 and 30 left it there.

The 22 markers in ``build/l1d/route/drc.rpt``: 19 shorts and 3 metal-spacing
markers, all on M3 but one. 18 of the shorts are between a signal net and VDD
or VSS, each 18 by 34 nm, in the north band (y 155 to 162 um, under the
north texture stage and the M7 tag stripes) and at the south edge near x 90
um (y 5.9 to 8.1 um); one is a tag-macro read-data net against the macro's
own obstruction. A probe of the grid's special wires at four of
them (x 90.1, 117.3, 138.6 and 192.8 um) finds each on the M3 landing of a
full via stack from an M7 stripe down to an M1/M2 rail (VIA23, VIA34 and
VIA45 of seven cuts each, 0.5 um wide, one on every rail that the stripe
crosses). The router's signal wire crosses that landing on M3. The fix lies
in the grid (fewer or narrower stacks from the M7 stripes in the dense
bands, or stripes that step down only at M5), not in a longer route.

Results at the end of the route stage
=====================================

From ``build/l1d/route/summary.txt`` (OpenRCX extraction, both corners
loaded in the stage's session):

==========================  ============
Figure                      Run 08
==========================  ============
Router markers              22
Antenna violations          0
Slew violations             2,838 pins
Cell area                   26,641 um2
Utilization                 65.6%
Setup WNS at SS             -58.7 ps
Setup TNS at SS             -1.64 ns
Hold WNS                    +3.8 ps
==========================  ============

Setup came out 10.8 ps worse than at global route, and 2,838 pins break the
70 ps transition limit on the extracted wires, against 1,002 on the
global-route estimate.

Sign-off timing on the routed database
======================================

``signoff run --only timing`` (12 cores, own output folder) judged a
database read back from the route stage's DEF, before the ECO; it is no
sign-off run. Its clocks, sdc, constrained and exceptions checks had not
reported after 35 minutes, when the working session ended, so clock skew,
insertion and trunk share of the routed tree are not measured. The checks
that reported gave:

==========================  =====================================================
Check                       Run 08, routed, before the ECO
==========================  =====================================================
parasitics, corners         pass
slack                       41 of 42 items; setup func SS -65.0 ps,
                            ``l2_req_ready`` to
                            ``u_miss_queue.u_cg_request.u_icg_region1/ENA``,
                            93 of 22,520 endpoints, TNS -1.78 ns; TT +347.4 ps,
                            FF +403.9 ps; hold func +6.9 ps at SS, +5.5 ps at
                            FF; shift hold met at every corner, ``scan_out``
                            included (run 05: -31.3 ps)
electrical                  7 of 13 items; slew over 70 ps at 2,838 pins (SS),
                            520 (TT), 383 (FF), worst 248.8 ps at
                            ``place86193/A`` and 242.8 ps at the output
                            ``l2_req_addr[1]``
==========================  =====================================================

The worst setup path starts at an input port and ends at a clock-gate
enable: the L2 ready input decides the request gate within the same cycle.
The worst slews are on the L2 outputs, which drive the specification's 44 fF
port load, and on repair buffers of the route stage, so the port drivers need
the strength for that load and the ECO stage's repair on routed parasitics
has to run.

What stopped the run
====================

The route script ended with an error when markers were left (FLW-0032), and
the stage's database was lost with it (make removed the target when the
chain was stopped). The DEF that the stage had saved holds the same
placement and wires, and a database was read back from it for the sign-off
timing run below. The route stage now warns on leftover markers and keeps
its database, so that the ECO stage, whose router works on them again, runs
next. The ECO, fill, GDS, views and a full ``signoff`` run of this database
are not done: with the route at 3 h 26 min they did not fit the working
session.

Findings for the next run
=========================

- A full route on this machine takes about 4 h 15 min from the tree
  database (global route and repair 50 min, detailed route 3 h 26 min) and
  must run alone (40.7 GB peak of 48 GB).
- The leftover markers lie on the M3 landings of the M7-to-rail via stacks
  in the north band and at the south edge; they are for the grid, not the
  router.
- The transition misses grow from 1,002 at global route to 2,838 routed:
  the repair at global route under-estimates the routed wire, so the ECO
  stage's repair_design on the routed parasitics carries them.
- Setup misses by 58.7 ps routed; the ECO stage's sizing and Vt swaps are
  the next lever, then the input-port and compare paths of run 07.
