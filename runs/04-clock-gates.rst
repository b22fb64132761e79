==============================================
Run 04: clock gates, stand-in sinks and enables
==============================================

1 Cause
=======

After the clock tree of run 03 the worst endpoints were the enable pins of
the clock gates. A gate's flops spread over much of the die, so either its
gated clock or its enable has to cross the die. Run 03 put the crossing on the
clock side and clocked the gates 150 to 260 ps ahead of the flops that launch
their enables. Run 04 moves it to the enable side and keeps every gate level
with the flops.

2 Tree trials
=============

The trials ran ``flow/cts.tcl`` up to slew repair on the scan database of run
02d (RTL 8277421), at SS with placement parasitics, before setup repair. Each
gate is copied for every group of up to 16 of its flops in a 20 um bin (976
copies of 116 gates), and each copy is stood in for by a flop on its clock
net while the builder runs, so that the copies are balanced with the ungated
registers. The table gives the changes in the order they were added.

=====  ===========================================  ==========  ==========  ==========
Trial  Change                                       Flops (ps)  WNS (ps)    TNS (ns)
=====  ===========================================  ==========  ==========  ==========
A      stand-in flops for the gate copies           330 to 469  -762.2      -74.3
C      one enable buffer for each 60 um group       330 to 469  -649.9      -71.6
D      macros as stand-ins too, M6 clock estimate   322 to 453  -642.6      -77.2
E      gate copies in LVT                           322 to 441  -629.1      -66.0
F      a BUFx12f beside each enable driver          322 to 441  -351.7      -31.4
=====  ===========================================  ==========  ==========  ==========

The flop column spans ungated and gated flops together. In trial D the
ungated flops arrive at 322 to 369 ps and the gated ones one gate delay later
(348 to 441 ps after trial E). Up to trial E, slew repair strung each enable
through chains of up to 30 small buffers, about 8 um apart, from the weak
logic gate that drives it::

    1392.9 ^ _80858_/Y (OAI21x1_ASAP7_75t_R)
      26.3 ^ wire86141/Y (BUFx2_ASAP7_75t_L)      (one of 30 in a row)
    2179.8 ^ u_lsu_if.u_cg_slot0.u_icg_region49/ENA
    -762.2   slack (VIOLATED)

With a strong buffer beside the driver (trial F) the chains went, and the
worst gate enables were those whose logic itself was deep::

    -351.7 u_pipe.u_cg_p3.u_icg
    -188.4 u_pipe.u_cg_p2.u_icg
    -129.9 u_lsu_if.u_cg_slot0.u_icg
    -117.1 u_lsu_if.u_cg_slot1.u_icg
     -95.4 u_wcb.g_entry[10].u_cg.u_icg

3 RTL changes
=============

The gates whose enables were deep were given shallow enables in the RTL at
commit c22bf36, without any change at the ports (doc/spec.rst, section 12.7).
With ideal clocks and no wires, the worst enable arrival fell as the table
shows.

=============================  ========  ========
Gate                           Before    After
=============================  ========  ========
u_pipe.u_cg_p3                 744 ps    313 ps
u_pipe.u_cg_sequence           705 ps    307 ps
u_wcb.g_entry[*].u_cg          710 ps    461 ps
u_wcb.u_cg_slot0/1/2           661 ps    215 ps
u_miss_queue.u_cg_fill_data    670 ps    199 ps
u_lsu_if.u_cg_slot0/1          789 ps    532 ps
u_replace.g_set[*].u_cg        837 ps    583 ps
u_pipe.u_cg_p2                 775 ps    699 ps
=============================  ========  ========

The P2 gate is unchanged. P2 must hold an operation that waits, and the hold
condition contains the tag compare and the miss-queue lookup, so neither a
wider gate enable nor a hold on the data side is safe there.

4 First pass through the tree
=============================

The flow at commit 693d033 (trial C's tree, RTL 8277421) ran the tree stage
on the scan database of run 02d. Setup repair stopped after its 100
iterations, and hold repair added 10,467 buffers, most of them on inputs and
scan hops into gated flops, which are clocked one gate delay after the mean::

    clock buffers            424
    utilization (%)          64.3
    worst slack max -388.8
    tns max -27313.0
    worst slack min 9.8

Global route then ran past 27 extra iterations in 30 minutes without
converging and was stopped. A separate global route of the same database,
cut after five extra iterations, left 759 overflowed edges, 691 of them on
M6. The overflow lay over the lane units of the lower two rows (x 40 to
120 um, y 0 to 60 um). M6 is the only horizontal layer over the macros, and
there the macro grid climbs from its M5 stripes to the M8 straps at every
2.88 um, which closes M6 inside each strap band. The grid's M5 stripes now
stand at 8.64 um (commit 06545a7)::

    Layer   Resource   Demand   Usage   Overflow
    M2        688543   324812   47.2%         27
    M4        720095   275541   38.3%         37
    M6        973017   349092   35.9%        691
    M7        712157    64626    9.1%          3

5 Second pass, frozen RTL
=========================

The RTL of commit c22bf36 went through the flow of commit 7509625 from
synthesis (run 04b). After the tree, setup repair and hold repair, the setup
misses shrank to 29 endpoints::

    clock buffers            449
    utilization (%)          64.8
    worst slack max -79.6
    tns max -750.9
    worst slack min 9.3

Hold repair still added 9,593 buffers. Global route on the old grid ran 22
extra iterations without converging and was stopped in favour of run 05,
which has the new grid. Hanging the gate copies one level up the tree, to
bring the gated flops level with the ungated ones, was tried on the tree of
trial F and made the skew worse (ungated flops 322 to 447 ps, 3,471 hold
misses against 3,230), so it was dropped.

6 Not checked
=============

Setup repair was measured on trial C only (40 iterations took the worst
slack from -652.3 to -428.8 ps). The trials say nothing about routing.
