=================================================================
Runs 22 to 24: tie cells, clock detours and the L2 request rows
=================================================================

Runs 22 to 24 carry on the layout of the repaired RTL (commit 143cb84, the
RTL of runs 19 to 21) on a replaced machine (15 cores, 47 GB) whose
``build/`` was empty at the start. None of them reached a detailed route
that was kept, an ECO or a sign-off run. What they decided is below.

1 Run 22: one tie cell for each constant input
===============================================

Synthesis leaves one tie cell for each constant. Since commit 143cb84 the
nine port handshake flops (``DFFASRHQNx1``) have their ``SETN`` on the
block's only ``TIEHI`` net, with the other constant inputs, so to the
placer one net joined ``lsu_req_ready`` and ``lsu_rsp_valid`` on the west
edge with ``l2_req_valid``, its copy, ``l2_fill_ready``, the beat-queue
flags and ``apb_pready`` on the east edge. Commit 5e239ba gives each
constant input a tie cell of its own before any placement (30 added; a tie
net that drives a port keeps the port alone).

Run 22 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` from an empty
``build/`` at commit 5e239ba. Synthesis gave run 21's netlist (52,460
cells, 47,770 logic cells without buffers and ties). ``request_valid_copy``
was placed at (199.9, 45.1) um among the request registers (200 to 207 um,
43 to 52 um), where run 21 had put it apart from them, and the tree stage
improved on run 21:

=================================  =========  =========  =========
Stage (summary files)              Run 18     Run 21     Run 22
=================================  =========  =========  =========
Placement, setup (ideal clocks)    n/a        n/a        +19.3 ps
Tree stage, setup after repair     +1.6 ps    -47.0 ps   -14.1 ps
Tree stage, TNS                    0.00 ns    -1.44 ns   -0.08 ns
Tree stage, hold after repair      +9.7 ps    -1.9 ps    +8.5 ps
Hold buffers at the tree stage     5,977/18   3,444/54   7,098/23
Global route, extra iterations     27         n/a        31
Global route, setup after repair   -13.9 ps   -180.9 ps  -157.5 ps
Global route, TNS                  -0.085 ns  -8.39 ns   -39.74 ns
Global route, hold after repair    +5.3 ps    +6.0 ps    -54.4 ps
Global route, slew violations      40         62         48
=================================  =========  =========  =========

Run 22 was stopped at the start of its detailed route: an ECO cannot close
-157.5 ps and 40 ns of TNS.

2 Why run 22's global route lost 170 ps
=======================================

The global-route database (``route/l1d_global.odb``), read with the
flow's clock setting and global-route parasitics at SS, puts most of the
loss in the clock tree, not in the data paths:

- The clock arrives at the dirty-mask macros at 600.5 and 623.5 ps, at
  the data macros at 404.5 to 538.3 ps and at most flops at about 345 ps;
  ``u_pipe.merge_be[53]`` is clocked at 648.5 ps against 412.5 ps on the
  tree stage's placement estimate. The setup skew of the tree report rose
  from 218.9 ps at the tree stage to 317.1 ps.
- The cause is the global route of a few upper tree nets, which stay on M6
  and M7. ``clknet_4_12__leaf_clk_port90851`` (7 pins over a 128.6 um
  bounding box) loads 85.4 fF on the global route against 38.5 fF on the
  placement estimate: its guides run south to y = 64 um and step west
  across the lane units on M6 and M7 before they turn back north. The next
  level, ``clknet_leaf_54``, went from 22.5 to 41.2 fF, and its buffer's
  delay from 85.0 to 264.4 ps.
- M6 is the tree's only horizontal layer, and the placement stage's
  congestion estimate (two rip-up rounds) found 837 overflowing M6 edges on
  run 22 against 531 on the RTL of run 18 (run 23 below); the first global
  route needed 31 extra iterations and 30 min, against 27 and 13 min for
  run 23 on the same machine.

The worst data paths then read, on the same estimate, ``p3_valid``
(-157.5 ps, launched 91 ps after its capture clock), the buffer's
``entry_mask`` registers from the dirty-mask macros (-155.1 ps, launched
277 ps late) and the L2 read request registers (``l2_req_id[2]`` -151.0 ps).

3 Run 23: run 18's commit on this machine
=========================================

To tell a change of the tools from a change of the design, run 23 repeats
run 18's commit (709c27a, RTL of commit f70c672) from an empty build
folder up to the global route (``L1D_ROUTE_GLOBAL_ONLY=1 make route``, 8
threads as the flow pins). Its tree stage gave run 18's summary line for
line (340 clock buffers, 397 slew violations, setup +1.6 ps, hold +9.7
ps, 1,127 gate copies, 281 enable buffers), its route stage resized 1,146
cells and inserted 479 hold buffers as run 14's record gives, and its
global route ended at run 18's -13.9 ps (TNS -0.085 ns, 40 slew
violations, hold +5.3 ps). The machine's tools reproduce run 18 exactly,
so runs 21 and 22 lose their time to the new netlist's placement: the
thirteen flops with an asynchronous clear and the tie net changed the
placement enough to congest M6 and to detour the tree's upper nets.

4 Trial: upper clock nets on M5 to M7
=====================================

As a test of that cause, run 22's tree database was routed again with the
non-leaf clock nets allowed on M5 as well (a copy of ``flow/route.tcl``
with ``set_routing_layers -clock M5-M7``, global route only, not
committed). The first global route took 17 extra iterations and 12 min;
timing repair went from -308.2 to -74.2 ps (60 endpoints), and the stage
ended at -127.0 ps, TNS -2.61 ns, hold -35.2 ps and 57 slew violations.
TNS fell by 37 ns, which confirms the tree detours as the bulk of run
22's loss. What remains is led by the L2 read request registers
(``l2_req_addr[0]`` -137.3 ps): from ``l2_req_ready`` the select passes
the NOR with the copy of ``l2_req_valid``, then an AOI211 that synthesis
made of the select and the entry data, and then six wire buffers (266 ps
with the AO21 itself) to the AO21 that holds the register, because the
AOI211 sits among the entries and its register by the east edge. The
register's clock arrives 124.6 ps before the mean arrival that the port
budget counts from. M5 for clock nets lowers the trunk share on M6 and M7,
which already misses its 90% target.

5 Run 24: the request rows by the east edge
===========================================

Commit b6ae5f7 held the 31 request registers, the AO21 and the AOI211 in
front of each and the copy of ``l2_req_valid`` by the east edge through
global placement, one register a row level with the L2 read pins (94
cells, rows from 56.97 um), the way the texture stages are held at their
pins. Run 24 started from run 22's synthesized netlist, floorplan and grid
(same content) and ran to the global route (``L1D_ROUTE_GLOBAL_ONLY=1
make route``), once with the committed clock layers (24a) and once from
the same tree database with M5 to M7 for the upper clock nets (24b, the
copy of section 4). A cell that names another run holds that run's
figure, since the two share the stage.

=================================  =========  =========  =========  =========
Stage                              Run 22     Run 22b    Run 24a    Run 24b
=================================  =========  =========  =========  =========
Placement, setup (ideal clocks)    +19.3 ps   (run 22)   +12.8 ps   (run 24a)
Placement estimate, M6 overflow    837        (run 22)   1,084      (run 24a)
Tree stage, setup after repair     -14.1 ps   (run 22)   -9.3 ps    (run 24a)
Tree stage, hold after repair      +8.5 ps    (run 22)   +8.3 ps    (run 24a)
Hold buffers at the tree stage     7,098/23   (run 22)   3,269/18   (run 24a)
Upper clock nets at global route   M6, M7     M5 to M7   M6, M7     M5 to M7
First global route, extra iter.    31         17         over 63    about 30
After timing repair                -157.5 ps  -74.2 ps   n/a        -57.8 ps
  endpoints, TNS                   656,       60,        n/a        228,
                                   -30.70 ns  -1.69 ns              -4.95 ns
End of the stage, setup            -157.5 ps  -127.0 ps  n/a        -119.4 ps
End of the stage, TNS              -39.74 ns  -2.61 ns   n/a        -5.83 ns
End of the stage, hold             -54.4 ps   -35.2 ps   n/a        -1.2 ps
End of the stage, slew violations  48         57         n/a        36
=================================  =========  =========  =========  =========

The rows did what they were for at the tree stage (-9.3 ps on a single
endpoint, against -14.1 ps), and run 24b's repair reached -57.8 ps where
run 22b's reached -74.2 ps, but TNS doubled and the rows added to the M6
congestion of the placement estimate (1,084 overflowing edges against
837). Run 24a's first global route had not converged after 63 extra
iterations (about 100 minutes) when it was stopped; run 24b's took about
30 extra iterations and 34 min, against 17 and 12 min for run 22b. The rows were therefore
taken back (commit ff02208). Reading run 24b's saved global-route
database again in a separate session gave -348.5 ps (``u_wcb.u_wcb_data``
write data), far from the stage's own -119.4 ps; run 22's database read
back at its stage's figure and run 22b's within 10.3 ps, and the
difference on run 24b has not been traced, so its paths are not
described here.

6 What runs 22 to 24 leave
==========================

- The RTL of commit 143cb84 is still not laid out to the end and not
  signed off. The flow on main is commit 5e239ba's (one tie cell for each
  constant input), run 22's flow; the request rows of commit b6ae5f7 were
  taken back because they raised the congestion that detours the clock.
- The tools reproduce run 18 exactly (run 23), so the loss is a matter of
  placement, and the flow is not robust to it: a netlist change of
  thirteen flop types moved the M6 overflow of the placement estimate
  from 531 to 837 edges (1,084 with the request rows), and the global
  route's detours of the upper clock nets then cost up to 280 ps of
  launch-clock arrival.
- Three ways are open, none run to a routed database: relieve M6 where
  the upper tree nets cross it (a placement density or a global-route
  adjustment there, judged on the clock nets' global-route load against
  their placement estimate); route the non-leaf clock nets before the
  signals, so that they take M6 first; or allow them on M5 (section 4),
  which costs trunk share on M6 and M7, already short of its target.
- The L2 read request path needs its AOI211 select gates beside the
  registers without adding congestion at the east edge; the rows of
  run 24 did the first and not the second.
