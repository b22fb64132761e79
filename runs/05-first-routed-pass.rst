=================================
Run 05: first routed pass and GDS
=================================

1 Run
=====

Run 05 took the frozen RTL (commit c22bf36) through every stage of the flow
to a GDS: synthesis, floorplan, the power grid with the macro-grid stripes at
8.64 um (commit 06545a7), placement, scan stitching, the clock tree of commit
55f0f55, routing and fill. Figures are at SS unless stated.

==========================  ============  ============  ============
Stage                       WNS (ps)      TNS (ns)      Hold (ps)
==========================  ============  ============  ============
Detailed placement (ideal)  -67.0         n/a           n/a
Scan stitched (ideal)       -154.5        -2.2          -1.4
Clock tree, repaired        -105.3        -1.30         +9.8
Routed, extracted            -320.4        -29.1         +1.3
==========================  ============  ============  ============

The tree stage added 451 clock buffers and 9,479 hold buffers (2.7% of the
area) and ended at 64.7% utilization. Scan stitched 9,831 flops into 16 chains
of 614 and 615 with 4 lockup latches, and the scan-shift simulation passed
through every chain of this netlist (16 passed, 0 failed); its self-test
reported the broken chain 5.

2 Global route
==============

With the new grid, a global route cut after five extra iterations left 104
overflowed edges (102 on M6) against 759 on the old grid, and the stage's own
global route converged with no overflow in 13 minutes::

    M6    989728   Demand 388613   39.26%   overflow 0
    M7    713457   Demand  83622   11.72%   overflow 0
    Total                          37.62%   overflow 0

3 Detailed route
================

The router's first pass took 44 minutes on 8 threads and left 32,819
violations, and its second pass ran at about 50 minutes. That run was stopped,
and the route stage was run again bounded (``L1D_ROUTE_BOUNDED=1``): the first
two passes only, on 14 threads, without the setup repair at global route. On
14 threads the first pass took about 22 minutes and left 33,112 violations.
The violations that the second pass leaves are in the sign-off figures below.

The bounded route left 7,792 violations after its second pass (33,112 after
the first), with no overflow and no antenna violation. Utilization rose to
65.2% (26,492 um² of cells)::

    3062 Short                   3636 on M3
    2413 Lef58EolKeepOut         2613 on M2
    1059 Metal Spacing            688 on M4
     595 Lef58SpacingEndOfLine    257 on M6
     437 Recheck                  233 on M1
     212 Lef58CutSpacingTable

The markers lie mostly on M2 and M3 in the densest cell areas: the south band
under the texture stage (x 50 to 100 um), the west band beside the tag macros
and the north band (x 100 to 200 um). They are pin-access conflicts of a
routing that was stopped early, not overflow. With extracted wires the worst
setup slack at SS fell from -105.3 ps after the tree to -320.4 ps (TNS -29.1
ns), because the router detoured around the unresolved markers and setup
repair at global route was skipped. The finish stage placed 432,681 fill
cells and streamed the GDS with KLayout (152 MB, the three fakeram macros as
black boxes).

4 Sign-off
==========

``signoff run signoff/l1d.toml`` ran on the routed database and GDS of run 05
in both modes at SS, TT and FF (44 minutes with ``-j 10``). It used the
pending list of that time, whose rows named checks that had no database
before, so the checks that passed outright (placement, macros, grid, antenna,
parasitics, corners, power, equivalence and the gate-level simulation) show
as failed only because a row had nothing left to cover. The table gives the
figures.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
design, bench          pass (16 runs)
coverage, mutants      pass (99.36% lines, 99.37% branches; 30/30, 16/20)
size, equiv, gatesim   pass (final netlist equal to the synthesized one with
                       ``scan_en`` at 0; bench passes on both netlists)
placement, macros      pass
grid, antenna          pass
parasitics, corners    pass
power                  pass (activity from the workload run)
slack                  setup func SS -320.4 ps, 667 of 22,431 endpoints, TNS
                       -29.1 ns; hold passes in func at SS, TT and FF; shift
                       output hold at ``scan_out`` -26.9 to -31.3 ps (4
                       endpoints)
electrical             slew over 70 ps at 1,984 pins at SS (worst 174.7 ps),
                       282 at TT, 214 at FF
ir                     VDD 7.45% (52.2 mV), VSS 8.61% (60.3 mV), worst at the
                       tag macros, against 3%
routing                open: the router's violations of the bounded route
drc                    open: 14 rules of the deck that stock blocks keep clean
                       (85 of 425 windows)
lvs                    open: 354 shorts from the bounded route
rtl                    open: 4,374 of 9,833 registers and 1,484 of 1,763 macro
                       inputs not shown equal to the RTL
structure, crossings   open: four lockup latches, eight unread address bits and
                       the pclk chain ends at ``scan_out`` were not listed; with
                       the entries added after the run both pass (``--only
                       structure,crossings``)
clocks                 pass (skew 105.5 ps by sign-off's measure, clock slew
                       44.1 ps at TT)
sdc, constrained       pass
exceptions, goals      pass
record                 wrote ``runs/signoff.csv``
=====================  ==========================================================

The own scripts ran on the same database. The clock report measured, at SS,
118.6 ps of skew, 432.6 ps of insertion, 63.8 ps of clock slew and 87.9% of
trunk wire on M6 and M7; at FF, 69.4 ps, 258.7 ps and 41.2 ps. The transition
record gives a worst data transition of 174.7 ps at SS and 163.7 ps at FF
(``runs/05/``). The SLVT share is 3.2% and both texture stages lie within 2.7
um of their edges.

5 Not checked
=============

The ``rtl`` findings have not been analysed: the final netlist is proved
equal to the synthesized one and the bench passes on both, so the difference
lies between the RTL and the synthesized netlist as that check models them.
The IR drop at the tag macros comes from their single climb to the M7 spines
and has no fix yet. The timing views of run 05 were still being written when
this record was made.
