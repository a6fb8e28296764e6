.. ============================================================================
.. r02_slice_placement.rst : first placement of the slice at full size
.. ============================================================================

=======================================
R02 Slice placed at 850 MHz, full size
=======================================

1 Run
=====

``make tme_slice-report`` on a clean clone of the repository, with
VERIFY_ENTRIES 24: ORFS synthesis, then the stage scripts (floorplan, taps,
power grid, scan swap and stitching, global placement with spare cells,
detailed placement, repair_design), 4 threads. Timing is read at SS in the
functional mode with ideal clocks, 5% OCV derates and 30 ps setup
uncertainty, with the scan flops and clock gates in place. The same stages run
in CI and took under 4 minutes there.

.. image:: img/tme_slice_placed.png

2 Results
=========

The table gives the slice's figures after placement.

=========================  ======================
Figure                     Value
=========================  ======================
outline                    167.0 x 116.9 um
utilization                46.5% of core less macros
standard cells             36,635 (2,086 taps apart)
flops, all on chains       8,818 on 4 chains
clock gates                182
spare cells                47
setup WNS / TNS            +0.1 ps / 0.0 ps
same-bucket update slack   +151.8 ps
hold WNS (ideal clocks)    +11.2 ps
SLVT share                 12.7% of cells
=========================  ======================

The worst path runs from the rst_n port (588 ps of budget) through a buffer
tree of 73 loads into the slot table's pin flops:

::

    588.0  588.0 ^ input external delay
     53.9  641.9 ^ rst_n (in)
     57.6  699.5 ^ _39462_/Y (BUFx2_ASAP7_75t_SL)
     53.6  753.0 ^ place3968/Y (BUFx10_ASAP7_75t_L)
    162.5  915.5 ^ place3967/Y (BUFx3_ASAP7_75t_L)
   ...
           1116.7   data arrival time
           1116.8   data required time
              0.1   slack (MET)

The one-cycle same-bucket update, the path that the first late change
lengthens, keeps 151.8 ps against the 60 ps it must keep:

::

    239.8  239.8 v u_bucket.u_ways_high.u_macro/rd_out[117] (fakeram_256x128)
    ...
    109.0  939.3 v _35896_/Y (AO21x1_ASAP7_75t_R)
      4.9  944.2 v u_bucket.u_ways_high.u_macro/wd_in[68] (fakeram_256x128)
            151.8   slack (MET)

3 Notes
=======

The outline is 167 by 117 um against the planned 136 by 95 um, because the
slice has about 36,600 cells against the planned 25,000; the utilization
target holds. The reset input's budget leaves little for its fanout: the next
run should register rst_n inside the slice before it fans out, or place a
buffer tree by the south edge. Hold is read with ideal clocks only; the clock
tree is not built yet. Routing, extraction and sign-off timing were not run.
