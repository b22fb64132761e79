.. Written by scripts/timing_record.tcl (make timing-record) from run 12.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 12, whose final database was built
at commit f70c672. They were measured on the routed database with the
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
SS      data   70          179.0       881   923          missed   ``l2_wr_addr[21]``
SS      clock  45          154.9       238   588          missed   ``clkbuf_leaf_20_clk_port93049/A``
FF      data   70          170.7       217   36           missed   ``l2_wr_addr[21]``
FF      clock  45          148.0       64    11           missed   ``clkbuf_leaf_20_clk_port93049/A``
======  =====  ==========  ==========  ====  ===========  =======  ==================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 167 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     74.2         1.0
M3     288.7        3.8
M4     237.7        3.1
M5     859.8        11.2
M6     3632.7       47.2
M7     2595.6       33.8
Total  7688.7       100.0
=====  ===========  =========

The share on M6 and M7 is 81.0%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9814   392.5           missed   91.7       missed
``pclk``  SS      57     129.4           met      13.3       met
``clk``   FF      9814   270.9           met      76.4       met
``pclk``  FF      57     76.7            met      7.5        met
========  ======  =====  ==============  =======  =========  =======
