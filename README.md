# Kerkrade-L1D

Kerkrade-L1D is the L1 data cache of a GPU shader core, with its write-combining
victim buffer, implemented as one flat block (`l1d`) on ASAP7 for an 850 MHz core
clock under a kit tightened for a 15-year automotive mission. It holds 32 KB in
4 ways of 64 sets with 128-byte lines of four 32-byte sectors, in 23 SRAM macros
placed flat: 16 data macros, 4 tag macros, 2 dirty-mask macros and one buffer
macro for 12 entries. A load hit returns 64 bytes in 5 cycles, and a load hit or
a full-width store hit is accepted every cycle.

**Status: not signed off.** Run 30 lays out the RTL of commit c7eae43,
which repairs four faults of release 1.0 and keeps full scan, from
synthesis through sign-off, with the flow of commit dfd6545 and the bench
of commit 4e02b7e. Setup and hold meet at SS, TT and FF in both modes
(setup +16.7 ps at SS), and routing, LVS, DRC and crossings pass. The
sign-off run ended in SIGNOFF OPEN (27 checks passed): `electrical` stays open with 14 pins
over the 70 ps data transition at SS, 4 at TT and 4 at FF (release 1.0:
89, 32, 27), and the own clock report and transition record miss the
45 ps clock transition (73.8 ps at SS) and the 90% trunk share (83.1%).
Section Status gives the checks one by one. The figures below are run
30's (runs/30-input-detours-and-skew.rst); runs/runs.rst lists every run.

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

The picture shows run 30's final database with its M6 wires (blue) and M7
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

The table gives each target of the specification against run 30 (RTL of
commit c7eae43; flow of commit dfd6545 with the full ECO, `ECO_KIND=size`;
bench of commit 4e02b7e), measured by its `signoff` run and the own checks
on its routed and extracted database (runs/30-input-detours-and-skew.rst,
runs/30/), with release 1.0 (run 16, RTL of commit f70c672,
runs/16-release-rebuild.rst, runs/16/) beside it. The verdict column is
run 30's. The fakeram views are typical only, so timing through the
macros is an estimate.

| Target | Limit | Run 30 | Run 16 (release 1.0) | Verdict (run 30) | Source |
|---|---|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, OCV, aging, 35 ps uncertainty | +16.7 ps WNS at SS, no endpoint failing (worst `u_wcb.valid[10]` into `u_miss_queue.fill_half_mask[6]`; L2 inputs +17.8 ps, `l2_wr_ready` into `u_wcb.slot1_data[117]`); TT +183.3 ps, FF +252.9 ps | +5.7 ps; TT +176.4 ps, FF +247.2 ps | met | `signoff` slack |
| Hold at SS and FF | 0 ps, 8 ps uncertainty | func and shift +22.8 ps at SS, +16.4 ps at TT, +8.0 ps at FF | +12.4 / +6.6 / +0.8 ps | met | `signoff` slack |
| Load-hit latency | at most 6 cycles | 5 cycles | 5 | met | bench, `test=workload` |
| Load hits per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Full-width stores per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Partial stores per 1,000 cycles | 500 | 500 | 500 | met | bench, `test=workload` |
| Drain beats per 1,000 cycles | 1,000 | 1,000 | 1,000 | met | bench, `test=workload` |
| Buffer entries | 8 to 12, nearest 47,000 cells | 12 | 12 | met | run 01 |
| Instances | about 47,000 | 47,701 cells after synthesis, buffers and ties aside (52,387 in all) | 47,349 (52,122) | met | `signoff` size |
| Outline | 3:2, wide east-west, 52% at the start | 249.696 x 166.320 um, 52.8% of the core at the floorplan, frozen | same | met | `scripts/check_floorplan.py`, `signoff` goals |
| Edges and bit order | LSU west; L2, APB, scan east; texture north to south | as specified | same | met | `scripts/check_floorplan.py` |
| Texture stages | exactly two, at the north and south pins | 2 | 2 | met | `make check-texture` |
| SLVT share | at most 35% of instances | 3.5% | 4.6% | met | `make check-slvt` |
| Full scan | every flop on 16 chains | 9,842 scan flops on 16 chains of 615 or 616, each ending on a clk flop; the 7 reset-synchronizer flops off them | 9,842; 4 off | met | scan stage, `make scan-shift` (16 chains, 0 mismatches, hand-off netlist) |
| Maximum transition | 70 ps data, 45 ps clock | sign-off 14 pins over 70 ps at SS, 4 at TT, 4 at FF (worst 79.5 ps at SS, `input473/A`; 81.1 ps at FF, `_54359_/B2`); transition record: SS data 11 pins over 70 ps, SS clock 73.8 ps (144 pins over 45 ps), FF data 74.7 ps (4 over), FF clock 63.3 ps (21 over) | sign-off 89 / 32 / 27; clock 118.4 ps at SS | missed | `signoff` electrical, `make transition-record` |
| Clock skew | 80 ps | 68.6 ps at SS, 44.3 ps at FF; port-register skew 32.7 ps at SS (`u_wcb.slot1_data[3]`, 58.8 ps allowed) against sign-off's limit | 80.0 / 58.6 ps; port 34.4 ps | met | `make clock-report`, `signoff` clocks |
| Clock insertion delay | 350 ps | 346.5 ps at SS (`u_wcb.slot1_data[3]`, behind a capture-skew buffer), 220.4 ps at FF | 356.9 / 233.3 ps | met | `make clock-report` |
| Clock trunk on M6 and M7 | at least 90% of length | 83.1% | 82.6% | missed | `make clock-report` |
| Static IR drop | 3% per rail | VSS 2.40% (16.8 mV), VDD 1.52% (10.7 mV) | VSS 2.47%, VDD 1.44% | met | `signoff` ir |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, nothing above M7, grid on M8 and M9 | same | met | `signoff` routing |
| Routing and layout | no DRC marker, no short or open | no marker, no short, no open; `routing`, `lvs` and `drc` pass | no marker, no short, no open | met | `signoff` routing, lvs, drc |
| Port budgets | LSU 470 ps, L2 590 ps, texture 530 ps, APB 50% | in the SDC; `signoff` sdc and constrained pass | same | met | `signoff` sdc |
| Crossings | every crossing synchronized or listed | pass, with no entry for chain ends (every chain ends on a clk flop) | pass | met | `signoff` crossings |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | met | `signoff` mutants |
| Coverage | 90% of lines and branches | 661 of 662 lines, 338 of 339 branches | 657 of 658, 336 of 337 | met | `signoff` coverage |
| Power (reported) | none stated | 127.1 mW at TT on the workload test | 126.5 mW | n/a | `signoff` power |

## Status

Closed at this commit:

- Specification, interface, design review table and integration notes
  (`doc/`), with RTL freeze and the frozen outline.
- The two Murphi models (`make model`), whose three counterexamples are
  fixed in the RTL and are bench cases; both were run again on the RTL of
  the release-mark repair and pass (runs/19-rtl-repairs.rst).
- The full RTL and the self-checking testbench, with the repairs above.
  On run 30, sign-off's lock, design, bench, coverage, mutant, gatesim
  (twelve runs each on the synthesized and on the final netlist), equiv,
  rtl, structure, size and goal checks pass with the bench of commit
  4e02b7e.
- Event counters over a core reset: the bench's run `test=reset_core`
  ends with 55 core resets, each after a single request taken alone, and
  after each reset every counter must read zero. The resets fall 0 to 7
  edges after a load miss and after a load hit; 0 to 3 edges after a
  store to L1, a store to the buffer, a zero-enable store and a release
  of an absent line; 0 to 10 edges after a release of a dirty line,
  through its migration; and 0 to 11 edges after a release of a line held
  in the buffer, through the four beats of its drain. Each store and
  release sweep ends one edge past the request's last event, and the run
  ends at 30,577 cycles. With the reset of one event flop removed, a
  fault that the other eleven runs pass, the run fails and names the
  counter that reads 1: LOAD_MISSES 3 edges after a load miss, STORES 2
  edges after each of the three stores, RELEASES 2 edges after a release
  of an absent or buffered line and 9 after a release of a dirty line,
  and DRAIN_BEATS 7 to 10 edges after a release of a buffered line.
  `make counter-reset-selftest` repeats the four faults in `make ci`
  (`tests/cases/counter_reset/`, `scripts/bench_case`). With this bench,
  sign-off's bench, coverage (661 of 662 lines, 338 of 339 branches),
  mutant (30 of 30, 18 of 20) and gatesim checks pass in run 30's sign-off
  run. `make prove-miss-queue`,
  `make apb-read-hold`, `make scan-plain-selftest` and the four-state reset
  check pass with their bad-input tests (in the CI rehearsal below).
- Full scan: 9,842 scan flops on 16 chains of 615 or 616 with three lockup
  latches; the seven reset-synchronizer flops are off the chains, the exact
  set that the global placement and the scan stage allow. Each chain takes
  its pclk flops first and its clk flops last, so every chain ends on a
  clk flop (`flow/scan.tcl`). The scan-shift simulation of run 30's
  hand-off netlist passes all 16
  chains (`make scan-shift`, 0 mismatches), and `make
  scan-shift-selftest` reports both bad netlists (a skipped chain hop, and
  a clock-gate copy whose SE and enable come from a tie-low cell).
- Constraints for `func` and `shift`, with the tightened kit applied by
  script; sign-off's sdc, constrained, exceptions and clocks checks pass on
  run 30 (port-register skew 32.7 ps at SS (`u_wcb.slot1_data[3]`, 58.8 ps allowed)).
- Floorplan: a soft placement blockage over the strip north of the macro
  field keeps global placement to the texture stage there
  (`flow/floorplan.tcl`); the buffer's entry masks then sit in the east
  band, and the placement estimate's M6 overflow falls from 1,202 to 213
  edges (runs/29-north-strip.rst, section 1).
- Setup at SS, TT and FF in `func` and `shift`, ports included
  (+16.7 ps at SS). The input `l2_req_ready`, which ended runs 10, 11,
  21 to 25 and 29, meets: the place stage moves a gate of fanout one on
  an input path beside its load where global placement had left it on a
  detour (the request select's AND3 stood 180 um west of its register),
  and after the tree a gate copy whose flops capture an input path within
  100 ps of its budget and launch with time to spare gets its clock
  delayed by up to half the distance to the latest sink (runs/30, sections
  1 and 2; `flow/place.tcl`, `flow/cts_repair.tcl`). The ECO runs in full
  (`ECO_KIND=size`): threshold swaps, then a size round whose nets are
  routed again.
- The whole flow from synthesis to GDS and the hand-off views, each stage
  saving its database. On run 30 (netlist and global placement taken
  from the cache of an earlier build; synthesis about 3 min and global
  placement 26 min on run 29): placement 5 min, scan and tree stages 32
  min (22 of them in the capture-skew step), the route stage 41 min to
  its detailed route and 1 h 8 min of detailed route (9 passes, 0
  markers, 12 threads, 37.8 GB at its peak), the ECO 57 min (38 of them
  in the size round's router), fill and GDS 4 min, the views 20 min on
  4 threads beside the sign-off run, and the sign-off run 36
  min on 12 threads.
- Hold at SS, TT and FF in `func` and `shift` (+8.0 ps at FF at worst).
- Routing: no marker, short or open; routing, grid, macro, placement, drc,
  lvs, IR (2.40% at worst), power, crossings and parasitics checks pass
  on run 30, and the clock tree meets skew (68.6 ps at SS) and insertion
  (346.5 ps at SS).
- Transitions: 14 pins over 70 ps at SS, 4 at TT and 4 at FF, fewer than
  the 89, 32 and 27 that release 1.0 listed (still open, below).
- CI (`bash .ci/run`): a rehearsal in a fresh clone with a bare
  environment passed at 4e02b7e (the bench's counter cases for every
  event and their four bad-input tests) in 875 s, on three cores beside
  the route stage, with both caches filled.

Open (each stands in `signoff/pending` with its figure):

- Transition: 14 pins over 70 ps at SS, 4 at TT and 4 at FF; worst
  `input473/A` at 79.5 ps at SS and `_54359_/B2` at 81.1 ps at FF.
  Classes in runs/30/slew_classes_ss.txt. The transition record's FF data
  figure (74.7 ps, 4 pins) is over the limit where run 29's (64.2 ps) was
  under it.
- Clock tree: clock transition 73.8 ps at SS and 69.3 ps at FF against 45
  ps, and trunk share 83.1% against 90% (release 1.0: 118.4 ps, 82.6%).
  Six recorded attempts on the last tree level did not meet the
  transition without losing skew, insertion or setup (runs 14 to 18
  records). Insertion at SS (346.5 ps) is 3.5 ps under its target, and
  its latest sink is a flop behind a capture-skew buffer.
- Hold buffers: the class of hold-repair buffers at registers fed straight
  from input ports (run 16 record, section 2) has not been closed; run
  30 holds 6,612 of them (`hold*`) for 9,849 flops (run 29: 7,475).
- Mutant survivors 98 and 99 of the control draw (18 of 20 caught, against
  14 required; 30 of 30 over all modules): 98 inverts the eviction
  sequencer's idle case match for its step count, which is read only in
  the migrate state; 99 lets a STATUS or counter read start on the stale
  acknowledge of a read cut off by a core reset, which completes with the
  same data and fewer wait states, and only a bound on wait states, which
  the interface does not set, would tell it apart.
- The bench's twelve runs take 32 to 66 s together on this machine
  against the 40 s that sign-off asks for, the longer times with other
  jobs beside it (66 s in `make bench` on three threads beside a layout
  flow, of which under 1.5 s is simulation; run 30's bench check: 103 s
  from the start of the sign-off run, with its other checks beside it).
- The counter cases after a core reset sweep fixed windows (0 to 3, 0 to
  10 and 0 to 11 edges) that end one edge past each request's last event
  as the RTL times it now; an event moved later by more than one edge
  would leave its window. A release of a clean line that is present is
  not among them (the absent-line release takes the same event path).
- `make equiv-wcb` proves the buffer equal to revision 663a9a4 only up to
  commit 662cce2; from a3060e7 on the buffer differs by design and the
  check fails.
- The global-route database read back in a separate session gives a worse
  figure than the route stage's own summary (run 25: -93.8 against -54.1
  ps; run 24b: -348.5 against -119.4 ps); not traced.
- The ECO's slew swaps give an intermediate figure far below the routed
  one before the threshold repair in the same session (run 29: -645.0 ps
  from -81.0 ps; run 30: -1,092.3 ps from -45.3 ps); not traced.
- The capture-skew step of the tree stage took 22 min on run 30, since
  it estimates the parasitics of the whole block after each buffer.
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
| `make ci` | Lock, design, bench, coverage and mutant checks, the flow through global placement, the early constraint check, the floorplan check, the four-state reset check, the miss-queue proof, the APB read-hold test, the test of the DEF copy for the GDS stream, and the bad-input tests of the floorplan, reset, grid, proof, read-hold, DEF-copy and scan-plain checks, and the four bad-input tests of the bench's counter check after a core reset |
| `make bench`, `make mutants`, `make coverage` | Function checks of `signoff` on the RTL |
| `make model` | The two Murphi models (outside CI) |
| `make synth floorplan pdn global place` | The flow through detailed placement, one database per stage under `build/l1d/` |
| `make scan cts route eco finish` | Scan stitching, clock tree, routing, the ECO on the routed database, GDS and hand-off views |
| `make views`, `make reports`, `make timing-record RUN=NN` | Hand-off views read back, aged-corner timing reports, the one-page record in `doc/timing_record.rst` |
| `make scan-shift`, `make clock-report`, `make picture-final` | Scan-shift simulation of the hand-off netlist (`build/l1d/final/l1d.v`), clock report and routed picture |
| `make scan-shift-selftest` | The scan-shift simulation on two bad final netlists, one with a chain hop skipped and one whose first clock-gate copy takes SE and its enable from a tie-low cell, so that it stays closed through the shift; each must be reported broken |
| `make apb-read-hold`, `make apb-read-hold-selftest` | The APB registers alone (`tb/l1d_apb_regs_tb.sv`, Icarus Verilog), with `rst_n` falling at 601 times across a counter read: every read completes, returns the count before the reset or after it, and the clk-side read data is stable for a pclk period before `apb_prdata` loads it; the bad input is the RTL with the core reset clearing the read acknowledge at once (`tests/cases/apb_read_hold/`); both run in `make ci` |
| `make slew-classes` | Pins over the transition limit at SS on the final database, by class (scan enable, output ports, other data, clock), with net span and driver |
| `make def-stream-test`, `make def-stream-selftest` | The DEF copy that the GDS stream reads (`flow/def_stream.py`: short end segments with an explicit extension split off) against its expected output on `tests/cases/def_stream/`, and its bad-input test |
| `scripts/analysis/clock_slew_nets.tcl`, `scripts/analysis/spef_scale.py`, `scripts/analysis/tree_trial.sh` | Analysis, not checks: clock nets with pins over 45 ps on a routed database and SPEF (or on placement or global-route estimates), a SPEF copy with chosen nets' resistance and capacitance scaled, and a tree-stage trial on a copy of a scan database with the last tree level matched again (`tree_rematch.tcl`) or with extra builder options (`L1D_CTS_EXTRA`), judged on placement parasitics and a plain global route (`tree_global.tcl`) (usage in their headers; run 14, section 4; run 16, section 2; run 18, section 2) |
| `make checks`, `make checks-selftest` | The own checks and their bad-input tests |
| `make counter-reset-selftest` | The bench's run `test=reset_core` (`scripts/bench_case`, Verilator, outside sign-off) on four bad inputs, each the RTL with the reset of one event flop removed by a file of `tests/cases/counter_reset/`: `event_load_miss`, `store_decided` and `event_release` in `rtl/l1d_pipe.sv` and `event_drain_beat` in `rtl/l1d_wcb.sv`. Each run must fail, naming its counter (LOAD_MISSES, STORES, RELEASES, DRAIN_BEATS) at 1. The four are also targets of their own (`counter-reset-load-miss-selftest`, `counter-reset-store-selftest`, `counter-reset-release-selftest`, `counter-reset-drain-beat-selftest`); all run in `make ci` |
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
router took about 21 min on 10 threads on runs 12 and 13 whatever the
number of nets (19 or 502), at 36 to 38 GB, so it runs with nothing large
beside it; on run 28's database the size round's router took up the whole
block again (1,380 nets, 12,895 markers after its first pass and 2,514
after its fourth, 25 min in) and was stopped for time, and on run 30's it
did the same after one pin without an access point and finished in 38 min
(525 markers after its first pass, 0 after its fourth). `build/l1d/eco/summary.txt`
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
