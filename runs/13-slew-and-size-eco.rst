=====================================================
Run 13: transition classes, size ECO, patches kept
=====================================================

Run 13 answers the two open sign-off items of run 12, setup at SS (-45.2
ps) and transition (911 pins over 70 ps at SS), in the route stage and in
the ECO stage. Sections 1 to 4 are trials on run 12's databases, each in a
build folder of its own; section 5 is run 13 itself. The RTL is that of
run 12 (commit f70c672), and the stages up to the clock tree are run 12's
(their inputs are unchanged by content), copied from its build.

1 Transition misses of run 12 by class
======================================

``scripts/slew_classes.tcl`` (``make slew-classes``, commit 75cc794) on run
12's final database and SPEF at SS lists every pin over the limit with its
net's pin span and its driver:

=============  =====  ====================================================
Class          Pins   Cause read from the list
=============  =====  ====================================================
scan enable    376    SE pins, median 74.9 ps, on the leaf nets of the
                      scan-enable split of global placement (BUFx4, up to
                      32 loads). The func SDC holds ``scan_en`` at 0 and
                      repair leaves a constant net alone, so no stage after
                      global placement repaired them.
output ports   176    median 98.8 ps, worst ``l2_wr_addr[21]`` 179.0 ps. 155
                      are driven by BUFx24s that repair placed up to 35 um
                      from their pins (``l2_wr_addr[21]``: pin at (249.5,
                      66.5) um, driver at (244.3, 31.9) um). That net's
                      SPEF has 1.5 kOhm in 19 resistors, segments and vias,
                      and 6.8 fF of wire against the port's 44 fF: the slew
                      is the wire's resistance.
other data     330    median 72.7 ps, three quarters under 76.5 ps, mostly
                      behind BUFx2, BUFx3 and BUFx5 repeaters: nets repaired
                      to 85% of the limit on global-route parasitics that
                      came out a few ps over it once routed.
clock          29     the last H-tree level (16 nets, each a BUFx24 driving
                      6 to 16 cluster buffers over 65 to 134 um, up to
                      154.9 ps) and the port's trunk to the root (124 um,
                      100.2 ps).
=============  =====  ====================================================

2 Threshold swaps for transition, and the size round
====================================================

Commit 35b462d adds two steps to the ECO stage.

- The swap session first swaps the driver of each data net with a slew miss
  to its SLVT flavour, whose outline and pins are the same, unless the
  driver's output has less than 10 ps of hold slack (none had) or drives a
  clock net. Port nets, whose slew is the wire's, are left to the route
  stage. Setup swaps follow as before.
- A size session (``ECO_KIND=size``, now the default) starts from the
  swapped database and lets setup repair resize cells to another outline,
  which the swap session has to take back, and routes only the nets of the
  resized cells again. No buffer is added, no hold repair runs.

On run 12's routed database (build folder of its own, 10 threads; setup at
SS with both corners loaded in the session):

===============================  ======  ======  =====  ======  =======  ======
Step                             WNS ps  TNS ns  Setup  Slew    Swapped  SLVT %
===============================  ======  ======  =====  ======  =======  ======
Routed database (run 12)         -81.4   -2.14   83     911     0        3.8
Slew swaps (236 drivers)         --      --      --     430     236      4.0
Setup swaps, applied             -45.2   -0.30   20     430     358      4.2
Size round, routed, extracted    -4.7    -0.00   1      430     10 cells 4.2
Swaps after the size round       -4.7    -0.00   1      430     0        4.2
===============================  ======  ======  =====  ======  =======  ======

The row of the slew swaps shows no setup figure: the session's timer read
-714.1 ps right after the plain master swaps and -45.2 ps once setup repair
had run, so that intermediate figure is not taken. The size round's repair
resized 18 cells (12 up, 6 threshold swaps) to +0.09 ps in the session; the
nets of the 10 cells with a new outline (19 nets) were routed again in 21
min on 10 threads (242, 26, 23, 1, 1 and 0 markers, 36 GB), and they came
out at -4.7 ps on one endpoint (``u_wcb.g_entry[6].entry_mask[56]``). The
swap session after it found nothing to swap. The size round now repairs to
a margin of 15 ps of its own (commit 35b462d).

Of the 430 pins left at SS, 151 are SE pins behind BUFx10s that are SLVT
already, 171 output ports, 79 other data pins and 29 clock pins.

3 Sign-off of that trial: the router's patches
==============================================

``make finish`` and ``signoff run signoff/l1d.toml -j 6 --out
build/signoff/run13e`` on the trial's database (24 min) ended in SIGNOFF
FAIL: setup at SS -5.1 ps on 5 of 22,554 endpoints (TNS -0.017 ns, worst
``l2_fill_data[184]`` to ``u_miss_queue.fill_data[184]``), slew 430 pins at
SS, 280 at TT and 264 at FF, hold +3.8 ps; but routing failed with 15,192
markers (corner spacing on M2 to M7: 1,097, 8,632, 3,566, 1,851, 31 and 6;
end-of-line and spacing on M3 and M4: 37), drc with 22,878 V1.M2.EN.2 (via
enclosure), 2,485 M3.S.6, 391 M2.S.6 and 22 more, and lvs with 9 wires or
vias of the database missing from the GDS. Run 12's own database had none
of these.

Two causes:

- The size session wrote its database after ``extract_parasitics``, which
  drops the router's patches: the final DEF of the trial holds no patch
  rectangle in its NETS section, run 12's holds 161,676. Commit b7cb9c2
  writes the routed database before extraction and lets a session route
  once.
- The finish stage had stopped on 12 KLayout warnings ("Joining path ...
  short-edged begin or end segments"): the ECO's router ends some wires in
  a segment a few nm long with an explicit extension, ``( 39900 * ) ( 39897
  * 0 )``, which the reader joins to the segment before it into one path
  that ends without the extension that the database gives the wire. The
  finish stage now streams a copy of the DEF in which each such segment is
  a path of its own (``flow/def_stream.py``, 617 segments on the trial's
  DEF, none on run 12's; ``make def-stream-test``, with its self-test, in
  ``make ci``). KLayout read that copy without the warning. The lvs result
  of that copy on this trial was not run, since its database had lost its
  patches.

4 Route stage trials from run 12's tree database
================================================

Each trial ran the route stage to the end of global routing
(``L1D_ROUTE_GLOBAL_ONLY``) from run 12's tree database, in a build folder
of its own (8 and 7 threads).

- ``repair_electrical`` lifts the scan enable's case for each slew and load
  repair of the stage and sets it again before timing repair.
- ``place_port_drivers`` moves each driver that drives an output alone and
  lies more than 10 um from its pin to the pin's side of the core, and
  legalizes: 422 drivers, the farthest 5.7 um from its pin after
  legalization.

===============================  ========  ========  ======  ===============
Trial                            WNS ps    TNS ns    Slew    Global route
===============================  ========  ========  ======  ===============
Run 12                           -48.1     -0.378    618     0 overflow
T1: SE repair, drivers moved     --        --        --      166 overflow
before the first global route
and after timing repair
A: SE repair only                -104.3    -0.180    236     0 overflow
B: SE repair, drivers moved      -25.0     -0.102    236     0 overflow
after timing repair
===============================  ========  ========  ======  ===============

Figures are the stage's estimate at the end of global routing (both corners
loaded). T1 stopped at the first global route after 56 extra iterations with
166 overflowing edges, 158 on M7, in three cells at (46.7, 91.8 to 93.5) um
on one upper clock net (``clknet_1_0_0_clk_port93049``, capacity 15, usage
200). B is taken into the flow (commit 35b462d): the pre-route repair
found 1,739 slew violations (run 12: 1,705) and inserted 2,188 buffers in
1,453 nets (2,129 in 1,423).

5 Run 13
========

Run 13 is trial B's global-route database (``L1D_ROUTE_RESUME``), detailed
route, the ECO of commit b7cb9c2 (``ECO_KIND=size``), finish, views, and
``make signoff SIGNOFF_ARGS=--record`` in the run's worktree, on the flow
of commit b7cb9c2 (stages up to the clock tree taken from run 12, the same
inputs by content).

- Detailed route from B's global database: 0 markers after 8 passes
  (31,169; 5,819; 4,923; 165; 6; 1; 1; 0), about 42 min on 12 threads,
  peak 35.6 GB. Routed summary: setup -82.1 ps, TNS -4.87 ns, hold -1.6 ps,
  607 slew pins at SS.
- ECO, first swap session: slew swaps of 316 drivers (slew 607 to 269
  pins), then setup swaps: -25.8 ps on 24 endpoints, TNS -0.24 ns, SLVT
  4.4% of the cells; the applying session gave the same figures.
- ``make slew-classes`` on the swapped database: of the 269 pins, 0 on the
  scan enable, 2 on output ports, 241 on other data nets (142 of them the
  inputs of 71 moved output drivers, each driven by an INVx1 over 19 to
  102 um, up to 237.7 ps) and 26 on clock pins.
- Size session: 56 cells resized (32 to a larger outline, 24 to another
  threshold flavour), 50 cells and 124 nets to be routed again; the router
  had reported 809 violations at its pass 0 when the machine was replaced,
  which ended the run. The ECO, finish and sign-off of run 13 have no
  figures, and its databases are lost.

The 142 pins on the inputs of the moved drivers come from the route
stage: the drivers move inside an incremental global route, and repair
then judges their input nets on their old, short routes. The route stage
therefore routes the moves and estimates their parasitics before the last
slew repair; run 14 is the first on that form.
