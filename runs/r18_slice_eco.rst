.. ============================================================================
.. r18_slice_eco.rst : slice repaired on extracted parasitics and routed again
.. ============================================================================

==================================================
R18 Slice: repair on extracted parasitics
==================================================

1 Run
=====

R18 starts from R14b's routed slice. The stage eco.tcl extracts the routed
wires, repairs slew, setup and hold on them, legalizes the new and resized
cells with every other cell locked, and routes again. The final stage now
reads that stage (``FLOW_FINAL_FROM_tme_slice = eco``). The scripts are those
of commit 963bf16, with 4 threads for the repair and 12 for the router.
R18a was a first try with the constraints read before the parasitics
(Section 2). R18b is the slice that was signed off. The repair and route
took 54 minutes, and R18a's peaked at 22.5 GB.

2 Cause: port budgets read against another register
===================================================

The port budgets are set against the register nearest the mean clock
arrival, which the constraints pick when they are read. The flow's stages
after routing read the constraints first and the parasitics after, so they
picked another register than sign-off, which reads the parasitics first.
On R18a's layout the two orders gave:

====================================  =================  ================
Path (R18a)                           Constraints first  Parasitics first
====================================  =================  ================
hold, line_data[170] at FF            +17.3 ps           -3.2 ps
setup, rst_n to a slot gate at SS     -77.7 ps           -49.4 ps
====================================  =================  ================

Sign-off read -3.2 and -46.2 ps. eco.tcl and report_final.tcl now read the
parasitics first, and the flow's figures agree with sign-off's within
3 ps. The tree and global route stages still read the constraints on
placement estimates, so their port budgets refer to a register picked on
those.

3 Route after the repair
========================

Two tries that kept the wires of every net that the repair left alone
crashed in the router's first pass, which reported broken connectivity on
10,853 and 10,897 nets, most of them untouched. The second also took the
wires off every net of a resized cell. The stage therefore takes every
wire off and routes from the guides of the incremental global route. The
router's passes end at 558 markers:

::

    R14b  35774  12313  11346  2429  1233   861   678   658   602
    R18b  36199  12369  11188  2636  1253   939   830   571   558

4 Results
=========

The repair found 79 slew violations (124 buffers), 89 setup endpoints
(85 cells resized, of them 65 to a faster threshold) and 271 hold endpoints
(218 buffers). The table compares R14b with R18b. Both are read by
sign-off's whole run (``signoff run signoff/tme_slice.toml --record``).

==============================  ======================  ======================
Figure                          R14b                    R18b
==============================  ======================  ======================
setup WNS, SS                   -31.8 ps (100)          -56.8 ps (54)
setup TNS, SS                   -1,264 ps               -364 ps
hold WNS, FF                    -7.8 ps (4)             -1.4 ps (7)
pins over the slew limit        50 SS, 6 TT, 9 FF       6 SS, 12 FF
router markers                  602                     558
judged DRC markers              44                      47
LVS shorts                      53                      47
same-bucket update (flow)       +89.6 ps                +92.8 ps
standard cells                  42,639                  42,981
cell area (sign-off)            6,921.2 um2             6,954.1 um2
utilization, routed             52.2%                   52.4%
==============================  ======================  ======================

The whole run ended with 23 checks passed and the five open ones on their
pending rows:

::

    OPEN  slack   fail setup/func/SS: -0.056757 ns (at least 0), rst_n to
          u_slots.g_slot[31].u_header_gate.u_icg/ENA; 54 of 18618 endpoints miss
    OPEN  slack   fail hold/func/FF: -0.00139 ns (at least 0), pointer_base[17] to
          in_pointer_base[17]$_DFF_P_/D; 7 of 18618 endpoints miss
    SIGNOFF OPEN tme_slice-base (not signed off): 23 passed; open: routing, drc,
          lvs, slack, electrical

.. image:: img/tme_slice_r18_routed.png

Of the 558 markers, 359 lie in x 60 to 80 um and y 0 to 12 um, and 179 in
x 30 to 50 um and y 20 to 30 um, the same places as in R14b.

5 What is left, and why
=======================

Setup. Every failing endpoint is a slot clock-gate enable reached from
rst_n. The slice's budget takes the reset at 588 ps after the mean register
clock, and the gates are clocked 140 to 175 ps before the mean, so the
reset's fanout tree of about 8,800 loads keeps about 310 ps. The repair
moves the miss from path to path but cannot remove it. The top misses the
same reset by 185.6 ps on its own side (R17, slice 3), with its slices
140 ps early. The reset thus needs more than one cycle from the top's
synchronizer to the slot gates. A retiming register beside each slice's
reset pin at the top, with the slice's budget lowered to match, would give
both sides a cycle. This changes the top's RTL and the slice's
constraints, and it was not made in this run.

Routing. A trial global route of R14b's placed slice shows that the
line_data port nets carry 1,814 um of M6 and 1,718 um of M4 guides through
x 60 to 80 um, y 0 to 12 um, more than any other nets there. The line_data
pins lie at x 29 to 66 um, but their input buffers were placed at x 30 to
101 um, 31 um from their pins on average, beside the capture registers
(mean x 86 um) and the loads behind them (mean x 89 um). The candidate
return bus is placed 24 um east of its pins on average. A placement trial
that kept one free site on each side of the 1,530 cells in x 55 to 90 um,
y 0 to 16 um left the congestion there unchanged (80.7% of the routing
resource used on average, against 64.0% along the rest of the south edge).
The fix is in the pin order or in where the capture registers may be
placed, which changes the slice's pins and so the top's floorplan.

Hold and slew. The seven hold misses are pointer_base inputs into their
capture registers (at most 1.4 ps), and the slew misses are at most
4.6 ps over the limit. A second round of the repair was not run, because
each round routes every net again and leaves misses of its own.
