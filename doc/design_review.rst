===========================
Kerkrade-L1D design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it step by step and recomputing its budgets, and it was then fixed.
Each fault found is listed below with its failing case, its severity, the fix
and the test or run that covers it. S1 to S3 were found in a second reading of
the fixed plan. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - With the partial-store write-back at P4 and the next operation held
       for one cycle only, a load behind a partial store to the same bytes
       read the macro in the write-back cycle, and two partial stores to one
       word lost the first.
     - serious
     - The merge and write-back are presented at P3 from the macro output
       in the lane, and the closing edge of each stage is stated.
     - bench run test=ordering, case O1, pipeline model
   * - O2
     - A full-width store hit set the dirty flag of clean line X at P2 while
       a miss in the same set read the flag at P1 as clean, evicted X and
       dropped its 64 bytes. A release right behind a store moved nothing.
     - serious
     - Dirty flags and pseudo-LRU bits are read and written at P2.
     - bench run test=ordering, case O2
   * - O3
     - A store that arrived after a read of its half created an unpinned
       buffer entry, so the fill made the sector valid without the store's
       bytes, and an older secondary load on that half received the younger
       store's bytes.
     - serious
     - Such a store waits at P2 (W3) until the fill is done, while the fill
       sequencer runs beside the held pipeline and answers the loads
       already waiting.
     - message model, bench run test=misses, case O3
   * - O4
     - Entry E held bytes of both halves of absent line X and reads of both
       halves were issued. The first fill unpinned E, E drained, and the
       second fill, read before E's write reached the L2, made old bytes
       valid.
     - serious
     - An entry is pinned while any L2 read of its line is outstanding,
       whether it existed at the read or was created later (I4).
     - message model, bench run test=misses, case O4
   * - O5
     - With five loads to one set and a slow L2, the fifth chose a way still
       waiting for its fill, and that fill wrote one line's data under
       another's tag. Skipping pending ways instead left the fifth load
       waiting at P2 in front of the fills that would free a way.
     - serious
     - Fill-pending flags are kept, a pending way is never a victim, and a
       load that finds all four ways pending waits at P2 (W5) while fills
       run beside it.
     - message model, pipeline model (deadlock), bench run test=misses,
       case O5
   * - O6
     - A store matched entry E at P2, E started draining, and the store's
       write at P3 landed in an entry being freed.
     - minor
     - An entry chosen at P2 or P3 as a merge target does not start
       draining until that write is done.
     - bench run test=drains, case O6
   * - L1
     - With one free entry, a release and then a store miss were accepted.
       The release's migration took the entry, and the store reached P2 with
       no entry and no way to wait.
     - serious
     - The buffer credit at the request port is removed. Stores and
       migrations wait at P2 for a free entry (W1, W2) while the drain runs
       beside them.
     - bench run test=buffer_full, case L1
   * - L2
     - After a core reset in mid-traffic, a way that had held a line with
       dirty bytes in half 1 was given to a new line, whose release read the
       old mask and wrote old bytes to the L2 at the new address. Power-up
       contents did the same.
     - serious
     - The allocating sequence writes zero to both dirty-mask rows of the
       way.
     - bench run test=reset_core, case L2, gate simulation from random
       and all-ones starts
   * - L3
     - A full-width store to the invalid half of a present line was written
       to the data macros with its dirty bits set, and a later fill of that
       half overwrote it with the L2's old bytes.
     - serious
     - A store writes L1 only in valid sectors, every other touched sector
       goes to the buffer, and sectors become valid only through fills.
     - bench run test=ordering, case L3
   * - L4
     - The operation in P1 could read its tag at the edge before the older
       operation's tag write.
     - minor
     - The closing edges are stated. The tag write at P2 and the next read
       at P1 fall in the same cycle, so the read is held for one cycle.
     - bench run test=misses, case L4 (back-to-back misses to an empty
       set take different ways)
   * - L5
     - The texture stages were to pass data in every mode while being on
       the scan chains.
     - minor
     - The stages pass data in ``func`` and are scan flops in ``shift``.
     - scan shift simulation through every chain
   * - L6
     - The core's reset state reaches ``pclk`` through a synchronizer, so an
       APB access overlapping a short core reset could finish without the
       error that the rule demanded.
     - minor
     - An access to a core register always completes, with
       ``apb_pslverr`` during a core reset and either outcome when it
       overlaps the reset's start or end.
     - bench runs test=reset_core and test=reset_apb (each reset alone in
       mid-traffic, an access in the first cycle after it)
   * - B1
     - Counting every stage as a whole register stage put the LSU's sample
       of a load-hit response at edge 6 or 7 instead of 5.
     - serious
     - The closing edge of each stage is stated. The output register loads
       at edge 4 and the LSU samples at edge 5.
     - bench run test=workload, figure ``load_hit_latency_cycles`` (at
       most 6)
   * - B2
     - A partial store merging into an existing entry needs two reads and
       two writes of the single-port buffer macro, and a drain needs reads
       in the same cycles.
     - serious
     - The port schedule is stated. Stores to the buffer take one to four
       cycles, and the drain takes free cycles and takes the port after
       waiting four.
     - bench run test=workload, figure ``drain_beats_per_kcycle`` (at
       least 1000), bench run test=drains, case B2
   * - B3
     - A hand-built clock trunk leaves gated branches unbalanced. A recorded
       case for the PDK with 72 clock gates reached 84 ps of skew against
       the 80 ps target, and this block has more gates.
     - serious
     - The stock tree builder builds the whole tree, routing-layer rules
       hold non-leaf clock nets on M6 and M7, and the macro clock pins are
       joined after the tree.
     - skew, insertion and trunk-layer script on the routed design
   * - B4
     - The macro supply pins are on M4 only, so M3 to M7 cannot be kept free
       of power. Every macro needs via stacks from M8 and M9 through the M6
       lanes and the M5 and M7 texture bus.
     - minor
     - A macro grid at a stated stripe pitch joins the mesh to the M4
       stripes, and its tracks are deducted from the lane and texture
       budgets.
     - power grid check, global-route congestion map (run 04: at a 2.88 um
       stripe pitch the climbs closed M6 over the lanes and global route
       overflowed; at 8.64 um it converged with no overflow in run 05)
   * - B5
     - The texture stage positions in the plan contradicted the floorplan,
       so the segment budgets could not be checked.
     - minor
     - Stage 1 is placed at the north pins and stage 2 at the south pins,
       with 611 ps for each pin segment and a whole cycle between the
       stages. Each register is held under its own pin through global
       placement, because timing alone let the placer pull both stages
       together (run 02c).
     - ``scripts/check_texture_stages.tcl`` (``make check-texture``), which
       passes on run 02d, and the placed timing of the texture paths
   * - S1
     - Released data could stay in the buffer indefinitely below the drain
       level, and a release of a line absent from L1 started no drain.
     - serious
     - A release marks the line's entry to drain whatever the level, and
       the mark stays until the entry has drained. Reads, stores and
       migrations of the line wait for the marked entry, so later traffic
       cannot hold it back (Kerkrade-L1D specification, section 14, M1).
     - bench run test=ordering, release of an absent line at drain level 4
       with the L2 checked after it, bench run test=model_cases, message
       model
   * - S2
     - ``lsu_req_ready`` depended on the tag compare in the same cycle and
       could not meet its 470 ps port budget once clock insertion was
       counted.
     - serious
     - A two-entry request buffer drives ready from a flop. A request that
       finds the buffer empty goes straight to the head entry, so the
       load-hit latency stays 5 cycles.
     - port timing in sign-off, bench run test=workload, figure
       ``load_hit_latency_cycles``
   * - S3
     - Load responses within one line could return out of order, while the
       interface implied order within a line.
     - minor
     - The specification allows any order, and the LSU matches responses
       by ``lsu_rsp_id``.
     - bench run test=misses, a half-0 miss followed by a half-1 hit
