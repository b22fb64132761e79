.. Written by scripts/timing_record.tcl (make timing-record) from run 25.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 25, whose final database was built
at commit faa39cb. They were measured on the routed database with the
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
SS      data   70          125.7       14    764          missed   ``wire105949/A``
SS      clock  45          83.9        130   761          missed   ``clkbuf_leaf_101_clk_port93331/A``
FF      data   70          112.9       1     5            missed   ``wire105949/A``
FF      clock  45          74.3        27    14           missed   ``clkbuf_leaf_101_clk_port93331/A``
======  =====  ==========  ==========  ====  ===========  =======  ===================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 158 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     62.6         0.9
M3     299.9        4.3
M4     270.2        3.9
M5     450.0        6.5
M6     3453.7       49.6
M7     2428.5       34.9
Total  6964.9       100.0
=====  ===========  =========

The share on M6 and M7 is 84.5%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9818   340.5           met      62.4       met
``pclk``  SS      57     131.0           met      15.1       met
``clk``   FF      9818   222.0           met      46.1       met
``pclk``  FF      57     78.1            met      8.7        met
========  ======  =====  ==============  =======  =========  =======
