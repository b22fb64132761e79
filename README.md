# Kerkrade-L1D

Kerkrade-L1D is the L1 data cache of a GPU shader core, with its write-combining
victim buffer, implemented as one flat block (`l1d`) on ASAP7 for an 850 MHz core
clock under a kit tightened for a 15-year automotive mission. It holds 32 KB in
4 ways of 64 sets with 128-byte lines of four 32-byte sectors, in 23 SRAM macros
placed flat: 16 data macros, 4 tag macros, 2 dirty-mask macros and one buffer
macro for 12 entries. A load hit returns 64 bytes in 5 cycles, and a load hit or
a full-width store hit is accepted every cycle.

![Placed l1d](runs/l1d_place.png)

The picture shows the block after detailed placement (run 02d): the nine lane
units of data and dirty macros in the field, the tag macros in the west band and
the buffer macro in the east band, with standard cells in grey.

**The block is not signed off.** The flow has reached detailed placement. Scan
stitching, the clock tree, routing, the GDS and the full `signoff` run are open.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that produced it. The figures come from the RTL at commit 8277421
and the flow at commit 46b6b83 (run 02d), and the bench figures from the same
RTL. Placed timing uses
placement parasitics, ideal clocks and the typical-only fakeram views, so it is
an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, OCV, aging, 35 ps uncertainty | +26.8 ps WNS, 0 TNS after detailed placement (estimate) | run 02d |
| Hold at SS and FF | 0 ps, 8 ps uncertainty | not measured (no clock tree yet) | |
| Load-hit latency | at most 6 cycles | 5 cycles | bench, `test=workload` |
| Load hits per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Full-width stores per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Partial stores per 1,000 cycles | 500 | 500 | bench, `test=workload` |
| Drain beats per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Buffer entries | 8 to 12, nearest 47,000 cells | 12 | run 01 |
| Instances (estimate) | about 47,000 | 45,308 logic cells, 49,733 cells in all after synthesis | `make synth` |
| Outline | 3:2, wide east-west, 52% at the start | 249.264 x 166.320 um, 52.1% | run 02d, `scripts/check_floorplan.py` |
| Edges and bit order | LSU west; L2, APB, scan east; texture north to south | met | `scripts/check_floorplan.py` |
| Texture stages | exactly two, at the north and south pins | 2, within 2.8 um of their edges | `make check-texture`, run 02d |
| SLVT share | at most 35% of instances | 1.8% after placement | run 02d |
| Maximum transition | 70 ps data, 45 ps clock | 277 violations after placement, mostly L2 output ports and `scan_out` ties | run 02d |
| Clock skew | 80 ps | not measured | |
| Clock insertion delay | 350 ps | not measured | |
| Clock trunk on M6 and M7 | at least 90% of length | not measured | |
| Static IR drop | 3% per rail | not measured | |
| Layers | signals M1 to M7, power M8 and M9 | set in the flow | `flow/common.tcl` |
| Port budgets | LSU 470 ps, L2 590 ps, texture 530 ps, APB 50% | in the SDC, early check passes | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | `make mutants` |
| Coverage | 90% of lines and branches | 99.35% lines, 99.36% branches | `make coverage` |

## Status

Closed at this commit:

- Specification, interface, design review table and integration notes (`doc/`).
- The two Murphi models (`make model`), whose three counterexamples are fixed in
  the RTL and are bench cases.
- The full RTL and the self-checking testbench of twelve runs. Sign-off's design,
  bench, coverage, mutant and goal checks pass.
- Constraints for `func` and `shift`, with the tightened kit applied by script.
- Synthesis, floorplan, power grid, global and detailed placement, each saving
  its database. CI runs the flow through global placement with the early
  constraint check and the floorplan check.
- Own checks with bad inputs that they must reject: four-state reset check,
  floorplan and scan targets, SLVT share, texture stages.

Open:

- Scan stitching runs on the block (16 chains of 614 and 615 flops, run 03),
  and the scan-shift simulation passes through every chain.
  The clock tree misses its targets: with the 116 clock gates split by region
  the skew is 115 ps and the gate enables miss by up to 653 ps, because the
  gates are clocked ahead of the flops that launch their enables (run 03).
  Routing, fill, GDS and views have run only on a small test design. A global
  route of the placed block overflowed on M6 over the macro field with the
  stock 25% derating, and reached no overflow with M6 derated 5%.
- The shift SDC times the functional clk and pclk crossings for hold, which
  shows misses of up to 337 ps at FF on paths that shift never uses, and
  OpenSTA leaves gated flops untimed while `scan_en` holds the gates open.
- Every layout, timing, power and deck check of `signoff` stands in
  `signoff/pending` until a routed database exists.
- The own transition record and clock report have not run on the real block,
  because they need a routed database.
- Mutant survivors 98, 100, 101 and 108 change no port value that the
  interface specifies: the L2 read address while `l2_req_valid` is low, a
  redundant sequencer step reset, and two APB handshake terms that change only
  the number of wait states, which the interface leaves free.
- The locked limits give `cells = 94000`, twice the specification's estimate of
  about 47,000 instances. The design was sized against 47,000.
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
| `make ci` | Lock, design, bench and mutant checks, the flow through global placement, the early constraint check, the floorplan check and the four-state reset check |
| `make bench`, `make mutants`, `make coverage` | Function checks of `signoff` on the RTL |
| `make model` | The two Murphi models (outside CI) |
| `make synth floorplan pdn global place` | The flow through detailed placement, one database per stage under `build/l1d/` |
| `make scan cts route finish` | Scan stitching, clock tree, routing, GDS and hand-off views |
| `make checks`, `make checks-selftest` | The own checks and their bad-input tests |
| `make signoff` | The flow to GDS, then the full `signoff` run |

`build/` is a scratch folder. A stage reruns when the content of its inputs
changes, not their dates, so results kept under `build/` survive a new checkout.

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
