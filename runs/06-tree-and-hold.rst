=========================================
Run 06: clock tree, hold repair and route
=========================================

1 Hold buffers of run 05
========================

Run 05 inserted 9,479 hold buffers after the tree for 9,831 flops. Its
gated flops were clocked one gate delay after the ungated ones, and that was
taken to be the cause. The first trial below removes that offset and finds
that it is not the cause.

The tree trials ran ``flow/cts.tcl`` on the scan database of run 05 (RTL
c22bf36). Latencies are the late rising arrivals at SS, with the aging
derate, on placement parasitics with the M6 clock wire estimate. On the tree
of run 05 that estimate gave 323 to 438 ps, and the routed tree of run 05
measured 314 to 433 ps, so it predicts the routed figure within a few ps.
The slew column gives the worst clock slew on the path to the latest sink.

=====  ===================================================  ============  ===========  ==========
Trial  Change                                               Sinks (ps)    Tree cells   Slew (ps)
=====  ===================================================  ============  ===========  ==========
05     tree of run 05                                       323 to 438    451          64 (routed)
t4     ungated flops grouped behind a BUFx5 per 16          311 to 366    257          59
t5     BUFx24 root and tree, 60 um spacing, BUFx12f leaves  291 to 346    153          52
t6     BUFx8 to BUFx16f, leaf clusters of 10, groups of 12  288 to 333    162          49
t7     t6 with tree buffers over 38 ps of slew sized up     290 to 339    162          40
=====  ===================================================  ============  ===========  ==========

With the groups of t4, gated and ungated flops arrive together (medians 344
and 337 ps), but repair then inserted 12,208 hold buffers for 5,632
endpoints, more than run 05. A BUFx24 has about 20 ps more delay than a
BUFx12f at the loads of a tree level, so t5 gained by having fewer levels
only. t7 keeps the tree of t6 and sizes up the buffers whose loads see more
than 38 ps, so that no clock net breaks the 45 ps rule on placement
parasitics, at 6 ps more insertion.

The hold endpoints of the t6 tree before repair, with both corners loaded,
fall into these classes (the worst path of each endpoint):

===========================  =========  ====================  =========
Class                        Endpoints  Of which below -30 ps  Share
===========================  =========  ====================  =========
input port to register D     2,121      1,593                 79%
register to scan input       437        0                     16%
register to macro data pin   124        0                     5%
input port to scan input     8          7                     0%
register to register D       6          0                     0%
===========================  =========  ====================  =========

The tree itself causes almost none. The ports' minimum input delay is 0 from
the mean clock arrival, and a register that takes a port directly (the two
request slots of ``u_lsu_if``, the north texture stage, the fill data) is
clocked up to 45 ps after that mean at FF, while its input path is one
buffer. Repair strung four to five BUFx2 on each such input. The platform
bars the hold buffers HB1xp67 to HB4xp67 along with every other xp67 cell.
Freed for hold repair alone (RVT, 30 to 40 ps each at FF), repair of the t6
tree needed 7,624 cells (6,319 HB4xp67, 1,188 BUFx2, 117 HB1xp67) for 6,009
endpoints with the 10 ps margin, where it had strung 12,208 BUFx2 on t4.

Trunk layers of run 05
----------------------

The clock report of run 05 found 12.1% of the trunk wire below M6. Every one
of its 237 non-leaf clock nets has some, and all of it lies in segments under
2 um but 11.6 um of M3: 127 um on M2, 337 um on M3, 208 um on M4 and 119 um on
M5, about 3 um a net. These are the jogs of the via stacks from the M1 pins of
the tree buffers and gate copies up to M6, not routes on the lower layers.
The nets that drive the gate copies have about ten pins each over a short span,
so they carry most of it.

2 Timing-driven placement without kept buffers
==============================================

Timing-driven global placement of run 05 kept the buffers of its repair
rounds (25,749 in the first round, 46% more cell area in all). A trial with
``-keep_resize_below_overflow 0`` makes those rounds virtual. Placement then
buffered the final placement instead and needed more:

=========================================  ==============  ==============
Figure                                     Run 05          Trial
=========================================  ==============  ==============
buffers inserted by placement repair       3,844           33,497
slew violations found by placement repair  2,024           11,579
WNS before setup repair (ps)               -403.4          -761.6
TNS before setup repair (ns)               -52.8           -276.0
=========================================  ==============  ==============

The trial was stopped in setup repair and the setting was not kept.

3 Cell counts of run 05
=======================

``scripts/cell_breakdown.tcl`` sorts the instances of a stage database by
kind. On the final database of run 05 it counts these (the 89,037 placed
cells of the sign-off report are the same cells without the taps and with
the macros):

========================================  ========
Kind                                      Count
========================================  ========
logic                                     35,890
flip-flops                                9,835
lockup latches                            4
clock-gate copies                         1,023
clock tree buffers and inverters          773
clock-gate enable buffers                 300
repair buffers (slew, load, wire, timing) 28,697
hold buffers                              9,768
port buffers                              2,745
tie cells                                 2
SRAM macros                               23
tap cells                                 6,655
========================================  ========

Repair buffers outnumber the hold buffers three to one. 22,729 of them were
inserted during placement (the timing-driven rounds of global placement and
the repair of the placement stage), mostly for the 70 ps transition limit of
SS on wide nets, and 5,682 by long-wire repair.

4 Power grid
============

Sign-off's ``ir`` check of run 05 read VDD 7.45% (52.2 mV) and VSS 8.61%
(60.3 mV), worst at the tag macros. The same analysis, repeated with
``analyze_power_grid`` on run 05's instance powers and feed points, gave the
same figures and split the drop:

=============================================  ==================================
Part of the path (run 05)                      Drop
=============================================  ==================================
M8 and M9 mesh, spread from each feed point    20 to 31 mV over the whole block
Tag M4 pin to its one crossing of the spine    12.9 mV (2.9 um of M4 at 0.86 mA)
Tag climb M4 to M7, one V5 cut each            10.2 mV
Four tags on one M7 spine per net              about 3 mV
Rail-to-spine stacks and spines                about 0.2 mV each
=============================================  ==================================

The grid of commit f5d6f70 widens the M8 and M9 straps to the deck's limits
(M9 2.0 um at 6.0 um, M8 1.76 um at 50/9 um), puts an M8 strap of each rail on
every bump row so that each feed point is an M8 and M9 crossing, halves the
pitch of the macro climbs to 4.32 um with four cuts a level, and gives the
tags M7 stripes of their own every 2.16 um. On the cells of run 05 with this
grid in place of the old one, ``signoff run --only ir`` measured:

=====  ====================================  ====================================
Rail   Run 05 grid                           New grid
=====  ====================================  ====================================
VDD    7.45%, 52.2 mV at tag way 1           1.90%, 13.3 mV at a dirty-macro clock buffer
VSS    8.61%, 60.3 mV at tag way 2           2.52%, 17.7 mV at tag way 1
=====  ====================================  ====================================

Global route of the tree database of run 05 on the new grid had no overflow,
with M6 at 38.2% and M7 at 10.5% of their resources (38.3% and 11.7% before).
That database kept run 05's signal wires, which cross the new straps, so the
``drc``, ``routing`` and ``lvs`` checks were not run on it. VSS keeps 0.48
points of margin, and the straps are already at the deck's width and spacing.

5 Run 06
========

Run 06 is the RTL of commit c22bf36 synthesized with the settings of commit
c23ccf2 (state encoding kept, ``-nofsm``), through the grid of commit f5d6f70,
the tree stage of commit 54133c8 and the route stage with hold buffers freed.
Global placement kept the buffers of its timing-driven rounds, as in run 05.
Instances count macros, and taps from the floorplan on.

==============================  ==========  ==========  ==========  ==========
Stage                           WNS (ps)    TNS (ns)    Hold (ps)   Instances
==============================  ==========  ==========  ==========  ==========
Synthesis (ideal clocks)        +89.5       0           n/a         50,678
Detailed placement (ideal)      -14.7       -0.02       n/a         81,795
Clock tree, repaired            -64.2       -0.44       +5.8        90,575
Global route, repaired          -55.2       -0.22       n/a         n/a
==============================  ==========  ==========  ==========  ==========

The tree stage built 151 tree buffers and 149 register group buffers, sized
38 of them up, and placed the 9,823 flops between 285.5 and 334.9 ps at SS
on placement parasitics (49 ps of spread). Repair then inserted 6,741 hold
buffers in func and 23 in shift, against 9,479 in run 05, and the shift
session found 12 endpoints to repair once the gated flops were timed in
shift. The cell counts by kind after the tree, against run 05:

========================================  ========  ========
Kind                                      Run 05    Run 06
========================================  ========  ========
logic                                     35,890    36,209
flip-flops                                9,835     9,823
clock-gate copies                         1,023     1,027
clock tree buffers and inverters          773       347
clock-gate enable buffers                 300       212
repair buffers                            27,067    26,772
hold buffers                              9,479     6,764
port buffers                              2,745     2,738
========================================  ========  ========

Global route converged in 3 minutes with no overflow (35.3% of the resources
in use, 1,127,433 um of wire against 1,206,037 um in run 05). Repair on its
parasitics left five endpoints below zero, the worst the enable of a miss
queue gate copy at -55.2 ps.

6 Detailed route of run 06
==========================

The router ran without a bound on 10 threads, from the repaired global route
of section 5. Its passes so far:

======  =====================  ==========  ===========
Pass    Kind                   Time        Violations
======  =====================  ==========  ===========
access  pin access             6 min 53 s  n/a
0       first route            40 min 7 s  30,028
1       optimization           42 min 7 s  6,657
2       optimization           27 min 27 s 5,727
3       optimization           14 min 12 s 505
4       optimization           4 min 38 s  107
5       optimization           2 min 12 s  57
6       guides tiles           1 min 2 s   50
7       guides tiles           59 s        50
8       stubborn tiles         stopped     n/a
======  =====================  ==========  ===========

The first pass left about as many violations as in run 05 (33,112), mostly
end-of-line keep-out and shorts on M2 and M3, where the cell pins are reached:

=================  ======  ======  ======  ======  ======
Type (first pass)  M2      M3      M4      M5      M6
=================  ======  ======  ======  ======  ======
eolKeepOut         7,786   1,180   862     351     285
Short              2,764   3,419   383     168     273
Recheck            2,967   1,981   718     163     71
Metal spacing      652     921     229     345     904
EOL                1,545   436     167     73      38
=================  ======  ======  ======  ======  ======

Unlike the bounded route of run 05, the passes that follow clear them: 505
were left after the fourth pass, at 2 h 13 min, and 50 after the eighth. The
router held 35.1 GB through the eighth pass and grew in the ninth, and the
kernel's out-of-memory killer stopped it at 43.6 GB, when a CI rehearsal
started beside it. Nothing of the route was saved, since the stage writes its
database only at the end.

7 Run 07: the setup changes through the tree
============================================

Run 07 takes the RTL of commit 7795100, with the seven changes that register
the compares of the worst paths one cycle ahead, through the same flow to
global route. Synthesis gave 47,366 logic cells and 52,067 cells (46,100 and
50,655 in run 06).

==============================  ==========  ==========  ==========
Stage                           WNS (ps)    TNS (ns)    Hold (ps)
==============================  ==========  ==========  ==========
Detailed placement (ideal)      +1.8        0           n/a
Clock tree, repaired            -29.4       -0.10       +9.0
==============================  ==========  ==========  ==========

After the tree only two endpoints miss, both registers that the changes
added (``u_wcb.marked_open`` at -44.1 ps and ``u_wcb.free_available`` at
-43.2 ps, on placement parasitics with the M6 clock estimate), and repair
inserted 5,615 hold buffers. Global route had no overflow, but with 39.9% of
the resources in use and 1,284,756 um of wire, 14% more than run 06. The
compares that the changes add across the buffer and the miss queue are the
likely cause; the extra wire has not been traced to nets yet. Repair on the
global-route parasitics then reached -47.9 ps with 57 endpoints below zero
(TNS -0.80 ns, worst ``u_wcb.marked_open``), against -55.2 ps on five
endpoints in run 06, and 1,002 pins over the transition limit on that
estimate. Its route was started again on 12 threads after the route of run
06 was lost, and stopped after global route (9 minutes this time), since its
detailed route could not end within the working session.
