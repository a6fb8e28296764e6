.. ============================================================================
.. r02_slice_placement.rst : first placement of the slice at full size
.. ============================================================================

=======================================
R02 Slice placed at 850 MHz, full size
=======================================

1 Run
=====

``make flow-place`` on a clean clone of commit 8e5a564, with VERIFY_ENTRIES 24:
ORFS synthesis, then the stage scripts (floorplan, taps, power grid, scan swap
and stitching, global placement with spare cells, detailed placement,
repair_design and setup repair), 4 threads. Timing is read at SS in the
functional mode with ideal clocks, 5% OCV derates and 30 ps setup
uncertainty, with the scan flops and clock gates in place. The slice stages
took under 4 minutes.

.. image:: img/tme_slice_placed.png

2 Results
=========

The table gives the slice's figures after placement. An earlier run of the
same RTL without setup repair is in the second column.

=========================  ==================  ==================
Figure                     8e5a564             without repair
=========================  ==================  ==================
outline                    167.0 x 116.9 um    167.0 x 116.9 um
utilization                46.6%               46.5%
standard cells             36,677              36,635
flops, all on 4 chains     8,818               8,818
clock gates                182                 182
spare cells                47                  47
setup WNS / TNS            +7.6 / 0.0 ps       +0.1 / 0.0 ps
same-bucket update slack   +102.0 ps           +151.8 ps
hold WNS (ideal clocks)    +11.2 ps            +11.2 ps
SLVT share                 12.6%               12.7%
=========================  ==================  ==================

The worst path runs from the rst_n port (588 ps of budget) through its buffer
tree into the slot table's owner flops:

::

    588.0  588.0 ^ input external delay
     34.1  622.1 ^ rst_n (in)
     54.7  676.7 ^ _39462_/Y (BUFx2_ASAP7_75t_SL)
     72.4  749.1 ^ place4075/Y (BUFx5_ASAP7_75t_L)
    105.6  854.7 ^ place4074/Y (BUFx5_ASAP7_75t_L)
    ...
    16.4  1110.0 ^ _60393_/Y (AO21x1_ASAP7_75t_SL)
           1110.0   data arrival time
              7.6   slack (MET)

The one-cycle same-bucket update, the path that the first late change
lengthens, keeps 102.0 ps against the 60 ps it must keep:

::

    239.8  239.8 v u_bucket.u_ways_high.u_macro/rd_out[23] (fakeram_256x128)
    ...
    114.6  981.7 ^ _36050_/Y (AND3x1_ASAP7_75t_R)
     12.3  994.0 ^ u_bucket.u_ways_high.u_macro/wd_in[52] (fakeram_256x128)
            102.0   slack (MET)

3 Notes
=======

The outline is 167 by 117 um against the planned 136 by 95 um, because the
slice has about 36,700 cells against the planned 25,000; the utilization
target holds. The reset input's budget leaves little for its fanout, so a
later run should buffer rst_n by the south edge before it spreads. Setup
repair moved slack from the update path to the reset tree, and the update path
still keeps 42 ps above its bar. Hold is read with ideal clocks only, because
the clock tree is not built yet. Routing, extraction and sign-off timing were
not run.
