# Kerkrade-L1D

Kerkrade-L1D is the L1 data cache of a GPU shader core, with its write-combining
victim buffer, implemented as one flat block (`l1d`) on ASAP7 for an 850 MHz core
clock under a kit tightened for a 15-year automotive mission. It holds 32 KB in
4 ways of 64 sets with 128-byte lines of four 32-byte sectors, in 23 SRAM macros
placed flat: 16 data macros, 4 tag macros, 2 dirty-mask macros and one buffer
macro for 12 entries. A load hit returns 64 bytes in 5 cycles, and a load hit or
a full-width store hit is accepted every cycle.

**The block is not signed off, and the RTL of this commit has not been laid
out to the end.** Commits a3060e7 to 143cb84 repair four faults of the RTL
and checks that every earlier layout carries, release 1.0 included:

- a store to the buffer taken right after a release of its line merged into
  the released entry, so its bytes could reach the L2 in the released drain
  (bench `test=release_store`);
- `lsu_req_ready`, `lsu_rsp_valid`, `l2_fill_ready`, `l2_req_valid`,
  `l2_wr_valid` and `apb_pready` fell only at the first clock edge after
  their reset fell; their flops now clear asynchronously from the
  synchronized reset and stay off the scan chains (bench `test=reset_edges`);
- a core reset at the end of a STATUS or counter read loaded the clk-side
  read data again while `pclk` sampled it (`make apb-read-hold`, and the
  bench's `test=apb_read_reset` at the ports);
- the scan-shift simulation ran on the netlist of scan stitching, not on the
  hand-off netlist (`make scan-shift` now simulates `build/l1d/final/l1d.v`).

Each test fails without its repair (runs/19-rtl-repairs.rst, section 1).
No layout of this RTL has reached its detailed route with a kept database,
an ECO or a sign-off run. Run 21 (commit 143cb84) stood at -180.9 ps on its
global route (run 18: -13.9 ps) and run 22 (commit 5e239ba, which gives
each constant input a tie cell of its own before placement) at -157.5 ps
with 39.7 ns of TNS; both were stopped. Run 23 repeated run 18's commit on
the same machine up to the global route and gave run 18's figures line for
line, so the tools are unchanged and the loss comes from the new netlist's
placement: on run 22 the global route detoured upper clock-tree nets, which
the flow keeps on M6 and M7, around a congested M6, and the clock reached
some macros and flops 200 to 280 ps late. A trial with those nets allowed
on M5 as well cut TNS to 2.6 ns but left -127.0 ps, led by the L2 read
request registers, whose select gates placement put among the miss queue's
entries; holding those gates and registers in rows by the east edge (run
24) raised M6 congestion further and was not kept
(runs/22-clock-detours-and-request-rows.rst, run table rows 19 to 24).
The figures below are therefore those of the RTL before the repairs (commit
f70c672), whose layouts are described next.

Release 1.0 (tag `v1.0`, see the release
section) is run 16: `make signoff THREADS=14 SIGNOFF_ARGS=--record` from an
empty `build/` in a clean worktree of commit bfd2537, on a replaced
machine (RTL of commit f70c672; the files under `flow/` equal those of
commit 4a43607, run 14's flow, and are unchanged up to the release
commit). It wrote runs/signoff.csv at the release commit (the file now
holds run 18's figures, below), and its `signoff` run ended in
SIGNOFF OPEN with 26 checks passed and one open, `electrical`: 89 pins
over the 70 ps transition limit at SS (32 at TT, 27 at FF), the worst the
inputs of leaf clock buffers on the last level of the H-tree (118.4 ps).
Setup is met, +5.7 ps at SS (+176.4 ps TT, +247.2 ps FF), and hold in
both modes at every corner (worst +0.8 ps at FF). Routing has no marker,
short or open, `lvs` and `drc` pass, and the static drop is 2.47% at worst
against 3%. Of the own checks, the clock report and the transition record
miss: clock insertion 356.9 ps at SS against 350 (skew 80.0 ps, at the
limit; both met at FF), clock transition 118.4 ps against 45, and the
trunk share on M6 and M7 82.6% against 90%. The `signoff run --release` on
this database ends in SIGNOFF FAIL, because the release bars allow no open
item. The figures are recorded in runs/16-release-rebuild.rst and runs/16/.
Run 14 (runs/14-full-rebuild.rst), the same flow built on the earlier
machine, repeated stage for stage up to the global route; its detailed
route, ECO and figures differ slightly (setup +2.3 ps, 97 pins over at
SS). Run 15 (runs/15-split-and-wide-trunks.rst) and run 16's tree trials
(runs/16-release-rebuild.rst, section 2) are the third and fourth recorded
attempts on the last tree level; neither improved the clock transition
without losing skew or insertion, so the flow keeps run 14's tree.

After the release commit, the ECO's size round also gives each load of a
shared tie net a tie cell of its own and steps up the drivers of data nets
still over 70 ps (`flow/eco.tcl`, commit 0b9a5e6); the flow of this commit
is that flow, with the scan stage's count of plain flops and the scan-shift
target changed for the repairs. Run 18 (runs/18-rebuild-and-clock-splits.rst) built it from
an empty `build/` on a replaced machine: `make signoff THREADS=14
SIGNOFF_ARGS=--record` in a clean worktree of 0b9a5e6 up to the route
database, whose every stage up to the global route gave run 16's figures,
and its ECO, fill, views and sign-off from that database at commit 709c27a,
whose flow files equal 0b9a5e6's; it wrote runs/signoff.csv. Its
`signoff` run ended in SIGNOFF OPEN
with 26 checks passed and `electrical` open at 44 pins over 70 ps at SS,
26 at TT and 26 at FF (run 16: 89, 32, 27), the worst again the leaf clock
buffers' inputs of the last H-tree level (118.3 ps at SS); setup +2.4 ps
at SS (+179.8 ps TT, +247.1 ps FF), hold +13.5 / +7.4 / +1.5 ps, static
drop 2.47%. Of the own checks, the clock report misses insertion (357.0 ps
at SS), clock transition (118.3 ps) and trunk share (82.7%), and skew at
SS now misses by 1.0 ps (81.0 ps; run 16: 80.0); the transition record
misses with 18 data pins over 70 ps at SS (worst 87.8 ps; run 16: 63 and
86.3 ps) and 2 at FF. The release figures below stay run 16's; run 18's
stand beside them. Run 18 also holds the fifth and sixth recorded attempts
on the clock transition, both rejected: the builder's own buffers at every
H-tree branch end (worst clock pin 311.8 ps on a plain global route,
insertion 549.0 ps) and an ECO that split the eleven tree nets over 60 ps
with copies of their drivers, which routed to setup -162.7 ps and hold
-22.2 ps (commits e786166 and 1d4d5c1, taken back at 709c27a).

![Routed l1d](runs/l1d_final.png)

The picture shows the final database of run 16 with its M6 wires (blue) and
M7 wires (violet): the nine lane units of data and dirty macros in the field,
the four tag macros in the west band and the buffer macro in the east band.

The RTL was frozen at commit c22bf36, and the outline with it at 249.696 by
166.320 um (41,529 um²), sized from the frozen netlist's cell and macro area at
52% utilization as a 3:2 rectangle. Later RTL changes need a reason from a
report, a review finding or a failing test. Seven such changes, each giving the
setup report line that calls for it (commits 0769b6e to cb8627d), register the
compares that ended the worst paths after the tree one cycle ahead. They keep
every port behaviour, the bench, coverage and mutant results and the `rtl`
proof. Run 06 is the RTL of c22bf36; runs 07 and 08 are the changed RTL.
Commit f2616df answers run 08's worst setup path (`l2_wr_ready` into the
buffer's free and open flags, -64.9 ps): both outcomes of the beat are formed
from registers and `l2_wr_ready` selects at the flops. `scripts/equiv_wcb`
proves the buffer equivalent to the one before the change (yosys,
equiv_simple and equiv_induct; it fails on `tests/cases/wcb_equiv/bad_select.sv`),
and run 09 is the first on this RTL.
Commits d6fe7a0 and f70c672 answer run 11's worst setup path (`l2_req_ready`
into the miss queue's request clock gate, -106.9 ps, the gate clocked 109 ps
before its flops): the gate now opens whenever a request waits, and
`l2_req_ready` selects at the request registers' inputs, through a copy of
`l2_req_valid` (`request_valid_copy`) that placement puts beside them.
`make prove-miss-queue` proves by temporal induction (yosys `sat
-tempinduct`) that the copy equals the flop behind `l2_req_valid` and the new select equals
the old gate's load term from the cycle after a reset, whatever the inputs;
it fails on `tests/cases/miss_queue_copy/bad_reset.sed` (the copy's reset
inverted). That the registers therefore load on the same edges as before
follows from the gate's enable, which is the old one without that term; no
sequential equivalence of the whole miss queue against the revision before
was run. Bench (16 of 16), coverage and mutants pass on f70c672, and run 12
is the first on this RTL.

## Targets and results

The table gives each target of the specification against the figure of
the release database, run 16, measured by the full `signoff` run and the
own records on its routed and extracted database
(runs/16-release-rebuild.rst, runs/16/, doc/timing_record.rst), with run 18, this commit's
flow on the RTL before the repairs, built from an empty `build/` (runs/18-rebuild-and-clock-splits.rst,
runs/18/, its one-page record in runs/18/timing_record.rst), beside it; the verdict column is run
16's, and where run 18's differs the cell says so. Bench figures come
from the RTL of this commit. The fakeram views are typical only, so timing
through the macros is an estimate.

| Target | Limit | Run 16 (release 1.0) | Run 18 (this flow, RTL f70c672) | Verdict (run 16) | Source |
|---|---|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, OCV, aging, 35 ps uncertainty | +5.7 ps WNS at SS; TT +176.4 ps, FF +247.2 ps | +2.4 ps; TT +179.8 ps, FF +247.1 ps | met | `signoff` slack |
| Hold at SS and FF | 0 ps, 8 ps uncertainty | func and shift +12.4 ps at SS, +6.6 ps at TT, +0.8 ps at FF | +13.5 / +7.4 / +1.5 ps | met | `signoff` slack |
| Load-hit latency | at most 6 cycles | 5 cycles | 5 | met | bench, `test=workload` |
| Load hits per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Full-width stores per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Partial stores per 1,000 cycles | 500 | 500 | 500 | met | bench, `test=workload` |
| Drain beats per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Buffer entries | 8 to 12, nearest 47,000 cells | 12 | 12 | met | run 01 |
| Instances | about 47,000 | 47,349 cells after synthesis, buffers and ties aside (52,122 in all) | same | met | `signoff` size |
| Outline | 3:2, wide east-west, 52% at the start | 249.696 x 166.320 um, 52.8% of the core at the floorplan, frozen | same | met | `scripts/check_floorplan.py`, `signoff` goals |
| Edges and bit order | LSU west; L2, APB, scan east; texture north to south | as specified | same | met | `scripts/check_floorplan.py` |
| Texture stages | exactly two, at the north and south pins | 2 | 2 | met | `make check-texture` |
| SLVT share | at most 35% of instances | 4.6% | 4.6% | met | `make check-slvt` |
| Maximum transition | 70 ps data, 45 ps clock | data 86.3 ps at SS (63 pins over), 75.5 ps at FF (6 over); clock 118.4 ps at SS (220 pins over 45 ps), 109.5 ps at FF (65 over), by the transition record (`make checks` and doc/timing_record.rst); sign-off counts 89 pins over 70 ps at SS, 32 at TT and 27 at FF, the worst at leaf clock buffers' inputs | data 87.8 ps at SS (18 over), 77.6 ps at FF (2 over); clock 118.3 ps (217 over 45 ps), 109.4 ps at FF (63 over); sign-off 44 at SS, 26 at TT, 26 at FF | missed | `signoff` electrical, `make checks` |
| Clock skew | 80 ps | 80.0 ps at SS, 58.6 ps at FF; port-register skew 34.4 ps against sign-off's limit of 58.8 | 81.0 ps at SS (missed by 1.0 ps), 60.0 ps at FF; port 35.7 ps | met, at the limit at SS | `make clock-report`, `signoff` clocks |
| Clock insertion delay | 350 ps | 356.9 ps at SS, 233.3 ps at FF | 357.0 / 233.7 ps | missed at SS | `make clock-report` |
| Clock trunk on M6 and M7 | at least 90% of length | 82.6% | 82.7% | missed | `make clock-report`, `make timing-record` |
| Static IR drop | 3% per rail | VSS 2.47% (17.3 mV), VDD 1.44% (10.1 mV) | 2.47% on the worse rail (17.3 mV) | met | `signoff` ir |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, nothing above M7, grid on M8 and M9 | same | met | `signoff` routing |
| Routing and layout | no DRC marker, no short or open | no marker, no short, no open; `lvs` and `drc` pass | same | met | `signoff` routing, lvs, drc |
| Port budgets | LSU 470 ps, L2 590 ps, texture 530 ps, APB 50% | in the SDC, `signoff` sdc and constrained pass | same | met | `signoff` sdc |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (commit f70c672) | same; on the RTL of this commit (143cb84) also 30 of 30, 18 of 20 | met | `signoff` mutants |
| Coverage | 90% of lines and branches | 657 of 658 lines, 336 of 337 branches (commit f70c672) | same; on this commit's RTL 662 of 663 lines, 344 of 345 branches | met | `signoff` coverage |
| Power (reported) | none stated | 126.5 mW at TT on the workload test | 126.5 mW | n/a | `signoff` power |

## Status

Closed at this commit:

- Specification, interface, design review table and integration notes (`doc/`),
  with RTL freeze and the frozen outline.
- The two Murphi models (`make model`), whose three counterexamples are fixed in
  the RTL and are bench cases.
- The full RTL and the self-checking testbench. Sign-off's design, bench,
  coverage, mutant, gatesim, equiv, rtl and goal checks pass on run 16.
- The four repairs above, each with a test that fails without it. On the RTL
  of this commit, sign-off's lock, design, bench (twelve runs, 36 to 46 s
  together on this machine against the 40 s asked for), coverage and
  mutant checks pass, and gatesim passes its twelve runs on run 21's
  synthesized netlist of this RTL (its final-netlist half needs a final
  database and was not run). `make prove-miss-queue`, `make apb-read-hold`
  and the four-state reset check pass with their bad-input tests. Both
  Murphi models were run again and pass (runs/19-rtl-repairs.rst).
- Constraints for `func` and `shift`, with the tightened kit applied by
  script; sign-off's sdc, constrained, exceptions, crossings and clocks
  checks pass on run 16 (port-register skew 34.4 ps; run 14: 35.3 ps,
  run 12: 38.8 ps against 58.8, run 10 missed it at 71.7 ps).
- The whole flow from synthesis to GDS, each stage saving its database:
  synthesis, floorplan, power grid, global and detailed placement, scan
  stitching (16 chains), clock tree, global and detailed routing, the ECO
  stage, fill, GDS streamed by KLayout and SPEF. From an empty `build/` it
  reached the GDS in about 1 h 45 min and ended the sign-off run and own
  checks in about 2 h 20 min on the machine of runs 10 to 12 (15 cores; the
  detailed route about 49 min on 12 threads, 38 GB at its peak). Run 14,
  with the size ECO, took about 6 h on a replaced machine of the same size:
  45 min to the clock tree, 2 h 50 min for the route stage (the detailed
  route 79 min on 12 threads, 37.5 GB at its peak), 1 h 20 min for the ECO
  (its router 59 min on 10 threads) and 44 min for the sign-off run. Run
  16, the same flow from an empty `build/` on another replaced machine,
  took 3 h 40 min to the end of the sign-off run: 18 min to scan
  stitching, 6 min for the tree, 61 min for the global route and its
  repair, 43 min for the detailed route (12 threads, 37.2 GB at its peak),
  41 min for the ECO (its router 23 min on 10 threads), 20 min for fill,
  GDS and views and 25 min for the sign-off run on 14 threads. Every stage
  up to the detailed route of run 10 gave the figures of the first build of
  the same commits, and every stage up to the global route of run 16 gave
  run 14's; the detailed route does not repeat across machines (run 16's
  first pass left 31,327 markers where run 14's left 31,466).
- Routing: no marker, short or open on runs 11, 12, 14 and 16 at sign-off; `lvs` and `drc` pass. The
  two-cut rail-to-spine stacks (commit f2616df) took run 08's 19 M3 shorts
  to none (run 10), and a 0.288 um gap between the tag macros (commit
  74149fa) removed the last three M4 spacing markers (run 11).
- Static IR drop: VSS 2.47% and VDD 1.44% on run 16 (run 14: 2.47% on
  the worse rail; run 12: VDD 1.43%, VSS 2.46%) against 3%. Run 10 had
  3.10% on VDD at a leaf clock buffer at the far end of rails 8.7 um from
  their only VDD spine; the grid stage now adds a spine wherever a rail end
  lies more than 5.4 um from one of its own net (commit 59c1924), checks it
  after pdngen (FLW-0073) and `make grid-selftest` shows that check failing
  on the stage without those spines.
- Setup at SS: met on run 16, +5.7 ps (ECO from -46.2 ps routed: threshold
  swaps to -27.6 ps on 16 endpoints, a size round of 74 cells and 152 nets
  routed again in 23 min to 0 markers, runs/16-release-rebuild.rst), and
  on run 14, +2.3 ps on 22,554 endpoints (run 12: -45.2
  ps on 24). The route stage's changes took the estimate at the end of
  global routing from -48.1 to -13.9 ps and the routed database from -81.4
  to -46.5 ps; the ECO's threshold swaps took it to -13.4 ps on 9
  endpoints with every wire kept, and its size round (47 cells resized, 130
  nets routed again in 59 min) to +2.3 ps (runs/14-full-rebuild.rst). The
  router of that round stopped at its pass 20 with 257 markers in its own
  report (147 shorts among them); sign-off's routing, lvs and drc checks
  pass on the database, and the difference between the router's report
  and sign-off's checks has not been traced; run 16's round ended at 0
  markers after four passes.
- The ECO stage swaps threshold flavours on the routed database without
  touching a wire (run 12: 126 swaps, setup -81.4 to -45.2 ps in the flow's
  session, 83 to 20 endpoints); a resize that the session reverts also goes
  back to its old origin (commit c241484). The routed repair
  (`ECO_KIND=route`) ran to its end on the full block for the first time on
  run 12: with the route database's guides kept the router works
  incrementally (502 nets rewired, 23 min on 10 threads, 0 markers), and
  slew misses fell from 911 to 357 at SS, but setup lost 38 ps to small
  repeaters sized without their wires. A second form (commit 6ca8eb4: BUFx2
  and BUFx3 barred, the route stage's margins, threshold swaps after the
  routed round) rewired 2,371 nets and ended worse (setup -288.0 ps, 1,057
  slew pins, 999 markers after 62 min of routing), so that form is not the
  default (runs/12-miss-queue-and-route-eco.rst, section 4). The default
  is now `ECO_KIND=size` (section Building below; run 14). The stage's
  DRT-1231 retry reads the pins from the router's output (commit 77da1e6)
  and fired once on run 12 and once in run 14's size round.
- Hand-off views (`make views`): LEF abstract, Liberty at SS, TT and FF, the
  netlist with and without physical cells, SDC per mode and corner, each read
  back in the same target, built for run 16, the release database, by
  its finish stage; each Liberty and SDC view is written in a session
  with its corner alone loaded.
  The one-page transition and clock record (`make timing-record`,
  doc/timing_record.rst) and the aged-corner timing reports (`make
  reports`, excerpts by `make report-excerpts` in runs/16/) are from run
  16, with its clock reports, transition record and slew classes in
  runs/16/.
- The RTL proof: every register, output and macro input of the final netlist
  equal to the RTL but 12 age-table bits, which rest on random runs (run 05
  left 4,374 registers and 1,484 macro inputs unproved).
- Hold in both modes at every corner, `scan_out` included.
- DRC on the deck's windows, placement, grid and macro checks.
- Own checks with bad inputs that they must reject: four-state reset check,
  floorplan and scan targets, SLVT share, texture stages, scan-shift
  simulation, transition record, grid rail ends. `make signoff` runs the
  checks after the sign-off run.
- The buffer's late `l2_wr_ready` select (commit f2616df), proven equivalent
  to the buffer before it (`make equiv-wcb`, with its bad-input test). Run
  08's worst path (`l2_wr_ready`, -64.9 ps) is gone from runs 10 to 12.
- The miss queue's request select (commits d6fe7a0 and f70c672), with its
  copy of `l2_req_valid` proven equal to it after reset (`make
  prove-miss-queue`, with its bad-input test, both in `make ci`). Run 11's
  worst path (`l2_req_ready`, -106.9 ps) is gone from run 12.
- CI runs the function checks and the flow side by side and reuses a netlist
  and a globally placed database whose inputs are unchanged; a rehearsal in
  a fresh clone at commit e846c0d with a bare environment and both caches
  filled passed in 241 s (grid self-test included), one at f693f88 with
  both caches filled in 195 s (the DEF-copy tests included), and one at
  4a43607 on a replaced machine with both caches empty, beside the first
  stages of run 14, in 1,870 s, one at f0c8eb6 on that machine with
  both caches filled in 269 s, one at 0bb800f, beside run 15's ECO,
  in 280 s, one at bfd2537 on the machine of run 16 with both caches
  empty, beside run 16's global route, in 1,083 s, and one at 0b9a5e6 on
  the machine of run 18 with both caches empty, beside run 18's
  synthesis, in 838 s, and one at 1f88f49 with both caches filled in
  183 s. On the machine of run 21, rehearsals at 4d62dac (beside run 19's
  detailed route) and at 2d76a0d (beside run 21's route stage), both with
  both caches empty, passed in 1,128 s and 1,023 s. On the machine of runs 22 to 24, one at
  b6ae5f7 with both caches empty, beside two global-route trials, passed
  in 849 s, and one at ff02208 with both caches empty in 808 s.

Open:

- The layout and sign-off of this commit's RTL. Runs 21 and 22 were
  stopped at their global route (-180.9 and -157.5 ps); run 22's loss is
  mostly the clock tree's upper nets detoured on M6 and M7 around a
  congested M6, which run 23 (run 18's commit, same machine, same figures
  as run 18) does not show. Neither a trial with those nets on M5 to M7
  (-127.0 ps, TNS -2.61 ns) nor the request rows of run 24 is a layout that
  the ECO can close; the next layout needs M6 relieved where the upper
  tree nets cross it, or those nets routed before the signals, and the
  request registers' select gates kept by the registers without adding to
  that congestion (runs/22-clock-detours-and-request-rows.rst, section 6).
  The pending rows below and every layout figure in this README are of the
  RTL before the repairs. The scan-shift check has run, with both bad
  inputs reported, on a netlist of run 21's tree stage, not yet on a final
  netlist.

Open (each stands in `signoff/pending` with its figure):

- Transition: 44 pins over 70 ps at SS on run 18, 26 at TT and 26 at FF
  (this commit's flow on the RTL before the repairs; at SS 26 clock pins, 1 output port at 71.4 ps
  and 17 data pins driven by SLVT buffers over 39 to 93 um, worst 87.8
  ps, runs/18/slew_classes_ss.txt). Run 16, the release: 89 pins over 70 ps at SS (run 14: 97, run 12:
  911), 32 at TT and 27 at FF; the worst are the inputs of leaf clock
  buffers on the last H-tree level (118.4 ps at SS). The data misses of
  run 12 were cut in the route stage (scan enable repaired with its case
  lifted, output drivers moved to their pins and the moves routed before
  the last slew repair) and in the ECO (drivers of slow data nets swapped
  to SLVT, 303 to 90 pins on run 16). At SS `make slew-classes` counts 26
  clock pins, 2 output ports (71.5 ps at most) and 61 data pins (worst
  86.3 ps), 60 of these driven by SLVT buffers from BUFx2 to BUFx12f over
  pin spans of 23 to 86 um, which the ECO's swaps cannot reach further
  (runs/16/slew_classes_ss.txt). The seventh is the only TIEHIx1 of the
  block, which drives seven flop inputs over a 123.6 um net (75.5 ps at
  SS and FF, the worst data pin at FF) on run 16; since then the ECO's
  size round gives each load of a shared tie net its own tie cell (run
  18), and global placement does so before any placement (commit
  5e239ba).
- Clock tree: on run 18 insertion 357.0 ps and skew 81.0 ps at SS (both
  missed; 233.7 and 60.0 ps at FF), clock transition 118.3 ps, trunk
  82.7%. Run 18 holds the fifth and sixth recorded attempts: the builder's
  own buffers at every H-tree branch end, which kept the last-level spans
  and doubled the buffers on every clock path (plain global route: worst
  clock pin 311.8 ps, insertion 549.0 ps, skew 158.2 ps), and an ECO that
  split the eleven tree nets over 60 ps with a copy of their driver at the
  far half, which routed to setup -162.7 ps and hold -22.2 ps on hundreds
  of endpoints because the copies moved whole subtrees' arrivals
  (runs/18-rebuild-and-clock-splits.rst, sections 2 and 5). Run 16:
  insertion 356.9 ps (350) at SS, met at FF (233.3 ps); skew
  80.0 ps at SS, at the limit (58.6 ps at FF); clock transition 118.4 ps
  at SS (45); trunk 82.6% on M6 and M7 (90%), run 16 (run 14: skew 81.3
  ps, insertion 357.9 ps, transition 117.8 ps, trunk 83.6%). Each BUFx24 of the last H-tree
  level drives 6 to 16 leaf buffers over a pin span of 65 to 134 um, and
  15 of the 16 such nets are over 45 ps on the routed database. Halving
  their wire resistance on a copy of the SPEF (the effect of a
  double-width rule, judged before routing one) still left the worst at
  79.7 ps, so the level needs more drivers over shorter nets
  (runs/14-full-rebuild.rst, section 4). Four earlier trials (a second
  clustering level, a smaller cluster diameter, cloning overloaded
  BUFx24) did not improve on it without adding skew or insertion
  (runs/09-global-route.rst). Run 15 split each last-level net to spans
  of 40 um at most and gave the tree nets a 0.16 um rule on M6 and M7:
  the long wire moved to the level-3 nets (worst 167.5 ps, skew 106.1 ps,
  insertion 402.7 ps at SS, routed), and the extracted resistance of the
  wide port trunk rose from 1.72 to 2.37 kOhm on the same route, so the
  wide rule did not do what the SPEF what-if assumed
  (runs/15-split-and-wide-trunks.rst). Run 16's tree-stage trials
  (runs/16-release-rebuild.rst, section 2) matched the leaf buffers again
  to the nearest last-level driver and moved each driver to the middle of
  its loads, and in the best of them added a level of buffers below the
  last one: on a plain global route the worst clock pin fell from 143.9
  to 98.5 ps and the pins over 45 ps from 233 to 128, but skew rose from
  79.1 to 157.7 ps and insertion from 396.2 to 453.7 ps, because moving
  drivers after the build undoes the builder's balance. A tree that meets
  transition, skew and insertion together needs its levels balanced again
  after the last level is rebuilt; none of the four recorded attempts
  did that.
- Hold buffers: the tree stage of runs 14 and 16 added 5,977 in func and
  18 in shift for 9,846 flops, as on run 12 (6,474 in all on the final
  databases of runs 14 and 16 by `scripts/cell_breakdown.tcl`,
  runs/16/cell_breakdown.txt); run 06 traced most to registers
  fed straight from input ports, but the class has not been closed. Splitting
  the last tree level (run 15) cut the stage's count to 492, with the clock
  misses above; hold then failed at FF by up to 46.2 ps after routing.
  Run 16's trials show that the count is not a figure of the tree: from
  5,045 to 5,252 endpoints at about -100 ps (LSU inputs) the stage's
  repair met hold with 16 to 5,977 buffers and about 1,000 resized cells,
  for the same 2.3% of area each time.
- Mutant survivors 98 and 99 of the control draw (numbered on commit
  143cb84; 97 and 98 on f70c672, 98 and 99 before the miss-queue change) (18
  of 20 caught, against 14 required; 30 of 30 over all modules). 98 clears the eviction
  sequencer's step count in the lookup and final states instead of the idle
  state; the count is read only in the migrate state, which is entered only
  from lookup, so no output changes in any cycle. 99 lets a STATUS or
  counter read start its handshake on the stale acknowledge of a read cut
  off by a core reset; the bench reaches that case (`test=reset_core`), and
  the read then completes with fewer wait states and the same data, since
  every core register reads 0 during tag initialization. Only a lower bound
  on wait states would tell it apart, and the interface sets none.
- CI against its 20-minute aim: a change to the RTL or to the scripts up to
  global placement misses both caches, and such a run took 1,715 s at
  commit cd1bf9a on an earlier machine, 1,271 s at 8120344 and 1,870 s at
  4a43607 (beside run 14, on the machine of run 14), and 1,083 s at
  bfd2537 on the machine of run 16, beside run 16's global route, which is
  within the aim; a run with both caches filled takes about 4 to 5 min.
- The ECO's size round on run 14 left 257 markers in the router's own
  report after its pass 20 (147 shorts, 68 end-of-line keep-outs, 22 metal
  spacings, on M2 to M6), while sign-off's routing, lvs and drc checks pass
  on the same database; which of the two is right for those spots has not
  been traced, and `make signoff` does not stop on the router's count.
  The router's passes 5 to 20 each took under a second (passes 0 and 1
  took 19 min each), so it did not work on those markers. Run 16's size
  round, on its own routed database, ended at 0 markers after four
  passes, so the release database carries no such difference.
- The ECO summary's row after the slew swaps reads a setup figure of
  -986.8 ps where the repair that follows starts from -46.5 ps (run 14, and
  the same pattern on run 13 and on run 16, -987.2 ps), and the repair's own last line reads +0.6
  ps where the figures row after it and the applying session, which reads
  the SPEF afresh, read -13.4 ps; the recorded figure is the latter. The
  cause has not been traced; one threshold swap in a session on run 14's
  route database and SPEF, with and without an incremental global route
  started, moved the worst slack normally (-46.5 to -44.5 ps and back), so
  the guess of parasitics dropped for the swapped cells' nets is not
  confirmed.
- l1d is one flat level, so flat timing across a hierarchy does not apply.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (annotated), the commit that
brought this section. Its database is run 16's
(runs/16-release-rebuild.rst): `make signoff THREADS=14
SIGNOFF_ARGS=--record` from an empty `build/` in a clean worktree of
commit bfd2537. Between bfd2537 and the release commit only records,
documents, pending rows and analysis scripts outside the flow changed, so
`make signoff` from the release commit runs the same flow; the detailed
route does not repeat exactly across machines (section Status), so its
figures can differ a little from run 16's. An earlier release, run 08's
database at commit 663a9a4, carried the same tag; that tag is not in this
repository any more, and its database and figures stand in
runs/08-eco-and-signoff.rst and runs/08-release.txt. The RTL of release
1.0 has the four faults that commits a3060e7 to 143cb84 repair (top of this
file).

The views (`make views`, part of the finish stage: GDS, LEF abstract,
Liberty at SS, TT and FF each written in a session with its corner alone
loaded, the netlists, SPEF and SDC per mode and corner, each read back),
the aged-corner reports (`make reports`, excerpts in runs/16/), the
one-page record (doc/timing_record.rst) and the layout picture are all of
run 16's final database; the integration notes (doc/integration.rst) give
its figures and its open items.

**Nothing of the block is signed off.** The `signoff` run of `make
signoff` ended in SIGNOFF OPEN (26 checks passed, `electrical` open), and
the target itself failed because the own clock report and transition
record miss their targets; the other own checks (four-state reset check,
SLVT share 4.6%, texture stages, the scan-shift simulation of 16 chains
and the floorplan check) pass. `signoff run signoff/l1d.toml --release`
on the same database, from the project folder, ended in SIGNOFF FAIL with
28 checks passed and `electrical` failed, since the release bars allow
no open item; lock and the record check, which holds the figures of
runs/signoff.csv within 2%, pass (runs/16/release.txt). The pending rows at the release commit are:

| Pending row | Figure (run 16) | Cause |
|---|---|---|
| `l1d:electrical` | 89 pins over 70 ps at SS, 32 at TT, 27 at FF; worst 118.4 ps at a leaf clock buffer's input | 26 leaf clock buffers' inputs on the last H-tree level, whose nets span 65 to 134 um; 61 data pins driven by SLVT buffers over up to 86 um, past the reach of threshold swaps, and the seven loads of the block's only tie-high cell; two L2 outputs at the 44 fF port load |
| `transition-record` (own) | SS data 86.3 ps (63 over), clock 118.4 ps (220 over 45 ps); FF data 75.5 ps (6 over), clock 109.5 ps (65 over); trunk 82.6% | as electrical; the trunks reach their buffers through M2 to M5 vias and jogs |
| `clock-report` (own) | clk insertion 356.9 ps at SS (skew 80.0 ps, at the limit); clock slew 118.4 ps at SS, 109.5 ps at FF; trunk 82.6% | tree depth under the aging derate at SS; the last H-tree level's long nets; four recorded attempts on that level traded the transition against skew and insertion |

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, and the Debian packages that `make tools` installs (jq, tcllib, and
rumur for the models).

The test command is `bash .ci/run`, which runs `make ci` from an empty home
folder.

| Command | What it does |
|---|---|
| `make ci` | Lock, design, bench, coverage and mutant checks, the flow through global placement, the early constraint check, the floorplan check, the four-state reset check, the miss-queue proof, the APB read-hold test, the test of the DEF copy for the GDS stream, and the bad-input tests of the floorplan, reset, grid, proof, read-hold and DEF-copy checks |
| `make bench`, `make mutants`, `make coverage` | Function checks of `signoff` on the RTL |
| `make model` | The two Murphi models (outside CI) |
| `make synth floorplan pdn global place` | The flow through detailed placement, one database per stage under `build/l1d/` |
| `make scan cts route eco finish` | Scan stitching, clock tree, routing, the ECO on the routed database, GDS and hand-off views |
| `make views`, `make reports`, `make timing-record RUN=NN` | Hand-off views read back, aged-corner timing reports, the one-page record in `doc/timing_record.rst` |
| `make scan-shift`, `make clock-report`, `make picture-final` | Scan-shift simulation of the hand-off netlist (`build/l1d/final/l1d.v`), clock report and routed picture |
| `make scan-shift-selftest` | The scan-shift simulation on two bad final netlists, one with a chain hop skipped and one whose first clock-gate copy takes SE from its functional enable; each must be reported broken |
| `make apb-read-hold`, `make apb-read-hold-selftest` | The APB registers alone (`tb/l1d_apb_regs_tb.sv`, Icarus Verilog), with `rst_n` falling at 601 times across a counter read: every read completes, returns the count before the reset or after it, and the clk-side read data is stable for a pclk period before `apb_prdata` loads it; the bad input is the RTL with the core reset clearing the read acknowledge at once (`tests/cases/apb_read_hold/`); both run in `make ci` |
| `make slew-classes` | Pins over the transition limit at SS on the final database, by class (scan enable, output ports, other data, clock), with net span and driver |
| `make def-stream-test`, `make def-stream-selftest` | The DEF copy that the GDS stream reads (`flow/def_stream.py`: short end segments with an explicit extension split off) against its expected output on `tests/cases/def_stream/`, and its bad-input test |
| `scripts/analysis/clock_slew_nets.tcl`, `scripts/analysis/spef_scale.py`, `scripts/analysis/tree_trial.sh` | Analysis, not checks: clock nets with pins over 45 ps on a routed database and SPEF (or on placement or global-route estimates), a SPEF copy with chosen nets' resistance and capacitance scaled, and a tree-stage trial on a copy of a scan database with the last tree level matched again (`tree_rematch.tcl`) or with extra builder options (`L1D_CTS_EXTRA`), judged on placement parasitics and a plain global route (`tree_global.tcl`) (usage in their headers; run 14, section 4; run 16, section 2; run 18, section 2) |
| `make checks`, `make checks-selftest` | The own checks and their bad-input tests |
| `make equiv-wcb`, `make equiv-wcb-selftest` | Equivalence of the buffer RTL with the revision `EQUIV_BASE` (default 663a9a4), and its bad-input test. It proves the late `l2_wr_ready` select of commit f2616df and holds for the buffer from f2616df to 662cce2; from a3060e7 on, the buffer's function differs by design (release mark taken at P2 in the cycle it arrives, `l2_wr_valid` gated by the reset), and the check fails there |
| `make prove-miss-queue`, `make prove-miss-queue-selftest` | Temporal-induction proof that the miss queue's `request_valid_copy` equals `request_valid` (the flop behind `l2_req_valid`) and its load select equals `request_load` from the cycle after a reset, and its bad-input test (the copy's reset value inverted); both run in `make ci` |
| `make signoff` | The flow to GDS, then the full `signoff` run and the own checks; `SIGNOFF_ARGS=--record` writes runs/signoff.csv, `SIGNOFF_ARGS=--release` applies the release bars |

`make route` runs the router on 12 threads and ends it at pass 30
(`L1D_ROUTE_END_ITER`; the router's own default is 64), so that a route that
stops converging still saves its database; `L1D_ROUTE_BOUNDED=1 make route`
stops it after its second pass (run 05). The full route takes up to 44 GB, so
it runs with nothing else beside it. The stage writes
`build/l1d/route/l1d_global.odb` and `summary_global.txt` after the global
route and its repair; `L1D_ROUTE_GLOBAL_ONLY=1` stops there, and
`L1D_ROUTE_RESUME=1 make route` starts the detailed route from that database.
`make eco` runs on 10 threads (`ECO_THREADS`). By default (`ECO_KIND=size`)
it first swaps threshold flavours on the routed database in two func
sessions (the resizer chooses, plain master swaps apply) and keeps every
wire: the drivers of data nets over the transition limit go to SLVT unless
their output has under 10 ps of hold slack, then setup repair swaps. It
stops if a cell moves or is added, a net changes or a wire is lost. A size
session then lets setup repair resize cells to another outline, to a margin
of 15 ps, adds no buffer, and routes only the nets of the resized cells
again; the routed database is written before extraction, which drops the
router's patches, and the swap sessions run once more on the extracted
result. `ECO_KIND=vt` stops after the first swaps. `ECO_KIND=route`
repairs hold in `shift`, then transitions (scan enable free, BUFx2 and BUFx3
barred, 15% and 10% margins), setup and hold in `func` with new and resized
cells and routes the changed nets again, with the router ended at pass 20
unless `L1D_ECO_ROUTE_ITER` says otherwise, and then swaps threshold
flavours on the routed result; in its present form it left 999 markers and
worse timing on run 12, so it is not the default. Each routed round's
router takes about 21 min on 10 threads whatever the number of nets (run
13's trial: 19 nets; run 12: 502), at 36 to 38 GB, so it runs with nothing
large beside it. `build/l1d/eco/summary.txt`
holds the figures of each session.
`build/` is a scratch folder. The stages up to detailed placement rerun when
the content of their inputs changes, not their dates, so their results survive
a new checkout.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Behavioural models of the three fakeram macros |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the message protocol and the pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) and the kit tightening |
| `flow/` | Synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | Own checks and report scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and the layout picture |
| `tests/cases/` | Bad inputs that the own checks must reject |
