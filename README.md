# Kerkrade-L1D

Kerkrade-L1D is the L1 data cache of a GPU shader core, with its write-combining
victim buffer, implemented as one flat block (`l1d`) on ASAP7 for an 850 MHz core
clock under a kit tightened for a 15-year automotive mission. It holds 32 KB in
4 ways of 64 sets with 128-byte lines of four 32-byte sectors, in 23 SRAM macros
placed flat: 16 data macros, 4 tag macros, 2 dirty-mask macros and one buffer
macro for 12 entries. A load hit returns 64 bytes in 5 cycles, and a load hit or
a full-width store hit is accepted every cycle.

**Status: not signed off.** Run 25 lays out the RTL of commit f1fe42d,
which repairs four faults that every earlier layout carries (release 1.0
included) and keeps full scan; its `signoff` run ended in SIGNOFF FAIL
with 25 checks passed, `slack` failed (setup -41.7 ps at SS on 17 L2 read
request registers), `crossings` failed (the core reset synchronizer's
first stage feeds the three port copies as well as its second stage) and
`electrical` open (25 pins over 70 ps at SS). Commit c7eae43 mends the
crossing (the copies load from `rst_n_sync`) and makes the L2 read
request fields kept nets; bench 16 of 16 passed. Runs 26 and 27 lay out
that RTL, and neither reached sign-off: run 26 was cut off in its route
stage by a shutdown of the machine, after its global route had detoured
hundreds of nets round the full north channel (setup -213.6 ps after
repair); run 27, with the route stage keeping 15% of the tracks in
reserve instead of 25% (commit 4f0a1ba), ended its global route at
-85.7 ps, and its detailed route was converging slowly (27 markers after its
twenty-second pass, 3 h 5 min) when it was stopped, before ECO and
sign-off. The figures below are
therefore still run 25's, made by `make signoff THREADS=14
SIGNOFF_ARGS=--record` at commit faa39cb beside release 1.0's (run 16,
RTL of commit f70c672); runs/25-full-scan-and-clock-first.rst and
runs/27-route-reserve.rst record the runs and runs/runs.rst lists every
run.

The repairs, each with a test in the project's testbench or checks that
fails without it (runs/19-rtl-repairs.rst, section 1;
runs/25-full-scan-and-clock-first.rst, section 1):

- a store to the buffer taken right after a release of its line merged
  into the released entry (bench `test=release_store`);
- `lsu_req_ready`, `lsu_rsp_valid`, `l2_fill_ready`, `l2_req_valid`,
  `l2_wr_valid` and `apb_pready` fell only at the first clock edge after
  their reset fell; each is now its scan flop ANDed with a copy of the
  synchronized reset, which falls with the reset (bench
  `test=reset_edges`);
- a core reset at the end of a STATUS or counter read loaded the clk-side
  read data again while `pclk` sampled it (`make apb-read-hold`);
- the scan-shift simulation ran on the netlist of scan stitching; `make
  scan-shift` now simulates the hand-off netlist `build/l1d/final/l1d.v`;
- full scan: every flop but the seven of the two reset synchronizers is on
  the 16 chains, and the global placement and scan stage stop on any other
  plain flop (`flow/scan_plain.tcl`, `make scan-plain-selftest`).

![Routed l1d](runs/l1d_final.png)

The picture shows run 25's final database with its M6 wires (blue) and M7
wires (violet): the nine lane units of data and dirty macros in the field,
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

The table gives each target of the specification against run 25 (RTL of
commit f1fe42d, flow of commit faa39cb; this commit's RTL and route stage
differ from them, section Status), measured by its `signoff` run and the
own checks on its routed and extracted database (runs/25-full-scan-and-clock-first.rst,
runs/25/), with release 1.0 (run 16, RTL of commit f70c672,
runs/16-release-rebuild.rst, runs/16/) beside it. The verdict column is
run 25's. The fakeram views are typical only, so timing through the macros
is an estimate.

| Target | Limit | Run 25 | Run 16 (release 1.0) | Verdict (run 25) | Source |
|---|---|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, OCV, aging, 35 ps uncertainty | -41.7 ps WNS at SS on 17 of 22,486 endpoints (TNS -0.28 ns), all `l2_req_ready` into the L2 read request registers; TT +112.1 ps, FF +171.4 ps | +5.7 ps; TT +176.4 ps, FF +247.2 ps | missed at SS | `signoff` slack |
| Hold at SS and FF | 0 ps, 8 ps uncertainty | func and shift +18.8 ps at SS, +9.9 ps at TT, +5.5 ps at FF | +12.4 / +6.6 / +0.8 ps | met | `signoff` slack |
| Load-hit latency | at most 6 cycles | 5 cycles | 5 | met | bench, `test=workload` |
| Load hits per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Full-width stores per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Partial stores per 1,000 cycles | 500 | 500 | 500 | met | bench, `test=workload` |
| Drain beats per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Buffer entries | 8 to 12, nearest 47,000 cells | 12 | 12 | met | run 01 |
| Instances | about 47,000 | 47,507 cells after synthesis, buffers and ties aside (52,223 in all) | 47,349 (52,122) | met | `signoff` size |
| Outline | 3:2, wide east-west, 52% at the start | 249.696 x 166.320 um, 52.8% of the core at the floorplan, frozen | same | met | `scripts/check_floorplan.py`, `signoff` goals |
| Edges and bit order | LSU west; L2, APB, scan east; texture north to south | as specified | same | met | `scripts/check_floorplan.py` |
| Texture stages | exactly two, at the north and south pins | 2 | 2 | met | `make check-texture` |
| SLVT share | at most 35% of instances | 4.3% | 4.6% | met | `make check-slvt` |
| Full scan | every flop on 16 chains | 9,842 scan flops on 16 chains of 615 or 616; the 7 reset-synchronizer flops off them | 9,842; 4 off | met | scan stage, `make scan-shift` (16 chains, 0 mismatches, hand-off netlist) |
| Maximum transition | 70 ps data, 45 ps clock | sign-off 25 pins over 70 ps at SS, 12 at TT, 10 at FF (worst 125.7 ps at SS on a wire buffer's input, `wire105949/A`); transition record: SS data 14 pins over 70 ps, SS clock 83.9 ps (130 pins over 45 ps), FF data 1 over, FF clock 74.3 ps (27 over) | sign-off 89 / 32 / 27; clock 118.4 ps at SS | missed | `signoff` electrical, `make transition-record` |
| Clock skew | 80 ps | 62.4 ps at SS, 46.1 ps at FF; port-register skew 22.7 ps against sign-off's limit | 80.0 / 58.6 ps; port 34.4 ps | met | `make clock-report`, `signoff` clocks |
| Clock insertion delay | 350 ps | 340.5 ps at SS, 222.0 ps at FF | 356.9 / 233.3 ps | met | `make clock-report` |
| Clock trunk on M6 and M7 | at least 90% of length | 84.5% | 82.6% | missed | `make clock-report` |
| Static IR drop | 3% per rail | VSS 2.43% (17.0 mV), VDD 1.55% (10.8 mV) | VSS 2.47%, VDD 1.44% | met | `signoff` ir |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, nothing above M7, grid on M8 and M9 | same | met | `signoff` routing |
| Routing and layout | no DRC marker, no short or open | no marker, no short, no open; `lvs` and `drc` pass | same | met | `signoff` routing, lvs, drc |
| Port budgets | LSU 470 ps, L2 590 ps, texture 530 ps, APB 50% | in the SDC; `signoff` sdc and constrained pass | same | met | `signoff` sdc |
| Crossings | every crossing synchronized or listed | the core reset synchronizer's first stage also feeds the three port copies, which sign-off's reset rule bars | pass | missed | `signoff` crossings |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | met | `signoff` mutants |
| Coverage | 90% of lines and branches | 661 of 662 lines, 338 of 339 branches | 657 of 658, 336 of 337 | met | `signoff` coverage |
| Power (reported) | none stated | 127.0 mW at TT on the workload test | 126.5 mW | n/a | `signoff` power |

## Status

Closed at this commit:

- Specification, interface, design review table and integration notes
  (`doc/`), with RTL freeze and the frozen outline.
- The two Murphi models (`make model`), whose three counterexamples are
  fixed in the RTL and are bench cases; both were run again on the RTL of
  the release-mark repair and pass (runs/19-rtl-repairs.rst).
- The full RTL and the self-checking testbench, with the repairs above.
  On run 25, sign-off's lock, design, bench, coverage, mutant, gatesim
  (twelve runs each on the synthesized and on the final netlist), equiv,
  rtl, structure, size and goal checks pass. `make prove-miss-queue`,
  `make apb-read-hold`, `make scan-plain-selftest` and the four-state reset
  check pass with their bad-input tests.
- Full scan: 9,842 scan flops on 16 chains of 615 or 616 with three lockup
  latches; the seven reset-synchronizer flops are off the chains, the exact
  set that the global placement and the scan stage allow. The scan-shift
  simulation of the hand-off netlist passes all 16 chains (`make
  scan-shift`, run 25).
- Constraints for `func` and `shift`, with the tightened kit applied by
  script; sign-off's sdc, constrained, exceptions and clocks checks pass on
  run 25 (port-register skew 22.7 ps).
- The whole flow from synthesis to GDS and the hand-off views, each stage
  saving its database. Run 25 took 3 min for synthesis, 21 min from
  global placement to the end of the tree stage, 1 h 38 min for the route
  stage (the detailed route 51 min on 12 threads, 37.8 GB at its peak),
  about 43 min for the ECO, 15 min for fill, GDS and views, and 26 min
  for the sign-off run on 14 threads. The route stage routes the clock nets
  first and the signal nets around them (commit faa39cb), so the upper
  tree nets keep their M6 and M7 routes without detours; its global route
  had no overflow and ended at -54.1 ps (TNS -0.71 ns), and the detailed
  route left 0 markers. The clock tree now meets skew (62.4 ps at SS) and
  insertion (340.5 ps at SS).
- Routing, `lvs`, `drc`, grid, macro, placement, IR (2.43% at worst) and
  power checks pass on run 25.
- CI (`bash .ci/run`): rehearsals in a fresh clone with a bare
  environment passed at faa39cb in 796 s, with both caches missing for
  that RTL, at 9dd57d0 in 211 s with both caches filled, and at 756226a
  in 1,265 s with both caches missing (the commit before this one, which
  changes records only).

Open (each stands in `signoff/pending` with its figure):

- Setup at SS: -41.7 ps on 17 L2 read request registers (`l2_req_ready`
  to `u_miss_queue.l2_req_addr[12]`). From the port the path passes the
  load select (an OR3 with the copy of `l2_req_valid` and the reset copy),
  four buffers to a BUFx12f of fanout 20, the OA211 that selects the
  entry's address bit, five wire buffers (about 150 ps) and the AOI21 at
  the register, whose clock arrives 65 ps before the mean arrival that the
  port budget counts from. Placement puts the OA211 gates among the miss
  queue's entries, away from the registers, on every layout of the
  repaired RTL (runs 21, 22 and 25); the request rows of run 24 held them
  by the registers but added congestion. The ECO took the routed
  database from -153.7 ps (TNS -7.05 ns) to -40.5 ps.
- Crossings: on run 25 the three port copies of the synchronized core
  reset loaded from the synchronizer's first stage, so that stage fed four
  flops where sign-off's reset rule allows one. Commit c7eae43 loads them
  from `rst_n_sync` (bench 16 of 16, `test=reset_edges` among them); runs
  26 and 27 did not reach sign-off, so the crossings check has not run on
  a final database of that RTL. A second finding of run 25's crossings check, a
  scan chain ending on the pclk synchronizer's second stage into
  `scan_out[3]`, is listed in `signoff/l1d.toml` since that run with the
  other pclk flops that end chains (scan_out is sampled in shift only); a
  crossings-only run on the final database with that entry leaves the
  reset finding alone (runs/25/crossings.txt).
- Route stage on the RTL of c7eae43 (runs/27-route-reserve.rst): the
  placement estimate overflows M6 on 1,202 edges (run 25: 552), most in
  the channel north of the top macro row. With 25% of M2 to M7 in reserve
  the global route detoured 318 nets by more than 100 um and stood at
  -272.1 ps before repair; with 15% (the stage now), 80 nets and -115.7
  ps. Slew repair on the global route's parasitics (3,848 buffers, to 85%
  of the limit) then took setup to -254.7 ps, and setup repair, which
  works on the worst endpoint only, left -53.4 ps before the last slew
  repair and -85.7 ps after it. The detailed route with 15% in reserve
  converged more slowly than run 25's: 46,455 markers after its first
  pass (run 25: 32,786), 83 after its fifteenth and 27 after its
  twenty-second, 3 h 5 min in, when the run was stopped with no routed
  database written.
- Transition: 25 pins over 70 ps at SS, 12 at TT and 10 at FF on run 25
  (run 18: 44, 26, 26); the worst is a wire buffer's input (125.7 ps at
  SS), then leaf clock buffers' inputs on the last H-tree level (83.9 ps;
  118.3 ps on run 18). Classes in runs/25/slew_classes_ss.txt.
- Clock tree: clock transition 83.9 ps at SS and 81.4 ps at FF against 45
  ps, and trunk share 84.5% against 90%. Six recorded attempts on the
  last tree level did not meet the transition without losing skew,
  insertion or setup (runs 14 to 18 records).
- Hold buffers: the tree stage added 6,183 in func and 21 in shift for
  9,849 flops; most are at registers fed straight from input ports, and
  the class has not been closed (run 16 record, section 2).
- Mutant survivors 98 and 99 of the control draw (18 of 20 caught, against
  14 required; 30 of 30 over all modules): 98 inverts the eviction
  sequencer's idle case match for its step count, which is read only in
  the migrate state; 99 lets a STATUS or counter read start on the stale
  acknowledge of a read cut off by a core reset, which completes with the
  same data and fewer wait states, and only a bound on wait states, which
  the interface does not set, would tell it apart.
- The bench's twelve runs take 32 to 46 s together on this machine
  against the 40 s that sign-off asks for, the longer times with other
  jobs beside it.
- Up to run 25, `make signoff` ran the transition record before the clock
  report whose trunk share it reads, so on a fresh build it reported the
  share as not measured; run 25's record was run again after the clock
  report. The own checks now run the clock report first.
- `make equiv-wcb` proves the buffer equal to revision 663a9a4 only up to
  commit 662cce2; from a3060e7 on the buffer differs by design and the
  check fails.
- The global-route database read back in a separate session gives a worse
  figure than the route stage's own summary (run 25: -93.8 against -54.1
  ps; run 24b: -348.5 against -119.4 ps); not traced.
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
1.0 has the four faults that commits a3060e7 to f1fe42d repair (top of this
file).

The views (`make views`, part of the finish stage: GDS, LEF abstract,
Liberty at SS, TT and FF each written in a session with its corner alone
loaded, the netlists, SPEF and SDC per mode and corner, each read back),
the aged-corner reports (`make reports`, excerpts in runs/16/), the
one-page record (doc/timing_record.rst at the release commit, kept as
runs/16/timing_record.rst) and the layout picture at the release commit
are all of run 16's final database; the integration notes (doc/integration.rst) give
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
| `make ci` | Lock, design, bench, coverage and mutant checks, the flow through global placement, the early constraint check, the floorplan check, the four-state reset check, the miss-queue proof, the APB read-hold test, the test of the DEF copy for the GDS stream, and the bad-input tests of the floorplan, reset, grid, proof, read-hold, DEF-copy and scan-plain checks |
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
| `make scan-plain-selftest` | The check of the flops off the scan chains (`flow/scan_plain.tcl`, which the global placement and the scan stage apply) on the plain flops of commit 143cb84's netlist, nine port handshake flops among them (`tests/cases/scan_plain/`); it must fail |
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
