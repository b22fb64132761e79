================================================================
Run 28: run 27's global route routed in detail, ECO and sign-off
================================================================

Run 28 is the first layout of the RTL of commit c7eae43 that reaches
sign-off. It takes run 27's global-route database (the route stage of
commit 4f0a1ba on run 27's tree database, runs/27-route-reserve.rst,
section 4), which the route stage keeps as ``route/l1d_global.odb``, and
runs the stage again with ``L1D_ROUTE_RESUME`` set, so that the detailed
route starts from that database; the flow files are those of commit
66e0977, whose route stage equals 4f0a1ba's. The ECO, fill, views,
``signoff`` run and own checks followed with ``make signoff THREADS=14
SIGNOFF_ARGS=--record ECO_KIND=vt``.

1 Detailed route
================

The resumed stage (12 threads for the router, up to 37.4 GB) read the
1,011,141 guides of run 27's global route and gave the same markers as
run 27's detailed route pass for pass up to the twenty-third (46,455
after the first, 27 after the twenty-second, 4 after the twenty-third),
then 4, 3, 3, 3, 1, 1, 1 and 1 after the thirty-first, where the stage
ends its router (end iteration 30, counted from 0). The stage took 2 h
23 min to its routed database (run 27's detailed route was stopped 3 h
5 min in, during its twenty-fourth pass). One marker stays: a short on
M2 between ``net86368`` and ``net85809`` at (128.47, 155.39) um, in the
channel north of the top macro row.

On the extracted database the stage's summary reads -188.8 ps (TNS
-21.47 ns, 528 endpoints), hold -9.0 ps (108 endpoints, both corners in
one session) and 957 slew violations (run 25: -153.7 ps, TNS -7.05 ns).

2 ECO
=====

``ECO_KIND`` size (the default) was started first. Its threshold swaps
took the routed database to -136.3 ps (table below). Its size round
resized 732 cells (198 of them drivers of nets over the transition
limit) and started its router on the 1,380 nets whose wires the
resizer had dropped at 21:37: 12,895 markers after the first pass, then
3,935, 3,352 and 2,514 after the fourth, 25 minutes in. Run 28's
detailed route needed two hours more from about that count, so the
size session was stopped at 22:03 and the ECO was run again as
``ECO_KIND=vt``, the threshold swaps alone, which keep every wire.

======================================  ==============  ==========
ECO step (build/l1d/eco/summary.txt)    Setup at SS     Slew pins
======================================  ==============  ==========
Routed database                         -188.8 ps, 528  957
Slew swaps chosen (485 drivers)         -524.7 ps, 444  347
Threshold swaps chosen (1,057 cells)    -136.3 ps, 100  347
Swaps applied, every wire kept          -136.3 ps, 100  347
======================================  ==============  ==========

The swaps put 485 drivers of nets over the transition limit and 572
cells on setup paths into SLVT (5.3% of cells). The figure after the
slew swaps alone, -524.7 ps, was not traced; the threshold repair that
follows them in the same session worked from it. The worst endpoint
after the swaps is ``u_wcb.g_entry[9].entry_mask[58]``. Hold stays at
-9.0 ps on 108 endpoints in the two-corner session, which repairs no
hold in this kind.

3 Sign-off
==========

The finish stage (fill, GDS and views, 8 threads) and the ``signoff``
run (14 threads, 28 min) followed; the run ended in SIGNOFF FAIL with 23
checks passed, ``routing`` and ``lvs`` failed, and ``crossings``,
``slack`` and ``electrical`` open (runs/28/signoff.txt):

- ``routing`` and ``lvs``: the route stage's one marker, a short on M2
  between ``net85809`` and ``net86368`` at (128.48, 155.40) um. The
  threshold swaps route nothing, so it stands in the final database.
- ``slack``: setup -136.3 ps at SS on 100 of 22,554 endpoints (TNS
  -4.11 ns), from ``u_miss_queue.fill_row_buffered[0]`` to
  ``u_wcb.g_entry[9].entry_mask[58]``, the fill row's select of the
  buffer entries; TT +105.9 ps and FF +176.6 ps. The path crosses from
  the miss queue to the buffer through 31 repeaters, all SLVT after the
  swaps, and eight logic gates. Output setup at SS missed by
  31.1 ps on two ``scan_out`` pins (``u_apb_regs.apb_prdata[31]`` to
  ``scan_out[2]`` through eight hold buffers and four wire buffers, on
  the 1,176 ps ``set_max_delay`` of the pclk flops that end chains).
  Hold missed by 2.2 ps at FF on 8 endpoints, ``tex_in[233]`` into the
  north texture stage, in ``func`` and ``shift``; at SS and TT hold is
  +11.6 and +11.2 ps.
- ``crossings``: the reset crossing that failed run 25 passes; the
  chain ends differ from run 25's (``u_apb_regs.respond_ready`` ends the
  chain into ``scan_out[0]``, and ``u_sync_pclk.q`` ends none), so the
  entry that listed run 25's chain ends found one crossing unlisted and
  one name that matched none. The entry now lists every flop of the APB
  registers into ``scan_out`` in ``func`` (signoff/l1d.toml), and a
  crossings-only run on the same final database then passes all seven
  items (``signoff run signoff/l1d.toml --only crossings``); the full
  run was not repeated.
- ``electrical``: 347 pins over 70 ps at SS, 122 at TT and 102 at FF
  (run 25: 25, 12, 10), worst ``wire97608/A`` at 249.3 ps at SS; classes
  in runs/28/slew_classes_ss.txt.

Passed: lock, size, structure, bench (16 of 16), design, placement,
coverage (lines 99.8%, branches 99.7%), grid, equiv, mutants (30 of 30,
18 of 20 in control, survivors 98 and 99), gatesim, rtl, macros, power
(127.9 mW at TT), parasitics, corners, drc, ir (VSS 2.42%, 16.9 mV; VDD
1.43%), exceptions, clocks, constrained, sdc and goals.

Of the own checks (``make -k own-checks``), the four-state reset check,
the SLVT share (5.7%), the texture stages, the floorplan check and the
scan-shift simulation of the hand-off netlist (16 chains of 615 or 616,
0 mismatches) passed. The clock report met skew (61.1 ps at SS, 48.8 ps
at FF) and insertion (344.2 and 228.7 ps) and missed clock slew (87.8
ps at SS, 85.0 ps at FF) and trunk share (84.0%). The transition record
missed: SS data 249.3 ps (334 pins over 70 ps), SS clock 87.8 ps (339
pins over 45 ps), FF data 231.9 ps, FF clock 78.2 ps
(runs/28/transition_record.txt). Of the 347 pins over 70 ps at SS, 311
are data pins, 22 scan-enable pins, 13 clock pins and one a port; the
worst are wire buffers' inputs on nets of 34 to 67 um span driven by
SLVT buffers (runs/28/slew_classes_ss.txt).

``make scan-shift-selftest`` failed on run 28's final database: the
broken chain hop was reported (chain 5), but the netlist whose first
clock-gate copy (``g_lane[0].u_data_lane.u_cg_field.u_icg_region1``)
takes SE from its functional enable passed the scan-shift simulation
with 0 mismatches, so on this netlist that bad input does not show the
fault. The gate clocks five ``field_data`` flops of lane 0, and its
enable net (``net99738``, behind ``load_slew99738``) also drives five
other clock gates of lanes 0 and 1; with SE on that net, the five flops
shift only while it is high, so in the simulation it was high in every
shift cycle. Which of the bench's held inputs keep it high was not
traced.

==============================  ===========  ===========
Figure                          Run 25       Run 28
==============================  ===========  ===========
Global route, setup (stage)     -54.1 ps     -85.7 ps
Detailed route, markers left    0            1
Routed, setup                   -153.7 ps    -188.8 ps
Routed, TNS                     -7.05 ns     -21.47 ns
After the ECO                   -40.5 ps     -136.3 ps
Sign-off setup at SS            -41.7 ps     -136.3 ps
Sign-off hold (worst, FF)       +5.5 ps      -2.2 ps
Sign-off slew pins at SS/TT/FF  25/12/10     347/122/102
Clock skew, insertion at SS     62.4, 340.5  61.1, 344.2
Clock transition at SS          83.9 ps      87.8 ps
Trunk share on M6 and M7        84.5%        84.0%
Static IR drop, worse rail      2.43%        2.42%
Power at TT                     127.0 mW     127.9 mW
Cell area (um2)                 12,301.6     12,606.4
==============================  ===========  ===========

4 What run 28 leaves
====================

- The RTL of c7eae43 is laid out through sign-off once, and not signed
  off: the repairs and full scan stand in the final netlist (bench 16 of
  16, gatesim, rtl, scan-shift of 16 chains), and the layout misses
  setup at SS by 136.3 ps, leaves one short, and misses transitions on
  347 pins at SS.
- The setup loss lies between placement and the global route: the
  placement estimate stood at +3.7 ps and the tree stage at -36.3 ps,
  and the worst paths after the route are the buffer's entry select
  and masks, fed over long repeater chains. At placement 16,687 of the
  block's instances stand in the 26 um channel north of the top macro
  row (y 140.5 um and above), among them 1,209 of the buffer's flops, 544
  texture-stage flops and 313 of the LSU interface's, and the
  placement estimate overflows M6 there (1,202 edges). This is where the
  global route detours and where the detailed route spent its late
  passes; the one short lies there too. No change of placement or
  floorplan was tried in run 28.
- The size round of the ECO, which would have rerouted the resized
  cells' nets and could have cleared the short, took its router through
  the whole block again (12,895 markers after its first pass) and was
  stopped for time; the README's account of the ECO router's time (about
  21 min whatever the number of nets) does not hold for this database.
- A trial on a copy of the ECO database (not committed) destroyed the
  wires of ``net85809`` and ``net86368``, rebuilt their guides in an
  incremental global route and ran the router (10 threads, end iteration
  10): its first pass went over the whole block (10 min 38 s, 33.9 GB,
  100 markers), then 36, 26 and 1, and after 27 min the same short stood
  at the same place on M2. Rerouting the two nets alone does not clear
  it; the cells whose pins these nets reach were not moved in the trial.
- The slew swaps' intermediate figure (-524.7 ps) is not traced.
- The crossing entry of the chain-end flops was changed after the
  run and checked by a crossings-only run, not by a full one.
- The scan-shift check's bad input with a clock-gate copy off
  ``scan_en`` passes on run 28's netlist (section 3), so that check is
  not seen to fail on that input here.
