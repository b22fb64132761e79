# Kerkrade-L1D

Kerkrade-L1D is the L1 data cache of a GPU shader core, with its write-combining
victim buffer, implemented as one flat block (`l1d`) on ASAP7 for an 850 MHz core
clock under a kit tightened for a 15-year automotive mission. It holds 32 KB in
4 ways of 64 sets with 128-byte lines of four 32-byte sectors, in 23 SRAM macros
placed flat: 16 data macros, 4 tag macros, 2 dirty-mask macros and one buffer
macro for 12 entries. A load hit returns 64 bytes in 5 cycles, and a load hit or
a full-width store hit is accepted every cycle.

![Routed l1d](runs/l1d_final.png)

The picture shows the routed block of run 05 with its M6 wires (blue) and M7
wires (violet): the nine lane units of data and dirty macros in the field, the
four tag macros in the west band and the buffer macro in the east band.

**The block is not signed off.** The whole flow runs from synthesis to GDS, and
run 05 of the frozen RTL went through it with the router bounded to two passes.
The full `signoff` run on that database ends in SIGNOFF FAIL: setup at SS, the
transition limit, IR drop, routing, DRC, LVS and the RTL proof miss, and every
miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit c22bf36, and the outline with it at 249.696 by
166.320 um (41,529 um²), sized from the frozen netlist's cell and macro area at
52% utilization as a 3:2 rectangle. Later RTL changes need a reason from a
report, a review finding or a failing test.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that produced it. Run 05 is the RTL at commit c22bf36 through
the flow at commit e441356 with `L1D_ROUTE_BOUNDED=1`, measured by `signoff`
and the own scripts on its routed and extracted database (runs/05-first-routed-pass.rst).
Bench figures come from the same RTL. The fakeram views are typical only, so
timing through the macros is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, OCV, aging, 35 ps uncertainty | -320.4 ps WNS, -29.1 ns TNS at SS (TT +98.1 ps, FF +231.7 ps) | `signoff` slack, run 05 |
| Hold at SS and FF | 0 ps, 8 ps uncertainty | func +18.1 ps at SS, +3.2 ps at FF; shift -31.3 ps at `scan_out` | `signoff` slack, run 05 |
| Load-hit latency | at most 6 cycles | 5 cycles | bench, `test=workload` |
| Load hits per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Full-width stores per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Partial stores per 1,000 cycles | 500 | 500 | bench, `test=workload` |
| Drain beats per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Buffer entries | 8 to 12, nearest 47,000 cells | 12 | run 01 |
| Instances (estimate) | about 47,000 | 45,793 logic cells, 50,176 cells after synthesis; 89,037 placed cells after routing, fill excluded | `make synth`, `signoff` placement, run 05 |
| Outline | 3:2, wide east-west, 52% at the start | 249.696 x 166.320 um, 52.2%, frozen | `scripts/check_floorplan.py` |
| Edges and bit order | LSU west; L2, APB, scan east; texture north to south | met | `scripts/check_floorplan.py` |
| Texture stages | exactly two, at the north and south pins | 2, within 2.7 um of their edges | `make check-texture`, run 05 |
| SLVT share | at most 35% of instances | 3.2% | `make check-slvt`, run 05 |
| Maximum transition | 70 ps data, 45 ps clock | data 174.7 ps at SS (1,984 pins over), 163.7 ps at FF; clock 63.8 ps at SS, 41.2 ps at FF | `make transition-record`, `signoff` electrical, run 05 |
| Clock skew | 80 ps | 118.6 ps at SS, 69.4 ps at FF | `make clock-report`, run 05 |
| Clock insertion delay | 350 ps | 432.6 ps at SS, 258.7 ps at FF | `make clock-report`, run 05 |
| Clock trunk on M6 and M7 | at least 90% of length | 87.9% | `make clock-report`, run 05 |
| Static IR drop | 3% per rail | VDD 7.45%, VSS 8.61%, worst at the tag macros | `signoff` ir, run 05 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, grid on M8 and M9 | `signoff` routing, run 05 |
| Port budgets | LSU 470 ps, L2 590 ps, texture 530 ps, APB 50% | in the SDC, `signoff` sdc passes | run 05 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | `make mutants` |
| Coverage | 90% of lines and branches | 99.36% lines, 99.37% branches | `make coverage` |

## Status

Closed at this commit:

- Specification, interface, design review table and integration notes (`doc/`),
  with RTL freeze and the frozen outline.
- The two Murphi models (`make model`), whose three counterexamples are fixed in
  the RTL and are bench cases.
- The full RTL and the self-checking testbench of twelve runs. Sign-off's design,
  bench, coverage, mutant and goal checks pass, and coverage runs in CI.
- Constraints for `func` and `shift`, with the tightened kit applied by script.
- The whole flow from synthesis to GDS and hand-off views, each stage saving its
  database: synthesis, floorplan, power grid, global and detailed placement, scan
  stitching (16 chains, 4 lockup latches), clock tree, routing, fill, GDS
  streamed by KLayout, SPEF, netlist, abstract LEF and Liberty views.
- Bump feed points for the IR analysis at the 50 um bump pitch of the
  integration notes (`make power-sources`).
- Own checks with bad inputs that they must reject: four-state reset check,
  floorplan and scan targets, SLVT share, texture stages, scan-shift
  simulation, transition record. All ran on run 05.
- A full `signoff run` in `func` and `shift` at SS, TT and FF on the routed
  database and GDS of run 05, with its figures in `runs/signoff.csv` (written
  by `signoff run --record`) and every miss in `signoff/pending`.

Open:

- Setup at SS misses by 320.4 ps on 667 endpoints (TNS -29.1 ns), mostly P2
  decision paths (`u_pipe.event_store`, `u_pipe.wcb_alloc`), the tag-macro write
  data and the enable of the P2 clock gate, which the RTL freeze left unchanged
  because P2 must hold a waiting operation. After the clock tree it was -105.3
  ps; the bounded route and the skipped setup repair at global route cost the
  rest. TT and FF meet setup, and hold passes in `func` at every corner.
- Detailed routing of run 05 is bounded to the router's first two passes
  (`L1D_ROUTE_BOUNDED=1`), because the unbounded router took 44 minutes for its
  first pass on 8 threads, left 32,819 violations and ran its second pass at
  about 50 minutes. 7,792 markers remain, mostly M2 and M3 pin access in the
  densest bands, and they show as `routing`, `drc` and `lvs` misses (354
  shorts).
- Static IR drop is 7.45% on VDD and 8.61% on VSS against 3%, worst at the tag
  macros, whose grid climbs to the M7 spines through one crossing per net.
- The clock tree misses skew, insertion, clock slew at SS and the trunk share on
  M6 and M7 (87.9%). Gated flops are clocked one gate delay after ungated ones,
  and hold repair adds about 9,500 buffers.
- 1,984 pins exceed the 70 ps transition at SS after routing.
- Shift mode misses output hold at four `scan_out` ports by up to 31.3 ps,
  where chains end on `pclk` flops.
- The `rtl` check does not show 4,374 registers and 1,484 macro inputs equal to
  the RTL. The final netlist is proved equal to the synthesized one and the bench
  passes on both netlists; the finding has not been analysed.
- The pending rows of run 05 were those of the placed design, so checks that
  passed outright there (equivalence, gate-level simulation, placement, macros,
  grid, antenna, power, parasitics, corners, clocks, SDC, constraints,
  exceptions) report FAIL only for a row with nothing to cover. The rows are now
  removed, and `structure` and `crossings` pass with the entries added after the
  run (`--only structure,crossings`).
- Mutant survivors 97, 98, 99 and 106 change no port value that the interface
  specifies: the L2 read address while `l2_req_valid` is low, a redundant
  sequencer step reset, and two APB handshake terms that change only the number
  of wait states, which the interface leaves free.
- The locked limits give `cells = 94000`, twice the specification's estimate of
  about 47,000 instances. The design was sized against 47,000.
- The ECO stage (`make eco`) between routing and finish is written, and
  finish now starts from its database. Its first test on run 05 cut the pins
  over 70 ps from 1,986 to 1,426 but left setup at -404.9 ps against -320.4 ps,
  because repair judges the nets that it changes without wire parasitics and
  the router takes the whole bounded route again (runs/05-eco.rst). The full
  chain of its three sessions has not been run in order.
- l1d is one flat level, so flat timing across a hierarchy does not apply.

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
| `make ci` | Lock, design, bench, coverage and mutant checks, the flow through global placement, the early constraint check, the floorplan check and the four-state reset check |
| `make bench`, `make mutants`, `make coverage` | Function checks of `signoff` on the RTL |
| `make model` | The two Murphi models (outside CI) |
| `make synth floorplan pdn global place` | The flow through detailed placement, one database per stage under `build/l1d/` |
| `make scan cts route eco finish` | Scan stitching, clock tree, routing, the ECO repair on the routed database, GDS and hand-off views |
| `make scan-shift`, `make clock-report`, `make picture-final` | Scan-shift simulation, clock report and routed picture |
| `make checks`, `make checks-selftest` | The own checks and their bad-input tests |
| `make signoff` | The flow to GDS, then the full `signoff` run |

`L1D_ROUTE_BOUNDED=1 make route` stops the router after its second pass (run 05).
`make eco` runs on 6 threads (`ECO_THREADS`), one repair round by default
(`L1D_ECO_ROUNDS`), with the router stopped after its second pass
(`L1D_ECO_ROUTE_ITER=1`); `build/l1d/eco/summary.txt` holds the figures of
each session.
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
