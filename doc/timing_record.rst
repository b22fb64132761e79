.. Written by scripts/timing_record.tcl (make timing-record) from run 28.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 28, whose final database was built
at commit 66e0977. They were measured on the routed database with the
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
SS      data   70          249.3       334   1211         missed   ``wire97608/A``
SS      clock  45          87.8        339   897          missed   ``clkbuf_leaf_54_clk_port91772/A``
FF      data   70          231.9       78    34           missed   ``wire97608/A``
FF      clock  45          78.2        41    14           missed   ``clkbuf_leaf_54_clk_port91772/A``
======  =====  ==========  ==========  ====  ===========  =======  ==================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 170 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     101.2        1.4
M3     354.8        5.0
M4     254.5        3.6
M5     429.1        6.0
M6     3520.4       49.5
M7     2451.1       34.5
Total  7111.1       100.0
=====  ===========  =========

The share on M6 and M7 is 84.0%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9818   344.2           met      61.1       met
``pclk``  SS      57     123.6           met      12.9       met
``clk``   FF      9818   228.7           met      48.8       met
``pclk``  FF      57     73.4            met      7.6        met
========  ======  =====  ==============  =======  =========  =======
