.. ============================================================================
.. r15_top_reset.rst : top rebuilt on R14's slice, core reset distribution
.. ============================================================================

==================================================
R15 Top: rebuilt on R14's slice, the core reset
==================================================

1 Run
=====

The top was rebuilt from synthesis on a new machine with the stage scripts
of commit ef6e535 up to the tree and of commit af22eba from global route
on, 4 threads up to global route and 12 for the detailed router. It was
synthesized and placed against R14a's placed slice abstract and built its
tree with R14a's routed slice views. From global route on it read R14b's
views, which have the same outline, pins and clock tree (Section 2 of the
R14 record). The detailed route ran two passes (make FLOW_DRT_PASSES_tme_top=1)
where the committed setting gives four, to leave time for the final stage
and sign-off in the same working day.

Changes against R12:

- the core reset synchronizer moves to the middle of the reset's loads and
  is clocked 200 ps early, and the placement's buffer tree on the reset is
  taken out (Section 2);
- the scan chains are put in clock order after the tree (windows of 32 by
  falling arrival, as in R14b);
- no pin hangs on another pin's clock chain buffer;
- the repair after global route runs for slew, load and hold, with
  -allow_congestion on its incremental route; setup is not repaired there.

2 Cause and result: the core reset
==================================

R12's worst path was the core reset into slice 1: the synchronizer sat
near its port, and its release crossed the strip through 15 buffers.
Moving the synchronizer to the middle did not help, because the repair after
the tree buffered the reset's 1,990 loads as one chain of repeaters along
the strip:

::

    669.1  u_core_reset_sync.u_stage2/CLK (clocked 200 ps early, as set)
    ... 11 BUFx6f and an INVx8 on the way out of the middle ...
    ... 10 BUFx16f, each driving 14 to 64 loads along the strip ...
   2187.4  u_slice0/rst_n, data arrival time
   -773.2  slack (VIOLATED), after the tree at SS

Most of the top's failing endpoints after the tree start at the same
synchronizer. The inverter in the reset's tree, which placement had put near
the old place, also stayed where it was.

The fix, commit fd29f9a and not yet used by a whole run, moves the tree's
inverters with the synchronizer and splits each reset net's loads by 40 um
of x into groups, each driven by a tap buffer at its centre, so that the
repair buffers a trunk of 24 taps. On R15's placed database with ideal
clocks, the slices' rst_n then arrive 269 to 563 ps after the
synchronizer's clock, and the worst path from it has +59.5 ps:

::

    u_slice3/rst_n (tme_slice)            710.3  563.3  147.1 (MET)
    u_slice0/rst_n (tme_slice)            710.3  477.8  232.5 (MET)
    u_slice2/rst_n (tme_slice)            710.3  373.3  337.0 (MET)
    u_slice1/rst_n (tme_slice)            710.3  269.4  440.9 (MET)

A probe of the tree stage with the taps, on R15's placed database and with
R14b's views, stopped before the hold repair and read setup -197.6 ps at SS
(hold -163.8 ps at FF, not yet repaired), where R15 read -757.2 ps. The
slices' rst_n then have +297.9 to +533.1 ps. The worst path is slice 3's
cand_valid into the store port's request arbitration, launched by slice 3
hung at 676.0 ps against its target of 529.7 ps (Section 3):

::

    676.0  u_slice3/clk (tme_slice), clock network delay (propagated)
   1081.5  v u_slice3/cand_valid (tme_slice)
    ... 4 buffers across the strip, 15 gates of the arbitration ...
   2046.2  ^ u_store_port.g_request[0].write_pointer$_SDFF_PP0_/D
   -197.6  slack (VIOLATED)

3 Tree
======

The slices were hung by their routed views' insertion, the core reset
synchronizer 200 ps before the core registers' mean arrival (831.0 ps):

::

    u_slice0   clock pin  483.8 ps for  518.3 ps
    u_slice1   clock pin  508.6 ps for  518.3 ps
    u_slice2   clock pin  583.8 ps for  518.3 ps
    u_slice3   clock pin  677.0 ps for  518.3 ps
    u_core_reset_sync.u_stage2     clock pin  664.8 ps

Slices 2 and 3 hang 66 and 159 ps late. The earliest tree buffer near them
arrives at 366 ps, and their chains of 4 and 6 buffers across 395 and
575 um add more than the estimate. The page buffer SRAMs hang on chains of
7 buffers across about 650 um for the same reason, and come late against
the flops that write them. Both call for a trunk along the strip, which the
tree still lacks.

The chains in clock order grew from 44.7 mm (placed) to 69.7 mm. The hold
repair found 4,493 endpoints, worst -185.3 ps at the page buffer's write
data, and ran about an hour to insert 51 buffers and resize 73 cells before
it stopped (RSZ-0064) at -22.7 ps on the page buffer's chip enable. After
the tree the top read -757.2 ps setup at SS and -29.0 ps hold at FF, with
817 failing endpoints at SS on the tree database. The worst ones are the
slices' rst_n and registers with a synchronous reset (page_count,
push_count, the command synchronizer). The three paths read in full start
at the core reset synchronizer (Section 2).

4 Global route
==============

The global route ended with 40 overflows (M4 18, M6 21, M2 1) in 7 minutes
54 seconds, and read setup -1,400.4 ps and hold -123.0 ps at SS before
repair. The congestion map shows the strip's upper half full from x 100 um
to the east end, and the channel between slices 1 and 2:

.. image:: img/tme_top_r15_congestion.png

The repair then inserted 1,730 buffers on 1,349 nets for slew, load and
wire length. Its hold repair found 2,245 endpoints (worst -121.0 ps at
u_retire.capture[297]), ran about an hour for 48 buffers and 46 resized
cells, and stopped (RSZ-0064) at -80.5 ps. The incremental route ended
with congestion but did not stop on GRT-0232, with -allow_congestion.
After repair the top read setup -1,257.4 ps and hold -45.1 ps at SS, and
hold -58.6 ps at FF. The stage ended too late in the working day for a
detailed route, so R15 has none.

5 Not run and open
==================

- Detailed route, final stage, GDS and sign-off of the top: not run in this
  pass (R15b's global route is the last stage). The top's pending rows keep R09's sign-off figures.
- The reset taps (commit fd29f9a) were checked at placement only.
- The tree's hold repair took an hour for 51 buffers; the late page buffer
  SRAMs and slices 2 and 3 are its cause, and a trunk is the fix that the
  plan asks for.
- The chains in clock order added 25 mm of wire to the crowded strip; at
  the top they may cost more routing than the hold buffers they save.
