.. ============================================================================
.. r28_top_strip_and_region.rst : taller strip and a compressor region
.. ============================================================================

======================================================
R28 Top: a 66 um strip and a region for the compressor
======================================================

1 Run
=====

R28 lays the top out again on the RTL of R25 (commit a02ae11) and R24's
slice, from the floorplan to the global route, with two floorplan changes.
The outer channels and end margins are narrowed, so that the strip grows from
59 to 66 um within the locked area (commit f5ad61b), and global placement
holds the compressor to a region west of the page buffer (commit 94c2158).
R28f adds a clear channel mouth for the ingest bus (commit e7199cc). R28a to
R28d and R28f were run in scratch checkouts of those scripts, each at 4
threads, and R28e in the main build with make. R28a, R28d, R28e and R28f
went through the flow's own stages to the unrepaired global route. R28b and R28c were judged by a shorter global route on the
placed database, with the clock nets and scan links left out (Section 3).

2 Cause
=======

R25c's global route overflowed 6,021 times, all in x 450 to 560 um across the
strip's full height. A count of the nets that cross the cut x = 480 um of
R25's placement, by the register that drives them, gives 2,457 nets. The
store chain (258), the line bus (256) and the read data bus (256) to slices 2
and 3 and slice 2's own pins (217) cross there, and so does the compressor's
match (resolve words 196, FIFO places and read pointer copies about 350,
entries and forwarding about 100). At 59 um the strip holds about 1,500 M2,
1,230 M4 and 920 M6 tracks across a cut, and M2 is partly taken by the cells'
pins.

The compressor alone is not the cause. Synthesized on its own (4,953 um2 of
cells, without scan) and placed in a strip 240 um by 59 um, its global route
on M2 to M7 had no overflow, with M4 at 17% and M6 at 1%. With a layer
adjustment of 0.4 in place of 0.1, which stands in for the slice buses, it
still had none. In the top it is spread
over about 200 um of strip beside the slice buses, and its cells sit among
the port registers of slice 2.

3 Runs
======

The runs are listed below. The short global route (10 congestion
iterations, 10% layer adjustment) leaves out the clock nets and the scan
links, so it reads lower than the flow's route after the tree. On R25's
placement it gives 1,202 overflows, where the flow's route gave R25c's 6,021.

======  ==================================================  ==================
Run     Floorplan and placement                             Overflow
======  ==================================================  ==================
R25c    59 um strip, no region (flow, after the tree)       6,021
R28a    66 um strip, no region (flow, after the tree)       1,837
R28b    66 um strip, region x 415 to 615 um reaching the    19,957 (short)
        slice row
R28c    66 um strip, region x 45 to 245 um                  58,202 (short)
R28d    66 um strip, region x 415 to 615 um, y 8.5 to 58.5  444
        um (flow, after the tree)
R28e    as R28d, in the main build with make (94c2158)      486
R28f    as R28d, with the middle channel's mouth kept       90
        clear (commit e7199cc)
======  ==================================================  ==================

R28a's overflow stands in one column at x 430 to 460 um across the strip's
height, where 3,048 nets cross (store chain 445, line bus 256, read data 256,
compressor about 1,300). Its congestion map:

.. image:: img/tme_top_r28a_congestion.png

R28b's region reached 2 um below the slices and kept slice 2's and slice 3's
port registers (store captures, read data and line bus registers) away from
their pins. R28c put the compressor at the west end, away from the slice
buses, but the store chain and the page buffer's 512-bit row then crossed
the strip to it. Both were stopped after the short route. R28d leaves 8 um
along the south edge for the write channel's port registers and 10 um under
the slice row for the slices' port registers:

::

    R28d  (global route, 10 iterations, before repair)
    Layer   Resource   Demand    Usage    Overflow
    M2      1528884    614936    40.22%   74
    M3      2023952    740274    36.58%   141
    M4      1486564    716485    48.20%   90
    M5      1478602    433756    29.34%   63
    M6      1122870    492869    43.89%   26
    M7      1135556    100364     8.84%   50
    Total   8776428   3098684    35.31%   444
    Total wirelength: 2032540 um

Every one of R28d's overflows lies in x 340 to 360 um and y 60 to 80 um, at
the south end of the middle channel, where the ingest bus comes down between
slices 1 and 2. The placement put about 200 ingest registers and 400 repair
buffers in the lower 40 um of that channel.

.. image:: img/tme_top_r28d_congestion.png

.. image:: img/tme_top_r28d_placed.png

R28e ran the scripts of R28d through make in the main build. It read 486
overflows at the same places, setup -405.0 ps at SS and hold -109.9 ps at
FF, so the scratch checkout and the main build do not give the same
database. The cause was not found.

R28f keeps the south 60 um of the middle channel free of cells (a soft
blockage) and places the strip 20 um under the channel's mouth, and 14 um to
each side, at half density during global placement. The mouth no longer
overflows. Of the 90 overflows that are left, the congestion report places
56 in x 470 to 510 um, and none is over two tracks on an edge:

::

    R28f  (global route, 10 iterations, before repair)
    Layer   Resource   Demand    Usage    Overflow
    M2      1528720    606743    39.69%   29
    M3      2023952    728218    35.98%   2
    M4      1486564    708862    47.68%   42
    M6      1122870    500309    44.56%   17
    Total   8776264   3075016    35.04%   90
    Total wirelength: 2016203 um

.. image:: img/tme_top_r28f_congestion.png

.. image:: img/tme_top_r28f_placed.png

The table below compares the runs that reached the global route.

==================================  ==========  ==========  ==========  ==========
Figure                              R25c        R28a        R28d        R28f
==================================  ==========  ==========  ==========  ==========
overflow                            6,021       1,837       444         90
global route wire length            1.95 M um   2.02 M um   2.03 M um   2.02 M um
setup WNS after the tree, SS        -193.0 ps   -195.2 ps   -194.6 ps   -204.0 ps
setup WNS, global route, SS         -435.3 ps   -399.6 ps   -407.6 ps   -479.0 ps
hold WNS, global route, FF          --          -151.1 ps   -108.4 ps   -120.7 ps
==================================  ==========  ==========  ==========  ==========

The worst setup paths are still those from slice 3's cand_valid to the
store port's read address registers, and R28f's placement lengthened them. The slice's output leaves 467 ps after
its clock pin, the strip wire to the read arbitration takes about 390 ps with
the buffers of placement, and the read address registers are clocked about
160 ps before the slice's clock pin plus its insertion. With placement
parasitics on R28d's database the compressor's worst endpoint is at
-18.4 ps and the store port's at -285.3 ps at SS.

4 Repair after the global route
===============================

The flow's repair after the global route (slew, load and hold, the top's
setting) was started on R28e's database. After about half an hour its repair_design
was still in its first iteration, with 97,762 nets left to check, and it was
stopped. No figure after repair exists for R28.

5 Not run
=========

R28 did not run the detailed route, the final stage or sign-off. Its
setup miss is far from nearly met, so no detailed route was started. The
repair after the global route was started on R28e only and stopped
unfinished (Section 4). The region does not touch the netlist, so bench,
coverage and mutants stand from R25.
