=================================================================
Run 25: full scan again, and the clock nets routed first
=================================================================

Run 25 lays out the RTL with the four repairs of runs 19 to 24 and with
full scan restored (commit f1fe42d). It is ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` in the project folder on a machine whose
``build/`` held only earlier runs' stages, which were moved out before
the start, so every stage ran from the new netlist. It was started three
times: at 04:59 (stopped by the scan check at global placement, section
2), at 05:05 (stopped in its first global route, section 4) and at 06:13
at commit faa39cb, which changes the route stage only; the third start
reused the earlier starts' synthesis, floorplan, grid, placement, scan
and tree databases, whose inputs had not changed.

1 Full scan and the port handshakes
===================================

Commit 143cb84 had made the nine flops behind ``lsu_req_ready``,
``lsu_rsp_valid``, ``l2_req_valid`` (with its copy), ``l2_fill_ready``,
``l2_wr_valid`` (three beat-queue flags) and ``apb_pready`` plain flops
with an asynchronous clear, off the scan chains. Commit f1fe42d makes them
scan flops with a synchronous reset again. Each port is the flop ANDed
with a copy of the synchronized core reset, one copy for each of
``l1d_lsu_if``, ``l1d_miss_queue`` and ``l1d_wcb`` (the form of commit
0b9d550), and ``apb_pready`` is ANDed with the APB synchronizer's output.
The block's own use of each handshake takes the gated value.

In commit 0b9d550 synthesis had merged the three copies and
``rst_n_sync`` into one flop. The copies now carry ``keep``; a first
synthesis with ``keep`` on the copies alone merged ``rst_n_sync`` into a
copy instead, so the synchronizer's own pair carries it as well. The
netlist has 9,849 flops, 7 of them plain: the two stages of each reset
synchronizer and the three copies (143cb84: 13 of 9,846). 52,223 cells,
47,507 of them logic cells without buffers and ties.

``flow/scan_plain.tcl`` names the exact seven flops allowed off the
chains. The global placement (FLW-0022, after the scan swap) and the scan
stage (FLW-0011) stop on any other plain flop and on a missing one.
``make scan-plain-selftest`` runs the same check on the list of plain
flops of 143cb84's netlist (``tests/cases/scan_plain/``) and sees it fail
with 12 faults; it runs in ``make ci``. On the RTL of f1fe42d the bench
passed 16 of 16 (``test=reset_edges`` among them), and ``make
prove-miss-queue`` and ``make apb-read-hold`` passed.

2 First start: the check on the database's names
=================================================

The first start stopped at global placement with FLW-0022: the database
escapes the brackets of ``g_port[0]``, so the check read the three copies
as unknown flops and as missing ones at once. The check now reads names
without those escapes (commit b25eaed); the second start passed it, and
the scan stage reported 7 flops off the chains.

3 Placement and tree
====================

=================================  ===========  ===========  ===========
Stage (summary files)              Run 18       Run 22       Run 25
=================================  ===========  ===========  ===========
Tie cells added before placement   n/a          30           24
Placement, setup (ideal clocks)    n/a          +19.3 ps     +5.5 ps
Placement estimate, M6 overflow    531          837          552
Scan chains, length                16, n/a      16, n/a      16, 615-616
Tree stage, clock buffers          340          339          337
Tree stage, setup after repair     +1.6 ps      -14.1 ps     -25.6 ps
Tree stage, TNS                    0.00 ns      -0.08 ns     -0.12 ns
Tree stage, hold after repair      +9.7 ps      +8.5 ps      +9.9 ps
Hold buffers, func and shift       5,977/18     7,098/23     6,183/21
=================================  ===========  ===========  ===========

The tree stage's worst endpoints are the L2 read request registers
(``l2_req_addr[13]`` -25.6 ps after repair, ten endpoints left). On the
tree database with placement parasitics, the path from ``l2_req_ready``
(590 ps of input delay from the mean clock arrival) runs through the load
select (an OR3 with the copy of ``l2_req_valid`` and the reset copy),
four placement and wire buffers to a BUFx6f of fanout 20, the OA211 that
selects the entry's address bit, and five more buffers to the AOI21 at
the register: 442 ps from the port, with the register's clock 60 ps
before the mean arrival. The OA211 gates sit among the entries, away from
the registers, as on runs 21 and 22b.

4 Global route: clock nets first
================================

The second start's first global route, one route of all nets with the
upper clock nets held to M6 and M7 as the requirements ask, had not
converged after 40 extra iterations (about 35 minutes) and was stopped;
run 24a had the same course and run 22, which converged after 31, had
detoured the upper tree nets round a congested M6 (record of runs 22 to
24, section 2). Diagnostic global routes on run 25's tree database, each
stopped before its end and none a candidate:

=====================================  ==============================
Trial (copy of the route stage)        First global route
=====================================  ==============================
upper clock nets on M5 to M7           converged after 16 extra
                                       iterations (7 min 40 s)
upper clock nets on M4 to M7           not converged after 13
M6 with all its tracks (adjustment 0)  converged after 11
=====================================  ==============================

Both of the first two leave the layers that the requirements set for the
clock, so the route stage now routes the clock nets first (commit faa39cb,
``route_clocks_first`` in ``flow/route.tcl``): the signal nets are marked
special, which the router skips, and the 1,394 clock nets are routed
alone; the signal nets are then disconnected and destroyed, and built
again under their own names inside an incremental route, which adds each
as a new net and routes it around the clock routes that it leaves in
place. A first form that moved the pins of a net that the router did not
know inside the incremental route stopped the session in
``GlobalRouter::addDirtyNet``. On a copy of the tree database (4
threads, no repair before the route) the clock nets took 2 s and the
87,508 signal nets 165 s with no overflow left; ``clknet_4_12`` loaded
36.8 to 40.9 fF, its placement estimate, and setup stood at -45.8 ps
(TNS -0.61 ns, hold -10.7 ps, setup skew 133.5 ps) before any repair.

5 Route stage, ECO and sign-off
===============================

The third start ran the route stage with ``route_clocks_first`` from
06:13: the 1,394 clock nets first, then 89,923 signal nets around them,
with no overflow. Repair on global-route parasitics took the estimate from
-162.7 to -17.6 ps (8 endpoints, TNS -0.065 ns) and hold to +9.2 ps; the
last slew repair after the 444 output drivers were moved to their pins
left the stage's summary at -54.1 ps (TNS -0.71 ns, hold +9.2 ps, 13 slew
violations, 66.5% utilization). Read back in a separate session, the same
database gave -93.8 ps, led by the buffer's ``entry_mask`` registers
(from ``u_pipe.sequence_step`` across the die through a chain of BUFx2
and BUFx3 wire buffers); the difference from the stage's own figure is not
traced. The detailed route took 50 min 40 s on 12 threads (peak 37.8 GB):
32,786 markers after the first pass, 0 at the end.

=================================  ===========  ===========
Stage (summary files)              Run 18       Run 25
=================================  ===========  ===========
Global route, setup after repair   -13.9 ps     -54.1 ps
Global route, TNS                  -0.085 ns    -0.71 ns
Routed, setup                      -47.3 ps     -153.7 ps
Routed, TNS                        n/a          -7.05 ns
Routed, slew pins (flow's count)   n/a          410
ECO threshold swaps                n/a          -60.1 ps, 27 endpoints
ECO size round, routed             n/a          -40.5 ps, 16 endpoints
Sign-off setup at SS               +2.4 ps      -41.7 ps
Sign-off hold (worst, FF)          +1.5 ps      +5.5 ps
Sign-off slew pins at SS/TT/FF     44/26/26     25/12/10
Clock skew, insertion at SS        81.0, 357.0  62.4, 340.5
Clock transition at SS             118.3 ps     83.9 ps
Trunk share on M6 and M7           82.7%        84.5%
Static IR drop, worse rail         2.47%        2.43%
=================================  ===========  ===========

The ECO swapped 290 cells' threshold flavours with every wire kept
(-153.7 to -60.1 ps), resized 266 cells in its size round and routed their
nets again (-40.5 ps, 16 endpoints, 0 markers), and the last swaps changed
four more cells without moving the worst slack. The ``signoff`` run (14 threads, 26 min) ended in SIGNOFF
FAIL with 25 checks passed: ``slack`` failed at -41.7 ps on 17 of 22,486
endpoints at SS (TT +112.1 ps, FF +171.4 ps; hold +18.8, +9.9 and +5.5 ps),
led by ``l2_req_ready`` into the ``l2_req_addr`` registers;
``crossings`` failed on two findings (section 6); ``electrical`` was open
at 25 pins over 70 ps at SS. Routing, lvs, drc, grid, macros, placement,
ir (VSS 2.43%, VDD 1.55%), power (127.0 mW at TT), clocks, sdc,
constrained, exceptions, bench, coverage, mutants, gatesim (synthesized
and final netlists), equiv and rtl passed. Of the own checks, the
four-state reset check, the SLVT share (4.3%), the texture stages, the
floorplan check and the scan-shift simulation of the hand-off netlist (16
chains, 0 mismatches) passed; the clock report missed clock slew (83.9 ps
at SS) and trunk share (84.5%) and met skew (62.4 ps) and insertion
(340.5 ps), and the transition record missed its transitions and, run
before the clock report in ``make signoff``, reported the trunk share as
not measured; it was run again afterwards (runs/25/transition_record.txt).
With the clock nets routed first, the tree met skew and insertion together at SS,
which none of runs 14 to 18 did.

The worst path (``l2_req_addr[12]``, -41.7 ps at SS) runs from
``l2_req_ready`` (590 ps of input delay) through the load select's OR3,
four buffers to a BUFx12f of fanout 20, the OA211 that selects the
entry's address bit, five wire buffers of about 150 ps, and the AOI21 at
the register, whose clock arrives 65 ps before the mean arrival that the
port budget counts from. It is the path of runs 21, 22b and 24.

6 What run 25 leaves
====================

- Setup at SS (-41.7 ps, 17 endpoints) on the L2 read request select. The
  OA211 gates that select each entry's address bit need to sit by the
  registers without the congestion that run 24's rows added, or the select
  needs a form whose late input meets the registers directly.
- The reset crossing rule: the three port copies load from the core
  synchronizer's first stage, which then feeds four flops where sign-off
  allows one. Either each copy gets a first stage of its own (three more
  flops off the chains) or the copies load from ``rst_n_sync``, which
  releases the ports one cycle after the rest of the core, inside the 64
  cycles of tag initialization in which they are low anyway. A trial of
  the second form in a scratch clone (one line of ``l1d_reset_sync.sv``:
  the copies load ``rst_n_sync``) passed the bench (16 of 16,
  ``test=reset_edges`` among them), and sign-off's crossings check, run on
  that clone's placed database in place of a final one, passed the reset
  rule; its only failure there was the entry for pclk flops that end scan
  chains, which matches nothing before the chains are stitched. It is not
  committed, because it is not laid out. The second crossings finding, a scan chain
  that ends on the pclk synchronizer's second stage into ``scan_out[3]``,
  is listed in ``signoff/l1d.toml`` after the run; a crossings-only run on
  the final database with that entry leaves the reset finding alone
  (runs/25/crossings.txt).
- Transition (25 pins at SS), clock transition (83.9 ps) and trunk share
  (84.5%) as the pending rows give them.
- The global-route database read back at -93.8 ps against the stage's
  -54.1 ps; not traced.
