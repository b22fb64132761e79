.. Written by scripts/timing_record.tcl (make timing-record) from run 16.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 16, whose final database was built
at commit bfd2537. They were measured on the routed database with the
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
SS      data   70          86.3        63    597          missed   ``place71902/A``
SS      clock  45          118.4       220   561          missed   ``clkbuf_leaf_55_clk_port93049/A``
FF      data   70          75.5        6     6            missed   ``u_pipe.p3_word[25]$_DFF_P_/D``
FF      clock  45          109.5       65    15           missed   ``clkbuf_leaf_55_clk_port93049/A``
======  =====  ==========  ==========  ====  ===========  =======  ==================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 167 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     80.4         1.1
M3     307.0        4.0
M4     293.7        3.9
M5     642.5        8.4
M6     3563.7       46.8
M7     2724.8       35.8
Total  7612.1       100.0
=====  ===========  =========

The share on M6 and M7 is 82.6%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9814   356.9           missed   80.0       met
``pclk``  SS      57     129.8           met      13.4       met
``clk``   FF      9814   233.3           met      58.6       met
``pclk``  FF      57     77.1            met      7.5        met
========  ======  =====  ==============  =======  =========  =======
