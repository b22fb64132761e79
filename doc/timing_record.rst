.. Written by scripts/timing_record.tcl (make timing-record) from run 10.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 10, whose final database was built
at commit 68abe5b-dirty. They were measured on the routed database with the
parasitics that the finish stage extracted, by scripts/transition_record.tcl
and scripts/clock_report.tcl, at SS with OCV and the aging derate and at FF
with the capture-clock derate. Timing through the SRAM macros rests on their
typical views and is an estimate.

1 Transitions
=============

The table gives the worst transition on data and clock pins at each corner,
the pin where it occurs, the number of pins over the limit and the number
within 5 ps under it.

======  =====  ==========  ==========  ====  ===========  =======  ==================================
Corner  Net    Limit (ps)  Worst (ps)  Over  Within 5 ps  Verdict  Pin
======  =====  ==========  ==========  ====  ===========  =======  ==================================
SS      data   70          148.7       785   782          missed   ``_60933_/B``
SS      clock  45          265.8       214   542          missed   ``clkbuf_leaf_55_clk_port92914/A``
FF      data   70          131.1       120   48           missed   ``l2_req_addr[10]``
FF      clock  45          255.0       80    16           missed   ``clkbuf_leaf_55_clk_port92914/A``
======  =====  ==========  ==========  ====  ===========  =======  ==================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 161 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     92.9         1.2
M3     335.5        4.4
M4     215.6        2.8
M5     607.0        8.0
M6     3788.6       49.9
M7     2552.3       33.6
Total  7591.9       100.0
=====  ===========  =========

The share on M6 and M7 is 83.5%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9813   431.2           missed   137.9      missed
``pclk``  SS      57     124.7           met      14.9       met
``clk``   FF      9813   298.6           met      112.1      missed
``pclk``  FF      57     73.9            met      8.7        met
========  ======  =====  ==============  =======  =========  =======
