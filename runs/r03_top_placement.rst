.. ============================================================================
.. r03_top_placement.rst : first placement of the top level
.. ============================================================================

===============================
R03 Top level placed, full size
===============================

1 Runs
======

The top was placed with the placed slice's abstract (LEF and one Liberty view
a corner) in its four slice sites, 4 threads. Two runs decided something.

- R03a: the stage scripts before setup repair was added to placement, with
  repair_design limited to 100 um wires. Detailed placement after
  repair_design first failed (DPL-0036) on two wire repeaters of the ingest
  bus that found no free site within the default displacement in the middle
  channel; the run was repeated with a wider legalization window and then
  completed.
- R03b: ``make flow-place`` on a clean clone of commit ffab7ad: repeaters at
  most 150 um apart, setup repair after repair_design, the wider
  legalization window, and slice sites on a pitch rounded to the placement
  grid. It completed: scan stitching took 268 s and placement 494 s.

2 Results
=========

The table gives the top's figures after placement, at SS in the functional
mode with ideal clocks.

=========================  ==================  ==================
Figure                     R03a                R03b
=========================  ==================  ==================
outline                    724.1 x 172.0 um    724.1 x 172.0 um
standard cells             86,617              82,070
flops, all on chains       13,806              13,806
setup WNS                  -372.2 ps           +0.1 ps
setup TNS                  -43,298.6 ps        0.0 ps
hold WNS (ideal clocks)    +10.9 ps            +13.2 ps
widest slice channel       12.26 um            11.83 um
SLVT share                 10.9%               11.6%
=========================  ==================  ==================

3 Worst paths (R03a)
====================

Every failing endpoint lies in the retire unit or the compressor's
dictionary. The worst path starts at the ingest's line buffer, passes the
dispatch decision into the retire unit's order queue push, and ends at the
queue's head register:

::

    Startpoint: u_ingest.line_read_pointer$_SDFF_PP0_
    Endpoint:   u_retire.head_zero$_DFF_P_
     144.6  144.6 ^ u_ingest.line_read_pointer$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
      49.0  656.6 v wire15800/Y (BUFx12f_ASAP7_75t_R)
     ...
      76.7 1137.1 v wire15682/Y (BUFx16f_ASAP7_75t_R)
     116.0 1253.1 ^ _092182_/Y (XOR2x2_ASAP7_75t_R)
     ...
      47.1 1459.4 ^ wire15575/Y (BUFx12f_ASAP7_75t_R)
            1480.0   data arrival time
            -372.2   slack (VIOLATED)

The next endpoints are the order queue's count and head pointer (-336 to
-141 ps), the retire requests to the slices (-199 to -108 ps) and the
dictionary entries of the compressor (-129 to -88 ps).

4 Diagnosis and fix
===================

The order queue push depends, in the same cycle, on the ingest's buffer state
and the dispatch's slot credit decision, and its head register reads a 256
entry queue through a wide multiplexer; the wire repeaters on the path show
that ingest, dispatch and retire sit far apart in the strip. The compressor's
dictionary loop (compare, literal count, insert) met timing without wires but
not once placed. R03b added setup repair after repair_design and allowed
repeaters every 150 um; the top then meets placement timing (+0.1 ps, no
failing endpoint), and the worst path moved to the m_axi_bready output
(616 ps of its budget used). The margin is nil, so the RTL fixes stay
planned: register the order push between dispatch and retire, keep the
queue's next head in a register one entry ahead, and split the dictionary
insert select from the compare. Placing the retire unit beside the dispatch
at the strip's centre shortens the rest. R03b still has 28 pins up to 11 ps
over the 320 ps slew limit, which the clock tree stage's repair must clear.

R03b's layout, the slices in a row along the north edge and the strip below:

.. image:: img/tme_top_placed.png

5 Not run
=========

Clock tree, routing, extraction and sign-off timing were not run on the top.
