.. ============================================================================
.. r08_top_second_pass.rst : top congestion, spread trial and routed pass
.. ============================================================================

====================================================
R08 Top second pass: congestion, spread trial, route
====================================================

1 Runs
======

The top was synthesized again with R07's cell list and placed against R07's
slice views, 4 threads up to global route and 8 for the detailed router.

- R08a: R06c's congestion report read by place (no run).
- R08b: placement at a target density of 0.42 instead of 0.60, its tree, and
  a global route of its placement (trial, before the tree).
- R08c: placement at 0.60 again, the tree without setup repair, global route
  with 10 extra iterations and no repair.
- R08d: two detailed route passes on R08c, fill and GDS; then `signoff run
  signoff/tme_top.toml --only` on the layout and timing checks (not a whole
  run) and the flat timing script.

2 Where R06c overflowed
=======================

R06c's congestion report lists 14,244 gcells over capacity. Summed by place
(overflow per 50 um of x and 20 um of y, die origin at the south-west):

::

    y\x   350   400   450   500   600   650
    160   779     1     0     0     0     0
    140  1035   586   602   422     0     0
    120   324   449   476   298     0     0
    100   146   508   932   589     0     0
     80    25   523  1323   708     0     0
     60    35   728  1422   377     0     0
     40    61   325  1301   122    54     9
     20     2     2   820     0    25    15
      0     0     0  1043     1    21     7

12,452 of the gcells have no capacity at all and lie above the strip (y
above 55 um) between x 354 and 534 um, over slice 2 and the middle channel
beside it, where the top has only M7, which runs north to south. The nets that cross them are strip nets: the forty worst join cells
and slice pins at y 2 to 55 um, between x 360 and 550 um, such as the line
broadcast repeaters (wire16593 at x 502 um to slice 2's line_data[67]) and
the store port's write data. Global route pushed them over the slice because
the strip's own horizontal tracks (M2, M4, M6 over about 50 um) were full
there; the placement had packed the strip's cells at 0.60 into its middle
and east and left the west third nearly empty.

3 Spread trial
==============

R08b placed the top at 0.42, so that its cells fill the whole strip
(runs/img/tme_top_placed_r08b.png). It made things worse on both counts:

=========================================  =============  =============
Figure                                     R06 (0.60)     R08b (0.42)
=========================================  =============  =============
setup WNS after placement repair           +0.1 ps        -4.2 ps
mean register clock arrival, SS            720.2 ps       857.5 ps
setup WNS after the tree, before repair    -243.1 ps      -457.6 ps
failing endpoints after the tree           557            3,386
global route wire demand                   3.27 million   3.81 million
global route overflow                      20,831         51,937
=========================================  =============  =============

R08b's global route figures are from its placement, before the tree and its
hold buffers (R06's are after them), so the trial understates its overflow.
Spreading the cells lengthened every bus and the tree, and the strip's
horizontal capacity, not its density, binds. The setup repair after R08b's
tree had not passed its first 200 of 3,386 endpoints after 55 minutes and
was stopped; the worst endpoints are clock-gate enables, whose gates are
clocked about 450 ps before the registers that launch the enables
(u_compress.u_spill_gate.u_icg/ENA at -457.6 ps).

R08c goes back to 0.60.

4 Routed pass
=============

R08c placed at 0.60 with +2.8 ps of setup slack. Its tree took 27 minutes
with no setup repair: mean register arrival 684.8 ps at SS over 13,682
registers, the slices hung at 399.2 ps (chains of 1 to 3 BUFx12f), 7,583
hold buffers, setup -246.7 ps at SS and hold +3.4 ps at FF on placement
estimates.

Global route took 12.4 minutes with 10 extra iterations:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1356738        588560           43.38%             6 /  1 / 2843
    M3             1785857        683624           38.28%             2 /  6 / 175
    M4             1311082        657674           50.16%             4 /  0 / 2408
    M5             1304191        387720           29.73%             2 /  2 / 76
    M6             1000532        470870           47.06%             3 /  1 / 1905
    M7             1013759         91414            9.02%             1 /  2 / 48
    Total          7772159       2879862           37.05%            18 / 12 / 7455

The demand fell from 3.27 to 2.88 million against R06c, and 4,894 of the
5,246 gcells over capacity now lie in the strip itself and only 135 over
the slices; 4,037 of the 7,455 overflows lie between x 400 and 500 um,
below slice 2 (which units' nets they are was not read). Timed on the global routes without repair, setup is -456.2 ps at SS
and -36.8 ps at FF, hold -84.5 ps at SS and -91.5 ps at FF. The worst setup
path is R06's: slice 3's cand_valid (432 ps after the slice's clock pin)
crosses about 300 um of strip in four repeaters to the store port and then
passes 15 gates of arbitration before m_axi_araddr[12]; the slice output is
not captured next to its pin as the architecture's port rule asks.

Two detailed route passes (-droute_end_iter 1) on 8 threads took 89
minutes and ended with 229,442 and 173,071 markers; the final stage counts
53,489 router markers in the consolidated report, and sign-off's routing
check 94,909 rule violations. The final stage took 70 s and the GDS 22 s
(runs/img/tme_top_routed.png).

`signoff run signoff/tme_top.toml --only placement,macros,grid,routing,
structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,power,ir` took 1,265 s: 10 passed, 6 failed.

::

    PASS placement, grid, structure, parasitics, corners, power (202.6 mW at TT),
         ir (1.87% at u_slice2), exceptions, constrained, sdc
    FAIL slack setup/func/SS: -0.71369 ns, u_slice3/cand_valid to
         u_store_port.m_axi_araddr[14]$_DFFE_PP_/D; 5398 of 30638 endpoints miss
    FAIL slack hold/func/SS: -0.12676 ns, u_compress.page_valid$_SDFF_PP0_/QN to
         u_page_buffer.out_data[56]$_DFF_P_/SI; 801 endpoints miss
    FAIL electrical slew/func/SS: 7823 pins over; worst u_core_clock_mux.u_mux/A2 0.9188 ns
    FAIL clocks port_skew/func/SS: 60.7 ps (at most 58.8), 5 of 1225 port registers;
         slew/func/TT 121.75 ps at u_ingest.beat_read_pointer[0] (at most 60);
         port_skew/shift/SS 711.9 ps (at most 500), 76 of 1302 port registers
    FAIL routing: 94,909 rule violations
    FAIL macros lef/tme_slice: 12 differences from the LEF that the layout was made with
         (obstructions on the implant layers LVTN, LVTP, RVTN, RVTP, SLVTN and 7 more)
    FAIL crossings: 17 unlisted crossings from u_slice*.cand_entry[5], the slices'
         constant output bit, seen as asynchronous at the top; u_regs.core_alive
         matches no listed crossing

Not run at the top: lock, design, bench, coverage and mutants (run before
with `--only`: all pass; size fails, 69,984 cells against at most 48,000),
gatesim, equiv, rtl, antenna, drc, lvs and record. A whole run did not fit
in this pass: drc and lvs read the flat GDS of the top and its four slices,
and the mutant check alone took 1,843 s.

The flat timing script (both netlists, SPEFs, one corner a session) read:

::

    mode   corner   setup WNS      setup TNS   hold WNS       hold TNS
    func   SS          -720.8     -1289770.5     -126.8       -23952.2
    func   FF          -117.0        -6273.0     -154.3       -81365.4
    shift  SS          6250.1            0.0     -640.7       -41621.8
    shift  FF          6634.1            0.0     -435.0       -35205.5

and its planted fault (periods 60% shorter) failed as it must. The shift
mode's hold misses come from scan links that the tree stage repaired at FF
in the functional mode only, with scan_en free, and were not read further.
(Corrected in R09: the worst are functional paths between the fabric and
core trees, which shift mode times as paths of one clock, not scan links.)
The slices' LEF differs from the routed slice's in its implant-layer
obstructions: the top was placed and routed with the placed slice's
abstract, and the difference was not judged beyond sign-off's line.

=========================================  ===================
Figure (R08d)                              value
=========================================  ===================
die                                        725.4 x 172.3 um
placed cells (sign-off)                    93,012
cell area                                  13,951.2 um2
utilization, core less macros              33.7%
SLVT share                                 10.0%
setup WNS, SS (sign-off) / FF (flow)       -713.7 / -130.1 ps
hold WNS (sign-off)                        -640.7 ps (shift, SS)
router markers                             173,071 (router), 94,909 (sign-off)
clock latency / skew, SS (sign-off)        867 ps / 851 ps
IR drop (sign-off, top alone)              1.87%
power (TT, sign-off)                       202.6 mW
=========================================  ===================

5 Next
======

The strip's horizontal tracks are the binding resource: the top's logic is
about 2.5 times the plan's 32,000 cells in a strip of the planned 50 um. The
choices are fewer cells in the strip (the area reductions listed in R01),
a taller strip, or a layer above M7 for signals, which the floorplan keeps
for power.
