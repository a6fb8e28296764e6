.. ============================================================================
.. r31_top_hold_padding_route.rst : the top's hold padding, route and sign-off
.. ============================================================================

===============================================================================
R31 Top: hold padded at the global route, routed, finalized, sign-off run whole
===============================================================================

1 Runs
======

R31 continues R30 on the same machine and build: the top on the RTL of
commit fdc7e31 and R30a's slice views. Its repair at the global route ran
from R30's saved route before repair (groute_unrepaired.odb, made with the
scripts of commit 67551d4, whose slice aim left slices 0, 1 and 3 45 to 51
ps late), with the groute.tcl of commit 0ac8ba6, in the stage's own resume
session (GROUTE_RESUME=1, 4 threads). The aim of commit 2a0a531 was
therefore not run. The detailed route (12 threads, two passes), the final
stage, the GDS and the reports ran with the scripts of commit 0def739, each
by the command that its make rule runs, started by hand, since make would
have rebuilt the slice (its stamps name settings that changed after R30a)
and the top's route from the tree. The final report took its route from
FINAL_FROM=routed, as the rule's missing stamp would have named it.

2 Hold at the global route
==========================

R30's hold repair (repair_timing -hold) found 1,651 endpoints under the
margin and printed nothing past its first iteration in 88 minutes; R29's
ended in 65 minutes with 10 buffers. Read on the saved route, the misses are
clock skew inside the core tree: the retire capture registers' gated
leaves reach their flops up to 170 ps after the compressor's registers at
FF (a BUFx8 leaf under slice 3's capture gate takes 114.5 ps there), and the
paths into them are short: 531 scan links (worst -104.0 ps) and 688 D pins,
most of them the slices' store data into the capture registers (worst
-72.3 ps, with 727 to 944 ps of setup slack at SS), besides 285 macro data
pins within a few ps of the margin.

The stage now pads each endpoint under the margin (8 ps, padded to 12) with
a chain of HB4xp67 delay cells at its pin, sized from its own miss at 30 ps
a cell at FF, as long as its setup slack keeps 20 ps at 80 ps a cell at SS;
the timing is read once a round, a padded pin that then misses setup gives
its nearest cell back, and no resizer repair follows in the same session
(a repair after an ended incremental route stops on EST-0104). From the
stage's log:

::

    repair_design: 975 slew, 2 capacitance and 1,252 long wire violations,
                   2,482 buffers inserted in 1,746 nets, 89 cells resized
    repair_timing -setup: ends at +18.4 ps on u_store_port.m_axi_araddr[10]
    hold padding round 1: 1968 endpoints, 2402 delay cells, 43 short of setup room,
                          hold WNS -20.1 ps at FF, setup WNS -1.7 ps at SS
    hold padding round 2: 19 endpoints, 20 delay cells, 39 short of setup room
    hold padding round 3: 0 endpoints
    after repair, corner SS: setup WNS -1.7 ps, hold WNS -1.0 ps
    after repair, corner FF: setup WNS 215.1 ps, hold WNS -20.1 ps

The padding took about four minutes. No padded pin missed setup, so the
1.7 ps at SS lies elsewhere; it was not traced. The 39 endpoints short of
setup room keep their hold misses (-20.1 ps at worst). A first run of the
same stage, with the repair's hold pass after the padding, stopped on
EST-0104 and saved nothing. The incremental route after the repair wrote
no congestion report, so the overflow after repair was not read.

The cell area in 10 um bins (standard cells by their centres, a script of
the run that is not in the repository) rose from 64% in the densest bin at
placement to 81% on the repaired route, at x 420 to 450 um, the
compressor's region; 23 bins are over 70% (placement: none) and 64 over
60% (25).

.. image:: img/tme_top_r31_congestion.png

.. image:: img/tme_top_r31_grouted.png

3 Detailed route
================

The detailed route ran on the repaired route at 12 threads. A run of four
passes was stopped in its first pass, at 83,539 violations after 30% of its
work (13 minutes), since four passes would have taken about four hours; the
route that was kept ran two passes (commit 0def739):

::

    [INFO DRT-0199]   Number of violations = 273279.   (pass 0, 58 min 0 s)
    [INFO DRT-0199]   Number of violations = 198566.   (pass 1, 60 min 40 s)
    peak memory 33,013 MB; total wire length 1,765,452 um

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0   4549      0   3905      0    532      0
    EOL                  0   7018      0   5580      0   3901      0    719      0    234
    Metal Spacing      347   5780      0   9199      0   4531      0    675      0    291
    Short                0  35751   2286  12149    307  20489    213   1082     47   2316
    eolKeepOut           0  26971      0  18409      0  24481      0   3756      0   1336

R29's two passes, on the denser placement at 0.60, left 283,730 and 205,951,
so the lower density gained about 4% and no convergence. The router's
marker file holds at most 10,000 markers of a kind (53,500 in all); by x,
they lie from 100 to 600 um of the strip, 4,800 to 7,100 in each 50 um
from 150 to 450 um, and 11,675 at 450 to 500 um, the compressor's region.
The cells stand at up to 81% of a 10 um bin there (Section 2). The strip
under the slice row, 66 um tall, does not route this netlist of 79,336 logic
cells; the plan's 32,000 (limit 48,000) is what it was drawn for.

4 Final stage and sign-off
==========================

The final stage read the routed database (fill, netlist, DEF, extraction),
and the GDS merged R30a's slice. From the final report (the flow's, on its
extraction, functional mode):

::

    setup WNS SS     -179.4 ps
    setup TNS SS     -30986.0 ps
    setup WNS FF     172.1 ps
    hold WNS FF      -52.6 ps
    hold WNS SS      -73.2 ps
    std cells        103645 (taps 7370, fill 174157 apart)
    flops            16269
    buffers          30504
    flavours         LVT 32006, RVT 61942, SLVT 9697 (9.4%)
    cell area        16235.5 um2 with taps
    utilization      33.2% of the core less macros

The slice's sign-off ran whole again on R30a's layout first (`signoff run
-j 4 signoff/tme_slice.toml`, SIGNOFF PASS, 29 checks), so that the top's
levels check reads a passing run of the slice at its own place. The top's
sign-off then ran whole with --record (`signoff run -j 12 --record
signoff/tme_top.toml`, on the final layout and R30a's views and GDS):

::

    SIGNOFF FAIL tme_top-base (not signed off): 20 passed; failed: rtl, levels;
    open: size, routing, drc, lvs, slack, clocks, electrical

============  ========  =====================================================
Check         Result    Figure
============  ========  =====================================================
rtl           fail      1,272 of 15,836 registers' next states differ from
                        the RTL (the compressor's match: entry_full and
                        entry_upper of word 1 and others); 888 RTL registers
                        unmatched, among them the compressor's s1_index
levels        fail      only because the pending row of R21c stood with
                        nothing under it; with the row removed it passes
                        (``--only levels``, 12 s)
bench         pass      16 of 16
coverage      pass
mutants       pass
gatesim       pass      22 of 22 on the synthesized and the final netlist
equiv         pass      the final netlist equals the synthesized one
crossings     pass      10 of 10
ir            pass      1.92% (VDD), 1.91% (VSS)
size          open      79,336 logic cells against at most 48,000
slack         open      setup -179.4 ps at SS (771 endpoints), output setup
                        -141.5 ps on slice 3's scan_out; hold -52.2 ps at
                        FF (363), -73.2 ps at SS (27), -23.6 ps at FF in
                        shift mode (28)
clocks        open      clock slew 136.1 ps at TT on 21 pins; port skew
                        passes
electrical    open      337 slew pins at SS, 121 at TT, 155 at FF
routing       open      140,911 violations, 64,939 shorts; no open net
lvs           open      1,526 shorts
drc           open      20,334 judged markers in 18 rules on 270 of 1,349
                        windows
============  ========  =====================================================

The worst setup path runs from u_retire.capture[139] into the store port's
stored write data (u_store_port.g_line[6].stored_data[105]); slice 3's
cand_valid, R21c's worst, no longer leads. The worst hold paths start at the
core reset synchronizer's second stage, which the tree stage hangs 200 ps
ahead of the registers so that its release reaches the slices, and end at
the store port's order registers; whether the padding left them for want of
setup room was not read.

The rtl check fails where R21c's passed on the earlier RTL. The equiv check
proves the final netlist equal to the synthesized one, so the difference
lies between the RTL and its synthesis. The registers named are the
compressor match's resolve-stage registers, which a clock gate drives
(u_resolve_gate), and the compare-stage index register s1_index that the
check could not match. Whether this is a fault of synthesis or of the
check's register matching was not looked into; the bench passes on the RTL
and on both netlists.

Flat timing (`scripts/flat_timing.sh`, which first failed on its planted
fault) read the top and R30a's four slices flat:

::

    mode   corner  setup WNS   setup TNS    hold WNS  hold TNS  unannotated
    func   SS       -179.4     -37834.0      -73.2     -387.5            4
    func   FF        147.4          0.0      -52.2    -8103.5            4
    shift  SS       6504.0          0.0       28.7        0.0            4
    shift  FF       6808.1          0.0        5.5        0.0            4

It fails in every row, in the shift rows on the 4 drivers whose nets are not
fully annotated.

.. image:: img/tme_top_r31_routed.png

5 Not run
=========

- The slice aim of commit 2a0a531: R31 repaired R30's saved route, made
  with the aim of commit 67551d4.
- The top's scan shift, four-state and targets checks, the hand-off views
  of the top, and ECO 2 on the routed top.
- The overflow after the repair at the global route: its incremental route
  wrote no congestion report.
- The cause of the rtl check's failure and of the clock slew on 21 pins.
