.. ============================================================================
.. r19_top_tree_aim.rst : top tree aimed on a trial global route
.. ============================================================================

==================================================
R19 Top: tree aimed on a trial global route
==================================================

1 Run
=====

R19 starts from R15's placed top, as R17 did. The tree stage is now three
sessions. cts_top.tcl builds the trees and hangs the slices, SRAMs and
reset flops as before, and saves the tree. cts_aim.tcl legalizes, routes
the design globally as a trial, and aims the clock on the trial's
parasitics. cts_repair.tcl then orders the scan chains and repairs hold in
a session without the trial's routes. The global route stage then ran with
its repair off (R19a). The scripts are
those of commit 2e3ab3f. The three sessions were run one by one, not
through the tree stage's own calls, and the aim, repair and global route
ran in a copy of the checkout. The copies differ from the committed
scripts in comments and in an output-only block. The slice views were
R14b's for the aim and R18a's for the global route (slice insertion at SS
301.3 and 303.0 ps).

2 Aim
=====

The target is the mean arrival of the core registers behind no clock
gate, which the builder's balanced branches reach and this step does not
edit. Each clock gate's registers are aimed at it as a group, each slice's
clock pin at the target less the slice's own insertion from its slow view,
each SRAM's clock pin at the target, and the reset synchronizer's flops
200 ps ahead of it. A pin that comes early gets delay cells and BUFx12f
stages beside it, as many as the stage delays measured on the trial call
for (about 20 ps a buffer and 77 ps a delay cell). A pin that comes late
first loses the stages that this step added, and is then hung from a tap
buffer on the input of a buffer higher on its own branch, within 60 um.
Hanging it on that net directly loaded the net and made its neighbours up
to 60 ps later. The step makes five passes, and the later passes route
only the edited nets. On the trial the gate groups' means went from 901 to
1,065 ps to 924 to 977 ps.

3 Global route
==============

The table compares R17 and R19a after global route, before repair, at SS
unless FF is named. The arrivals are the registers' clock pin arrivals on
global-route parasitics.

========================================  =====================  =====================
Figure                                    R17                    R19a
========================================  =====================  =====================
core register arrival, min / mean / max   855.0 / 943.8 /        890.2 / 930.3 /
                                          1,033.8 ps             1,002.5 ps
standard deviation                        36.4 ps                20.3 ps
gate group means                          858.5 to 1,020.6 ps    906.0 to 975.1 ps
slices 0 to 3 against the top's mean      -144, -144, -118,      +9, +17, +27, +35 ps
                                          -140 ps
SRAM clock pins against the top's mean    +5, +2, +26 ps         +27, +67, +79 ps
hold buffers of the tree stage            5,068                  5,168
overflows                                 26                     31
setup WNS, SS                             -404.0 ps              -361.8 ps
hold WNS, SS / FF                         -112.0 / -104.4 ps     -69.2 / -74.4 ps
========================================  =====================  =====================

.. image:: img/tme_top_r19_congestion.png

The hold buffers spread the gate groups again from 53 ps on the trial to
69 ps after the real route. The slices drift later from slice 0 to
slice 3, and both page buffer SRAMs stay late because no buffer of their
chains lies within 60 um of a tap that comes early enough.

4 What is left
==============

The worst setup paths are the clock-gate enables of the compressor's match
entries (launched at about 906 ps, gate clocked at about 706 ps) and the
input FIFO's head into s1_index. The worst hold paths at FF are slice 0's
outputs into u_retire.capture: the slice is aimed on its slow insertion
(303 ps), while its earliest registers are clocked 225 ps after its pin at
SS and 140 ps at FF. The hold repair still reads the tree on placement
estimates. With the clock nets read from the trial route it found 6,007
endpoints and had not ended its first pass after 70 minutes.

R19b ran the global route stage again on the same tree database with the
flow's repair and R18b's slice views. Before its repair it read setup
-431.9 ps at SS, hold -78.2 ps at SS and -99.6 ps at FF, and 15 overflows,
so the slice's views moved the top's setup by 70 ps. That was not traced.
Its repair of slew and load added 1,893 buffers. Its hold repair was still in
its first pass when it was stopped, two hours after the stage began.

Not run: the rest of R19b's repair, detailed route, the final stage and
sign-off of R19. The stage was judged at global route only.
