.. ============================================================================
.. r24_slice_signed_off.rst : slice fix stage with every net routed
.. ============================================================================

==================================================
R24 Slice: the fix stage routes every net it makes
==================================================

1 Run
=====

R24 starts from R23's repair on extracted parasitics (the same netlist,
floorplan, placement, tree, first route and repair) and runs the fix stage
again with the scripts of commit 5c7edce, then the final stage and the slice's
views. The router ran at 12 threads. The sign-off run is whole, with
``--record``, in the main checkout (so the lock check compares the limits),
on the RTL of commit c4f8de6, whose compressor change moves one bench figure
(the repeated line's rate) but not the slice. The store port change of commit
a02ae11 entered the checkout while the second run was in its bench and mutant
checks; it changes no bench figure.

2 Cause of R23d's open nets
===========================

R23d left net9082 and net9083, the outputs of two hold buffers of the fix
stage's first round, without any wire. The first guess in R23 was the
router's retry after DRT-1231. The cause is in the global route instead. Its
incremental mode reroutes a net only when the places of the net's pins differ
from those that it read when the mode opened, and the fix stage opened the
mode after its repair. A net that the repair had made then looked unchanged
unless legalization moved one of its cells, so it kept no guide, and the
detailed route had nothing to follow. In R23d's first round the global route
took 10 of the 16 changed nets:

::

    R23d fix_first   ECO cells added 7, ... nets touched 16
                     [INFO GRT-0009] rerouting 10 nets.
    R24  fix_first   ECO cells added 7, ... nets touched 16
                     [INFO GRT-0009] rerouting 16 nets.

3 Changes
=========

The fix stage opens the incremental global route before it splits clock
leaves and repairs hold, so that every net that it makes or changes is seen.

The route of the ECO stages (eco_route) now ends with a check. Every signal
and clock net with two or more pins must have a wire. A net without one is
made anew inside a new incremental window (a new net takes its pins and then
its name), which the global route takes as changed, and the detailed route
runs again. The stage fails if any net is still open. On R23d's fix database
the check found net9082 and net9083, and after the second route no net was
open and the router listed no marker (scratch run, 11 minutes).

4 Fix stage
===========

The first round split the header leaves of slots 59 and 61, added 5 hold
buffers and routed 16 nets, with one retry after DRT-1231 on
g_slot[3].bucket_q[6]/D. The second round added 6 cells and routed 12 nets.
Both rounds ended with every signal net wired:

::

    first round    181  17  14  12  12   0      every signal net has a wire
    second round    50   4   0                  every signal net has a wire

    stage            routed, extracted, propagated clocks, func mode
    setup WNS SS     0.8 ps
    same-bucket SS   176.0 ps macro to macro, 135.0 ps with the bucket registers
    hold WNS FF      3.7 ps
    std cells        43287 (taps 2206, fill 51002 apart)
    router markers   0 listed (fix, fix_drc.rpt); 0 after the last pass (fix.log)

.. image:: img/tme_slice_r24_routed.png

5 Sign-off
==========

The first whole run failed only on the pending rows of routing, lvs and
parasitics, which no longer had anything to hold: every other check passed.
The rows were removed and sign-off ran whole again with ``--record``.

::

    SIGNOFF PASS tme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    figures: setup_slack_ns=0.002685 hold_slack_ns=0.004311 cell_area_um2=6989.9
    PASS  mutants  29 of 30 caught (all); 19 of 20 (control)
           survivor 24 (all): rtl/tme_slice_bucket.sv:369: u_bucket.unpinned[0]
           inverted in 'if (v != w && rank_below[w][v]) begin', in the logic of
           u_bucket.oldest_unpinned

==============================  ======================  ======================
Figure                          R23d                    R24
==============================  ======================  ======================
setup WNS, SS                   +2.4 ps                 +2.7 ps
hold WNS, FF                    +6.2 ps                 +4.3 ps
open nets                       2                       0
routing rule violations         0                       0
LVS shorts                      0                       0
judged DRC markers              0 (41 of 204 windows)   0 (41 of 204 windows)
pins over the slew limit        none                    none
clock pin slew, TT              50.4 ps                 50.4 ps
port skew, SS                   34.9 ps                 34.9 ps
mutants                         30 of 30, 19 of 20      29 of 30, 19 of 20
standard cells                  43,286                  43,287
cell area (sign-off)            6,989.8 um2             6,989.9 um2
IR drop                         0.39%                   0.39%
same-bucket update, SS          +135.1 ps               +135.0 ps
==============================  ======================  ======================

6 What is left
==============

The slice is signed off. Mutant 24 of the draw over all modules survives:
it inverts way 0's pinned bit in the bucket's choice of the oldest unpinned
way, and no bench run fills a bucket whose way 0 is pinned while a newer way
is the victim. The draw is made from the netlist, and R23d's draw did not hold
this mutant. The bench of commit 8f2943e adds a directed test for it
(pressure_victim, in the same_bucket run), and the slice's mutant check on
that commit caught 30 of 30 and 19 of 20.

The top was not laid out on R24's slice in this run.
