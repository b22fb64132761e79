=================================================================
Runs 19 to 21: layout of the RTL repairs
=================================================================

Runs 19 to 21 lay out the RTL with four repairs: a store right behind a
release of its line waits for the marked entry, the port handshakes are low
at every edge inside their reset, a core reset no longer reloads the APB read
data while ``pclk`` samples it, and the scan-shift simulation runs on the
hand-off netlist. Each is ``make signoff THREADS=14 SIGNOFF_ARGS=--record``
from an empty ``build/`` on the machine of run 18's session after a
replacement (15 cores, 47 GB). Runs 19 and 20 were stopped early, run 20 on
a mistaken port analysis (section 3); run 21 carries the RTL of this record.

1 Repairs and their tests
=========================

Each repair has a test that fails without it and passes with it, on the
RTL of commit 143cb84.

==============================  ============================  ==========================================
Repair                          Test                          Failure before the repair
==============================  ============================  ==========================================
Mark seen at P2 in the cycle    bench ``test=release_store``  662cce2: the store's 32 bytes in the
the buffer takes it                                           sector-0 and sector-1 beats of the
                                                              released drain
Port handshakes at reset edges  bench ``test=reset_edges``    662cce2: ``lsu_req_ready`` and the four
                                                              other outputs high at the edge 289 ps
                                                              after ``rst_n`` fell; ``apb_pready``
                                                              high at the ``pclk`` edge after
                                                              ``presetn`` fell
APB read data held over a       ``make apb-read-hold``        the RTL with the repair reverted
core reset                      (unit testbench)              (``apb-read-hold-selftest``): read data
                                                              changed as little as 0.008 ns before
                                                              the load edge, 199 failures
Scan shift on the final         ``make scan-shift``,          not run on a final netlist (section 4)
netlist                         ``scan-shift-selftest``
==============================  ============================  ==========================================

The bench test ``apb_read_reset`` sweeps the fall of ``rst_n`` across the
end of 64 counter reads and checks at the ports that each completes with the
count before the reset, its value after it, or the error. It passes on
662cce2 as well, because a zero-delay simulation cannot show the reload, so
the hold is checked on the APB registers alone, where the testbench may read
``read_data_clk``. The sign-off bench may not reach inside the design.

The bench has twelve runs, the most the design check allows, so the three
random seeds now share one run and ``ordering`` shares one with
``registers``. It took 36 to 46 s on this machine against the 40 s that
sign-off asks for all runs together, the longer times with other jobs
running beside it. Coverage is 662 of 663 lines and 344 of 345 branches,
mutants 30 of 30 and 18 of 20 in the control draw, on commit 143cb84; the
two survivors (98 and 99) are those of earlier commits under new numbers.
Both Murphi models were run again on commit a3060e7 and pass with the
state counts of their README (2,586,714 and 6,672,745 states, 48 s and
113 s on four threads); neither model holds W6, which the README lists.

2 Run 19: AND gates on the ports
================================

Run 19 (commit a3060e7) gated each handshake flop with the synchronized reset
by an AND gate, and the block's own handshake terms with it. Its tree stage
ended at -43.5 ps after repair (run 18: +1.6 ps) and its global route at
-80.2 ps on 76 endpoints. The worst path at the tree stage runs from
``l2_req_ready`` through the miss queue's load select, now an OR of three
terms with the reset among them, to ``l2_req_addr[24]`` (-43.9 ps), over two
long wires of about 100 ps each. The ports met (``lsu_rsp_valid`` +88.9 ps,
``l2_fill_ready`` +114.9 ps). Run 19 was stopped in the first pass of its
detailed route, on a port analysis that read the SDC before the clocks were
propagated, so the port budgets missed the mean clock arrival and every port
looked 250 to 300 ps worse than it was (``lsu_rsp_valid`` -101.5 ps).

3 Run 20: port copies merged by synthesis
=========================================

Run 20 (commit 0b9d550) gave the core synchronizer three more output flops,
one for each unit with a port handshake, to be placed by its ports.
Synthesis merged them with ``rst_n_sync`` into one flop (same input, clock
and clear). Its tree stage ended at +7.6 ps with every port met
(``l2_fill_ready`` +64.2 ps, ``lsu_req_ready`` +145.2 ps), but the same
mistaken port analysis showed ``l2_fill_ready`` at -117.9 ps, and the run was
stopped at the start of its route stage. The figures here come from the
analysis run again with the flow's clock setting on its saved tree database.

The RTL was still changed (commit 143cb84), because the copies that the RTL
asks for do not survive synthesis. The nine flops behind the ports
(``lsu_req_ready``, ``lsu_rsp_valid``, ``l2_req_valid`` and its copy,
``l2_fill_ready``, the three beat-queue flags behind ``l2_wr_valid``, and
``apb_pready``) now clear asynchronously from the synchronized reset and
drive their ports directly, as before the repair, with no gate and no reset
term in the block's own handshakes. They are flops without scan, as the
synchronizers are, and the scan stage accepts plain flops only where they
have an asynchronous clear (13 on run 21).

4 Run 21
========

Run 21 (commit 143cb84) started at 20:36. Synthesis gave 52,460 cells, 47,770
of them logic cells without buffers and ties (run 18: 52,122 and 47,349),
and 9,846 flops, 13 of them off the chains. Scan stitching, the tree and the
route stage's global route then ran as in run 18:

=================================  =========  =========  =========
Stage (summary files)              Run 18     Run 20     Run 21
=================================  =========  =========  =========
Tree stage, setup after repair     +1.6 ps    +7.6 ps    -47.0 ps
Tree stage, TNS                    0.00 ns    0.00 ns    -1.44 ns
Tree stage, hold after repair      +9.7 ps    +9.5 ps    -1.9 ps
Hold buffers, func and shift       5,977/18   2,345/20   3,444/54
Global route, setup after repair   -13.9 ps   n/a        -180.9 ps
Global route, TNS                  -0.085 ns  n/a        -8.39 ns
Global route, slew violations      40         n/a        62
Global route, overflow             0          n/a        0
=================================  =========  =========  =========

On the global-route estimate (``l1d_global.odb``, read again with the flow's
clock setting) 16 of the 20 worst endpoints are the miss queue's read
request registers (15 ``l2_req_addr`` bits and ``l2_req_id[2]``), the worst
``l2_req_addr[5]`` at -199.6 ps, with ``fill_half_mask[25]`` at -182.4 ps
and the north texture stage (``u_tex_stage_north.q[42]`` -76.5 ps) among
the rest. The ``l2_req_addr[5]`` path runs
from ``l2_req_ready`` through the load select (a NOR with the copy of
``l2_req_valid``) and the select AOI to the register, through eighteen wire
and placement buffers (565 ps of the 638 ps from the port), and the
register's clock arrives 91.7 ps before the mean arrival that the port
budget counts from. The select and its registers were placed apart from each
other and from the port, which the copy of commit f70c672 was meant to
prevent; the RTL of this path is the same as run 18's, so the placement, not
the repair, is the difference. The texture and ``fill_half_mask`` paths
were not read in detail.

The detailed route started at 22:16 and was in its second pass (31,979
markers after the first; run 18: 31,328) when this record was written; the
run was stopped there, and its routed figures were not taken.

5 What runs 19 to 21 leave
==========================

- The RTL of commit 143cb84 carries the four repairs with their tests, but
  it is not laid out to the end and not signed off. Run 21's global route
  at -180.9 ps is far outside what the ECO has closed (run 18: -47.3 ps
  routed to +2.4 ps), so the next layout needs the read request registers,
  their select and the copy of ``l2_req_valid`` kept together by the east
  port (a placement region or group for them), and the texture and
  ``fill_half_mask`` paths read on the tree-stage database.
- Run 20 was stopped on a mistaken analysis, and its tree stage (+7.6 ps)
  was the best of the three. Any analysis session that reads the SDC after
  a clock tree exists must set ``::clock_tree_built`` first, as the flow's
  stages do.
- The scan-shift simulation and its two bad inputs ran on a netlist written
  from run 21's tree-stage database (16 chains, 0 mismatches; chain 5 with
  33 mismatches for the skipped hop; chain 1 with 31 for the gate copy
  ``g_lane[0].u_data_lane.u_cg_field.u_icg_region1`` with SE on its
  enable), not on a final netlist.
- The bench's twelve runs take 36 to 46 s together on this machine, over
  the 40 s that sign-off asks for when other jobs run beside it.
