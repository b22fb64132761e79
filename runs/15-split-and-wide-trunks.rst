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
run 14, commit 4a43607, byte for byte).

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
