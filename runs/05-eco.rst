=======================================
Run 05 ECO: first test of the ECO stage
=======================================

1 Run
=====

The ECO stage (``flow/eco.tcl``) was run on a copy of the routed database and
SPEF of run 05, on 6 threads. The stage has three sessions, because OpenSTA
cannot drop an SDC once it is read: shift hold repair without routing, func
repair with the one router pass, and a shift check that writes
``build/l1d/eco/l1d.odb``. In this test the func session ran first, directly
on the routed database, and so did not carry the shift buffers. The shift
session was then run alone on the routed database and the shift check on the
func result. The full chain in its final order has not been run. Figures are
the flow's own, at SS and FF with the SDC in the slow role.

2 Func session
==============

The func session repaired transitions, setup and hold on the extracted
parasitics of run 05, legalized only the new and resized cells, and routed the
changed nets::

    [INFO RSZ-0034] Found 965 slew violations.
    [INFO RSZ-0038] Inserted 846 buffers in 964 nets.
    [INFO RSZ-0051] Resized 968 instances: 76 up, 0 up match, 0 down, 892 VT
    [INFO RSZ-0032] Inserted 374 hold buffers.
    [INFO FLW-0054] round 1: 1221 cells added, 1026 resized, 4478 nets changed, 3257 wires destroyed

The table gives the figures before and after the round. Setup and hold are in
func, transitions at SS.

========================  ============  ============
Figure                    Run 05        After ECO
========================  ============  ============
Setup WNS (ps)            -320.4        -404.9
Setup TNS (ns)            -29.10        -30.31
Setup endpoints failing   666           556
Hold WNS (ps)             +1.3          +5.2
Pins over 70 ps           1,986         1,426
Router markers            7,792         7,928
SLVT share                3.0%          4.3%
========================  ============  ============

Setup repair estimated -86.9 ps, but the routed and extracted result was
-404.9 ps. Two causes were seen. Repair judged every net that it changed
without wire parasitics (EST-0027, wire load models, which ASAP7 does not
have), so its buffers and swaps looked faster than they are. And the router
does not keep the wires of run 05: track assignment took all 414,073 vertical
wires again, and its first pass ended with 28,013 violations, as a new route
would. The second pass brought the count back to 7,928, 136 more than the
route stage left, and every path took new detours around them.

3 Times
=======

The table gives the wall-clock times of each step on 6 threads. The router
peaked at 33.7 GB.

==================================  ==========
Step                                Time
==================================  ==========
Load, SPEF for two corners          3 min
Repair and legalization             7 min
Router pin access                   16.5 min
Router first pass                   49 min
Router second pass                  34 min
Extraction and figures              3 min
Shift session (no routing)          4 min
==================================  ==========

4 Shift sessions
================

On the routed database of run 05 the shift session found 130 hold endpoints
failing, worst -16.2 ps at ``scan_out[0]``, and inserted 500 hold buffers
against a 10 ps margin (577 cells, 1,154 nets handed to the func session). Its
figures after repair are estimates, since the nets are not routed until the
func session.

The shift check read the routed func result, which carries none of these
buffers, at -11.5 ps on 196 endpoints. Func setup repair had sped up shift
paths and added 66 failing endpoints. In the final order the shift session
runs before func repair, so such new misses are left to the shift check and
the next ECO run.

========================  ============  ============  ============
Shift hold                Run 05        Shift repair  Func result
========================  ============  ============  ============
Worst (ps)                -16.2         +10.0 (est.)  -11.5
Endpoints failing         130           0             196
========================  ============  ============  ============

5 Not checked
=============

The full chain (shift, func, check) has not been run in its final order, so
the routing of the shift buffers by the func session is not tested. The
database that the shift check wrote is from the func result without the shift
buffers. Sign-off
was not run on the ECO database. The flow reads shift hold at -16.2 ps where
sign-off read -31.3 ps at FF on the same database, so the 10 ps margin may not
cover the sign-off figure.
