======================================================
Run 17: ECO slew sizes and tie cells, on run 16's route
======================================================

Run 17 is ``make signoff THREADS=14`` in a worktree of commit 51f7305
with the ECO of the commit that brought this record (``flow/eco.tcl``),
whose build folder held run 16's stages up to the detailed route (make
``-o`` on the route, tree, scan and placed databases). It is not a build
from an empty folder and not the release.

The ECO's size round now first gives each load of a shared tie net but the
nearest a tie cell of its own (21 added: the TIEHIx1 of seven loads over
123.6 um and the TIELOx1 of 16 loads), then steps up the driver of each
data net still over 70 ps to the next stronger cell of its function and
flavour (two steps above 80.5 ps) unless its output has under 10 ps of
hold slack (39 stepped up, none held back), then repairs setup by
resizing as before. ECO summary in runs/17/eco_summary.txt: 83 cells
resized, 207 nets routed again in 27 min to 0 markers; setup -2.5 ps
after the round, +1.7 ps after the threshold swaps that follow.

Sign-off (runs/17/signoff.txt) ended in SIGNOFF OPEN, 27 checks passed
(record within 2% of run 16's figures), ``electrical`` open:

=====================================  ========  ========
Figure                                 Run 16    Run 17
=====================================  ========  ========
Pins over 70 ps, SS / TT / FF          89/32/27  48/26/25
Data pins over 70 ps at SS (record)    63        22
Worst data pin at SS (ps)              86.3      103.1
Worst clock pin at SS (ps)             118.4     118.4
Setup at SS (ps)                       +5.7      +1.7
Hold at FF (ps)                        +0.8      +1.0
=====================================  ========  ========

The data pins over the limit fell from 63 to 22, but the worst data pin
rose to 103.1 ps at ``wire105665/A`` (84.0 ps in run 16), whose net was
routed again after a neighbouring driver grew; that was not traced. The
clock pins are unchanged. The own transition record misses as before
(runs/17/transition_record.txt; its trunk share is not measured without
the clock report of the same run, which the session did not keep).

Run 17 is a recorded attempt on the data transitions of class 4; the ECO
change stays in the flow after release 1.0, and a build from an empty
folder with it has not been run.
