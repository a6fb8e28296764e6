.. ============================================================================
.. r29_top_route_repair.rst : slice pins aimed on the route, setup repaired
.. ============================================================================

==============================================================================
R29 Top: slice clock pins aimed on the global route, and setup repaired there
==============================================================================

1 Run
=====

R29 continues R28f's layout (the RTL of commit a02ae11, R24's slice, the
66 um strip, the compressor's region and the clear channel mouth) from the
global route on. The floorplan, placement and tree stages are those of
commit e7199cc and were not run again: the main build's tree (cts.odb) is
the one that gave R28f's figures. R29 ran the global route stage of commit
fce90c0 through make in the main build, at 4 threads.

2 Cause
=======

R28f's global route read -479.0 ps of setup at SS before repair. The worst
path, from slice 3's cand_valid to the store port's read address register
m_axi_araddr[9], was read on R28f's database with its global route loaded
again (1 minute, against 8 for the route):

=================================================  ==========  ===========
Point                                              Arrival     Place (um)
=================================================  ==========  ===========
u_slice3/clk                                       663.6 ps    606.5, 68.6
u_slice3/cand_valid (the view's arc, 481.0 ps)     1144.5 ps   683.2, 68.6
two BUFx3 of placement, to x 545 um                1296.3 ps
INVx1, 6 loads (185.0 ps, 158 ps slew)             1481.3 ps   450.4, 61.8
AND2, OA22, OA211 (21 loads, 224 ps slew)          1765.9 ps   398.7, 56.4
three buffers west to x 285 um                     2042.4 ps
OA21, BUFx3, OR4x1 (174.6 ps), OA21                2388.4 ps   390.6, 24.8
capture clock, m_axi_araddr[9] (early, derated)    771.3 ps
slack                                              -479.0 ps
=================================================  ==========  ===========

Two causes add up. Slice 3's clock pin came 69 ps later than the tree
stage had aimed it: the tree stage aims the slices on a trial route made
before its scan restitch and hold repair, and there slice 3 read 594.6 ps
against its target of 594.7 ps. And the path had had no setup repair since
the placement, where the clocks were ideal: the top's flow repaired slew,
load and hold after the global route, but not setup (Section 4 of the
R28 record and the reasons given there for R08's top).

3 Changes
=========

- The global route stage measures each slice's clock pin on the route
  against the centre of the window that the targets give a slice's
  registers: the top registers' mean clock arrival less the slice's own
  insertion (309 ps in the slow view). A pin later than 15 ps loses stages
  from the chain of single buffers and delay cells beside it (the tree
  stage's slice_delay and aim stages); an earlier one gets BUFx12f stages.
  Up to three passes, each with an incremental route (commit 8940bbb).
- The top repairs setup after the global route, with a margin of 20 ps,
  beside slew, load and hold (GROUTE_REPAIR 1, commit 8940bbb).
- The repair runs in a session of its own from the saved route (commit
  fce90c0). In the route's session, after the aim, repair_design stopped on
  EST-0104 (inconsistent parasitics state), even with the parasitics
  estimated again after the edits.

Before the change, two trials were run on R28f's database with its saved
route: a setup repair alone took -479.0 ps to +20.5 ps at SS in 116 s (475
endpoints), and the whole repair (slew and load 508 s, setup 93 s, hold
1,020 s) ended at -14.3 ps of setup at SS and -15.9 ps of hold at FF after
its incremental route. The repair_design that R28e stopped after half an
hour took 8.5 minutes on R28f's route.

4 Global route and repair
=========================

The aim, from the stage's log:

::

    slice aim pass 1: u_slice3   clock pin  663.6 ps for  607.3 ps (+56.2) -23.8 -25.3
    slice aim pass 2: u_slice3   clock pin  631.1 ps for  608.4 ps (+22.6) -23.9
    slice aim pass 2: u_slice1   clock pin  590.5 ps for  608.4 ps (-17.9) +stage
    slice aim pass 3: u_slice0   clock pin  605.1 ps for  608.4 ps (-3.3)
    slice aim pass 3: u_slice1   clock pin  608.4 ps for  608.4 ps (-0.1)
    slice aim pass 3: u_slice2   clock pin  594.6 ps for  608.4 ps (-13.8)
    slice aim pass 3: u_slice3   clock pin  613.6 ps for  608.4 ps (+5.2)

Before the aim the route overflows 90 times, as R28f's did (the tree is
the same). The repair's incremental route prints no congestion report, so
the overflow after repair was not read. From the stage's log:

::

    global route, before repair (10 iterations)
    Total          8776264       3075016           35.04%             6 /  0 / 90
    after the aim, corner SS: setup WNS -388.1 ps, hold WNS -65.5 ps
    after the aim, corner FF: setup WNS 119.5 ps, hold WNS -62.3 ps
    repair_design: Inserted 2613 buffers in 1787 nets (1,022 slew, 6 load,
                   1,337 long wire violations)
    repair_timing -setup: 502 endpoints, final -1.349 ps (scan_out[15])
    repair_timing -hold: 2,192 endpoints, 124 resized, 10 buffers,
                   final -24.667 ps (RSZ-0064)
    after repair, corner SS: setup WNS -48.1 ps, hold WNS 0.3 ps
    after repair, corner FF: setup WNS 90.2 ps, hold WNS -21.0 ps
    tns max -136.0

The stage took 85 minutes, 65 of them in the hold repair. Read again from
the saved database in a new session, with the parasitics of its saved
route, the same layout gives -13.9 ps of setup at SS on 17 endpoints (tns
-88.0 ps), all in the store port (the read address registers, two of the
write order registers and the write data registers), and -21.05 ps of hold at
FF, on the ingest's stored beats and on scan links. The worst path is still
slice 3's cand_valid to the read address registers, now 813.6 ps from the
slice's pin through 17 cells (the OR3x1 before the last gate takes 147.4 ps).

===================================  ============  ============
Figure                               R28f          R29
===================================  ============  ============
slice 3 clock pin, SS                663.6 ps      613.6 ps
setup WNS before repair, SS          -479.0 ps     -388.1 ps
setup WNS after repair, SS           --            -48.1 ps
setup WNS, saved route read again    -479.0 ps     -13.9 ps
hold WNS after repair, FF            -120.7 ps     -21.0 ps
overflow before repair               90            90
===================================  ============  ============

The congestion map of the repaired route and the layout picture follow. The
crowded band lies under the slice row from x 200 to 600 um, where the slices'
port registers and the buses along the row meet.

.. image:: img/tme_top_r29_congestion.png

.. image:: img/tme_top_r29_grouted.png

5 Detailed route
================

The detailed route ran on this database through make (commit 78aa8cc, 12
threads, up to twelve passes). It was stopped in its third pass, since it
could not end within the session and its first two passes showed no
convergence:

::

    [INFO DRT-0199]   Number of violations = 283730.     (pass 0, 31 min 33 s)
    [INFO DRT-0267] ... peak = 29179.41 (MB)
    [INFO DRT-0199]   Number of violations = 205951.     (pass 1, 36 min 37 s)
    [INFO DRT-0267] ... peak = 32901.75 (MB)

R21c, on the 59 um strip with 44 overflows, ended its first pass at 148,968
and its fourth at 70,715. The global route's overflow does not foretell the
detailed route here: the cause lies in the cells' density, which the global
route's 10% capacity reduction does not see.

5.1 Density
-----------

The cell area in 10 um by 10 um bins of the strip (standard cells only, by
their centres; a script of the run, not in the repository) shows the cells
packed into x 180 to 620 um, with the strip west of x 180 um nearly empty.
On the repaired route (grouted) the densest bins reach 82% (x 260 um, y 50
um), and bins of 60 to 77% cover x 200 to 620 um over most of the strip's
height; the pin count reaches 30 pins per um2 there. Global placement packs
to its target of 0.60 wherever the connections pull the cells, and the
tree, the repair after the global route (2,613 buffers) and the hold repair
add to it: the same bins read at most 69% on the placed database.

Two placements of the same scan netlist were made in scratch checkouts (3
threads) to judge a remedy at placement:

========================================  ===========  ==============  ===========
Placement                                 Densest bin  Bins over 60%   HPWL
========================================  ===========  ==============  ===========
R28f / R29 (density 0.60, region 200 um)  69%          31              1.27 M um
density 0.48, region 200 um               63%          26              1.58 M um
density 0.48, region 260 um               58%          0               1.60 M um
========================================  ===========  ==============  ===========

At 0.48 the cells outside the compressor's region spread west into the
empty strip (30 to 48%), and the region's own density then binds (55 to
63%) until the region grows from 200 to 260 um. The wire length grows by a
quarter. These placements were taken to the tree and the global route in
the same scratch checkouts (Section 5.2).

5.2 The spread placements at global route
-----------------------------------------

Both scratch placements went through the tree stage (4 threads) and the
global route stage without repair (GROUTE_REPAIR 0, 4 threads):

==================================  ============  ============  ============
Figure                              R29           0.48, 200 um  0.48, 260 um
==================================  ============  ============  ============
setup WNS after the tree, SS        -204.0 ps     -238.5 ps     -145.0 ps
overflow, before repair             90            504           29,984
global route wire length            2.02 M um     2.22 M um     2.45 M um
route demand                        3.08 M        3.42 M        3.72 M
setup WNS after the aim, SS         -388.1 ps     -344.5 ps     --
hold WNS after the aim, FF          -62.3 ps      -95.7 ps      --
==================================  ============  ============  ============

Spreading the cells lowers the bins' density but raises the wire demand
across the strip, as R08 found at 0.42, and the wider region overflows
across the strip (the run was stopped after its route). Neither is adopted.
A remedy has to cap the density where the cells crowd without moving them
apart along the strip, for instance by padding or a partial blockage over x
180 to 620 um; it was not tried.

5.3 A weakness of the aim
-------------------------

On the first spread placement (0.48, 200 um) the aim overshot. Slice 0 was
30.0 ps late; one stage of 34.3 ps came out and the pin then read 100.6 ps
late. Slice 2 was 117.9 ps early, got six BUFx12f stages and then read 58.3
ps late. The stages that the aim adds (slice_aim) are not among those it
may take out again, so it could not correct either. On R29's own route it
converged within 15 ps (Section 4). The aim needs to undo a step that moves
a pin the wrong way and to count its own stages; not changed.

6 Not run
=========

The floorplan, placement and tree stages were not run again (Section 1).
R29's detailed route was stopped (Section 5), so the final stage, sign-off,
the own checks (flat timing, scan shift, four-state, targets) and the
gate-level simulation of the new RTL were not run. The overflow after the
repair's incremental route was not read, since that route prints no
congestion report. The netlist's logic is R25's, so bench, coverage and
mutants stand from R25. The density figures come from a script of the run
that is not in the repository.
