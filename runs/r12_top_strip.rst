.. ============================================================================
.. r12_top_strip.rst : one store bus, the wider strip and the top routed
.. ============================================================================

================================================
R12 Top: one store bus, a 59 um strip, rerouted
================================================

1 Runs
======

The top's RTL changed at commits 2a2a003 and 4bc7bc6 (Cottontail-TME
Specification, Sections 7.1, 7.2 and 14; Interface Specification, Section
4.2) and was laid out again against R07's slice views, 4 threads up to
global route and 12 for the detailed router.

- R12a: unit synthesis (Yosys, generic gates) and compressor FIFO depth
  trials on the bench, for the size.
- R12b: trial global route of the first placement on the 59 um strip.
- R12c: placement with each slice's store captures held in a band below its
  store pins (stopped).
- R12d: placement, tree and global route without repair.
- R12e: global route with repair (stopped on GRT-0232).
- R12f: the detailed route on R12d's global route.

2 RTL change
============

Each slice's store outputs are now captured in a register of their own and
the four captures join one chain of kit OR cells (rtl/tme_bus_join.sv)
where the retire unit ORed the four buses into one register. The captures
take the place of that register, so every store beat keeps its cycle: the
bench gives the same figures as before (2.00 cycles a line, decision 8,
5.566 cycles a line for a repeated page). PUSHES (0x18) counts the applied
FREE_PUSHes so that firmware can tell whether a push that a fabric reset
abandoned was applied (second review, case 4).

The candidate request keeps no capture register on the top's side. The
stage plan has no cycle for it, and one more register gives 9 cycles of
decision latency against the locked 8; the path from slice 3's cand_valid
starts at the slice's request output register and ends at the m_axi_ar
output register, each beside its pin, and the read-channel pins now stand
under the middle channel (Section 4).

3 Size
======

The units were synthesized one at a time by Yosys into generic two-input
gates (R12a) to find where the top's cells are.

=================  ========  ==================================
Unit               Gates     Largest part
=================  ========  ==================================
tme_compress       42,477    dictionary match 28,331; FIFO 4,286; packer 4,100
tme_store_port     12,443    write queue, write tags
tme_retire         9,467     256-entry order queue
tme_ingest         5,628     CRC-32C
tme_page_buffer    1,457
tme_dispatch       825
tme_regs           419
tme_free_list      180
=================  ========  ==================================

The match compares 8 words with 16 entries in two fields and lets each entry
pick its literal from 8 words. That network follows from the coding rules
and from one beat a cycle, so it cannot shrink without changing page
records or the rate. The FIFO is set by the retire unit's reservation loop:

=====================  ====================  ==============
Compressor FIFO        cycles a line         adopted
=====================  ====================  ==============
8 places (before)      2.000                 yes
6 places               2.000                 no
5 places               2.542                 no
4 places               2.960                 no
=====================  ====================  ==============

Six places were adopted at first, and the second review (Design Review, case
V1) showed that a mix of half unique and half duplicate lines needs 6.25
places on average, so the FIFO returned to 8. The flow's synthesis gives
79,359 cells at the top with the store captures (76,890 before), and the
size check stays open.

4 Floorplan
===========

R08 found the 50 um strip's horizontal tracks overfilled: four 292-bit store
buses ran from the slices to the retire unit, the read and write channel
pins were spread along 500 um with the read address at the far west end,
and the top's logic filled the strip's middle. The floorplan now follows the
data flow (Cottontail-TME Specification, Section 15.3):

- the strip is 59 um high, so the die is 725.4 x 181.2 um (131,418 um2,
  within the locked 132,000);
- the read channels (r* and ar*, 313 pins) stand under the middle channel,
  where the read data fans out to all four slices and the candidate requests
  of all four meet; the write channels (b*, aw*, w*, 300 pins) end 2 um west
  of the page buffer, where the store bus, the page buffer rows and the
  descriptors end;
- one store bus runs the strip (Section 2).

A trial global route of the first placement on this floorplan (R12b, no
tree, 5 extra iterations) ended with 60 overflows in 73 s, against 7,455
overflows after 10 extra iterations and 12 minutes for R08c on the 50 um
strip:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1527201        528940           34.63%             2 /  0 / 16
    M4             1472414        593749           40.32%             3 /  0 / 32
    Total          8647858       2543783           29.42%             9 /  0 / 60
    [INFO GRT-0018] Total wirelength: 1659634 um

The placer left each slice's store captures between its pins and the
strip's centre: their mean position lay 93 um east of slice 0's store pins,
2 um from slice 1's, 39 um west of slice 2's and 41 um west of slice 3's.
R12c held each slice's captures and their clock gate in a band 8 um high
below its store pins (then 12 um, after the tree's detailed placement found
no site for a clock gate in the 8 um band). Global placement diverged with
the bands (GPL-0998, reverted to an overflow of 0.179), and setup before
repair fell to -786.8 ps at the compressor's dictionary, so the bands were
withdrawn and the captures are placed freely. The captures therefore stand
near, not beside, their slice's pins.

5 Tree and global route
=======================

R12d placed the top again without the bands (placement WNS -79.8 ps after
repair, on slice 0's rst_n) and built the tree with two changes in
flow/cts_top.tcl.

The fabric root gets delay cells until its registers reach the core
registers' mean arrival, for shift mode, where scan_clk drives both trees:

::

    mean register clock arrival core_clk    700.7 ps over 14575 registers
    mean register clock arrival fab_clk     146.6 ps over 123 registers
    fabric root: 7 delay stages of 77.5 ps for 554.1 ps
    mean register clock arrival fab_clk     613.4 ps over 123 registers

The slice clock pins are measured after they are hung, and a late one is
hung again on an earlier tap. The earliest taps within reach arrive at
about 300 ps and the chains add 35 to 120 ps, so slices 0 and 3 stay late:

::

    u_slice0   clock pin  454.6 ps for  406.1 ps, 0 delay stages
    u_slice1   clock pin  419.4 ps for  406.1 ps, 0 delay stages
    u_slice2   clock pin  411.1 ps for  406.1 ps, 0 delay stages
    u_slice3   clock pin  477.0 ps for  406.1 ps, 0 delay stages

The tree stage's hold repair added 8,803 buffers (R08: 7,583). Setup after
the tree read -275.0 ps at SS and +179.6 ps at FF. Global route with 10
extra iterations ended with 34 overflows in 4 minutes 44 seconds, and read
setup -410.5 ps and hold -104.5 ps at SS on its parasitics. The worst setup
path is the core reset into slice 1, whose synchronizer is clocked at
806.7 ps and the slice's clock pin at 399.5 ps:

::

    clock network delay (propagated)              806.7  u_core_reset_sync.u_stage2/CLK
    ... 15 buffers and an inverter across the strip ...
    u_slice1/rst_n (tme_slice)                   1713.4  data arrival time
    clock network delay (propagated)              399.5  u_slice1/clk
    library setup time                           -294.2
                                                 -410.5  slack (VIOLATED)

R12e turned the repair after global route on for the top. repair_design
ran, but the incremental global route after it stopped on GRT-0232 (routing
congestion too high), so the repair stays off and the detailed route
started from R12d's global route.

6 Detailed route
================

The detailed route ran four passes at 12 threads in 88 minutes on R12d's
global route (peak about 29 GB with the machine's other jobs):

::

    pass 0   107,668 violations
    pass 1    58,002
    pass 2    59,876
    pass 3    31,528

R08d ended its two passes with 173,071 markers. The final stage, the GDS,
the top's sign-off, flat timing and the targets script were not run on this
route, so the top's rows in signoff/pending still give R09's sign-off
figures. The congestion map of R12d's global route is
runs/img/tme_top_r12_congestion.png; the slices show as full because their
abstracts block M1 to M6 over the whole outline.

7 Not run and open
==================

- Final stage, GDS, sign-off and own checks of the R12 top.
- The top was laid out against R07's slice views, not R11's.
- The repair after global route (GRT-0232 in its incremental route), the
  core reset's clock placement, and a trunk for the core tree.
