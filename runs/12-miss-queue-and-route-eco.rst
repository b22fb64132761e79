=====================================================
Run 12: miss-queue request select, ECO after routing
=====================================================

Run 12 is the RTL of commit f70c672, built from an empty ``build/`` in its
own worktree on a replaced machine (``make eco``, then ``make finish`` and
``signoff run signoff/l1d.toml -j 8``). Its flow scripts are those of run
11. It answers the setup miss of run 11 (runs/11-tag-gap-and-rail-ends.rst,
section 3) in the RTL, and its routed database then served three ECO
variants (section 4).

1 RTL change
============

Run 11's sign-off report line: ``setup/func/SS: -0.10685 ns, l2_req_ready to
u_miss_queue.u_cg_request.u_icg/ENA; 8 of 22501 endpoints miss``. The input
``l2_req_ready`` (east edge, 249.5 um, 59.3 um) entered the load term of the
request clock gate, whose copy was clocked 109 ps before its flops.

- Commit d6fe7a0: the gate opens whenever a request waits (``|request_vector``)
  and ``l2_req_ready`` selects at the request registers' inputs, which are
  clocked a gate delay later than the gate. A first run of this RTL (stopped
  at the route stage, its build not kept) read -23.1 ps after the tree,
  TNS -48.9 ps on 4 endpoints, worst ``l2_req_ready`` to
  ``u_miss_queue.l2_req_addr[1]/D``: the select still came from
  ``l2_req_valid``, placed at x 36 um among the entries, so the path crossed
  the die twice.
- Commit f70c672: the select comes from ``request_valid_copy``, a register
  that follows the same rule as ``l2_req_valid`` from the same reset.
  Placement put it at (199.3, 38.9) um, beside ``l2_req_addr[1]`` at
  (194.3, 45.1) um; ``l2_req_valid`` itself moved east with the miss queue's
  request side, to (200.7, 38.1) um (run 11: x 36.2 um).
- Commit 8120344: ``make prove-miss-queue`` proves by temporal induction
  (yosys ``sat -tempinduct``, reset in the first step) that
  ``request_valid_copy`` equals ``l2_req_valid`` and ``request_load_copy``
  equals ``request_load`` in every later cycle, whatever the inputs and the
  state before the reset; it fails on the copy's reset value inverted
  (``make prove-miss-queue-selftest``). The registers then load on the same
  edges as before, since the gate's enable is the old one without the load
  term. No sequential equivalence of the whole miss queue against the
  revision before was run.

``make ci-function`` on f70c672: lock, design, bench 16 of 16, coverage 3 of
3 and mutants 2 of 2 pass (survivors 97 and 98 of the control draw, run 11's
98 and 99 renumbered).

2 Tree and global route
=======================

=============================================  ==================  ==================
Figure                                         Run 11              Run 12
=============================================  ==================  ==================
Logic cells after synthesis (buffers, ties     47,396              47,349
aside)
Setup after the tree repair, WNS / TNS         -0.3 ps / -0.3 ps   +1.6 ps / 0
Hold after the tree repair                     +9.2 ps             +9.7 ps
Tree summary: clock buffers, slew misses       330, 275            340, 397
Hold buffers of the tree stage (func, shift)   not recorded        5,977, 18
Global route: wire                             1,229,116 um        1,300,897 um
Global route: overflow                         0                   0
Setup before timing repair, WNS / endpoints    not recorded        -273.4 ps / 562
Setup after 100 repair iterations              -37.1 ps / 28       -37.5 ps / 16
Hold buffers                                   255                 500
End of stage: setup WNS / TNS                  -81.1 ps / -0.36 ns -48.1 ps / -0.38 ns
End of stage: hold, slew misses (estimate)     +10.0 ps, 321       +10.0 ps, 618
=============================================  ==================  ==================

The request path of run 11 is gone from the worst paths. The RTL change
moved global placement: the miss queue's request side now sits by the east
edge, and the new worst paths are long crossings between the miss queue,
the buffer and the lanes (section 3).

3 Detailed route
================

31 passes were allowed; the router reached 0 markers after pass 7, in 48.6
min on 12 threads (peak 37.6 GB):

=====  =======  =====
Pass   Markers  Min
=====  =======  =====
0      31,358   14.2
1      6,205    14.6
2      4,866    9.2
3      229      5.3
4      21       0.8
5      15       1.0
6      15       0.8
7      0        2.5
=====  =======  =====

Wire 1,113,344 um (M2 184,138, M3 292,697, M4 213,926, M5 158,425, M6
212,263, M7 51,893). Stage summary: 0 markers, 911 slew misses on the routed
parasitics, setup -81.4 ps (TNS -2.22 ns with both corners loaded), hold
+5.8 ps.

At SS alone (func SDC, the route stage's SPEF) 83 endpoints miss. The worst
start at ``u_miss_queue.fill_row_buffered[0]`` (194.8, 128.0 um) and end at
the mask registers of buffer entries in the north-west
(``u_wcb.g_entry[0].entry_mask[59]`` at (30.6, 160.7) um, -81.4 ps), through
25 cells of which 17 are repair buffers; others run from
``u_miss_queue.fill_state[2]`` (119.0, 54.8 um) to lane 7's field
registers (16.8, 150.1 um), from tag macro 2's ``rd_out[4]`` to lane 4's
data macro ``we_in`` (-77.2 ps), and from ``u_wcb.read_entry[0]`` (123.3,
85.6 um) to ``u_wcb.land_mask`` (210.5, 50.5 um).

4 ECO
=====

Three ECO variants started from the routed database of section 3, each in a
build folder of its own, at 10 threads (``build/l1d/eco/summary.txt`` of
each). Setup is at SS with both corners loaded in the session.

4.1 Threshold swaps (``ECO_KIND=vt``, the flow's default, commit f70c672)
--------------------------------------------------------------------------

===========================  ========  ========  =====  ========  ======  =======  ======
Step                         WNS ps    TNS ns    Setup  Hold ps   Slew    Swapped  SLVT %
===========================  ========  ========  =====  ========  ======  =======  ======
Routed database, func        -81.4     -2.14     83     -5.3      911     0        3.8
Vt swap, wires kept, func    -45.2     -0.30     20     -5.3      911     126      3.9
===========================  ========  ========  =====  ========  ======  =======  ======

This is the database that the finish stage and the sign-off run of section
5 read.

4.2 Repair after routing (``ECO_KIND=route``, commit 3ab3e7d)
--------------------------------------------------------------

The route kind had never been run to its end on the full block since run 08,
where the route database had been read back from DEF without guides and the
router took every net again (155 min). With guides kept it is incremental:
the shift session added 254 hold buffers for scan paths (not routed there),
and the func session lifted the scan enable's case for slew repair
(commit 3ab3e7d; run 11 left 212 SE pins at 75 to 91 ps), then repaired
slew (415 nets, 248 buffers), setup (119 cells resized: 20 up, 99 threshold
swaps) and hold (1 buffer). 1,259 nets changed and the wires of 502 were
destroyed; the router took 22.8 min on 10 threads (peak 38.3 GB): 6,033,
482, 320, 17, 5, 5 and 0 markers.

===========================  ========  ========  =====  ========  ======  =====  =======
Step                         WNS ps    TNS ns    Setup  Hold ps   Slew    Added  Resized
===========================  ========  ========  =====  ========  ======  =====  =======
Shift hold repaired, func    -81.4     -2.14     83     +10.0     911     254    0
Round 1, routed, func        -119.7    -1.46     58     +9.0      357     249    120
===========================  ========  ========  =====  ========  ======  =====  =======

Slew misses fell from 911 to 357, but setup lost 38 ps. The worst path,
``u_wcb.read_entry[0]`` to ``u_wcb.land_mask[31]``, now runs through two of
the new repeaters, a BUFx3 driving 25.1 fF at 85.9 ps and a BUFx2 driving
11.9 fF at 61.6 ps: repair chose them without the wires they would drive
(EST-0027), and setup repair, which saw the same missing wires, left them
small.

5 Sign-off run of the threshold-swap database
=============================================

``signoff run signoff/l1d.toml -j 8 --out build/signoff/run12`` on the final
database of section 4.1, in the run's worktree at commit f70c672 (no lock
folder lies beside it, so ``lock`` reads N/A there), took 24 minutes:
SIGNOFF FAIL, 25 checks passed; ``record`` failed because runs/signoff.csv
still held run 11's figures (setup and wire length outside 2%), and slack
and electrical are open. Excerpt in runs/12/signoff_vt.txt.

============  ======  ==========================================================
Check         Result  Figures (run 11 in brackets)
============  ======  ==========================================================
size, design, pass    design 14/14, bench 16/16, coverage 3/3, mutants 2/2,
bench, ...            equiv 6/6, gatesim 24/24, rtl 7/7, structure, placement,
                      macros, crossings, grid, power, corners, parasitics, sdc,
                      constrained, exceptions, goals
routing       pass    no marker, no short, no open (same)
lvs, drc      pass    (pass)
ir            pass    VDD 1.43%, 10.0 mV at ``wire102705`` (144.7, 60.8 um);
                      VSS 2.46%, 17.2 mV at ``output2769`` (106.7, 2.2 um)
                      (VDD 1.42%, VSS 2.44%)
clocks        pass    port-register skew 38.8 ps at SS, 37.7 TT, 38.0 FF
                      against 58.8 ps (43.3 ps); clock slew at the registers
                      39.6 ps at TT (limit 45; 32.4 ps)
slack         open    setup func SS -45.2 ps,
                      ``u_miss_queue.fill_row_buffered[0]`` to
                      ``u_wcb.g_entry[6].entry_mask[56]/D``, 24 of 22,554
                      endpoints, TNS -0.313 ns; TT +164.4 ps, FF +236.9 ps
                      (-106.9 ps, 8 endpoints, TNS -0.320 ns); hold +19.2 ps
                      SS, +14.2 ps TT, +4.0 ps FF in both modes (+21.6 SS,
                      +6.8 FF)
electrical    open    slew over 70 ps at 911 pins SS, 297 TT, 266 FF; worst
                      179.0 ps at the output ``l2_wr_addr[21]`` (672, worst
                      183.2 ps)
power         pass    126.5 mW at TT on the workload test (126.0 mW)
record        fail    runs/signoff.csv held run 11
============  ======  ==========================================================

A second run on the same database, ``signoff run signoff/l1d.toml -j 8
--record --out build/signoff/record12`` from the main checkout with run 12's
pending rows (started at commit 4666091), took 26 minutes and wrote
runs/signoff.csv: SIGNOFF OPEN, 26 checks passed (``lock`` among them), none
failed, slack and electrical open with the figures above (runs/12/signoff.txt).

6 Own records of the threshold-swap database
============================================

``make -k own-checks`` and ``make timing-record RUN=12`` in the run's
worktree (runs/12/clock_report_*.txt, runs/12/transition_record.txt,
doc/timing_record.rst):

=====================  ============  ============  ==========
Figure                 Run 12, SS    Run 11, SS    Limit
=====================  ============  ============  ==========
Data transition        179.0 ps      143.4 ps      70 ps
Pins over (data)       881           641           0
Clock transition       154.9 ps      183.2 ps      45 ps
Pins over (clock)      238           141           0
clk skew               91.7 ps       124.1 ps      80 ps
clk insertion          392.5 ps      424.6 ps      350 ps
Trunk on M6 and M7     81.0%         83.8%         90%
=====================  ============  ============  ==========

At FF: data 170.7 ps (217 pins over), clock 148.0 ps (64 over), skew 76.4
ps and insertion 270.9 ps (both met). SLVT share 4.2%; texture stages,
four-state reset check, floorplan check and the scan-shift simulation (16
chains) pass; the clock report and the transition record fail on the
figures above, as they must. ``make report-excerpts EXCERPT_DIR=...``
(runs/12/timing_*.txt): of the setup groups at SS, register to register
(-45.2 ps), register to macro (-4.2 ps, ``fill_row_buffered[0]`` to the
buffer macro's ``wd_in[239]``) and L2 in (-5.2 ps, ``l2_fill_data[184]``
to ``u_miss_queue.fill_data[184]``) miss; every other group, the
clock-gate enables among them (+31.3 ps), meets.

Cells of the final database (``scripts/cell_breakdown.tcl``):

========================================  ========
Kind                                      Run 12
========================================  ========
flip-flops                                9,846
lockup latches                            2
clock-gate copies                         1,127
clock tree buffers and inverters          357
clock-gate enable buffers                 281
repair buffers (slew, load, wire, timing) 33,289
hold buffers                              6,495
port buffers                              2,626
logic                                     37,436
tie cells                                 2
SRAM macros                               23
tap cells                                 6,657
total, filler cells excluded              98,141
========================================  ========

Of the 6,495 hold buffers, 5,995 come from the tree stage (5,977 in func,
18 in shift) and 500 from the route stage. Their endpoints were not
classified on this run; on run 06's tree, 79% of the hold endpoints were
registers fed straight from input ports, whose minimum input delay counts
from the mean clock arrival (section 1 of runs/06-tree-and-hold.rst).

4.3 Repair after routing, second form (commits 6ca8eb4 and 77da1e6)
--------------------------------------------------------------------

Commit 6ca8eb4 bars BUFx2 and BUFx3 from the slew repair on the routed
database, repairs slew and load to 85% and 90% of their limits (the route
stage's margins, since the new wires are routed afterwards) and adds the
two threshold-swap sessions after the routed round. From the same routed
database, the func session found 1,750 nets over the margins and inserted
1,620 buffers (568 cells resized), setup repair resized 131 cells (27 up,
104 threshold swaps) and hold repair added 3 buffers: 1,623 cells added,
4,502 nets changed, the wires of 2,371 destroyed. The router left 24,019
markers after its first pass (11.5 min) and 1,294 after the second (10.9
min), and stopped in the third on DRT-1231 (``Pin
u_replace.g_set[56].pending_bits[3]$_SDFFE_PN0P_/D does not have access
point``), a register whose net still had its wires.

The stage's retry for DRT-1231 had never run: it searched the error message
for the pins, but the message carries only the code, and the pins are named
in the router's log lines before it. Commit 77da1e6 tees the router's output
into a string and reads them there (``utl::teeStringBegin``), and stops
when no named pin has a wire to rebuild, since a retry would then stop the
same way. A first session of this form was also stopped earlier, by the
kernel's out-of-memory killer, while the sign-off run of section 5 ran
beside its router (38 GB).

With commit 77da1e6 the same session, from the same routed database, came
to the same repair and the same router figures (24,019 and 1,294 markers),
stopped on the same pin, and this time the retry read it, rebuilt its net's
wires (FLW-0052, attempt 2) and started the router again. The second
attempt ran all 21 of its passes (25,023 markers after the first, then
2,275, 1,787, 1,032, and 999 from the ninth on) and left 999 markers; the
round's routing took 62 min in all:

===========================  ========  ========  =====  ========  ======  =====  =======  =======
Step                         WNS ps    TNS ns    Setup  Hold ps   Slew    Added  Resized  Markers
===========================  ========  ========  =====  ========  ======  =====  =======  =======
Shift hold repaired, func    -81.4     -2.14     83     +10.0     911     254    0        0
Round 1, routed, func        -288.0    -32.50    475    +5.9      1,057   1,623  672      999
===========================  ========  ========  =====  ========  ======  =====  =======  =======

This form is worse on every count: 1,620 repeaters on the margins of the
route stage rewired 2,371 nets, the router could not place them cleanly,
and setup and slew both got worse than on the routed database. The session
was stopped before its threshold swaps. Barring the small buffers is not
the answer on its own; a routed repair that helps must touch few nets, as
the first form did (502), and size its repeaters for their routed wires,
for example by a second round on the extracted result. ``ECO_KIND`` stays
``vt`` by default.

7 What is left
==============

- Setup: the misses after the RTL change are long crossings that the new
  placement made (section 3). The request side of the miss queue moved east,
  while the fill side still feeds the lanes and buffer entries in the west;
  a floorplan region for the miss queue's fill registers, or fill-side
  registers placed by their loads, is the next idea to judge at global route.
- Transition: the routed repair reaches the L2 outputs and the scan enable
  (911 to 357 pins at SS on its first form) but must not cost setup; its
  second form (section 4.3) made both worse. The remaining clock pins over
  45 ps are on the last H-tree level and the leaf nets (section 6).
- Clock tree and hold buffers: as in section 6, unchanged in their causes.
