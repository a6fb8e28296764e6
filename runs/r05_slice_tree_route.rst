.. ============================================================================
.. r05_slice_tree_route.rst : slice clock tree, routing and first sign-off
.. ============================================================================

================================================
R05 Slice clock tree, routing and first sign-off
================================================

1 Runs
======

The slice was rebuilt from synthesis at commit f4b4f9d with the stage
scripts of commit 1c0d287 and later, 4 threads up to global route and 8 for
the detailed router. Four runs decided something.

- R05a: clock tree with the SRAM clock pins hung on the nearest register
  leaf, hold repaired with BUF cells only at a 12 ps margin.
- R05b: the same tree, hold repaired with the kit's HB delay cells allowed,
  an 8 ps margin and a 40% buffer cap.
- R05c: global route at a 25% capacity reduction with the tree's
  non-default rules, against trials at 10% with the rules removed.
- R05d: global route at 10% without the rules, repair on its parasitics,
  and the detailed route capped at three passes.

2 Clock tree
============

The tree builder put the 182 clock gates on a macro tree and the 2,134
ungated flops on a register tree, and balanced the two. The flops' clock
arrival at SS lies between 302 and 360 ps, with the gated and ungated
medians 2 ps apart, so the gating costs no skew. The clock gates are clocked
155 ps before the flops, which cost their enable paths 139 ps before setup
repair and nothing after it.

Hold was the problem. Most scan links join neighbouring flops directly, and
5,751 endpoints missed hold by up to 53.6 ps. With BUF cells only, repair
stopped at the buffer cap (RSZ-0060) after 8,017 buffers with 7.4 ps still
missing. With the HB delay cells allowed it met the 8 ps margin with 5,686.

=========================  ==============  ==============
Figure                     R05a            R05b
=========================  ==============  ==============
hold buffers               8,017 (cap)     5,686
area added by hold repair  4.7%            4.7%
setup WNS, SS              not reached     +0.4 ps
hold WNS, FF               -7.4 ps         +2.3 ps
=========================  ==============  ==============

3 Global route
==============

With a 25% capacity reduction and the tree's non-default spacing, global
route ran for over half an hour, relaxing the rules a net at a time, and was
stopped. Trials on the same database, ten iterations each:

=====================================  ==========  ==========  ========
Trial                                  overflow    max H / V   time
=====================================  ==========  ==========  ========
25%, rules removed                     999         22 / 14     91 s
10%, rules removed                     76          5 / 5       26 s
=====================================  ==========  ==========  ========

The remaining overflow lay on M5 at the staging SRAMs' read data pins. R05d
uses 10% with the rules removed, and global route finished with no
overflow in 115 s.

4 Repair and detailed route
===========================

Global route raised the worst setup slack at SS from +0.4 ps (placement
estimate) to -116.8 ps, and repair on its parasitics took it to +1.2 ps. The
legalization after the repair then failed (DPL-0036) on two wire repeaters
with no free site in the default window, and the run was repeated with the
window of placement (2,000 sites by 400 rows). With that window, the slack
read after the incremental reroute fell to -246.5 ps: legalization moved
repair buffers far from their loads.

The detailed router took about 20 minutes a pass on 4 threads and left
15,693 markers after its second pass, so R05d caps it at three passes on 8
threads. The passes ended with 39,998, 15,693, 15,473 and 4,788 markers; the
fourth pass, where the router's costs change, removed two thirds of them, so
the cap stops a route that was converging.

The markers sit on a few complex cells. The table counts the cells under a
marker's centre after the last pass; 1,173 markers lie on no cell, at the
SRAM pins and in the channels.

==============  =========  =======
Cell            markers    cells
==============  =========  =======
AO32x1          800        481
AO33x2          306        112
AO221x1         277        400
OA22x2          227        2,633
OR4x1           196        1,001
AND5x1          194        336
SDFHx1          140        8,818
==============  =========  =======

The next pass keeps AO32x1, AO33x2, AO221x1, AND5x1, OR5x1 and OA33x2 out of
synthesis, and replaces the wide legalization window by room in the rows.

5 Sign-off
==========

`signoff run signoff/tme_slice.toml` ran whole on the routed slice, both
modes and three corners, in 409 s. It failed mutants, gatesim, structure,
routing, drc, lvs, slack, electrical and record, and passed the other 19
checks (ir drop 0.39%, power 38.9 mW, clock skew 64 ps, coverage 99.8% of
lines and 99.7% of branches). The worst setup path comes from rst_n:

::

    fail setup/func/SS: -0.22937 ns (at least 0), rst_n to u_verify.entry_free$_SDFF_PN0_/D;
         83 of 18618 endpoints miss, by 8.046 ns in all
    fail slew/func/SS: 309 pins over; worst _51821_/B 0.88 ns (at most 0.32)
    fail hold/func/FF: -0.000292 ns (at least 0), u_verify.op_kind[0]$_DFF_P_/QN to
         u_bucket.u_ways_low.u_macro/ce_in
    fail lvs shorts: 203 shorts, from the router's markers

The reset net reaches its 588 ps budget point and then passes three BUFx3
repeaters driving 32 to 34 loads each and an OA21x2 driving 52.5 fF at 288 ps
of slew, the pattern of a buffer moved far by legalization. The gatesim
failures came from the bench, which judged the AHB outputs at the first
fabric edge of the reset; with that corrected the check passes 22 of 22. The
structure failures are the unused top bit of the candidate entry fields,
now listed with their reason. The mutant check at the slice level caught 24
of 30 (bar 26); new bench sections for the slot, verify and purge survivors
raise it to 28 of 30 and 19 of 20.

Run again on the same layout at commit 9c685ea, the sign-off passes 23
checks and fails routing, drc, lvs, slack and electrical, which
signoff/pending lists.

============================  ====================
Figure (sign-off)             R05d
============================  ====================
die                           167.0 x 116.9 um
placed cells                  44,129
cell area                     7,101.6 um2
utilization                   53.9% of core less macros
setup WNS / TNS, SS           -229.4 ps / -8,046 ps
hold WNS, FF                  -0.3 ps
router markers                4,710
DRC markers judged            235
clock latency / skew, SS      306 ps / 64 ps
IR drop                       0.39%
power (TT)                    38.9 mW
============================  ====================

The routed slice, cells with the wires above them:

.. image:: img/tme_slice_routed.png

6 Repair on extracted parasitics
================================

flow/eco.tcl was tried once on the routed slice (it is not in the build).
On the extracted parasitics, repair_design fixed the 91 slew and 1
capacitance violations with 85 buffers, setup repair took the worst slack at
SS from -251.7 ps to -86.9 ps (one endpoint left, on the reset fanout, where
buffering failed with RSZ-0075), and hold repair added 140 buffers. The
legalization log showed the cause of R05d's damage:

::

    [INFO DPL-0005] Max displacement: +/- 37037 sites horizontally, +/- 1481 rows vertically.

The window of {2000 400} is read in microns, not in sites, so every
legalization since placement could move a cell anywhere in the slice. The
incremental detailed route after the repair then reported 901,954 markers at
30% of its first pass and was stopped; the routed slice of R05d stands. The
next pass sets the window in microns and reads why the incremental route
fails before the ECO stage enters the build.

7 Not run
=========

Flat timing across the levels, the top's scan shift and the four-state simulation need the
routed top and were not run.
