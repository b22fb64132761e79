.. Written by scripts/timing_record.tcl (make timing-record) from run 11.
   Edits are lost when the record is written again.

========================================
Kerkrade-L1D transition and clock record
========================================

The figures on this page come from run 11, whose final database was built
at commit a51e203. They were measured on the routed database with the
parasitics that the finish stage extracted, by scripts/transition_record.tcl
and scripts/clock_report.tcl, at SS with OCV and the aging derate and at FF
with the capture-clock derate. Timing through the SRAM macros rests on their
typical views and is an estimate.

1 Transitions
=============

The table gives the worst transition on data and clock pins at each corner,
the pin where it occurs, the number of pins over the limit and the number
within 5 ps under it.

======  =====  ==========  ==========  ====  ===========  =======  =====================================
Corner  Net    Limit (ps)  Worst (ps)  Over  Within 5 ps  Verdict  Pin
======  =====  ==========  ==========  ====  ===========  =======  =====================================
SS      data   70          143.4       641   814          missed   ``l2_wr_data[15]``
SS      clock  45          183.2       141   666          missed   ``u_pipe.u_cg_p3.u_icg_region28/CLK``
FF      data   70          135.1       99    48           missed   ``l2_wr_data[15]``
FF      clock  45          173.7       43    24           missed   ``u_pipe.u_cg_p3.u_icg_region28/CLK``
======  =====  ==========  ==========  ====  ===========  =======  =====================================

2 Clock-trunk layers
====================

The table gives the routed wire length of the 158 clock-trunk nets on
each layer. A trunk net is a clock net that reaches no register clock pin.

=====  ===========  =========
Layer  Length (um)  Share (%)
=====  ===========  =========
M2     71.4         1.0
M3     286.3        3.8
M4     207.7        2.8
M5     647.8        8.7
M6     3584.1       47.9
M7     2682.4       35.9
Total  7479.7       100.0
=====  ===========  =========

The share on M6 and M7 is 83.8%, against at least 90%,
so the target is missed.

3 Clock skew and insertion
==========================

The table gives the insertion delay (latest arrival at a sink) and the skew
(spread of arrivals over the sinks) of each clock at each corner, against
350 ps and 80 ps.

========  ======  =====  ==============  =======  =========  =======
Clock     Corner  Sinks  Insertion (ps)  Verdict  Skew (ps)  Verdict
========  ======  =====  ==============  =======  =========  =======
``clk``   SS      9813   424.6           missed   124.1      missed
``pclk``  SS      57     122.8           met      13.2       met
``clk``   FF      9813   289.7           met      95.4       missed
``pclk``  FF      57     72.7            met      7.1        met
========  ======  =====  ==============  =======  =========  =======
