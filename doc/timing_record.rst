.. Written by scripts/timing_record.tcl (make timing-record) from run 08.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 08, whose final database was built
at commit f7e3d41. They were measured on the routed database with the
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
SS      data   70          248.8       2819  2910         missed   ``place86193/A``
SS      clock  45          178.6       196   764          missed   ``clkbuf_leaf_55_clk_port92694/A``
FF      data   70          234.0       270   122          missed   ``l2_req_addr[1]``
FF      clock  45          171.1       38    19           missed   ``clkbuf_leaf_55_clk_port92694/A``
======  =====  ==========  ==========  ====  ===========  =======  ==================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 165 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     94.6         1.3
M3     358.8        4.9
M4     244.9        3.4
M5     232.4        3.2
M6     3524.9       48.4
M7     2832.4       38.9
Total  7288.0       100.0
=====  ===========  =========

The share on M6 and M7 is 87.2%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9814   380.7           missed   88.7       missed
``pclk``  SS      57     134.4           met      15.7       met
``clk``   FF      9814   267.9           met      72.1       met
``pclk``  FF      57     80.5            met      9.6        met
========  ======  =====  ==============  =======  =========  =======
