# Kerkrade-L1D

Kerkrade-L1D is the L1 data cache of a GPU shader core, with its write-combining
victim buffer, implemented as one flat block (`l1d`) on ASAP7 for an 850 MHz core
clock under a kit tightened for a 15-year automotive mission. It holds 32 KB in
4 ways of 64 sets with 128-byte lines of four 32-byte sectors, in 23 SRAM macros
placed flat: 16 data macros, 4 tag macros, 2 dirty-mask macros and one buffer
macro for 12 entries. A load hit returns 64 bytes in 5 cycles, and a load hit or
a full-width store hit is accepted every cycle.

![Routed l1d](runs/l1d_route08.png)

The picture shows the routed block of run 08 (the database of its route
stage, before the ECO) with its M6 wires (blue) and M7 wires (violet): the
nine lane units of data and dirty macros in the field, the four tag macros in
the west band and the buffer macro in the east band.

**The block is not signed off.** The last full `signoff` run is that of run 05,
whose router was bounded to two passes, and it ends in SIGNOFF FAIL. Run 08
takes the RTL of this commit and the flow with the fixes found since
(synthesis that keeps the RTL's state encoding, a new power grid, a new clock
tree and hold repair, the setup changes of the RTL) from an empty `build/`
through a full detailed route: 31 router passes in 3 h 26 min on 12 threads
took the markers from 36,233 to 22, and the extracted design misses setup by
65.0 ps at SS on 93 endpoints (TNS -1.78 ns) with hold met in both modes and
2,838 pins over the 70 ps transition limit, by `signoff --only timing` on the
route stage's database (runs/08-full-route.rst). Its ECO stage, GDS, views and
full `signoff` run did not fit the working session. Every open miss stands in
`signoff/pending` with its figure.

The RTL was frozen at commit c22bf36, and the outline with it at 249.696 by
166.320 um (41,529 um²), sized from the frozen netlist's cell and macro area at
52% utilization as a 3:2 rectangle. Later RTL changes need a reason from a
report, a review finding or a failing test. Seven such changes, each giving the
setup report line that calls for it (commits 0769b6e to cb8627d), register the
compares that ended the worst paths after the tree one cycle ahead. They keep
every port behaviour, the bench, coverage and mutant results and the `rtl`
proof. Run 06 is the RTL of c22bf36; runs 07 and 08 are the changed RTL, at
-29.4 ps on two endpoints after the clock tree (-64.2 ps in run 06).

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that produced it. Run 05 is the RTL at commit c22bf36 through
the flow at commit e441356 with `L1D_ROUTE_BOUNDED=1`, measured by `signoff`
and the own scripts on its routed and extracted database (runs/05-first-routed-pass.rst).
Run 06 is the same RTL through an earlier state of this flow, measured by the
stages' own reports up to global route (runs/06-tree-and-hold.rst); its
figures before routing are estimates. Run 08 is the RTL of this commit through
the flow of commit 1d4b7b9, measured by the route stage's own report on its
extracted database (runs/08-full-route.rst). Bench figures come from the RTL of this
commit. The fakeram views are typical only, so timing through the macros is an
estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, OCV, aging, 35 ps uncertainty | -320.4 ps WNS, -29.1 ns TNS at SS (TT +98.1 ps, FF +231.7 ps) (run 05); -65.0 ps WNS on 93 of 22,520 endpoints, -1.78 ns TNS at SS, TT +347.4 ps, FF +403.9 ps (run 08, before the ECO) | `signoff` slack, run 05; `signoff --only timing`, run 08 |
| Hold at SS and FF | 0 ps, 8 ps uncertainty | func +18.1 ps at SS, +3.2 ps at FF; shift -31.3 ps at `scan_out` (run 05); func +6.9 ps at SS, +5.5 ps at FF, shift met with `scan_out` (run 08, before the ECO) | `signoff` slack, run 05; `signoff --only timing`, run 08 |
| Load-hit latency | at most 6 cycles | 5 cycles | bench, `test=workload` |
| Load hits per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Full-width stores per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Partial stores per 1,000 cycles | 500 | 500 | bench, `test=workload` |
| Drain beats per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Buffer entries | 8 to 12, nearest 47,000 cells | 12 | run 01 |
| Instances (estimate) | about 47,000 | 46,100 logic cells and 50,655 cells after synthesis (run 06); 83,920 placed cells after the tree of run 06 and 89,037 after the route of run 05, taps and fill excluded | `make synth`, `scripts/cell_breakdown.tcl`, `signoff` placement |
| Outline | 3:2, wide east-west, 52% at the start | 249.696 x 166.320 um, 52.2%, frozen | `scripts/check_floorplan.py` |
| Edges and bit order | LSU west; L2, APB, scan east; texture north to south | met | `scripts/check_floorplan.py` |
| Texture stages | exactly two, at the north and south pins | 2, within 2.7 um of their edges | `make check-texture`, run 05 |
| SLVT share | at most 35% of instances | 3.2% | `make check-slvt`, run 05 |
| Maximum transition | 70 ps data, 45 ps clock | data 174.7 ps at SS (1,984 pins over), 163.7 ps at FF; clock 63.8 ps at SS, 41.2 ps at FF (run 05); data 248.8 ps at SS with 2,838 pins over, 383 over at FF (run 08, before the ECO) | `make transition-record`, `signoff` electrical, run 05; `signoff --only timing`, run 08 |
| Clock skew | 80 ps | 118.6 ps at SS, 69.4 ps at FF (run 05); 49 ps at SS on placement parasitics (run 06 tree) | `make clock-report`, run 05; tree stage, run 06 |
| Clock insertion delay | 350 ps | 432.6 ps at SS, 258.7 ps at FF (run 05); 334.9 ps at SS on placement parasitics (run 06 tree) | `make clock-report`, run 05; tree stage, run 06 |
| Clock trunk on M6 and M7 | at least 90% of length | 87.9% | `make clock-report`, run 05 |
| Static IR drop | 3% per rail | VDD 1.90%, VSS 2.52% with the new grid on the cells of run 05 (old grid: 7.45% and 8.61%) | `signoff` ir (runs/06-tree-and-hold.rst) |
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
- The full RTL and the self-checking testbench. Sign-off's design, bench,
  coverage, mutant and goal checks pass.
- Constraints for `func` and `shift`, with the tightened kit applied by script.
- The whole flow from synthesis to GDS, each stage saving its database:
  synthesis, floorplan, power grid, global and detailed placement, scan
  stitching (16 chains), clock tree, routing, the ECO stage, fill, GDS streamed
  by KLayout and SPEF.
- Hand-off views (`make views`): LEF abstract, Liberty at SS, TT and FF, the
  netlist with and without physical cells, SDC per mode and corner, each read
  back in the same target. Aged-corner timing reports (`make reports`) and the
  one-page transition and clock record (`make timing-record`).
- The RTL proof: synthesis keeps the RTL's state encoding (`-nofsm`) and the
  one constant register bit, and `signoff`'s `rtl` check then shows every
  register, output and macro input of the synthesized netlist equal to the RTL
  (12 age-table bits rest on the random runs), where run 05 left 4,374 registers
  and 1,484 macro inputs unproved.
- The power grid: M8 and M9 straps at the deck's widest, M8 on the bump rows,
  twice the macro climbs and M7 stripes over the tags. `signoff`'s `ir` check
  measured 1.90% on VDD and 2.52% on VSS on the cells of run 05 with this grid
  (7.45% and 8.61% on the old one), and global route stays free of overflow.
- The clock tree: ungated registers in groups behind a buffer that matches the
  gate copies, and hold repair with the platform's hold buffers. Run 06 has 6,764
  hold buffers where run 05 had 9,479; most of the remainder sit on inputs whose
  minimum delay counts from the mean clock arrival (runs/06-tree-and-hold.rst).
- Own checks with bad inputs that they must reject: four-state reset check,
  floorplan and scan targets, SLVT share, texture stages, scan-shift
  simulation, transition record. `make signoff` runs them after the sign-off run.
- CI runs the function checks and the flow side by side and reuses a netlist
  whose inputs are unchanged.

Open:

- Setup at SS: run 05 missed by 320.4 ps after its bounded route. Run 08, with
  the RTL changes above, is at -29.4 ps on two endpoints after the tree, both
  on registers that the changes added, at -47.9 ps on 57 endpoints (TNS -0.80
  ns) after the repair at global route, whose wire grew by 14% over run 06,
  and at -65.0 ps on 93 endpoints (TNS -1.78 ns) routed and extracted, by
  `signoff --only timing`; the worst path runs from the input `l2_req_ready`
  to a clock-gate enable. The ECO stage has not run on it.
- Detailed routing: run 08 ran the router for 31 passes (3 h 26 min on 12
  threads, 40.7 GB peak) and left 22 markers, 19 of them M3 shorts between a
  signal and VDD or VSS beside the grid's via stacks in the north band and at
  the south edge; the `routing`, `drc` and `lvs` checks have not been run on
  it, and they failed on the bounded route of run 05 (7,792 markers, 354
  shorts). A full route takes about 4 h 15 min from the tree and must run
  alone; from an empty `build/` the flow reaches the routed database in about
  5 h 15 min on this machine.
- Clock skew, insertion and slew at SS after routing. On placement parasitics
  the tree of run 06 spans 285.5 to 334.9 ps (run 05: 323 to 438 ps, routed 314
  to 433 ps). The trunk share on M6 and M7 was 87.9% in run 05, the rest being
  via-stack jogs at the pins of the nets that drive the gate copies.
- The 70 ps transition limit after routing: 1,984 pins over at SS in run 05,
  2,838 in run 08 before its ECO, the worst on the L2 outputs, whose drivers
  need the strength for the 44 fF port load. Shift output hold at `scan_out`
  (-31.3 ps in run 05) is met in run 08 after the shift session of the tree
  stage.
- The ECO stage has been tested on the bounded route of run 05 only
  (runs/05-eco.rst). Its setup repair now sizes and swaps Vt only, since
  buffers that it inserts are judged without wire parasitics.
- A full `signoff` run on a database of the fixes above.
- Mutant survivors 97, 98, 99 and 106 change no port value that the interface
  specifies: the L2 read address while `l2_req_valid` is low, a redundant
  sequencer step reset, and two APB handshake terms that change only the number
  of wait states, which the interface leaves free.
- CI against its 20-minute aim: its last rehearsal took 24 minutes with the
  netlist from the cache, most of it in global placement, and 29 minutes with
  the cache beside the route repair of run 08.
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
| `make views`, `make reports`, `make timing-record RUN=NN` | Hand-off views read back, aged-corner timing reports, the one-page record in `doc/timing_record.rst` |
| `make scan-shift`, `make clock-report`, `make picture-final` | Scan-shift simulation, clock report and routed picture |
| `make checks`, `make checks-selftest` | The own checks and their bad-input tests |
| `make signoff` | The flow to GDS, then the full `signoff` run and the own checks |

`make route` runs the router on 12 threads and ends it at pass 30
(`L1D_ROUTE_END_ITER`; the router's own default is 64), so that a route that
stops converging still saves its database; `L1D_ROUTE_BOUNDED=1 make route`
stops it after its second pass (run 05). The full route takes up to 44 GB, so
it runs with nothing else beside it.
`make eco` runs on 10 threads (`ECO_THREADS`), one repair round by default
(`L1D_ECO_ROUNDS`), with the router ended at pass 20 unless `L1D_ECO_ROUTE_ITER`
says otherwise (the test on run 05 used 1); `build/l1d/eco/summary.txt` holds the figures of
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
