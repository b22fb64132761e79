.. Written by scripts/timing_record.tcl (make timing-record) from run 14.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 14, whose final database was built
at commit 4a43607. They were measured on the routed database with the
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
SS      data   70          89.5        71    603          missed   ``u_pipe.p3_word[25]$_DFF_P_/D``
SS      clock  45          117.8       216   620          missed   ``clkbuf_leaf_55_clk_port93049/A``
FF      data   70          89.5        3     10           missed   ``u_pipe.p3_word[25]$_DFF_P_/D``
FF      clock  45          108.9       67    11           missed   ``clkbuf_leaf_55_clk_port93049/A``
======  =====  ==========  ==========  ====  ===========  =======  ==================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 167 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     77.6         1.0
M3     306.5        4.0
M4     231.4        3.0
M5     632.2        8.3
M6     3628.4       47.7
M7     2736.2       35.9
Total  7612.3       100.0
=====  ===========  =========

The share on M6 and M7 is 83.6%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9814   357.9           missed   81.3       missed
``pclk``  SS      57     129.1           met      13.5       met
``clk``   FF      9814   234.6           met      60.4       met
``pclk``  FF      57     76.7            met      7.7        met
========  ======  =====  ==============  =======  =========  =======
