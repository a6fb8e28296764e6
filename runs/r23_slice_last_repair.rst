.. ============================================================================
.. r23_slice_last_repair.rst : slice repair margins, router passes, fix stage
.. ============================================================================

========================================================
R23 Slice: repair margins, router passes and a fix stage
========================================================

1 Run
=====

R23 starts from R20's routed slice (the same netlist, floorplan, placement,
tree and first detailed route) and runs again the stages after it. R23a is
the repair on extracted parasitics with the changes of commit 4092392,
signed off whole with ``--record``. R23b to R23d add a last repair on the
routed slice that routes only the nets it changes (the fix stage): R23b in
one round (commits 09ccf34 and 71e9b4b), R23c in two rounds (commit
ad9b674), R23d in two rounds with the parasitics read before the
constraints (commit 77d6400). The router ran at 12 threads throughout.

2 Causes and changes
====================

Setup on the line inputs. R20b's repair on extracted parasitics ended at
+0.3 ps at SS in the flow's own timing and sign-off read -12.6 ps. The repair
times the nets that it makes without wires (EST-0027), and the line inputs'
delay cells drive 5 to 10 fF of wire once routed. The repair now works to a
setup margin of 20 ps, in its hold repair too. Delay cells that sit on a path
under that margin are stepped down (HB4xp67 to HB3xp67 and so on) while the
path keeps its hold margin. In R23a no path needed this step.

Clock slew. R20b's two misses were registers of slot 61's header leaf, which
read 66.1 ps at SS for 60.5 ps at TT. The repair upsized the ten leaves whose
flops read over 55 ps at SS (BUFx12f to BUFx16f, one BUFx8 to BUFx12f).

Routing. The route inside the repair stopped after nine passes in R20, with
its last two passes at 38 markers. Its passes may now run to 24, and the
router stops at zero. The slew repair there works to a margin of 20%.

3 R23a: the repair on extracted parasitics
==========================================

The repair found 138 slew violations (168 buffers), 385 setup endpoints under
the margin (458 cells resized, 438 of them to a faster threshold) and 206
hold endpoints (205 buffers). It ended at setup +20.0 ps at SS and hold
+7.6 ps at FF in the flow's timing. The router's passes:

::

    R20  repair  35857  10727   9250   1144    170     71     43     38     38
    R23a repair  37124  10645   9483   1111    336    152     21     21      1      1      1      0

Sign-off's whole run of R23a, against R20b:

==============================  ======================  ======================
Figure                          R20b                    R23a
==============================  ======================  ======================
setup WNS, SS                   -12.6 ps (54)           +2.9 ps
hold WNS, FF                    +5.3 ps                 -16.8 ps (3 scan links)
hold WNS, SS and TT             met                     -12.0 and -13.7 ps (1)
pins over the slew limit        13 SS, 12 TT, 15 FF     none
clock pin slew, TT              60.5 ps (2 pins)        74.4 ps (6 pins)
routing rule violations         33                      0 (check passes)
router markers                  38                      0
LVS shorts                      4                       0 (check passes)
judged DRC markers              0                       0
mutants                         29 of 30, 19 of 20      30 of 30, 19 of 20
cell area (sign-off)            6,973.2 um2             6,988.1 um2
standard cells                  43,170                  43,274
==============================  ======================  ======================

::

    OPEN  slack   fail hold/func/FF: -0.016781 ns (at least 0), in_line_data[192]$_DFF_P_/QN to
                  u_slots.g_slot[10].tag_q[21]$_DFF_P_/SI; 3 of 18618 endpoints miss
    OPEN  clocks  fail slew/func/TT: 74.355 ps (at most 60), u_slots.g_slot[61].tag_q[14]$_DFF_P_/CLK;
                  6 of 8818 pins over
    FAIL  routing, lvs, electrical: nothing fails under the pending row: remove the row

The run was made in a second checkout of the same commit, where the lock
check has no limits to compare (N/A). Its figures went to that checkout's
runs/signoff.csv and were carried over.

The scan links miss hold because the route moved the clocks. Every wire is
taken off and routed again in this stage, the clock nets too, and the leaf
that clocks g_slot[10]'s header came 20 to 25 ps later after the route than
on the extraction that the repair read. Slot 61's header leaf holds 13 flops
spread over 47 by 17 um, and its larger buffer did not help once the new
route lengthened the leaf's wire.

4 The fix stage
===============

The fix stage reads the repaired slice and the parasitics of a separate
extraction (extracted in the same session, the router's patches would be
lost, R20c). It splits each clock leaf whose flops read over 58 ps of slew at
SS: the western half of the flops, by x, gets a buffer of its own on the
leaf's input net, and each buffer stands at the middle of its flops. It then
repairs hold on the extracted parasitics, legalizes the new and moved cells
with every other cell locked, and routes only the nets that it changed. On
DRT-1231 (a pin without access point) the wires of that pin's net come off
and the route runs again.

R23b, one round. The stage split slot 59's and slot 61's header leaves,
added 12 hold buffers and routed 30 nets, with one DRT-1231 retry, to zero
markers in 1,201 s. The final report then read hold -14.6 ps at FF: the net
that feeds both halves of slot 59's header tree now also feeds the new
buffer, and the sibling leaf came 25 ps later on the new route. A hold buffer
on line_data[21] also took that input to -5.7 ps at SS.

R23c, two rounds. The second round starts from the first round's route and
its own extraction, so it repairs what the first round's routes moved. It
added 5 hold buffers and routed 10 nets, and the final report read hold
+5.4 ps at FF, but setup -5.7 ps at SS on line_data[21] remained. The
stage's own timing read that path at +8.6 ps: it read the constraints before
the parasitics, so the port budgets took another reference register (the
cause noted in R18 for the repair on extracted parasitics). The second
round's route also ended at 11 markers after a DRT-1231 retry.

R23d, two rounds with the parasitics read first. The stage's timing now
matches the final report (setup +3.4 ps at SS before the first round). The
first round split the same two leaves, added 5 hold buffers and routed 16
nets, with one DRT-1231 retry on g_slot[3].bucket_q[6]/D, in 1,235 s. The
second round read hold -11.0 ps at FF from the moved leaves, added 5 hold
buffers and routed 10 nets in 723 s:

::

    first round    227  48  40  31   3   2   2   0
    second round    16   1   1   0

    setup WNS SS     3.4 ps
    hold WNS FF      6.1 ps
    hold WNS SS      15.3 ps
    router markers   0 listed (fix, fix_drc.rpt); 0 after the last pass (fix.log)

.. image:: img/tme_slice_r23_routed.png

5 Sign-off of R23d
==================

Sign-off's whole run of R23d (``--record``, in the second checkout, 18
minutes at -j 6) ended with 21 checks passing; slack, clocks and electrical
failed only on their pending rows, which are now removed:

::

    SIGNOFF FAIL tme_slice-base (not signed off): 21 passed; failed: parasitics, slack,
    clocks, electrical; open: routing, lvs
    OPEN  routing  fail opens: 2 of 44622 signal nets open: net9082 (hold9083/Y on M1 at
                   6.599 5.976 um does not reach u_slots.g_slot[1].tag_q[12]$_DFF_P_/SI),
                   net9083 (hold9084/Y on M1 at 4.169 25.956 um does not reach
                   u_slots.g_slot[54].tag_q[14]$_DFF_P_/SI)

==============================  ======================  ======================
Figure                          R23a                    R23d
==============================  ======================  ======================
setup WNS, SS                   +2.9 ps                 +2.4 ps
hold WNS, FF                    -16.8 ps (3)            +6.2 ps
clock pin slew, TT              74.4 ps (6 pins)        50.4 ps
port skew                       35.0 ps                 34.9 ps
pins over the slew limit        none                    none
routing rule violations         0                       0
open nets                       0                       2
LVS shorts                      0                       0
judged DRC markers              0                       0 (41 of 204 windows)
mutants                         30 of 30, 19 of 20      30 of 30, 19 of 20
standard cells                  43,274                  43,286
cell area (sign-off)            6,988.1 um2             6,989.8 um2
IR drop                         0.39%                   0.39%
==============================  ======================  ======================

6 What is left
==============

The two open nets are the outputs of two hold buffers that the fix stage's
first round added (hold9083 and hold9084, both on scan links). Each ends on
M1 short of its SI pin, though the router reported no marker in either
round, and sign-off's parasitics check finds them partly extracted. In the
first round's database both nets have no wire at all. That round's route
stopped once on DRT-1231 and ran again from the same guides, so the second
call of the router appears to have left these two new nets out; the second
round did not touch them. The route's retry should check that every changed
net has a wire before it ends. The parasitics check has a pending row for
them beside routing and lvs.

ECO 1 was not run again on R23d, and the top was not laid out again on it.
The top's tree hangs the slices on the views of R20, so its next build
starts from the tree.
