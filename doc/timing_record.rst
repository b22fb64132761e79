.. Written by scripts/timing_record.tcl (make timing-record) from run 30.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 30, whose final database was built
at commit dfd6545. They were measured on the routed database with the
parasitics that the finish stage extracted, by scripts/transition_record.tcl
and scripts/clock_report.tcl, at SS with OCV and the aging derate and at FF
with the capture-clock derate. Timing through the SRAM macros rests on their
typical views and is an estimate.

1 Transitions
=============

The table gives the worst transition on data and clock pins at each corner,
the pin where it occurs, the number of pins over the limit and the number
within 5 ps under it.

======  =====  ==========  ==========  ====  ===========  =======  ===================================
Corner  Net    Limit (ps)  Worst (ps)  Over  Within 5 ps  Verdict  Pin
======  =====  ==========  ==========  ====  ===========  =======  ===================================
SS      data   70          79.5        11    974          missed   ``input473/A``
SS      clock  45          73.8        144   953          missed   ``clkbuf_leaf_102_clk_port91056/A``
FF      data   70          74.7        4     0            missed   ``_54359_/B2``
FF      clock  45          63.3        21    13           missed   ``clkbuf_leaf_102_clk_port91056/A``
======  =====  ==========  ==========  ====  ===========  =======  ===================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 231 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     86.3         1.3
M3     299.8        4.3
M4     216.8        3.1
M5     563.0        8.2
M6     3410.0       49.4
M7     2320.4       33.6
Total  6896.3       100.0
=====  ===========  =========

The share on M6 and M7 is 83.1%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9815   346.5           met      68.6       met
``pclk``  SS      60     128.7           met      18.6       met
``clk``   FF      9815   220.4           met      44.3       met
``pclk``  FF      60     75.9            met      10.4       met
========  ======  =====  ==============  =======  =========  =======
