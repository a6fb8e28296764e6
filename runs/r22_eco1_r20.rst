.. ============================================================================
.. r22_eco1_r20.rst : ECO 1 on R20's routed slice
.. ============================================================================

==================================================
R22 ECO 1 on R20's slice
==================================================

1 Run
=====

R22 applies ECO 1 (a hit on a way whose count has reached 4,095 leaves the
way unchanged) to R20's final slice with the ECO stage of commit f5034d2:
``make eco-signoff-slice``, which patches a copy of the sources, synthesizes
the patched RTL for the equivalence check, runs the ECO stage on the base
database, and signs off the ECO revision with
``signoff run -j 4 -D variant=eco signoff/tme_slice_eco.toml``. The ECO
revision's sources were copied before the slice's pending rows of R20 were
written, so its pending rows are R18b's.

2 The change
============

::

    full compares found: 5
    worst slack through the full compares before the change at SS: 178.275726
    ECO cells added 30, spare or freed cells used 18, nets touched 87
    worst slack through the new compares after the change at SS (global-route estimate): 259.762665

The route of the 87 touched nets stopped once on a pin that the change did
not touch, and the stage's retry took that net's wires off and routed
again:

::

    [ERROR DRT-1231] Pin u_slots.g_slot\[17\].tag_q\[20\]$_DFF_P_/SE does not have access point
    DRT-1231 at u_slots.g_slot\[17\].tag_q\[20\]$_DFF_P_/SE: wires of net3492 removed, route again
    [INFO DRT-0199]   Number of violations = 655.
    [INFO DRT-0199]   Number of violations = 302.
    [INFO DRT-0199]   Number of violations = 299.

The same pin stopped the route of R20c. Its flop lies at x 50.7 um, y 13.0 um
with nothing unusual in its place.

3 Results
=========

=============================  ======================  ======================
Figure                         R20b (base)             R22 (ECO 1)
=============================  ======================  ======================
cells added                    --                      30 (18 spares used)
nets rerouted                  --                      87
same-bucket update (flow)      +137.0 ps               +131.0 ps
setup WNS, SS (sign-off)       -12.6 ps                -12.6 ps
hold WNS, FF (sign-off)        +5.3 ps                 +5.3 ps
routing rule violations        33                      53
router markers                 38                      299
LVS shorts                     4                       9
=============================  ======================  ======================

The ECO netlist is proved equivalent to the patched RTL (equiv, 6 of 6
items), the frozen table holds (6 of 6), and rtl, bench, coverage,
mutants, gate-level simulation and drc pass. The run ended SIGNOFF FAIL
with 23 checks passed. routing, lvs, slack, clocks and electrical fail on
the base's own misses and on the ECO route's new ones (shorts on M2 near
u_bucket.promote_row at x 23 to 24 um, y 67 to 70 um, one of them to VDD), which read as
failures because the revision's pending rows are not kept apart from the
base's. The record check failed on the cells added (30 against R16's 26).
A second whole run with --record renewed the ECO revision's rows of
runs/signoff.csv and ended with the same verdict and 23 checks passed.

4 Not run
=========

ECO 2 was not run on a new top, since the top has no routed layout on the
new RTL, and the ECO revision's hand-off views were not rebuilt.
