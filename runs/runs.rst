===========
Run table
===========

Every run of the flow that decided something is listed below, failed ones
too. Timing is at SS with OCV, the aging derate and 35 ps of uncertainty.
Before the clock tree, clocks are ideal and parasitics are estimated from
placement, so those figures are estimates. Area is the standard-cell area
(macros add 14,547.5 um2). The RTL column names the commit whose RTL the
netlist was synthesized from.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 9 9 9 10 8 12

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01a
     - 34038fc
     - synthesis, hierarchical
     - -175
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,692
   * - 01b
     - 34038fc
     - synthesis, flat
     - -98.6
     - -12.7
     - -14.5
     - n/a
     - n/a
     - 6,542
   * - 02a
     - 34038fc
     - detailed placement, not timing driven
     - -324
     - -378
     - n/a
     - n/a
     - n/a
     - n/a
   * - 02b
     - 34038fc
     - detailed placement, timing driven
     - -0.4
     - -0.0004
     - n/a
     - 5,698 (estimate)
     - n/a
     - 10,394
   * - 02c
     - 8277421
     - detailed placement, timing driven
     - -36.4
     - -0.066
     - n/a
     - 6,922 (estimate)
     - n/a
     - 10,313
   * - 02d
     - 8277421
     - detailed placement, texture stages at their pins
     - +26.8
     - 0.0
     - n/a
     - 3,440 (estimate)
     - n/a
     - 10,282
   * - 03a
     - 34038fc
     - clock tree, stock builder (trial, stopped)
     - -395.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 03b
     - 34038fc
     - clock tree, gates split by region (trial, stopped)
     - -652.9
     - -127
     - n/a
     - n/a
     - n/a
     - n/a
   * - 03c
     - 8277421
     - scan stitched on run 02d
     - -12.7
     - -0.013
     - -1.4
     - n/a
     - n/a
     - n/a
   * - 04a
     - 8277421
     - clock tree on run 03c, global route stopped (overflow on M6)
     - -388.8
     - -27.3
     - +9.8
     - 759 after 5 iterations
     - n/a
     - 26,085
   * - 04b
     - c22bf36
     - clock tree, shallow gate enables, global route stopped (old grid)
     - -79.6
     - -0.751
     - +9.3
     - not converged after 22 iterations
     - n/a
     - 26,337
   * - 05
     - c22bf36
     - routed (bounded to two router passes), GDS, full sign-off run
     - -320.4
     - -29.1
     - -31.3 (shift, ``scan_out``); func +3.2
     - 0
     - 7,792
     - 26,492
   * - 05 ECO
     - c22bf36
     - ECO stage on the routed database of run 05, func session routed (two router passes)
     - -404.9
     - -30.3
     - +5.2 (func)
     - 0
     - 7,928
     - not measured
   * - 06a
     - c22bf36
     - placement with virtual timing-driven repair, stopped in setup repair
     - -761.6
     - -276.0
     - n/a
     - n/a
     - n/a
     - not measured
   * - 06 tree
     - c22bf36
     - clock tree, repaired (synthesis with ``-nofsm``, new grid)
     - -64.2
     - -0.44
     - +5.8
     - n/a
     - n/a
     - 26,127
   * - 06 route
     - c22bf36
     - global route, repaired; detailed route stopped by the out-of-memory killer in its ninth pass (50 violations after the eighth)
     - -55.2
     - -0.22
     - n/a
     - 0
     - 50 (router, stopped)
     - n/a
   * - 07 tree
     - 7795100
     - clock tree, repaired; global route without overflow, -47.9 ps and -0.80 ns after its repair
     - -29.4
     - -0.10
     - +9.0
     - 0
     - n/a
     - 26,270
   * - 08
     - 7795100
     - detailed route, 31 passes in 3 h 26 min on 12 threads, extracted (runs/08-full-route.rst); ECO and GDS not run
     - -58.7
     - -1.64
     - +3.8
     - 0
     - 22 (router)
     - 26,641
   * - 08 eco route
     - 7795100
     - routed repair (ECO_KIND=route) on run 08's route database: 1,027 cells added, router 21 passes in 148 min on 10 threads; stopped with 394 nets unrouted for want of guides (runs/08-eco-and-signoff.rst)
     - -40.8 (estimate)
     - n/a
     - n/a
     - n/a
     - 382 (router)
     - n/a
   * - 08 final
     - 7795100
     - threshold-swap ECO (55 cells, no wire changed), fill, GDS, views, full ``signoff`` run: 21 checks pass, routing, lvs, slack and electrical open (runs/08-eco-and-signoff.rst)
     - -64.9
     - -0.22
     - +5.5
     - 0
     - 22 (sign-off: 19 shorts, 3 spacing)
     - 26,641
   * - 09 tree
     - f2616df
     - clock tree, repaired (late ``l2_wr_ready`` select, two-cut grid stacks, clock wire model from extraction; runs/09-global-route.rst)
     - -3.1
     - -0.005
     - +7.6
     - n/a
     - n/a
     - 26,360
   * - 09 global
     - f2616df
     - global route after slew repair at 30% and 20% margins (10,209 buffers) and timing repair; judged unfit for the detailed route, stopped
     - -273.0
     - -25.6
     - -18.7
     - 0
     - n/a
     - n/a
   * - 10 global
     - f2616df
     - global route after slew repair at 15% and 10% margins (4,471 buffers), timing, hold and a last slew repair; database kept; detailed route stopped after its first pass, 28,532 markers (run 08: 36,233) (runs/09-global-route.rst)
     - -33.1
     - -0.42
     - +10.0
     - 0
     - n/a
     - n/a
   * - 10 final
     - f2616df
     - flow of e70a2f5 again from an empty ``build/`` at 68abe5b from an empty ``build/``: detailed route in one session with the global route (31 passes, 49 min), threshold-swap ECO (44 cells), fill, GDS, views, full ``signoff`` run: 22 checks pass, ir and clocks fail, routing, slack and electrical open, lvs clean (runs/10-route-and-signoff.rst)
     - -42.9
     - -0.354
     - +2.0
     - 0
     - 3 (sign-off: 3 spacing, no short)
     - 26,859
   * - 11 final
     - f2616df
     - tag gap (74149fa), rail-end spines (59c1924), ECO revert to old origin (c241484); from an empty ``build/``; detailed route 0 markers after pass 7 (49 min); full ``signoff`` run: 24 checks pass, clocks failed only on a stale pending row, slack and electrical open; IR VDD 1.42% (runs/11-tag-gap-and-rail-ends.rst)
     - -106.9
     - -0.320
     - +6.8
     - 0
     - 0
     - 26,905
   * - 12 final
     - f70c672
     - miss-queue request select (d6fe7a0, f70c672) with the flow of run 11, from an empty ``build/`` on this machine; detailed route 0 markers after pass 7 (48.6 min); threshold-swap ECO (126 cells); full ``signoff`` run: 25 checks pass, record failed on run 11's figures, slack and electrical open; a second run with ``--record``: SIGNOFF OPEN, 26 checks pass (runs/12-miss-queue-and-route-eco.rst)
     - -45.2
     - -0.313
     - +4.0
     - 0
     - 0
     - 27,004
   * - 12 route ECO
     - f70c672
     - routed repair (``ECO_KIND=route``, commit 3ab3e7d) on run 12's routed database, scan enable free for slew repair: 249 cells added, 502 nets rewired, 23 min of routing, 0 markers; slew misses 911 to 357, setup worse; not finished to GDS (runs/12-miss-queue-and-route-eco.rst, section 4.2)
     - -119.7
     - -1.46
     - +9.0
     - 0
     - 0
     - n/a
   * - 12 route ECO 2
     - f70c672
     - routed repair, second form (commits 6ca8eb4, 77da1e6: BUFx2 and BUFx3 barred, 15% and 10% margins): 1,623 cells added, 2,371 nets rewired; DRT-1231 retry fired once; 62 min of routing left 999 markers; stopped before its threshold swaps (runs/12-miss-queue-and-route-eco.rst, section 4.3)
     - -288.0
     - -32.50
     - +5.9
     - 0
     - 999
     - n/a
   * - 13 ECO trial
     - f70c672
     - ECO of commit 35b462d on run 12's routed database: 236 slew swaps and 122 setup swaps to SLVT, then a size round (10 cells to another outline, 19 nets routed again in 21 min, 0 markers); slew at SS 911 to 430 (runs/13-slew-and-size-eco.rst, section 2)
     - -4.7
     - -0.00
     - -5.5
     - 0
     - 0
     - n/a
   * - 13 sign-off trial
     - f70c672
     - finish and sign-off of the ECO trial: setup -5.1 ps on 5 endpoints, slew 430 / 280 / 264 pins at SS / TT / FF; SIGNOFF FAIL on 15,192 routing markers and 22,878 via enclosures from patches that extraction dropped before the database was written, and 9 wires lost by the GDS reader (section 3)
     - -5.1
     - -0.02
     - +3.8
     - 0
     - 15,192
     - n/a
   * - 13 T1
     - f70c672
     - route stage trial from run 12's tree: scan enable repaired with its case lifted, 422 output drivers moved to their pins before the first global route and after timing repair; the first global route overflowed on M7 (section 4)
     - n/a
     - n/a
     - n/a
     - 166
     - n/a
     - n/a
   * - 13 A
     - f70c672
     - route stage trial from run 12's tree, to the end of global routing: scan enable repaired only; 236 slew pins on the estimate (run 12: 618) (section 4)
     - -104.3
     - -0.18
     - +10.0
     - 0
     - n/a
     - n/a
   * - 13 B
     - f70c672
     - route stage trial from run 12's tree, to the end of global routing: scan enable repaired, output drivers moved after timing repair; 236 slew pins on the estimate; taken into the flow (commit 35b462d) (section 4)
     - -25.0
     - -0.10
     - +10.0
     - 0
     - n/a
     - n/a
   * - 14 global route
     - f70c672
     - full rebuild at commit 4a43607 from an empty build, estimate at the end of global routing: output drivers moved and their moves routed before the last slew repair; 40 slew pins (trial B: 236) (runs/14-full-rebuild.rst, section 2)
     - -13.9
     - -0.08
     - +5.3
     - 0
     - n/a
     - n/a
   * - 14
     - f70c672
     - detailed route (0 markers, setup -46.5 ps, 316 slew pins), size ECO (-13.4 ps after swaps, +2.3 ps after 47 resizes; router report 257 markers), finish and sign-off: SIGNOFF FAIL on the removable pending row of setup, electrical open at 97 slew pins at SS; routing, lvs and drc pass (sections 3 to 6)
     - +2.3
     - 0.00
     - +8.3
     - 0
     - 0
     - 12,326.6
   * - 15 tree A
     - f70c672
     - tree stage trial on run 14's scan database: sink clusters of 5, a fifth H-tree level; last-level spans still up to 112 um, worst clock pin 92.1 ps on placement parasitics, 1,878 hold buffers (runs/15-split-and-wide-trunks.rst, section 2)
     - +2.2
     - 0.00
     - +9.0
     - n/a
     - n/a
     - 26,466
   * - 15 tree B
     - f70c672
     - tree stage trial on run 14's scan database: last-level nets split to spans of 40 um at most (16 into 60), worst clock pin 74.0 ps on placement parasitics (level 3), 492 hold buffers (run 14: 5,977); taken into the flow (commit 403e728) (section 2)
     - +1.1
     - 0.00
     - +8.1
     - n/a
     - n/a
     - 26,402
   * - 15
     - f70c672
     - from run 14's scan database at commit 403e728: last tree level split (492 hold buffers at the tree stage), tree nets 0.16 um wide on M6 and M7; global route -47.8 ps, detailed route 0 markers in 2 h 2 min, then setup -105.5 ps, hold -29.2 ps (FF alone -46.2 ps on 333 endpoints), worst clock pin 167.5 ps, skew 106.1 ps, insertion 402.7 ps at SS; flow reverted (commit a974dbf), no sign-off run (runs/15-split-and-wide-trunks.rst)
     - -105.5
     - -4.02
     - -29.2
     - 0
     - 0
     - 27,112
   * - 16 C1
     - f70c672
     - tree stage trial on run 16's scan database: leaf buffers matched again to the 16 last-level drivers, drivers moved to the middle of their loads; plain global route: worst clock pin 289.5 ps, skew 126.0 ps, insertion 455.6 ps (run 16: 143.9, 79.1, 396.2); not taken (runs/16-release-rebuild.rst, section 2)
     - -11.1
     - -0.03
     - +9.6
     - n/a
     - n/a
     - 26,364
   * - 16 C2
     - f70c672
     - as C1 and the level above; plain global route: worst clock pin 130.6 ps on a level-1 net, skew 74.9 ps, insertion 400.2 ps; not taken (section 2)
     - -6.3
     - -0.01
     - +9.7
     - n/a
     - n/a
     - 26,353
   * - 16 C4
     - f70c672
     - as C1, a level of BUFx16f below the last level (parts of 40 um at most) and a trunk repeater; plain global route: worst clock pin 98.5 ps, 128 pins over 45 ps (run 16: 233), skew 157.7 ps, insertion 453.7 ps; not taken (section 2)
     - -9.7
     - -0.02
     - +9.6
     - n/a
     - n/a
     - 26,364
   * - 16
     - f70c672
     - make signoff from an empty build folder at commit bfd2537 (run 14's flow) on a replaced machine, the release database of v1.0: global route equal to run 14's, detailed route 0 markers in 43 min (setup -46.2 ps, 303 slew pins), size ECO (-27.6 ps after swaps, +5.7 ps after 74 resizes, router 0 markers), finish, views and sign-off: SIGNOFF OPEN, electrical open at 89 slew pins at SS; the release run SIGNOFF FAIL on that open item (runs/16-release-rebuild.rst)
     - +5.7
     - 0.00
     - +0.8
     - 0
     - 0
     - 12,326.4
   * - 17
     - f70c672
     - ECO with tie cells per load and slew sizes, from run 16's route database (not from an empty build folder): SIGNOFF OPEN, 48 pins over 70 ps at SS (run 16: 89), worst data pin 103.1 ps (runs/17-slew-sizes-and-ties.rst)
     - +1.7
     - 0.00
     - +1.0
     - 0
     - 0
     - n/a
   * - 18 T5
     - f70c672
     - tree trial on run 18's scan database: the builder's own buffer at every H-tree branch end (-branching_point_buffers_distance 20); plain global route: worst clock pin 311.8 ps (143.9), 247 pins over 45 ps, skew 158.2 ps, insertion 549.0 ps; not taken (runs/18-rebuild-and-clock-splits.rst, section 2)
     - +1.2
     - 0.00
     - +5.3
     - n/a
     - n/a
     - 26,552
   * - 18 ECO trial
     - f70c672
     - size round with clock splits (11 tree nets over 60 ps), port steps and 24 repeaters on run 18's route database (commit e786166): routed at setup -162.7 ps on 272 endpoints, hold -22.2 ps on 495, 57 slew pins, 193 router markers; stopped, not taken (section 5)
     - -162.7
     - -12.55
     - -22.2
     - n/a
     - 193
     - n/a
   * - 18
     - f70c672
     - make signoff from an empty build folder at commit 0b9a5e6 up to the route database (stages up to the global route equal to run 16's, detailed route 0 markers in 43 min), then the ECO of run 17 (commit 709c27a, flow files equal to 0b9a5e6's), finish, views and sign-off: SIGNOFF OPEN, electrical open at 44 slew pins at SS (26 clock, 1 port, 17 data), 26 at TT and FF; clock skew 81.0 ps and insertion 357.0 ps at SS (runs/18-rebuild-and-clock-splits.rst)
     - +2.4
     - 0.00
     - +1.5
     - 0
     - 0
     - 12,328.7
   * - 19
     - a3060e7
     - make signoff from an empty build folder with the first form of the RTL repairs (handshake flops ANDed with the synchronized reset); global route at -100.2 ps (TNS -3.54 ns), worst l2_req_ready into the miss queue's load select; stopped in the first detailed-route pass on a port analysis that missed the mean clock arrival (runs/19-rtl-repairs.rst, section 2)
     - -100.2
     - -3.54
     - +7.5
     - 0
     - n/a
     - n/a
   * - 20
     - 0b9d550
     - as run 19 with port copies of the synchronizer, which synthesis merged into one flop; tree stage +7.6 ps, ports met; stopped at the start of the route stage on the same mistaken port analysis (section 3)
     - +7.6
     - 0.00
     - +9.5
     - n/a
     - n/a
     - n/a
   * - 21
     - 143cb84
     - make signoff from an empty build folder with the repaired RTL (port handshake flops with an asynchronous clear); tree stage -47.0 ps, global route -180.9 ps (TNS -8.39 ns, 62 slew violations), worst l2_req_ready into l2_req_addr over 565 ps of placement and wire buffers, then the north texture stage; stopped in the second detailed-route pass, without ECO or sign-off (runs/19-rtl-repairs.rst, section 4)
     - -180.9
     - -8.39
     - +6.0
     - 0
     - n/a
     - n/a
   * - 22
     - 143cb84
     - make signoff from an empty build folder at commit 5e239ba (one tie cell for each constant input before placement); tree stage -14.1 ps (TNS -0.08 ns), global route -157.5 ps (TNS -39.74 ns, hold -54.4 ps), upper clock-tree nets detoured on M6 and M7 around a congested M6; stopped at the start of the detailed route (runs/22-clock-detours-and-request-rows.rst, sections 1 and 2)
     - -157.5
     - -39.74
     - -54.4
     - 0
     - n/a
     - n/a
   * - 22b
     - 143cb84
     - run 22's tree database, global route only, upper clock nets allowed on M5 to M7 (a copy of the route stage, not committed): 17 extra iterations, -127.0 ps (TNS -2.61 ns), worst l2_req_ready into l2_req_addr[0] (section 4)
     - -127.0
     - -2.61
     - -35.2
     - 0
     - n/a
     - n/a
   * - 23
     - f70c672
     - run 18's commit 709c27a from an empty build folder to the global route, as a check of the tools: tree stage and global route equal run 18's line for line (section 3)
     - -13.9
     - -0.085
     - +5.3
     - 0
     - n/a
     - n/a
   * - 24a
     - 143cb84
     - commit b6ae5f7 (request registers with their AO21 and AOI211 and the copy of l2_req_valid held in rows by the east edge) from run 22's netlist, floorplan and grid, to the global route; tree stage -9.3 ps, hold +8.3 ps; M6 overflow 1,084 on the placement estimate; the first global route had not converged after 63 extra iterations and was stopped (runs/22-clock-detours-and-request-rows.rst, section 5)
     - -9.3
     - -0.009
     - +8.3
     - n/a
     - n/a
     - n/a
   * - 24b
     - 143cb84
     - run 24a's tree database, global route only, upper clock nets on M5 to M7 (as 22b): -119.4 ps (TNS -5.83 ns, hold -1.2 ps, 36 slew violations); the rows were taken back (commit ff02208)
     - -119.4
     - -5.83
     - -1.2
     - 0
     - n/a
     - n/a
   * - 25a
     - f1fe42d
     - second start at commit b25eaed (full scan, port copies of the reset kept apart): tree stage -25.6 ps (TNS -0.12 ns, hold +9.9 ps, 337 clock buffers); the first global route of all nets had not converged after 40 extra iterations and was stopped; diagnostic trials on its tree database with upper clock nets on M5 to M7, on M4 to M7, and M6 at its full track count (runs/25-full-scan-and-clock-first.rst, sections 3 and 4)
     - -25.6
     - -0.12
     - +9.9
     - n/a
     - n/a
     - n/a
   * - 25
     - f1fe42d
     - commit faa39cb (clock nets globally routed first), ``make signoff`` from run 25a's tree database: global route -54.1 ps with no overflow, detailed route 0 markers, ECO to -40.5 ps; SIGNOFF FAIL, 25 checks passed, slack -41.7 ps at SS on 17 L2 request registers, crossings (reset synchronizer's first stage feeds the port copies), electrical open at 25 pins; clock skew 62.4 ps and insertion 340.5 ps met (runs/25-full-scan-and-clock-first.rst, section 5)
     - -41.7
     - -0.28
     - +5.5
     - 0
     - 0
     - 12,301.6
   * - 26
     - c7eae43
     - ``make signoff`` from an empty build folder (port copies of the reset from ``rst_n_sync``, kept L2 request fields): placement +3.7 ps, tree stage -36.3 ps (TNS -0.09 ns, hold +10.0 ps); global route with no overflow but long detours round the north channel, setup repair at its parasitics -258.5 to -213.6 ps (596 endpoints, ``entry_mask`` registers); cut off by a shutdown of the machine in the route stage (runs/27-route-reserve.rst, section 2)
     - -213.6
     - n/a
     - +10.0
     - 0
     - n/a
     - n/a
   * - 27a
     - c7eae43
     - run 27's tree database (equal to run 26's), global route only and estimate before any repair, in copies of the route stage (not committed): 25% of M2 to M7 in reserve -272.1 ps (TNS -18.9 ns, 318 nets over 100 um longer than their span), the same with critical nets 10% unchanged, 20% -198.6 ps (235 nets), 15% -115.7 ps (TNS -4.5 ns, 80 nets) (runs/27-route-reserve.rst, section 3)
     - -115.7
     - -4.5
     - n/a
     - 0
     - n/a
     - n/a
   * - 27
     - c7eae43
     - commit 4f0a1ba (15% of M2 to M7 in reserve in the route stage), ``make signoff`` from run 27's tree database: slew repair on the global route's parasitics to -254.7 ps, setup repair to -53.4 ps, last slew repair to -85.7 ps (TNS -1.31 ns, hold +9.8 ps, no overflow); detailed route 46,455 markers after its first pass, 83 after its fifteenth and 27 after its twenty-second and 4 after its twenty-third, stopped in its twenty-fourth with no routed database written (runs/27-route-reserve.rst, section 4)
     - -85.7
     - -1.31
     - +9.8
     - 0
     - 4 (pass 23)
     - n/a
   * - 28
     - c7eae43
     - run 27's global-route database routed in detail (``L1D_ROUTE_RESUME``, flow of commit 66e0977): 46,455 markers after the first pass, 1 after the thirty-first (2 h 23 min); routed -188.8 ps (TNS -21.47 ns); ECO size round stopped for time in its router, ECO threshold swaps alone (``ECO_KIND=vt``) to -136.3 ps; SIGNOFF FAIL, 23 checks passed, routing and lvs failed on one M2 short, slack open (-136.3 ps at SS, hold -2.2 ps at FF, output setup -31.1 ps on scan_out), electrical open at 347 pins, crossings open on chain-end flops (passes in a crossings-only run after the listing was widened) (runs/28-route-resume-and-signoff.rst)
     - -136.3
     - -4.11
     - -2.2
     - 0
     - 1
     - 12,606.4
   * - 29b
     - c7eae43
     - trial, not kept: soft blockages over the strips north and south of the field, global placement and placement only, in a worktree of its own (flow of commit 7f19f75 with the blockages added): setup +13.9 ps on placement parasitics, 461 M6 edges over in the placement estimate (529 in all), the replacement state pushed into the west band (runs/29-north-strip.rst, section 1)
     - +13.9
     - 0.0
     - n/a
     - 529
     - n/a
     - n/a
   * - 29
     - c7eae43
     - from an empty build folder, commits 82c3666 (soft blockage over the strip north of the field: placement +17.3 ps, 213 M6 edges over), a5b82b2 (chains end on clk flops) and 865751d (one-pin nets built again in the incremental route, after a first start of the route stage stopped on them); global route -46.5 ps; detailed route 0 markers after 10 passes (1 h 46 min); routed -80.1 ps; ECO threshold swaps alone (``ECO_KIND=vt``) to -48.8 ps; SIGNOFF FAIL, 24 checks passed, routing and lvs failed on their stale pending rows only, slack open (-54.3 ps at SS on 2 endpoints, ``l2_req_ready`` into ``l2_req_id``; hold +8.3 ps at FF), electrical open at 48/2/8 pins (runs/29-north-strip.rst)
     - -54.3
     - -0.065
     - +8.3
     - 0
     - 0
     - 12,140.9
   * - 30
     - c7eae43
     - run 29's netlist and global placement; commit dfd6545: input path detours at placement (three gates moved beside their loads, the request select's AND3 346 um shorter; placement +6.9 ps, 211 M6 edges over) and input capture skew after the tree (62 drain slot gate copies delayed 24 to 45 ps); global route -30.0 ps; detailed route 0 markers after 9 passes (1 h 8 min); routed -45.3 ps; full ECO (``ECO_KIND=size``) to +16.7 ps; SIGNOFF OPEN, 27 checks passed, electrical open at 14/4/4 pins; setup +16.7 ps at SS, hold +8.0 ps at FF (runs/30-input-detours-and-skew.rst)
     - +16.7
     - 0.0
     - +8.0
     - 0
     - 0
     - 12,070.9
