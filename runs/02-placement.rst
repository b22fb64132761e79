=================================
Run 02: placement at 850 MHz
=================================

1 Runs
======

The netlist of the RTL at commit 34038fc (43,862 logic cells) was taken
through the floorplan, power grid and placement stages (``make place``) and
timed at SS with OCV, the aging derate, 35 ps of uncertainty, scan flops,
clock gates, placement parasitics and ideal clocks.

2 First placement
=================

The first placement was not timing driven and had no blockages. Repair of the
70 ps transition limit inserted 27,683 buffers on 9,836 nets (13.4% of the
area), mostly strings of small buffers along the nets that cross the macro
field, and the layout picture showed the lane channels and the 6 um row gaps
packed solid with logic that only crosses the field. One setup repair pass
left these paths::

    u_pipe.sequence_state[0] -> u_miss_queue.fill_half_mask[*]   -325 ps
    u_wcb.slot_valid[1]      -> u_wcb.l2_wr_addr[*]               -321 ps

The first crosses the 140 um field three times, because the buffer lookup
line was selected in the pipe (west), compared against the 12 entries (east)
and returned to the pipe. The second selects among the 12 entry line
registers, which the placer pulls west toward the P2 compare. Both were
changed in the RTL (registered lookup selects, a beat queue that carries line
and mask from the row read), and the row gaps got soft blockages.

3 Timing-driven placement
=========================

Timing-driven global placement closes the same cones on the same netlist. The
table compares the runs.

=====================================  ==========  ===========  =========
Placement                              WNS (ps)    TNS (ns)     Util.
=====================================  ==========  ===========  =========
Not timing driven, no blockages        -831        -1,242       n/a
Same, after one setup repair pass      -324        -378         n/a
Row-gap blockages, not timing driven   -315        -311         n/a
Row-gap blockages, timing driven       -0.4        -0.0004      62%
=====================================  ==========  ===========  =========

The worst endpoint of the last run is ``u_pipe.wcb_alloc`` to
``u_pipe.event_store`` and the next has +25.8 ps. Its run times were 0:42 for
the floorplan, 1:49 for the grid and 25:39 for placement on 8 threads. SLVT
cells are 2.5% of the instances.

4 Open after this run
=====================

A global route of the placed database (two rip-up rounds) gives an overflow
of 5,698, of which 5,000 is on M6 over the macro field, where M6 is the only
horizontal signal layer above the macros' M1 to M4 obstruction. Routing
cannot start before this is cured. 267 transition violations remain after
placement, the worst on the 16 ``scan_out`` ports, which the RTL ties low
until the chains are stitched (-205 ps), and on the ``l2_wr_mask`` port
buffers (about -130 ps).

All figures rest on placement parasitics, ideal clocks and the typical-only
fakeram views, so they are estimates.

5 Placement of the current RTL
==============================

The RTL at commit 8277421, with the registered buffer selects and the beat
queue that carries line and mask, was synthesized to 45,308 logic cells and
placed by the same flow, now split into a global and a detailed placement
stage (run 02c). Timing at SS with derates and ideal clocks::

    worst slack max -36.4
    tns max -65.5
    Endpoint: u_pipe.wcb_alloc$_SDFF_PN0_    -36.4   slack (VIOLATED)
    Endpoint: u_pipe.event_store$_SDFF_PN0_  -29.1   slack (VIOLATED)

The worst path still runs from the P2 decision in the west band to the buffer
match and free-entry logic in the east band and back, as in run 02b. It is
within the 59 ps (5% of the period) that the first placement is held to.
Utilization is 61% and SLVT cells are 1.9% of the 80,350 instances.

The project's texture check then failed on this placement::

    stage     registers      edge (um)       pin (um)    outside
    north           544          151.1          153.0         66
    south           544          164.6          173.9        430

Timing alone let the placer pull the south stage up to the north stage,
because each pin segment has 611 ps and the segment between the stages a whole
cycle, so either arrangement meets timing. The plan places stage 1 at the north
pins and stage 2 at the south pins, so the global placement stage now holds
each stage's registers to a 4 um strip along its own edge with an inclusive
region.

The congestion estimate of this run, with every layer derated 25%, overflowed
by 6,922, of which 5,614 is on M6::

    M6              746176        303513           40.68%             6 /  0 / 5614

A global route on the scan-stitched trial copy of run 02b reached no overflow
with M6 derated 5%, so M6 keeps 95% of its tracks from this run on. M6 has the
widest signal pitch (64 nm) and is the only horizontal signal layer over the
macros.

6 Texture stages at their pins
==============================

Run 02d holds each texture register under its own pin through global
placement and lets detailed placement legalize it. The texture check and the
timing after placement are given below::

    stage     registers      edge (um)       pin (um)    outside
    north           544            2.8            3.3          0
    south           544            2.6            2.9          0
    check_texture_stages: PASS

    worst slack max 26.8
    tns max 0.0

The table compares the runs on the current RTL.

============================  ==========  ==========  ==============  ========
Run                           WNS (ps)    TNS (ps)    Texture check   SLVT
============================  ==========  ==========  ==============  ========
02c, stages free              -36.4       -65.5       fail (496 out)  1.9%
02d, stages at their pins     +26.8       0.0         pass            1.8%
============================  ==========  ==========  ==============  ========

Utilization after placement is 61% and no cell failed legalization. The
two-round congestion estimate still reports an overflow of 3,440 (3,103 on M6),
where the trial route needed ten more rounds to reach none, so routing is
judged at its own global route. 277 electrical violations remain. Most are the
east output ports (``l2_wr_data``, ``l2_wr_addr``, ``l2_req_addr``) at their
44 fF load and the 16 ``scan_out`` ties, which stitching replaces.
