===========================================================
Run 15: last tree level split, wide clock trunks, slew sizes
===========================================================

Run 14 left the clock tree as the one class that kept the block from
sign-off: 97 pins over the 70 ps transition limit at SS, most of them the
inputs of leaf clock buffers on the last level of the H-tree, and 71 data
pins that the ECO's threshold swaps could not reach. This record gives the
diagnosis, the trials that chose the change, and run 15, which is ``make
-o build/l1d/scan/l1d.odb signoff SIGNOFF_ARGS=--record`` in a worktree of
commit 403e728 whose build folder held run 14's stages up to scan stitching
(the RTL, synthesis, floorplan, grid, placement and scan stages are those of
run 14, commit 4a43607, byte for byte). Run 15 came out worse than run 14
in clock transition, skew, insertion, setup and hold after the detailed
route (section 5), so the flow went back to run 14's at commit a974dbf and
run 14 stays the best routed database.

1 Diagnosis on run 14
=====================

The last H-tree level of run 14 has 16 nets, each a BUFx24 driving 6 to
16 leaf buffers (the BUFx12f of a sink cluster) and one dummy load. Their
pins span 65 to 134 um, where the sub-region of a fourth-level H-tree leaf
is about 62 by 42 um: the builder's matching of clusters to leaves takes
clusters from the neighbouring regions. The level-4 buffers themselves sit
6 to 10 um from their level-3 driver, so the level-3 nets are short and the
wire of the sub-region lies in the last level.

In run 14's routed SPEF the resistance of each of these nets sums to 1.65 to
3.58 kOhm (``clknet_4_12__leaf``, the worst pin at 117.8 ps, 3.58 kOhm). On
placement parasitics with the tree stage's clock wire figures (17.6 ohm/um,
0.155 fF/um) the same nets read 48.0 to 78.8 ps
(``scripts/analysis/clock_slew_nets.tcl`` with ``L1D_SPEF`` empty on run 14's
tree database): the estimate is low by a factor of 1.0 to 2.3 after routing,
and reads 135 clock pins over 45 ps against 207 routed.

Two what-ifs on copies of run 14's routed SPEF (``spef_scale.py`` on the 19
non-leaf nets with a pin over 45 ps, then the same report):

==========================================  ===========  ==============
SPEF copy                                   Worst (ps)   Pins over 45
==========================================  ===========  ==============
As routed                                   117.8        207
Resistance x 0.5, ground capacitance x 1.2  79.7         185
Resistance x 0.2, ground capacitance x 1.6  64.6         164
==========================================  ===========  ==============

The second stands for a wire five times the minimum width, the narrowest
wide wire that M6 and M7 allow (their width tables hold 0.032, 0.16, 0.288
um and up, so a double-width rule breaks the layer rules). Wider wire alone
takes the worst clock pin under the 70 ps limit of sign-off but not under
the 45 ps of the specification; the copies scale only the named nets and
leave their coupling as it was, so they are estimates, not routed results.

2 Tree-stage trials
===================

Both trials ran the tree stage (``flow/cts.tcl``, repair and shift) on a
copy of run 14's scan database, 4 threads each, side by side, and were
judged on placement parasitics with the report of section 1.

=============================================  ========  =========  ===========  ========  ======  =========
Tree                                           Clock     Leaf       Worst clock  Pins      Hold    Setup
                                               buffers   clusters   pin (ps)     over 45   bufs    skew (ps)
=============================================  ========  =========  ===========  ========  ======  =========
Run 14 (clusters of 10, 4 H-tree levels)       340       134        78.8         135       5,977   201.8
A: clusters of 5 (5 H-tree levels)             484       261        92.1         161       1,878   175.3
B: last level split to spans of 40 um at most  384       134        74.0         98        492     166.6
=============================================  ========  =========  ===========  ========  ======  =========

Setup skew is the tree report of the stage's summary (both corners
loaded, derates included). Trial A gives the H-tree a fifth level, but the
nets of its last level still span up to 112 um: the matching of clusters to
leaves, not the number of leaves, makes the spans. Trial B cuts each
last-level net by halves along its longer side until no part spans more
than 40 um and gives each part a copy of the BUFx24 at its middle, on the
same input net: 16 nets became 60 (44 copies). Its worst pins are now on
the level-3 nets, which reach the copies over spans of 90 to 144 um with 7
to 9 BUFx24 loads, so the long wire moved up one level. The hold buffers of
the stage fell from 5,977 to 492, with setup +1.1 ps and hold +8.1 ps after
the stage's repair (run 14: +1.6 and +9.7 ps).

Run 15 takes trial B into the tree stage (commit 403e728) and gives the
tree nets above the leaf buffers the wide rule of section 3, so that the
level-3 nets that now carry the long wire are wide.

3 Changes of run 15
===================

- Tree stage (commit 403e728): the split of trial B.
- Route stage (commit 270a98c): before the first global route, every clock
  net driven by the port buffer or an H-tree buffer (``clkbuf_port_*``,
  ``clkbuf_<level>_*``, the copies included) takes the rule ``CLK_WIDE``:
  0.16 um width and 0.064 um spacing on M6 and M7. On run 14's tree that was
  37 nets.
- ECO (commit 270a98c): the size round first steps up the driver of each
  data net still over the slew limit to the next stronger cell of its
  function and flavour (two steps above 80.5 ps), unless its output has less
  hold slack than the hold margin. A dry run on run 14's final database and
  SPEF chose 39 drivers (all SLVT buffers, such as BUFx2 to BUFx4 and BUFx10
  to BUFx12), none held back for hold, one already at its largest size.

4 Run 15: tree stage and global route
======================================

The tree stage ran again in the make run on 8 threads and gave trial B's
summary line for line (384 clock buffers, 342 slew violations on placement
parasitics, setup +1.1 ps and hold +8.1 ps, 492 hold buffers). The route
stage put ``CLK_WIDE`` on 76 tree nets (the port trunk, 15 H-tree nets and
the 60 nets of the split last level) and ended its global part without
overflow, 1 h 37 min after it started (13:17 to 14:54, 8 threads):

=====================================  ========  ========  ======  ========
Estimate at the end of global routing  WNS ps    TNS ns    Slew    Hold ps
=====================================  ========  ========  ======  ========
Run 14                                 -13.9     -0.085    40      +5.3
Run 15                                 -47.8     -0.730    12      +9.6
=====================================  ========  ========  ======  ========

Setup is 34 ps worse than run 14's at the same point. The worst paths
(global-route estimate, SS only, ``report_checks`` on the stage's database)
run from a tag macro's read data to a data macro's address (-47.8 and
-47.3 ps): the tag macro ``u_tag_array.g_way[3]`` is clocked at 297.2 ps
through the split copy ``clkbuf_4_4__f_..._split3``, and the data macro of
lane 4 at 250.7 ps, so the capture clock is 46.5 ps early on a path of
1,106 ps of data delay. The tree stage balances the copies of a split net
only through the sizing loop; no skew between a launching and a capturing
macro is steered. Next are ``u_pipe.p3_tag_pending`` (-40.3 ps) and the
request select ``l2_req_ready`` (-40.2 ps).

5 Run 15: detailed route
========================

The router ended at 0 markers after 8 passes (32,767; 6,437; 4,770; 225;
22; 1; 1; 0), in 2 h 2 min on 12 threads (run 14: 79 min for the same
number of passes), with a peak of 37.6 GB. The stage's summary on its
extracted parasitics, both corners loaded, and one-corner sessions on the
same database and SPEF:

===========================================  =========  ========  =======  =========
Routed database                              WNS ps     TNS ns    Slew     Hold ps
===========================================  =========  ========  =======  =========
Run 14, stage summary (both corners)         -46.5      -1.84     316      +7.5
Run 15, stage summary (both corners)         -105.5     -4.02     312      -29.2
Run 15, SS only                              -84.2      -2.92     n/a      -12.4 (2)
Run 15, FF only                              +221.6     0.00      n/a      -46.2 (333)
===========================================  =========  ========  =======  =========

The hold column gives the count of failing endpoints in brackets. The
clock report (``scripts/clock_report.tcl`` at SS on the route stage's
database and SPEF; the ECO does not touch clock nets) and the clock-slew
list of section 1 on the same files:

=====================================  ===========  ===========  ========
Clock at SS, routed                    Run 14       Run 15       Target
=====================================  ===========  ===========  ========
Skew (ps)                              81.3         106.1        80
Insertion (ps)                         357.9        402.7        350
Worst clock pin (ps)                   117.8        167.5        45
Clock pins over 45 ps                  207          183          0
Trunk on M6 and M7 (%)                 83.6         80.9         90
=====================================  ===========  ===========  ========

Run 14's figures are of its final database, the pin count of its route
database. The worst clock pins of run 15
are on the level-3 nets that now reach the split copies:
``clknet_3_3_0`` (9 BUFx24 loads, 143.9 um span) at 167.5 ps, and four
more level-3 nets at 96.8 to 122.3 ps; the split last level has none over
45 ps. The worst hold path at FF (-46.2 ps) is an LSU input whose capture
flop hangs below ``clknet_3_3_0``: the copy it drives takes 79.5 ps at FF
for the slow input edge, so the capture clock is late.

The wide rule did not lower the extracted resistance. The DEF carries
``CLK_WIDE`` on the 76 nets and their M6 and M7 segments are 0.16 um wide,
but the extracted resistance of the port trunk, whose route is the same in
both runs (124.6 um), summed to 2.37 kOhm against run 14's 1.72 kOhm, and
the level-3 nets to 3.03 to 5.47 kOhm. The router also reached the wide
wire through M4 and M5 jogs (M4 trunk wire 415 um against 231 um in run
14). Whether the extraction rules of the platform model a 0.16 um wire
correctly was not checked; sign-off extracts with the same kind of rules,
so the what-if of section 1 (a fifth of the resistance) did not describe
what the flow measures.

6 What run 15 leaves
====================

- The split of the last level moves its wire to the level above, as trial
  B showed on placement parasitics; without a lower resistance there it
  makes the worst clock pin worse. It did cut the tree stage's hold buffers
  from 5,977 to 492, and a tree that keeps that while holding every tree
  net under about 60 um of span (a buffer on each long level-3 branch, or
  copies placed along the branch rather than at the group's middle) is the
  next trial. Judge it with the clock-slew list on the global-route
  estimate before a detailed route.
- A wide rule needs a check of the extracted resistance of a wide wire on
  a small routed case before it goes into a run.
- The ECO of run 15 ran from the route database above, with the slew
  sizes of commit 270a98c. Its threshold swaps (185 slew swaps, 383 cells
  in all, every wire kept) took TNS from -4.02 to -0.49 ns and the failing
  setup endpoints from 151 to 9, with the worst still -105.5 ps, and the
  slew count of the session (both corners) from 312 to 70. The size round
  stepped up 27 drivers for slew and resized 140 cells in all (298 nets);
  its router had finished only its first pass (3,332 markers) when this
  record was written, so neither its result nor a sign-off run on run 15
  exists.
- Three attempts on the last tree level are now recorded: the clustering
  trials of run 09 (runs/09-global-route.rst), the SPEF what-ifs of run 14
  (runs/14-full-rebuild.rst, section 4) and run 15 (this record).

Other findings of the session:

- The ECO summary's slew-swap row (-986.8 ps in run 14) was not reproduced
  by one threshold swap in a session on run 14's route database and SPEF,
  with or without an incremental global route started: the worst slack
  went from -46.5 to -44.5 ps and back to -46.5 ps. Its cause stays open.
- In run 14's size round the router's count stood at 257 from pass 4 to
  pass 20, and passes 5 to 20 each took under a second (passes 0 and 1
  took 19 min each): the router did not work on those markers at all.
  Sign-off's routing check, and its lvs check, which traces the GDS metal
  of the whole die for shorts, found none. Which view is right for those
  spots has still not been traced.
