.. ============================================================================
.. r06_top_tree_route.rst : top clock tree and routing
.. ============================================================================

===============================
R06 Top clock tree and routing
===============================

1 Runs
======

The top was placed again at commit 1c0d287 against the abstract of the
slice placed in R05, and its tree was built against the timing view written
from the slice's tree (estimated wires, propagated clocks), 4 threads. Two
tree runs decided something.

- R06a: the stock tree, with the three SRAMs detached and hung on the
  nearest register leaf afterwards, and the slices left on the tree.
- R06b: SRAMs and slices all detached before the tree and hung afterwards
  on the tree buffer whose arrival, plus a chain of BUFx12f every 100 um to
  the pin, best meets a target: the mean register arrival for an SRAM, and
  that mean less the slice's own insertion (281.5 ps at SS) for a slice.

2 Clock tree
============

In R06a the tree builder put the four slices and the 44 clock gates on one
macro tree and balanced it against the register tree with the slices'
insertion included. The registers ended up at up to 1,032 ps, the slice
pins at 555 ps, and the clock gates early enough that their enable paths
failed by up to 159.5 ps (887 endpoints). The run was stopped in setup
repair.

In R06b the tree holds only registers and clock gates. The mean register
arrival at SS is 720.2 ps on core_clk (13,683 registers) and 149.7 ps on
fab_clk (123 registers), and the slices are hung at about 439 ps:

::

    u_slice0  on delaybuf_25_core_clk  251.4 um, 3 chain buffers, arrival 384.3 ps + 112.7 ps for 438.7 ps
    u_slice1  on delaybuf_26_core_clk   72.6 um, 1 chain buffers, arrival 405.6 ps +  35.9 ps for 438.7 ps
    u_slice2  on clkbuf_0_core_clock    43.3 um, 0 chain buffers, arrival 435.1 ps +   6.5 ps for 438.7 ps
    u_slice3  on delaybuf_25_core_clk  298.1 um, 3 chain buffers, arrival 385.8 ps + 119.7 ps for 438.7 ps

The register tree's 720 ps comes from the delay buffers that the builder
puts at its root to balance the gated branches, and it is long for the
strip: at 5% derate each side, the part that launch and capture do not
share costs about 70 ps of setup.

=========================================  =============  =============
Figure (SS setup, FF hold)                 R06a           R06b
=========================================  =============  =============
register clock arrival, mean               --             720.2 ps
setup endpoints failing before repair      887            557
setup WNS before repair                    -159.5 ps      -243.1 ps
setup WNS after repair                     not reached    -45.9 ps
hold endpoints failing before repair       --             7,002
hold buffers                               --             6,557
hold WNS after repair and legalization     --             -0.5 ps
stage time                                 stopped        4,458 s
=========================================  =============  =============

The worst setup path before repair ran from slice 3's cand_valid output to
the store port's read address register (m_axi_araddr), about 1,070 ps on
the top's side against the 823 ps that the slice's port budget leaves it;
repair closed it. After repair the only failing endpoint is scan_out[15],
whose functional-mode budget (294 ps) is the configuration's own and carries
no data in that mode. The worst hold endpoints were the store port's
cand_rdata registers, which the tree clocks near its latest (about 800 ps)
while the slices' earliest flops run at about 642 ps (439 ps at the pin and
203 ps of the slice's shortest insertion).

3 Global route
==============

Global route on R06b's database ran with the slice's rules (10% capacity
reduction, the tree's non-default rules removed, 30 extra iterations) and
took 59 minutes. It ended with 20,831 overflows, most of them on M2 in the
strip:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1353617        676489           49.98%             4 /  1 / 11797
    M3             1766295        865841           49.02%             2 /  3 / 4177
    M4             1308458        708631           54.16%             5 /  1 / 3091
    M5             1294296        486846           37.61%             2 /  2 / 441
    M6              998773        433236           43.38%             5 /  1 / 1160
    M7             1006620         99740            9.91%             2 /  1 / 165
    Total          7728059       3270783           42.32%            20 /  9 / 20831

Timed on the global routes, the worst setup slack fell to -2,560.9 ps at SS
and -1,910.7 ps at FF, and hold to -143.9 ps. A slack that large at FF points
at a net with a long detour around the congestion rather than at logic.
The slices' clock chains were checked on the tree's database and span 97 um
or less a stage; the worst paths themselves were not read before the end of
the session. repair_design on the global routes then ran for 70 minutes
without reporting a repaired net and was stopped, so no grouted database
was saved. The top was not routed in detail and has not been signed off.

4 Next
======

The strip holds the top's 82,000 cells at 30.6% of the core less macros, yet
M2 overflows: the overflow sits where the slices' 3,800 pins on M5 come down
into the strip and where the store port and compressor cluster. The next
pass reads the worst paths and the congestion map of R06c first, moves the
retire and compressor blocks as the placement records planned, and routes the
slices' clock chains on M7 over the slices.
