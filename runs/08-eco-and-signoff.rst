=====================================================
Run 08, continued: ECO, GDS and the full sign-off run
=====================================================

This record continues runs/08-full-route.rst on the same machine and
``build/`` folder. The route stage's database had been lost when the chain
stopped (FLW-0032, since made a warning), so the route database used below
is the one read back from the stage's DEF (``read_def`` into an empty
database after ``read_physical``); it holds the same placement, wires and
22 router markers.

1 Routed repair (ECO_KIND=route), flow of commit f0a6315
=========================================================

``make -o build/l1d/route/l1d.odb eco ECO_THREADS=10``:

==================================  ==========================================
Session                             Result
==================================  ==========================================
shift, hold repair (10 ps margin)   99 hold buffers on 100 endpoints, 198 nets
func, repair_design                 1,229 slew misses, 1,026 buffers, 246 cells
                                    resized
func, setup repair (sizing, Vt)     -67.1 to -40.8 ps on the resizer's own
                                    estimate (new nets without wires), 51
                                    cells resized, 2 endpoints left
func, hold repair                   1 hold buffer
func, changes                       1,027 cells added, 285 resized, 2,669 nets
                                    changed, 1,444 wires destroyed
func, router (10 threads)           pin access 7 min, then 21 passes in
                                    148 min, peak 41.9 GB
==================================  ==========================================

Router markers after each pass (pass time in minutes):

=====  =======  =====  =====  =======  =====  =====  =======  =====
Pass   Markers  Time   Pass   Markers  Time   Pass   Markers  Time
=====  =======  =====  =====  =======  =====  =====  =======  =====
0      26,010   30.4   7      281      2.9    14     261      4.8
1      1,472    28.9   8      275      2.7    15     260      5.2
2      962      8.7    9      272      3.1    16     260      5.8
3      448      5.1    10     264      3.5    17     435      5.2
4      329      3.3    11     264      3.6    18     388      6.6
5      307      2.8    12     264      3.8    19     386      6.0
6      284      2.7    13     264      5.3    20     382      7.3
=====  =======  =====  =====  =======  =====  =====  =======  =====

The first pass took every net again, as in the test on run 05
(runs/05-eco.rst): the router does not keep the wires of a routed database.
The 382 markers left after pass 20 (218 shorts, 103 end-of-line keep-out,
31 metal spacing, 20 end-of-line spacing, 10 cut rules; 254 on M2, 51 on
M3, 48 on M4) are spread over the field, most around y 100 and 140 um. The
route stage had left 22 after 31 passes.

The session then stopped with FLW-0057: 394 nets had no wires. All 394 had
no global-route guide either. A database read back from DEF keeps wires but
no guides (0 of 91,605 nets on the route database, against 89,225 of 89,236
after a global route), and the incremental global route gives guides only to
the nets that repair changes, so nets whose wires the round destroyed for a
resized cell or a port driver reached the router with neither. Commit
76f76b3 gives every net guides by a full global route when a database has
none (FLW-0064), and stops a round before the router when a changed net has
no guide (FLW-0063).

Findings: on this block a routed repair costs a full detailed route (about
2.5 h on 10 threads), and 21 passes leave more markers than the route stage.
The transition repair it needs belongs before the route stage's detailed
route, not after it.

2 Threshold swap on the routed database (ECO_KIND=vt), commit 8cfac62
=====================================================================

Since the threshold flavours of an ASAP7 cell share its outline and pins, a
swap keeps every wire. The vt kind of the ECO stage runs the resizer's
``vt_swap`` move alone (no pin swaps, no buffers), puts back any swap that
changes a cell's outline or pins, and stops (FLW-0065) if a cell moved or
was added or a net changed. On the route database of run 08, from
``build/l1d/eco/summary.txt`` (route SPEF, both corners loaded):

===========================  ========  ========  =====  ========  ======  =======  ======
Step                         WNS ps    TNS ns    Setup  Hold ps   Slew    Swapped  SLVT %
===========================  ========  ========  =====  ========  ======  =======  ======
Routed database, func        -58.7     -1.64     86     +3.8      2,838   0        2.8
Vt swap, wires kept, func    -49.8     -0.11     3      +3.8      2,835   55       2.9
Check session, shift         +1,061.8  0         0      +3.8      2,835   0        2.9
===========================  ========  ========  =====  ========  ======  =======  ======

The resizer's own moves also sized four buffers up; those four were put
back (FLW-0066). The two paths that stay below zero start at the input
``l2_wr_ready`` and end at ``u_wcb.free_available`` (-49.8 ps) and
``u_wcb.marked_open`` (-44.9 ps): 590 ps of the 1,176 ps cycle are the L2
input budget, the capture flop is clocked 52 ps before the launch
reference, and the 15 cells between are SLVT already, one of them behind a
long wire (100 ps on an AND2x4). A threshold swap cannot reach them.

A first full ``signoff`` run on the GDS of commit 8cfac62 was stopped
after its first 17 checks, which had found three faults of the flow:

- lvs: 149 of 91,607 nets open. The route database has wires on every net,
  the ECO's database lacked them on 149: the resizer's cell replacement
  drops the wires of the nets around a swapped cell, while a plain
  ``swapMaster`` keeps them (tried on one cell). The vt session now only
  writes its swaps, a vt_apply session applies them to the routed database
  by ``swapMaster`` and stops if a net loses its wires (FLW-0069), and the
  check session stops on any signal net without wires (FLW-0071), commit
  f7e3d41. The applied swaps give the same -49.8 ps, 3 endpoints.
- grid and ir: 874,442 supply pins on no net. The supply rules of the grid
  stage travel in the database but not through a DEF, so the finish stage's
  ``global_connect`` had no rule to apply (ODB-0378). The finish stage now
  states the two rules itself.
- crossings: the entry for pclk chain ends at ``scan_out`` named
  ``u_apb_regs.access_wait`` and ``u_apb_regs.u_sync_pclk.q[1]``, which
  ended chains in run 05 but not in run 08 (its three pclk chain ends are
  ``apb_prdata`` flops); the entry now names those.

The same run had passed lock, size, design, bench, structure, placement,
coverage, equiv, gatesim, mutants, macros and power, and found 2 shorts in
lvs (VDD and VSS each to three signal nets, the route's M3 markers at the
grid stacks).

3 Grid trial: narrower rail-to-spine stacks
===========================================

The 22 route markers sit on the M3 landings of the stacks from the M7
spines down to the M2 rails, seven cuts (0.5 um) wide on every rail. The
stacks' single V5 cut limits their conductance anyway, so the trial gave the
M2-to-M7 connection ``-max_columns 2`` (0.106 um landings) in a copy of the
grid stage, rebuilt the grid on two databases of run 08 and compared:

===================================  ==============  ==============
Figure                               Grid of run 08  Two-cut stacks
===================================  ==============  ==============
M3 resources at global route         877,181         944,473 (+7.7%)
M5 resources at global route         806,330         852,828 (+5.8%)
Overflow at global route             0               0
Global-route wire (tree database)    1,284,756 um    1,313,093 um
``signoff --only ir`` VDD, routed    2.01%           2.19%
``signoff --only ir`` VSS, routed    2.72%           2.87%
===================================  ==============  ==============

Global route was run on the tree database of run 08 on 2 threads, once as
it was (1,284,756 um, the route stage's figure to the micron) and once with
the grid rebuilt; ``ir`` was run on the
route database of run 08 with the grid rebuilt under its wires. Both grids
meet the 3% limit on these cells; the narrow stacks cost 0.15 points of
drop and leave VSS 0.13 points from the limit. The trial's effect on the
detailed router was not measured (it needs a full route), so the grid of run
08 stays in the flow.

4 Full sign-off run
===================

``signoff run signoff/l1d.toml --record -j 12`` on the final database and
GDS of commit f7e3d41 (run 08: route stage of commit 1d4b7b9, ECO and finish
of commit f7e3d41) took 48 minutes. Verdict: SIGNOFF FAIL, 21 checks passed;
rtl, ir and drc failed only because their pending rows had nothing left
under them (the rows are removed), and routing, lvs, slack and electrical
are open. Without those three rows the verdict is SIGNOFF OPEN.

============  ======  ==========================================================
Check         Result  Figures
============  ======  ==========================================================
lock, size,   pass    design 14/14, bench 16/16, coverage 3/3, mutants 2/2
design,               (control survivors 97, 98, 99, 109), equiv 6/6, gatesim
bench, ...            24/24, structure, placement, macros, crossings, grid
rtl           pass    every compare point proved but 12 age-table bits of
                      32,771, which rest on 20,000 random cycles
clocks        pass    16/16: clk port skew 46.7 ps at SS (limit 58.8), clock
                      slew 33.9 ps at TT (limit 45)
sdc,          pass    23/23, 19/19, 3/3
constrained,
exceptions
ir            pass    VDD 1.81% (12.7 mV at a dirty-macro clock buffer), VSS
                      2.66% (18.6 mV at a leaf clock buffer), limit 3%
drc           pass    258 rules on 85 of 425 windows; 117,533 markers in 17
                      rules that stock blocks break too are not judged
power         pass    126.6 mW, workload test, TT
slack         open    setup func SS -64.9 ps, ``l2_wr_ready`` to
                      ``u_wcb.free_available``, 15 of 22,520 endpoints, TNS
                      -0.219 ns; TT +109.3 ps, FF +182.4 ps; hold func +6.9
                      ps SS, +5.5 ps FF; shift hold met (output hold at
                      ``scan_out[0]`` +26.5 ps at FF)
electrical    open    slew over 70 ps at 2,835 pins SS, 520 TT, 383 FF; worst
                      248.8 ps at ``place86193/A``, 242.8 ps at
                      ``l2_req_addr[1]``; capacitance met
routing       open    19 M3 shorts to VDD or VSS at the grid's via stacks, 3
                      M4 spacing markers at the tag macros' ``rdata[0]``
                      pins; no open, nothing above M7
lvs           open    2 shorts (VDD and VSS, each to three signal nets: the M3
                      shorts above); no open of 91,607 nets
============  ======  ==========================================================

Sign-off reads setup 15 ps worse than the flow's own session (-49.8 ps):
it times each corner alone with its own derates. The own records of the
same database (``make reports timing-record``, runs/08/ and
doc/timing_record.rst) add what sign-off does not judge against the
specification's clock targets:

=====================  =============  ==========  ======
Figure                 Run 08, SS     Limit       Run 05
=====================  =============  ==========  ======
clk insertion          380.7 ps       350 ps      432.6
clk skew               88.7 ps        80 ps       118.6
clk skew at FF         72.1 ps        80 ps       69.4
Clock transition       178.6 ps       45 ps       63.8
Trunk on M6 and M7     87.2%          90%         87.9%
=====================  =============  ==========  ======

The clock transition at SS is worst at ``clkbuf_leaf_55_clk_port92694/A``
(196 clock pins over 45 ps at SS, 38 at FF), the input of leaf buffers
whose driving trunk net is long; sign-off's clock slew item reads the
typical corner (33.9 ps); the clock report reads 183.1 ps at FF. Insertion
and skew improved on run 05 but still miss at SS, and meet at FF.

5 Findings for the next run
===========================

- The flow must reach the routed database with its transition repair done:
  the route stage's repair at global route under-estimates the routed wire
  (1,002 misses estimated, 2,835 routed), and a repair after routing costs a
  full detailed route. Repair at global route with a slew margin, and give
  the L2 and APB output drivers the strength for 44 fF before routing.
- The L2 input paths (``l2_wr_ready`` into the buffer's free and open
  flags, -64.9 ps) need logic or placement work; every other path group
  misses by 11.5 ps at most (``lsu_req_valid`` to a clock-gate enable, and a
  register to the buffer macro's chip enable), runs/08/timing_func_ss.txt.
- The M3 shorts at the grid stacks stay until the grid changes; the
  two-cut stacks of section 3 give M3 7.7% more room for 0.15 points of IR.
- The clock trunk's leaf feeds at SS (178.6 ps) and the insertion of 380.7
  ps need stronger trunk buffers or one more level.

6 Release run
=============

``signoff run signoff/l1d.toml --release -j 12 --out build/signoff/release``
on the same database, at commit c752d7a with the pending rows of rtl, ir
and drc removed, took 50 minutes: SIGNOFF FAIL, 25 checks passed (record
among them: the figures agree with runs/signoff.csv), and routing, lvs,
slack and electrical failed as open items, which the release bars do not
allow. Status lines in runs/08-release.txt.

