.. ============================================================================
.. r17_top_tree.rst : top tree without a cloned multiplexer, routed
.. ============================================================================

==================================================
R17 Top: tree without a cloned clock multiplexer
==================================================

1 Run
=====

The top was built from R15's placed database with the tree stage of commit
6be3d3a and the stage scripts of the same commit from global route on, 4
threads up to global route and 12 for the detailed router. The slice is
R14b's, as in R15. The run used the committed settings throughout, with
four detailed route passes.

2 Cause: the tree builder cloned the core clock multiplexer
===========================================================

In R15 the core clock reached the top's registers after about 830 ps and
slices 2 and 3 were hung 66 and 159 ps late. The tree builder takes the
multiplexer that selects core_clk or scan_clk for a clock gate, and its
gate cloning split it. A clone at x 418 um drove 5,103 registers, so
core_clk got an H-tree of its own (246 ps) ahead of the two multiplexers,
and the trees below were balanced with 67 delay buffers.

Both clock multiplexers are now locked while the tree is built (the builder
leaves fixed gates alone), and the stage stops if a clone appears. The
multiplexer drives one root buffer. The slices hang from it on chains of
BUFx12f, and delay stages at the root of the rest of the tree let the
farthest slice be reached in time. A slice that comes early gets delay
stages at its pin, and a stage that leaves it more than 15 ps late is taken
out again.

The tree stage's figures, read with its own estimate (clock wires at M5
resistance and capacitance, placement parasitics):

=============================  ===============  ===============
Figure                         R15a             R17
=============================  ===============  ===============
slice clock pins (ps)          483.8 to 677.0   475.4 to 484.8
slice pin target (ps)          518.3            483.7
SRAM clock pins (ps)           late             801.9 to 820.0
setup WNS at SS (ps)           -757.2           -177.8
hold WNS at FF (ps)            -29.0            -2.5
setup TNS at SS (ps)           -94,521          -15,280
hold buffers                   51               5,068
=============================  ===============  ===============

The hold repair's 5,068 buffers are the stage's own. Its 4,727 hold
endpoints (worst -146.9 ps at u_retire.order_head[1]) were read on the tree
database: 2,093 buffers end on scan inputs, about 620 endpoints are the
slices' store outputs into u_retire.capture, 280 are AXI and AXI-Stream
inputs into their capture registers, and about 130 are SRAM inputs. The
core registers' clock arrivals spread by about 100 ps at SS and 130 ps at FF
(480.9 to 611.5 ps at FF on the paths read), so neighbours on a chain and
the slices' outputs need padding. Almost all the buffers lie in the strip.

3 Global route
==============

The global route ended with 26 overflows (M4 19, M6 6, M2 1) in 6 minutes
50 seconds, with 30.8% of the resources used. The strip is full from slice
0's east edge to the free list SRAM, as in R15, and the channel between
slices 1 and 2 carries the slices' input buses:

.. image:: img/tme_top_r17_congestion.png

Before repair the top read setup -404.0 ps and hold -112.0 ps at SS, and hold
-104.4 ps at FF. The worst setup path starts at the compressor's input
FIFO head, a register behind a clock gate, and has 206 ps of clock skew
against its capture register inside the core tree:

::

   1008.4  u_compress.u_fifo.head_data[232]$_DFF_P_/CLK, clock network delay
    802.4  u_compress.s1_index[30]$_SDFF_PP0_/CLK, clock network delay
   -404.0  slack (VIOLATED)

The worst hold paths at FF are slice 0's store outputs into
u_retire.capture, with slice 0's clock pin at 257.6 ps and the capture
registers' at 602.6 ps (-104.4 ps).

The repair inserted 1,790 buffers on 1,376 nets for 595 slew, 1 load and
1,060 wire length violations, and its hold repair found 3,304 endpoints,
ran about 90 minutes and inserted 156 buffers and resized 61 cells. The
incremental route left 13 overflows of one track each. After repair the
top read setup -331.6 ps at SS (TNS -187,679 ps) and hold -25.6 ps at FF.
The stage took 8,428 s.

4 Clock skew after global route
===============================

A probe read the core registers' clock arrivals on the unrepaired global
route database three ways. The tree stage's own estimate (clock wires at
M5, placement parasitics) and the global route's parasitics give, at SS:

=====================================  =======================  =======================
Figure (ps)                            Tree stage's estimate    After global route
=====================================  =======================  =======================
core registers, min / mean / max       764.5 / 825.3 / 877.0    855.0 / 943.8 / 1,033.8
ungated registers, mean                835.0                    941.4
clock gate groups' means               775.1 to 871.8           858.5 to 1,020.6
slice clock pins                       475.4 to 484.4           498.3 to 524.8
SRAM clock pins                        803.1 to 820.7           945.8 to 969.3
=====================================  =======================  =======================

Three causes add up. The builder's latency balancing gave each clock gate
between 0 and 9 delay buffers, so the gated subtrees are 13 to 22 stages deep
and their means spread by about 97 ps even in the stage's own estimate,
which printed only the overall mean. Global route then comes out 80 to 175 ps
later than the estimate, register by register, most of it in cell delay
from the heavier routed loads, and more on the deeper branches. Finally,
the slices and SRAMs were aimed at the estimated mean of 827 ps, while the
routed registers sit near 941 ps, so the slices hang about 140 ps early.
That is the cause of most hold buffers on the slices' store outputs.

A version of the tree stage that routes the tree once inside the stage and
re-aims the clock gates, slices and SRAMs on the routed arrivals was tried
on a copy. The trial route needs the placement legalized first (without it
the global router stopped on an internal range error). Before balancing it
read gate group means of 901.4 to 1,064.7 ps. It re-hung 34 gates higher,
gave 5 gates stages and put 5 to 8 delay stages at each slice pin. Its hold
repair, with the trial's routes still loaded, then stayed at its first
iteration for 37 minutes and was stopped, so no figure after balancing was
read. It is not committed.

5 Detailed route and final stage
================================

The detailed route ran the committed four passes at 12 threads in 7,977 s,
with a peak of 30.9 GB:

::

    pass 0   129,115 violations
    pass 1    81,350
    pass 2    81,659
    pass 3    51,800

R12f ended its four passes with 31,528 on a tree that had the cloned
multiplexer and fewer hold buffers. The markers lie where the global route
was fullest. Of the 34,500 markers that the router's report lists, 31,403
fall in x 500 to 600 um and y 0 to 100 um, a window that holds 24,027 cells
(the compressor's match logic, the placement's repeaters and 308 hold
buffers among them). By type the report lists 10,000 shorts, 10,000
end-of-line keep-outs, 5,125 metal spacing, 5,052 end-of-line spacing and
3,267 cut spacing markers. The router's report stops at 10,000 markers of
a type, so the final report's router-markers line (34,500) undercounts
the route's 51,800. The routed layout (wires over the cells):

.. image:: img/tme_top_r17_routed.png

The final stage read, with extracted parasitics:

=============================  ===============  ===============
Figure                         R09 (routed)     R17
=============================  ===============  ===============
setup WNS at SS (ps)           -713.7           -517.4
setup TNS at SS (ps)           --               -414,031
hold WNS at FF (ps)            --               -61.3
router markers                 173,071          51,800
std cells, taps aside          --               98,148
buffers                        --               31,389
cell area (um2)                13,951.2         15,206.0
pins over the slew limit       7,823            917 listed
=============================  ===============  ===============

The worst setup path is the compressor's input FIFO head into the first
match stage (u_compress.u_fifo.head_data[140] to u_compress.s1_nibbles[2]),
with the clock skew of Section 4. The worst hold path is the fabric
domain's push_valid into the free list SRAM (-61.3 ps at FF). The core
clock's latency ranges from 342.0 ps (the reset synchronizer, hung early by
design) to 1,033.8 ps (u_compress.u_fifo.head_data[165]). The worst slew is
561.8 ps at an OR input of the store bus join in u_retire.

6 Sign-off
==========

The top's sign-off ran on the final layout with the function checks left
out (`signoff run -j 10 signoff/tme_top.toml --only` with every check but
design, bench, coverage, mutants, gatesim, rebuilt, levels, faults and
record). The RTL and bench are those of R15, whose function checks pass.

============  ========  =====================================================
Check         Result    Figure
============  ========  =====================================================
lock          pass      2 of 2
size          open      72,349 cells against at most 48,000 (unchanged)
placement     pass
structure     pass
grid          pass
equiv         pass
crossings     pass
parasitics    pass
corners       pass
power         pass
ir            pass
macros        pass      the routed slice's abstract now matches (row removed)
electrical    open      917 slew pins at SS, 492 at TT, 491 at FF (R09: 7,823)
slack         open      setup -517.4 ps at SS, -91.3 ps at TT; hold -48.2 ps
                        at FF; shift: hold -6.7 ps, output hold -161.6 ps
                        on ahb_hrdata (R09: -640.7 and -572.1)
lvs           open      546 shorts (R09: 1,238)
clocks        open      clock slew 100.8 ps at TT on 17 pins; port register
                        skew passes in both modes (R09: 711.9 ps in shift)
sdc           pass
constrained   pass
exceptions    pass
rtl           open      4,255 of 14,679 registers differ (R09: 4,257)
routing       open      33,211 rule violations (R09: 94,909)
drc           open      5,965 judged markers on 278 windows (R09: 22,723)
============  ========  =====================================================

Setup at FF and in shift mode passes. The fabric delay stages of the tree
stage bring shift hold from -640.7 ps to -6.7 ps.

The rtl check still finds 4,255 of 14,679 registers' next states and the
four slices' line_first inputs different from the RTL, behind the same five
unpaired RTL registers as in R09 (line_first, comp_res_raw,
u_regs.core_alive and u_retire.entry_slice[128][0..1]) and ten unnamed
registers of the netlist. Synthesis was not changed in R17.

7 Not run and open
==================

- The goals check read no bench figures, because the function checks were
  left out; the outline goal passes (131,418 um2, at most 132,000).
- The function checks were not run at the top in R17; CI runs the bench,
  coverage and mutants on the RTL, which R17 did not change.
- Hand-off views of the top were not written again (last from R09).
- The tree stage aims the slices, SRAMs and gates on an estimate that does
  not match global route (Section 4). The balancing on a trial route was
  tried on a copy and did not finish; it is the next change of the stage.
- The markers in x 500 to 600 um come from the cell density of the
  compressor's match logic in the strip, which the size row describes.
