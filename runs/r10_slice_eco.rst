.. ============================================================================
.. r10_slice_eco.rst : the slice's repair on extracted parasitics, run to its end
.. ============================================================================

===================================================
R10 Slice repair on extracted parasitics, rerouted
===================================================

1 Run
=====

`make tme_slice-eco` (flow/eco.tcl, router at 12 threads) ran on R09's
routed slice, then, in a scratch copy of that build, the final stage from
its result (FINAL_FROM=eco), the GDS, the final report and `signoff run
signoff/tme_slice.toml --only slack,electrical,routing,lvs`. The build that
R09 signed off was left as it was: the final stage still reads the detailed
route (FLOW_FINAL_FROM_tme_slice = routed), so nothing of this run is in the
signed-off layout.

2 What the stage did
====================

On R09's routed database with extracted parasitics (SS: setup -348.5 ps,
TNS -11,749.7 ps), in 2,385 s in all:

::

    repair_design     108 buffers on 119 nets with slew violations, 2 resized
    repair_timing     151 endpoints: 82 resized (59 to a faster flavour),
                      5 pin swaps; WNS +0.1 ps on the old routes, 0 misses
    repair_timing -hold  155 hold buffers (hold WNS +8.0 ps)
    legalization      44,248 unchanged cells locked; max move 28.3 um
    routing           every signal wire destroyed, a fresh global route, nine
                      detailed route passes: 37,627, 14,498, 13,283, 3,144,
                      1,768, 1,204, 947, 788, 679 markers; 34.3 minutes,
                      peak 22.6 GB

3 Result
========

=================================  =============  =============
Figure (sign-off, --only)          R09 (routed)   R10 (eco)
=================================  =============  =============
setup WNS, SS                      -348.5 ps      -150.2 ps
endpoints missing setup, SS        123            55
setup WNS, TT / FF                 -24.2 / --     +110.2 / +181.6 ps
hold WNS, FF                       -1.5 ps        +3.7 ps
pins over the slew limit, SS       314            203
router violations (sign-off)       586            682
LVS shorts                         60             79
wire length                        529,333 um     527,500 um
=================================  =============  =============

The worst path is the same net as before: u_bucket.rmw_way[0] through
place3553 and the way-select gates, where the OA211x2 _52348_ drives
45.4 fF unbuffered (269 ps slew) into a NOR2x1 that takes 261.6 ps, before
the bank's write enable (u_bucket.u_ways_high.u_macro/we_in). The repair
met timing on the old routes; the fresh global and detailed routes put new
wires under the repaired netlist, and this net came out long again. The
repair therefore has to be judged on the routes it will have: the next
version keeps the routes of unchanged nets (destroying only the wires of
nets whose pins changed or moved) and repeats the repair once on the new
extraction.

The final report's line "router markers" read 581, which is the detailed
route's count (route_drc.rpt), not the stage's own 679 (eco_drc.rpt): the
report reads the route's file whatever stage the final one comes from.

Routed picture of the ECO result: runs/img/tme_slice_eco_r10.png.
