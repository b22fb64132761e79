.. Written by scripts/timing_record.tcl (make timing-record) from run 18.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 18, whose final database was built
at commit 709c27a. They were measured on the routed database with the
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
SS      data   70          87.8        18    594          missed   ``place71902/A``
SS      clock  45          118.3       217   594          missed   ``clkbuf_leaf_55_clk_port93049/A``
FF      data   70          77.6        2     3            missed   ``place71902/A``
FF      clock  45          109.4       63    15           missed   ``clkbuf_leaf_55_clk_port93049/A``
======  =====  ==========  ==========  ====  ===========  =======  ==================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 167 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     83.9         1.1
M3     311.9        4.1
M4     288.3        3.8
M5     634.6        8.3
M6     3566.9       46.9
M7     2717.0       35.7
Total  7602.6       100.0
=====  ===========  =========

The share on M6 and M7 is 82.7%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9814   357.0           missed   81.0       missed
``pclk``  SS      57     129.8           met      13.3       met
``clk``   FF      9814   233.7           met      60.0       met
``pclk``  FF      57     77.2            met      7.4        met
========  ======  =====  ==============  =======  =========  =======
