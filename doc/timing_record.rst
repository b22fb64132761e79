.. Written by scripts/timing_record.tcl (make timing-record) from run 29.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 29, whose final database was built
at commit 865751d-dirty. They were measured on the routed database with the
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
SS      data   70          78.9        43    826          missed   ``place66585/A``
SS      clock  45          77.9        131   1043         missed   ``clkbuf_leaf_102_clk_port91027/A``
FF      data   70          64.2        0     0            met      ``_83248_/A1``
FF      clock  45          66.8        20    12           missed   ``clkbuf_leaf_51_clk_port91027/A``
======  =====  ==========  ==========  ====  ===========  =======  ===================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 159 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     77.8         1.1
M3     285.8        4.2
M4     197.5        2.9
M5     555.4        8.1
M6     3455.4       50.3
M7     2297.8       33.4
Total  6869.7       100.0
=====  ===========  =========

The share on M6 and M7 is 83.7%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9815   334.4           met      58.2       met
``pclk``  SS      60     128.8           met      18.8       met
``clk``   FF      9815   218.9           met      44.4       met
``pclk``  FF      60     75.9            met      10.4       met
========  ======  =====  ==============  =======  =========  =======
