=====================================
Run 01: first synthesis and buffer size
=====================================

1 Runs
======

The RTL was synthesized with OpenROAD-flow-scripts at the WC corner
(``make synth``), first hierarchically and then flat, and the netlist was
timed at SS with the tightened kit and ideal clocks (``make synth-timing``).
Nets carry no wire load in these figures.

2 Flat against hierarchical
===========================

Hierarchical synthesis left one cone failing by 175 ps on 1,955 endpoints.
It runs from the fill state of the miss queue through the buffer line match in
``l1d_wcb`` and back through the allocation decision in ``l1d_pipe`` to the
buffer entries' clock-gate enables, 33 cells deep with buffers at each unit
boundary. Flat synthesis restructures the cone across the units. The RTL was
also changed to register the buffer commands (allocate, lock, mark, wait) one
cycle after the P2 decision, which takes this cone off the compare path.

The table below compares the runs.

===================================  ============  ==========  ==========
Run                                  Logic cells   WNS (ps)    TNS (ns)
===================================  ============  ==========  ==========
Hierarchical, first RTL              45,615        -175        n/a
Flat, first RTL                      44,050        -123        -16.1
Flat, RTL with registered commands   43,862        -98.6       -12.7
===================================  ============  ==========  ==========

The remaining 144 failing endpoints are all ``addr_in`` pins of the 16 data
and 2 dirty macros. Each address bit leaves one small gate that drives 18
macro pins (90 fF), which placement buffers. The logic ahead of that gate
arrives at about 564 ps against 1,091 ps required::

    -98.6  24  u_pipe.sequence_state[0]$_SDFFE_PN0P_/QN  g_lane[0].u_data_lane.g_half[0].u_data.u_macro/addr_in[6]

Note that the tag compare and way encode take 312 ps at SS with derates, where
the plan allowed 170 ps. The buffered fanout then has 527 ps, where the plan
allowed 200 ps, so the critical path budget still closes.

3 Buffer size
=============

``WCB_ENTRIES`` was set from the logic cell count, without buffers and ties,
against the estimate of 47,000. The table gives the counts of the flat runs on
the first RTL.

=============  ============  ===========  =====================
WCB_ENTRIES    Logic cells   All cells    Cell area (um2)
=============  ============  ===========  =====================
8              39,514        42,934       5,740.2
10             41,975        45,898       6,098.3
12             44,050        48,498       6,435.8
=============  ============  ===========  =====================

Each entry costs about 1,200 logic cells. The largest permitted size, 12,
comes nearest the estimate and stays the default. With the final core RTL the
count is 43,862 logic cells and 48,629 cells in all, 6,541.7 um2 of standard
cells and 14,547.5 um2 of macros. The ABC area script was also tried and gave
50,486 logic cells with a worse WNS (-183 against -175 ps on the hierarchical
netlist), so the speed script stays.

4 Not checked
=============

These runs have no wire load, no scan flops and no clock tree, so their slack
is optimistic by the wire and repeater delay that placement adds.
