.. ============================================================================
.. r30_top_write_path_and_density.rst : new RTL laid out at a lower density
.. ============================================================================

==============================================================================
R30 Top: the write path and control port changes, placed at a density of 0.50
==============================================================================

1 Runs
======

The machine was replaced, so every database was built again from the
committed files. R30a is the slice from synthesis to its views in the main
build through make, with the scripts of commit 0a42e18 (4 threads, the
detailed routes at 12). The later commits change the top's placement and
global route and no stage of the slice. R30 lays the top out on R30a's views
from its synthesis, on the RTL of commit fdc7e31, with the scripts of commit
67551d4, through its global route (make, 4 threads). Three placements were
judged first in scratch checkouts from the same scan netlist (Section 4).

2 RTL
=====

Two changes reach the top's netlist:

- The store port lets two page headers wait for their write responses at
  once, and holds 256 write tags and 64 acknowledge tags (commit 935a42c).
  With write responses of 250 cycles the workload mix ran at 4.12 cycles a
  line: a header waited alone for about 250 cycles of responses while a page
  takes 128, and the tags of 128 and 32 ran out after about 150 and 128
  cycles. The workload run now uses 250-cycle write responses and gives
  2.00. In trials of the same run, header queues of 2 and 4 and write tags
  of 256 and 512 gave the same 2.00, and at 300-cycle responses the rate
  fell to 2.33 with 64 acknowledge tags and 2.20 with 128.
- The control port ends every transfer in a fabric reset at once, from the
  reset's second edge, and holds only the one taken at the second edge after
  fab_rst_n rises (commit fdc7e31). Before, a transfer presented in the
  middle of a reset got two wait states. A first form of the change read the
  fabric reset synchronizer's first stage (commit 60b845d); the design
  review's case X3 showed that the stage then fed logic past the second
  stage, so HREADYOUT is now the state machine's flop ORed with the
  synchronized reset and a flop of it.

The top synthesizes to 87,670 cells, of them 79,336 logic cells with
buffers, ties and macros aside (R25: 83,554 and 75,648). The bench passes 16
of 16 items, coverage is 99.8% of lines and 99.6% of branches, and the
mutant check catches 28 of 30 and 19 of 20.

3 Slice (R30a)
==============

R30a was signed off whole (`signoff run signoff/tme_slice.toml`, 29 checks
pass, SIGNOFF PASS). Its figures differ a little from R24's, which were made
on the earlier machine with the same scripts; the cause was not looked for.

===============================  ============  ============
Figure                           R24           R30a
===============================  ============  ============
setup WNS, SS                    +2.7 ps       +11.2 ps
hold WNS, FF                     +4.3 ps       +2.9 ps
cell area                        6,989.9 um2   6,992.0 um2
clock pin slew, TT               50.4 ps       50.6 ps
port skew                        34.9 ps       35.9 ps
IR drop                          0.39%         0.39%
router markers, DRC markers      0, 0          0, 0
mutants (all, control)           30/30, 19/20  30/30, 19/20
===============================  ============  ============

4 Placement
===========

R29's detailed route did not converge where the cells stood at up to 82% of
a 10 um bin after the tree and repair, 69% at placement. The same scan
netlist of R30 was placed three ways, and each placement was routed
globally without a tree (4 threads, 10 iterations, the flow's 10% capacity
reduction). The bin figures count standard cells by their centres in 10 um
bins of the strip (y 0 to 60 um), with a script of the run that is not in
the repository.

=========================================  ========  =========  ==========  ===========
Placement                                  Densest   Bins over  HPWL        Trial route
                                           bin       60%                    overflow
=========================================  ========  =========  ==========  ===========
density 0.60, region margins 8 and 10 um   69%       37         1.27 M um   249
density 0.50, region margins 8 and 10 um   64%       25         1.32 M um   986
density 0.48, region margins 3 and 5 um    66%       5          1.45 M um   13,387
=========================================  ========  =========  ==========  ===========

At 0.60 the densest bins (63 to 68%) lie at x 290 to 330 um, west of the
compressor's region, where R29's route crowded most. At 0.50 no bin outside
the region is over 57%, and the region's own bins stay at 59 to 64%, since
the region holds its cells at the same area whatever the target. Every
overflow of the two trial routes lies at x 400 to 420 um, the region's west
edge, where the compressor's input buses enter it (horizontal, 1 to 3
tracks over on an edge). Setup at placement reads +0.3, +19.4 and +25.7 ps at SS in the
three. The taller region of the third placement blocks
the bands under the slices and along the south edge, and overflows across
the strip. The top now places at 0.50 (commit a808aba), and its scan chains
are still ordered on a placement at 0.60.

5 Tree and global route
=======================

The tree stage took 42 minutes. The top's core registers now have a mean
clock arrival of 1,026.5 ps at SS, about 110 ps more than R29's (917 ps,
its slice target plus the slice's 309 ps), since the tree spans the cells
spread west. Setup after the tree reads -210.9 ps at SS (R29: -204.0 ps).

The global route overflows 55 times before the aim (R29: 90), none over
two tracks on an edge. The aim, from the stage's log:

::

    slice aim pass 1: u_slice0   clock pin  716.6 ps for  696.4 ps (+20.2) -24.2
    slice aim pass 1: u_slice1   clock pin  728.6 ps for  696.4 ps (+32.2) -23.9
    slice aim pass 1: u_slice2   clock pin  597.6 ps for  696.4 ps (-98.8) +stage x5
    slice aim pass 1: u_slice3   clock pin  755.0 ps for  696.4 ps (+58.6) -24.1 -26.4
    slice aim pass 2: u_slice0   clock pin  699.5 ps for  671.4 ps (+28.1) undone
    slice aim pass 2: u_slice1   clock pin  710.2 ps for  671.4 ps (+38.8) undone
    slice aim pass 2: u_slice2   clock pin  685.7 ps for  671.4 ps (+14.3)
    slice aim pass 2: u_slice3   clock pin  719.6 ps for  671.4 ps (+48.1) -34.9
    slice aim pass 3: u_slice3   clock pin  820.7 ps for  671.4 ps (+149.3) undone
    slice aim pass 4: u_slice0   clock pin  716.6 ps for  671.4 ps (+45.1) settled
    slice aim pass 4: u_slice1   clock pin  721.9 ps for  671.4 ps (+50.5) settled
    slice aim pass 4: u_slice3   clock pin  719.7 ps for  671.4 ps (+48.3) settled

The undo served slice 3, where taking out one more stage moved the pin 101
ps later, and it was put back. It misjudged slices 0 and 1: the top
registers' mean moved 25 ps earlier after the first incremental route, so
their pins, which had moved 17 ps towards the first target, read further
from the second, and their steps were undone. Three slices are left 45 to
51 ps late against a tolerance of 15 ps. Commit 2a0a531 judges a step
against the target that it aimed at; it was not run.

The repair, from the stage's log:

::

    after the aim, corner SS: setup WNS -407.8 ps, hold WNS -96.2 ps
    after the aim, corner FF: setup WNS 158.0 ps, hold WNS -104.0 ps
    repair_design: 975 slew, 2 capacitance and 1,252 long wire violations,
                   2,482 buffers inserted in 1,746 nets, 89 cells resized
    repair_timing -setup: ends at +18.4 ps on u_store_port.m_axi_araddr[10]
                   (RSZ-0062 against the 20 ps margin)
    repair_timing -hold: 1,651 endpoints, worst -104.0 ps at
                   u_retire.capture[1159] (SI)

The hold repair was stopped after 88 minutes, in which it printed no line
past its first iteration (R29's ended in 65), so there are no figures after
repair and no saved route (grouted.odb); the route before repair is saved
(groute_unrepaired.odb). The hold repair at the global route needs a cheaper
form before the next run, for instance a larger margin of buffers per
iteration or the scan links repaired apart. The congestion map of
the route before repair follows. The band of high use runs from x 180 to
620 um along the whole strip, as in R29, with no edge more than two tracks
over.

.. image:: img/tme_top_r30_congestion.png

The layout picture of the same route shows the cells spread west to about x
100 um along the slice row, where R29's stopped at x 180 um.

.. image:: img/tme_top_r30_grouted.png

6 Not run
=========

- The top's detailed route, final stage, GDS and sign-off were not run on
  this layout, so whether the lower density lets its detailed route converge
  is still unknown. The figure that decides it is the violation count of the
  first passes against R29's 283,730 and 205,951.
- The aim of commit 2a0a531 was not run.
- The hand-off views were not built again from R30a and R30b, and ECO 2 was
  not run.
- The sign-off run of the top was not made, so its crossings check has not
  seen the control port's new HREADYOUT gate.
- The bin density after the tree and the repair was not read, and the
  repair after the global route did not end (Section 5).
