==========================================
Run 03: scan and clock tree on the block
==========================================

1 Runs
======

The scan and clock-tree stages (``make scan cts``) were run on a trial copy of
run 02b and then started on run 02d. Figures are at SS with placement
parasitics. No run has reached routing yet.

2 Scan
======

Scan stitching ran in about 2 minutes on both databases. The table gives its
results.

==========  =========  ===============  ========  ==========  ==========
Database    Flops      Chain length     Lockups   WNS (ps)    Hold (ps)
==========  =========  ===============  ========  ==========  ==========
02b trial   9,671      604 and 605      4         -46.0       -5.0
02d         9,828      614 and 615      2         -12.7       -1.4
==========  =========  ===============  ========  ==========  ==========

The scan-shift simulation (``make scan-shift``) shifted a pattern through
every chain of the stitched netlist of run 02d, allowing for the inversion at
each SDFH output::

    chain  0  length  615  checked  64  mismatches   0
    chain 15  length  614  checked  64  mismatches   0
    scan_shift: 16 passed, 0 failed

With one flop of chain 5 skipped in a copy of the netlist
(``make scan-shift-selftest``), the same simulation reports chain 5 broken::

    scan-shift-selftest: PASS, chain 5 reported broken

The functional SDC already times hold at the scan inputs, because the SDFH
Liberty has a hold arc on SI that does not depend on SE, so the flow's hold
repair covers the chains.

3 Clock tree
============

With the stock builder the tree put the 112 clock gates on a tree of their
own. Many gated nets span most of the die (one buffer entry's flops cover
160 by 81 um), so a die-wide subtree sat behind each gate, and the builder
padded every other branch with up to 16 delay buffers to match::

    clk arrival 565 to 836 ps, skew 271 ps, 248 clock pins over 45 ps
    WNS -395.9 ps after repair_design

Each gate was then copied once for each 40 um group of its flops (116 gates
become 472), which was the best of eight variants tried. The others were
different clustering settings, no net repair after the tree, 20 um groups
with larger gates, and gate copies hung on the leaf nets of the register tree.
The split tree gave::

    clk arrival 432 to 547 ps, skew 115 ps, 217 clock pins over 45 ps
    WNS -652.9 ps, TNS -127 ns, 740 endpoints after repair_design

The worst endpoints are now the enable pins of the gate copies. The copies are
clocked 150 to 260 ps ahead of the flops that launch their enables, and the
enables spread over the die, so the misses are structural and setup repair is
not the fix. Both trial runs were stopped early during setup repair. Each
repair iteration takes about 8 s with both corners loaded, so repair now aims
at the worst paths only (``-repair_tns 0``).

4 Next
======

The measurements point at two changes: clock gates that are true sinks of the
register tree (a leaf level of their own), and clock-gate enables that leave a
register one cycle earlier in the RTL, so that the enable path starts at a
flop near the gate. The clock targets (insertion 350 ps, skew 80 ps, 45 ps
clock slew) and the trunk share on M6 and M7 are not met or not measured.
