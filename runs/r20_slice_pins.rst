.. ============================================================================
.. r20_slice_pins.rst : slice pin row over its loads, reset retimed at the top
.. ============================================================================

===========================================================
R20 Slice: pin row over its loads, reset retimed at the top
===========================================================

1 Run
=====

R20 rebuilds the slice from its floorplan with the scripts of commit 88766c0.
The netlist is the same as R18's (byte for byte), so only the pins and the
reset budget differ. The stages ran as in R18: placement, tree, global route,
eight detailed route passes, the repair on extracted parasitics with its own
route (eco.tcl), the final stage and the views. The route took 48 minutes and
the repair 38 minutes, both at 12 threads. The slice was then signed off whole
with ``signoff run signoff/tme_slice.toml --record`` (R20b, 11 minutes).

2 Causes and changes
====================

Reset. Every setup miss of R18b was a slot clock-gate enable reached from
rst_n. The reset's budget gave the top 588 ps, and the slice's reset tree of
about 8,800 loads needs about 900 ps. The top now retimes the reset in a
register beside each slice's rst_n pin (the plan, Sections 11 and 16.3). The
slice's budget on rst_n is therefore 300 ps, and its tree keeps 876 ps.

Pins. In R18 most of the router's markers lay by the pin row at x 60 to
80 um, y 0 to 12 um, where line_data and cand_rdata ran east along the row
to their first cells. The loads of each port were traced through its
buffers to its capture register and on to that register's loads, and the
outputs back to their register's data input. All three 256-bit buses meet
the staging channel, so the row now ends at the east clearance, line_data
follows the narrow control buses, the clock enters near the middle, and
cand_rdata and store_data alternate bit by bit over the channel. The mean
distance from a pin to its loads, per bit, on the placed slice:

===========  ==================  ==================  ===================
Port         R18 pins (um)       R20 pins (um)       R20 distance (um)
===========  ==================  ==================  ===================
line_data    29.0 to 65.7        42.1 to 78.9        24 (R18: 41)
cand_rdata   67.4 to 104.2       80.6 to 154.0       17 (R18: 35)
store_data   110.2 to 146.9      80.7 to 154.2       13
===========  ==================  ==================  ===================

3 Global route
==============

Both global routes end without overflow. The share of gcells at 90% use or
more, read from the congestion map of the repaired global route:

========================  ================  ================
Region                    R18 (R14b)        R20
========================  ================  ================
x 60 to 80, y 0 to 12     385 of 770        191 of 770
x 30 to 50, y 20 to 30    85 of 595         61 of 595
south edge, y 0 to 15     745 of 7,911      339 of 7,911
whole slice               6,560 of 60,065   6,369 of 60,065
========================  ================  ================

.. image:: img/tme_slice_r20_congestion.png

Setup before the repair read +6.6 ps at SS (R14b: -81.1 ps). After the
global route's hold repair it read -38.2 ps, on line_data inputs that took
a second delay cell (HB4xp67, 125 ps at SS) for a few ps of hold at FF.

4 Detailed route
================

The router's passes, and those of the route inside the repair stage:

::

    R14b route   35774  12313  11346  2429  1233   861   678   658   602
    R18b repair  36199  12369  11188  2636  1253   939   830   571   558
    R20  route   35710  10917   9662   989   248    84    46    35    34
    R20  repair  35857  10727   9250  1144   170    71    43    38    38

The repair found 60 slew violations (90 buffers), 255 setup endpoints (300
cells resized, 287 of them to a faster threshold) and 179 hold endpoints (179
buffers).

.. image:: img/tme_slice_r20_routed.png

5 Results
=========

Both columns are sign-off's whole run.

==============================  ======================  ======================
Figure                          R18b                    R20b
==============================  ======================  ======================
setup WNS, SS                   -56.8 ps (54)           -12.6 ps (54)
setup TNS, SS                   -364 ps                 -171 ps
hold WNS, FF                    -1.4 ps (7)             +5.3 ps
pins over the slew limit        6 SS, 12 FF             13 SS, 12 TT, 15 FF
clock pin slew, TT              passed (at most 60 ps)  60.5 ps (2 pins)
routing rule violations         536                     33
router markers                  558                     38
judged DRC markers              47                      0
LVS shorts                      47                      4
same-bucket update (flow)       +92.8 ps                +137.0 ps
standard cells                  42,981                  43,170
cell area (sign-off)            6,954.1 um2             6,973.2 um2
utilization, routed             52.4%                   52.6%
==============================  ======================  ======================

The whole run ended SIGNOFF FAIL:

::

    OPEN  slack   fail setup/func/SS: -0.012646 ns (at least 0), line_data[17] to
          in_line_data[17]$_DFF_P_/D; 54 of 18618 endpoints miss, by 0.1705 ns in all
    FAIL  clocks  fail slew/func/TT: 60.508 ps (at most 60),
          u_slots.g_slot[61].tag_q[14]$_DFF_P_/CLK; 2 of 8818 pins over
    OPEN  routing fail rules/Lef58EolKeepOut/M3: 9 ... _29798_ and _31228_ at
          93.060 54.666 um
    OPEN  lvs     fail shorts: 4 shorts
    FAIL  drc     fail pending/*: nothing fails under the pending row
          tme_slice:drc: remove the row

The drc row is removed, since the check now passes. The clocks row is added.

6 What is left, and why
=======================

Setup. The 54 endpoints are line_data and pointer_base inputs into their
capture registers. Each path holds one or two HB4xp67 delay cells, inserted
by the hold repairs of the tree, global route and repair stages, and its hold
at FF is met by 5 to 6 ps. The capture registers hang on the tree's branch for
port registers, a chain of BUFx12f delay stages, and the budget's reference
register on a slot clock gate. The two branches scale differently between
the corners. On the global route, line_data[156]'s capture clock came about
30 ps before the reference at SS and 45 ps after it at FF. Hold at FF and setup at SS thus leave a window of a few ps,
and a delay cell overshoots it.

Clock slew. The two pins are registers of slot 61's header leaf, 13 flops
spread over about 50 by 17 um. The leaf's BUFx12f drives 19.6 fF of wire.

Routing and LVS. Of the 38 markers, most lie in one place at x 92 to 93 um,
y 54 to 55 um, and the four shorts are there and at x 27.9 um, y 25.1 um.

7 R20c: a last repair that routes only what it changes
======================================================

Each round of the repair stage routes every net again, so each round leaves
small misses of its own. A further stage on R20's repaired slice was tried
that upsizes the four clock leaves over 60 ps at SS, repairs slew with a 20%
margin, setup with a 5 ps margin and hold with a 3 ps margin, and routes only
the 362 nets whose pins it changed. Before the route it read setup +5.0 ps
at SS and hold +3.1 ps at FF.

The first try extracted the parasitics in the same session and the router
then reported broken connectivity on 11,039 nets that the repair had not
touched, and crashed. The final stage's script notes that extraction drops
the router's patches from the database, and this is the cause of the same
crash in R18's tries:

::

    Error: clknet_2_2_0_u_slots.g_slot\[26\].header_clk 8 pin not visited #guides = 66
    Error: checkConnectivity break, net cand_rdata[103]
    Segmentation fault

With the extraction in a session of its own the route ran, but it stopped
four times on pins without an access point (DRT-1231, the shift enable pins
of slot flops among them), and the route after the last stop ended its eight
passes at 6,157 violations:

::

    [ERROR DRT-1231] Pin u_slots.g_slot\[17\].tag_q\[20\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 6157.

The stage was not adopted, and the final stage reads R20's repair as
before.
