.. ============================================================================
.. r21_top_reset_registers.rst : top on the new RTL and R20's slice, to global route
.. ============================================================================

==============================================================
R21 Top: reset registers and kept names, placed, tree, route
==============================================================

1 Run
=====

R21 lays out the top from synthesis on the RTL of commit 387dbe8, which adds
one reset register per slice, with the synthesis settings of commit 5a93a6e,
which keep every RTL register apart and under its own name. The slice is
R20's: its placed abstract for synthesis and placement, and its routed views
for the tree and the global route. The scripts are those of commit 88766c0.
The tree stage ran through its own calls of its three sessions for the first
time (1,596 s). The global route's repair (GROUTE_REPAIR=2) was still running
when the first part of this record was written. R21b is the repaired global
route, and R21c its detailed route, final stage and sign-off (Sections 6
and 7).

2 Synthesis and placement
=========================

Synthesis took 211 s and gave 80,145 cells (72,460 logic cells, buffers and
ties aside, against 72,349 at the last synthesis). On this netlist the rtl
check of sign-off passed all 7 of its items (scratch configuration on the
synthesized netlist, 333 s), where the last synthesis had 4,242 of 14,665
registers differing. No layout holds this netlist's check yet.

The four reset registers are kept apart, and placement puts each under its
slice's rst_n pin:

::

    reset register slice_reset\[0\]$_DFF_P_         under u_slice0 rst_n at x 89.5 um
    reset register slice_reset\[1\]$_DFF_P_         under u_slice1 rst_n at x 268.8 um
    reset register slice_reset\[2\]$_DFF_P_         under u_slice2 rst_n at x 448.1 um
    reset register slice_reset\[3\]$_DFF_P_         under u_slice3 rst_n at x 627.4 um

Placement ended at setup -67.1 ps on placement estimates.

3 Tree
======

The aim's fifth pass on the trial route:

::

    pass 5: core registers 828.0 to 1070.6 ps, mean 867.5 ps, ungated mean 864.8 ps,
            gate groups 855.7 to 946.4 ps
    pass 5: u_slice0  clock pin  552.6 ps for  562.0 ps
    pass 5: u_slice1  clock pin  567.6 ps for  562.0 ps
    pass 5: u_slice2  clock pin  569.2 ps for  562.0 ps
    pass 5: u_slice3  clock pin  562.5 ps for  562.0 ps
    pass 5: u_page_buffer.u_high.u_macro  -55.0 ps, late, left
    pass 5: u_page_buffer.u_low.u_macro   -39.4 ps, late, left

The slices hang within 10 ps of their target and the gate groups spread by
91 ps (R19a: 69 ps). The page buffer SRAMs stay 39 to 55 ps late. The hold
repair in the tree's last session inserted 5,216 buffers (R17: 5,068). After
the tree, on placement parasitics:

::

    corner SS
    setup WNS -214.4 ps, hold WNS 9.4 ps
    corner FF
    setup WNS 233.3 ps, hold WNS 5.1 ps
    tns max -71433.1

4 Global route before repair
============================

The global route left 44 overflows, 24 on M4 and 19 on M6 (R19b: 15). Before
its repair it read setup -487.4 ps and hold -101.5 ps at SS, and hold
-136.9 ps at FF (R19b: -431.9 and -99.6 ps at FF). The worst setup path runs
from the compressor's match entry valid bits into its first stage:

::

    913.6  913.6   clock network delay (propagated)
    526.9  234.8 1148.4 ^ u_compress.u_match.entry_valid[11]$_SDFFE_PP0P_/QN (SDFHx1)
    267.2  287.6 1436.0 v _088331_/Y (INVx1_ASAP7_75t_R)
    438.6  262.2 2043.8 ^ _108423_/Y (OAI21x1_ASAP7_75t_R)
    797.1 1973.1   clock network delay (propagated)
    -483.1   slack (VIOLATED)

The launching register is clocked 116 ps after the capturing one, and two of
its gates see slews over 400 ps before the repair.

The reset's paths, read on the tree with placement parasitics at SS, all
meet (R17 missed the path into slice 3's rst_n by 185.6 ps):

======  ==========================  ================================
Slice   reset register to rst_n     synchronizer to reset register
======  ==========================  ================================
0       +106.2 ps                   +714.3 ps
1       +268.2 ps                   +807.7 ps
2       +265.9 ps                   +711.8 ps
3       +242.7 ps                   +521.4 ps
======  ==========================  ================================

5 Repair after global route
===========================

The repair buffered 1,580 nets for slew, load and length (2,218 buffers),
then repaired hold at 3,818 endpoints with 39 buffers and 110 resized cells,
which stopped at -31.1 ps. Its incremental route ended with congestion
(GRT-0115). After the repair, on the global route's parasitics:

::

    after repair, corner SS
    setup WNS -440.3 ps, hold WNS -0.6 ps
    after repair, corner FF
    setup WNS 161.2 ps, hold WNS -28.2 ps
    tns max -240936.3

.. image:: img/tme_top_r21_congestion.png

The congestion map of the repaired global route shows the strip crowded from
the middle channel to the page buffer, where the ingest bus, the compressor
and the store bus meet, and light west of slice 1.

R17b, on the old RTL and R14b's slice, read -331.6 ps and -25.6 ps. The
setup miss still comes from the compressor's match logic and the spread of
the clock-gated groups, which the reset registers do not touch.

6 Detailed route and final stage (R21c)
=======================================

The router's four passes on the repaired global route took 8,921 s at 12
threads and peaked at 32.4 GB:

::

    R17c route  (four passes, R14b's slice)                    51,800
    R21c route   148,968   98,068   99,678   70,715

The second and third passes did not reduce the count. The router's report
lists 39,611 of the markers (the file stops at 10,000 of a type), and 36,291
of those lie in x 450 to 550 um and y 0 to 100 um, where the compressor's
match logic sits. The final stage's report, on its own extraction:

::

    setup WNS SS     -581.6 ps
    setup TNS SS     -633892.1 ps
    setup WNS FF     99.2 ps
    hold WNS FF      -41.1 ps
    hold WNS SS      -21.3 ps
    std cells        99814 (taps 8776, fill 171542 apart)
    buffers          32804
    flavours         LVT 28687, RVT 62464, SLVT 8663 (8.7%)
    utilization      31.8% of the core less macros

.. image:: img/tme_top_r21_routed.png

7 Sign-off (R21c)
=================

The top's sign-off ran whole on the final layout with ``--record`` (``signoff
run -j 3 --record signoff/tme_top.toml``, 2 h 20 min beside the slice's
routes), on R20's slice views and GDS. It ended SIGNOFF FAIL with 20 checks
passing:

::

    SIGNOFF FAIL tme_top-base (not signed off): 20 passed; failed: rtl, levels;
    open: size, routing, drc, lvs, slack, clocks, electrical

============  ========  =====================================================
Check         Result    Figure
============  ========  =====================================================
rtl           pass      7 of 7 items on the final netlist; 96 of 47,463
                        compare points rest on random cycles (u_ingest
                        line entries); the pending row is removed
levels        fail      the slice's sign-off does not pass; new pending row
bench         pass      16 of 16 (2.00 cycles a line, decision in 8 cycles)
coverage      pass
mutants       pass      survivors 6, 11, 95, 99 and 109 as before
gatesim       pass      22 of 22 on the final netlist
equiv         pass
crossings     pass      10 of 10
ir            pass      1.95% (slice 0.39% in R20b)
size          open      73,102 logic cells against at most 48,000
slack         open      setup -581.6 ps at SS, hold -39.4 ps at FF
clocks        open      clock slew 200.3 ps at TT (16 pins), port skew 72.2 ps
electrical    open      635 slew pins at SS, 263 at TT, 264 at FF
routing       open      37,971 rule violations, 19,070 shorts
lvs           open      607 shorts
drc           open      8,150 judged markers on 278 of 1,387 windows
============  ========  =====================================================

The worst setup path now starts at slice 3's cand_valid, which the top reads
from the slice's timing view (534 ps from the slice's clock pin into about
30 fF of strip wire) and takes through about twelve gates of the store port's
read arbitration into m_axi_araddr. cand_valid has no capture register beside
the slice's pin, and the plan's latency (Section 14) gives the candidate
request one cycle from the slice's output register to the AR register. The
compressor's match paths follow. On the global route the compressor's paths
were the worst (-440.3 ps), and routing added about 140 ps to the strip's
long nets.

The record check's figures now hold R21c's, among them 14,876 excepted
endpoints (R09: 194). Most are the D pins of the scan flops that the shift
mode's constraints cut (every scan flop takes SI there), which the top's
netlist now has in full.

8 Not run
=========

The flat timing check (the script of ``make flat-timing``, run by hand
after it failed on its planted fault) read R21c with R20's slices flat and
fails, in step with sign-off:

::

    mode   corner  setup WNS   setup TNS    hold WNS  hold TNS  unannotated
    func   SS       -586.1    -635873.4      -38.5     -882.6            3
    func   FF         80.6          0.0      -39.4    -2563.0            3
    shift  SS       6347.7          0.0       23.7        0.0            3
    shift  FF       6783.5          0.0      -43.6    -1348.2            3

The top's scan shift, four-state and targets checks and its hand-off views
were not run on R21c. The top was not rebuilt on the slice of
R23, whose views differ from R20's that its tree was hung on.

