.. ============================================================================
.. r25_top_match_and_read_path.rst : compressor match and store port read path
.. ============================================================================

=====================================================================
R25 Top: two-stage dictionary match and a shallow read request path
=====================================================================

1 Run
=====

R25 changes the RTL of two top units, at the two worst path groups of R21c,
and lays the top out again from synthesis to the global route on R24's
slice. The compressor change is commit c4f8de6 and the store port change
commit a02ae11. The scripts are those of commit 5c7edce. R25a is the
placement with the compressor change alone, R25b the placement with both,
and R25c the tree and global route of R25b. R27 repeats R25b's placement
with a density cap at the compressor (Section 6).

2 Causes
========

R21c's worst setup path at SS (-581.6 ps) starts at slice 3's cand_valid and
ends at the store port's m_axi_araddr register. The slice's output arrives
534 ps after the slice's clock pin, the strip wire and its buffers take about
440 ps, and twelve gates of the read arbitration follow:

::

    u_slice3/cand_valid (tme_slice)       1.1983
    place12989/Y (BUFx3)                  1.3253
    wire17741/Y (BUFx16f)                 1.5395
    place12988/Y (BUFx3)                  1.6379
    _119014_/Y (OR2x2) ... _119765_/Y (AO21x1), 12 gates
    u_store_port.m_axi_araddr[3]$_DFFE_PP_/D   2.4307 arrival, 1.8492 required

The specification gives this path one cycle, from the slice's request
output register (cycle 6) to the m_axi_ar register (cycle 7), and a capture
register beside the slice's pins would make the decision latency 9 cycles
against the limit of 8 (Section 14). The arbitration itself must therefore be
shallow. The compressor's match paths follow at about -500 ps: an entry, a
32-bit compare, the literal flag, the 8-word prefix count, the select and the
entry's write enable run in one cycle, with fanouts near 300, and the shift
FIFO's pop drives about 2,000 muxes.

3 Changes
=========

Compressor (Section 7.2). The match takes three stages after the FIFO head.
The compare stage compares the head words with the entries, as the write
stage will leave them, and with the 8 words of the beat ahead. The resolve
stage codes the beat from registers, taking a hit from the beat ahead's
literals or from an entry that the beat ahead leaves alone. The write stage
writes the literals one cycle later through 8 lanes. The coding does not
change. The input FIFO is a circular buffer of 8 places with one clock-gated
write per item and a read pointer held in nine copies.

Store port (Sections 8.1 and 14). The round-robin order is held in
registered masks, one flop for each ordered pair of slices, and the terms
from registers and arready are settled apart from the new requests. A new
request only clears the slices behind it and gates the last AND-OR into the
output registers. The decision latency stays 8 cycles.

Each unit was synthesized alone (Yosys, ABC at 1,176 ps on the RVT SS
Liberty) and timed with an ideal clock, the compressor after placement and
the store port with its candidate inputs 700 ps late:

========================  ===================  ===================
Figure                    before               after
========================  ===================  ===================
tme_compress cells        29,141               31,973
tme_compress flops        4,295                5,211
tme_compress worst slack  -561.5 ps (FIFO)     -87.5 ps (row append)
tme_store_port cells      13,445               13,526
cand_valid to a D pin     16 gates, -480.2 ps  6 gates, -85.8 ps
========================  ===================  ===================

The row append path of the compressor is unchanged logic.

4 Checks of the RTL
===================

The bench passes every run with the same records, at 2.00 cycles a line and
a decision in 8 cycles. The repeated line's rate moved from 5.551 to 5.535
cycles a line, because the compressor holds one more beat. Coverage passes
(99.8% of lines, 99.6% of branches at the top).

A differential test of the new compressor against the earlier one (30 seeds
of 1,000 pages, input stalls of 0 to 60%) found no difference in any output
sequence. It caught 4 of 5 planted faults. The fifth, forwarded literals not
gated by the update, is argued unobservable: without an update the resolve
registers hold a beat whose literals the compare stage already sees, or a
flush, after which a page's first beat ignores hits. The test is scratch
work and is not part of the repository.

Sequential equivalence of the new store port with the earlier one was tried
with a miter of both and ABC's PDR through sby. It was undecided: the first
run stopped at its 25-minute limit, and a second one stopped at its 60-minute
limit in frame 9 with 7 of the 23 outputs proved. A planted fault in the
round-robin order fails the miter at step 2. The bench is the
evidence that the read path behaves as before; equivalence is not proved.

The mutant check of the top on the RTL and bench of commit 8f2943e caught
29 of 30 mutants over all modules and 18 of 20 in control logic. The
survivors (9, 95 and 100) are the earlier survivors 6, 95 and 99 under new
numbers, and the README gives why no port shows them. Gate-level simulation
of the new RTL was not run: sign-off runs it on a laid-out netlist, and R25
stops at the global route.

Synthesis of the top (commit a02ae11) gives 83,554 cells, of them 75,648
logic cells with buffers, ties and macros aside (R21: 72,460) and 15,618
flops.

5 Layout
========

The top was laid out on R24's slice with the flow's settings unchanged:
placement (656 s), the tree (1,616 s) and the global route (8 min 45 s),
whose repair was still running when this record was written. The figures
before the repair, against R21's at the same point:

::

    R21   Total  8644564  2769614  32.04%   3 /  0 /    44
          setup WNS -487.4 ps, hold WNS -101.5 ps   (SS)
    R25c  Total  8638596  2958490  34.25%  16 /  2 /  6021
          M2 2727, M3 71, M4 2250, M5 29, M6 929, M7 15
          setup WNS -435.3 ps, hold WNS -119.4 ps   (SS)

==============================  ======================  ======================
Figure                          R21 (global route)      R25c (global route)
==============================  ======================  ======================
setup WNS, SS                   -487.4 ps               -435.3 ps
setup WNS after the tree, SS    -214.4 ps               -193.0 ps
hold buffers of the tree        5,216                   5,789
global route wire length        1.84 million um         1.95 million um
overflow                        44                      6,021
==============================  ======================  ======================

Nearly all the overflow is on the horizontal layers (M2, M4, M6) in x 450
to 560 um and y 0 to 60 um of the strip, where the compressor sits: 5,714
of the 5,993 that the congestion report lists lie there. The flow and the
floorplan are as in R21, so the rise comes from the new match logic, whose
compares with the beat ahead and write lanes add wire in the same place (the
global route's wire length grew by about 112,000 um). The worst path is
still slice 3's cand_valid into m_axi_araddr, now through 10 gates instead
of 16, but with the strip wire and two cells of the crowded region driving
24 fF at 210 ps of slew before repair.

.. image:: img/tme_top_r25_congestion.png

.. image:: img/tme_top_r25_placed.png

The layout picture shows why the region is crowded. The strip's cells fill
x 225 to 650 um at the placement target of 0.60, and the west part of the
strip, about 200 um, holds almost no cells. The compressor cannot be given a
lower density on its own, because the flattened netlist names only its
registers, and a lower target for the whole top raised both the wire demand
and the overflow in R08.

6 R27: a density cap at the compressor
======================================

R27 placed the same netlist again with a partial placement blockage over
x 440 to 570 um and the full strip height, which left 70% of the sites there
to global placement, and removed it before legalization (a trial of
place.tcl, not kept). The tree and the global route followed with the flow's
settings. The cell density in x 450 to 600 um fell from 0.62 to 0.43 to 0.45,
and the cells moved west into x 200 to 350 um. The overflow did not fall:

::

    R27   Total  8639072  3177570  36.78%  18 / 16 /  5991
          M2 2854, M4 2099, M6 804
          setup WNS -295.8 ps, hold WNS -155.4 ps   (SS)

==============================  ======================  ======================
Figure                          R25c                    R27
==============================  ======================  ======================
setup WNS after the tree, SS    -193.0 ps               -148.6 ps
setup WNS, global route, SS     -435.3 ps               -295.8 ps
global route wire length        1.95 million um         2.09 million um
overflow                        6,021                   5,991
overflow in x 450 to 500 um     1,641                   5,278
==============================  ======================  ======================

.. image:: img/tme_top_r27_congestion.png

.. image:: img/tme_top_r27_placed.png

The overflow moved west with the cells and gathered in a band at x 450 to
510 um that spans the strip's full height. The demand there is horizontal
wire that crosses the band, not the cells inside it: the match ties the
FIFO head, the 16 entries and the code register together, and when its cells
spread along the strip their wires cross the same cut. The strip's 59 um
hold about 1,500 M2, 1,230 M4 and 920 M6 tracks across any cut, and the
match needs more. Spreading the cells cannot fix this, and the die is at its
locked area, so the strip cannot grow.

7 What is decided and what is left
==================================

The two-stage match removes the match loop from the timing but does not fit
the strip: detailed routing does not start at 6,021 overflows, so R25 stops
at the global route. R27 shows that a lower cell density does not help,
because the match's wires across the strip's height exceed its horizontal
tracks. A scratch global route of R25c's database with M8 open to signals
(same settings otherwise, not a flow change) ended with no overflow, 1.77
million um of wire and 12.5% of M8 used, which confirms the cause. The
requirements end the top's signal layers at M7 and keep M8 and M9 for power,
so that capacity is not available. What is left is a match with less wiring
across the unit, such as fewer words compared per cycle, which the rate of
Section 13 does not allow at 8 words a cycle without a change to the plan,
or a floorplan that gives the compressor a taller part of the die. The read request
path's logic is shallower, but the slice's late launch (slice clock pin at
628 ps for a capture register at 774 ps) and the strip wire still cost most
of the cycle.

Not run on R25: the detailed route, the final stage, sign-off, flat timing,
scan shift, four-state simulation, the targets script and the hand-off
views.
