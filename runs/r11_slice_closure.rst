.. ============================================================================
.. r11_slice_closure.rst : slice macro pairs, SRAM clock buffers, routed
.. ============================================================================

==================================================
R11 Slice closure: macro pairs and SRAM clocking
==================================================

1 Runs
======

The slice was rebuilt from its floorplan with the stage scripts of this
record, 4 threads up to global route and 12 for the detailed router. The
synthesized netlist, the outline (167.346 x 117.180 um, 19,610 um2) and the
pins on the south edge are R07's. Each run was judged at global route from
its worst paths, the congestion map and the layout picture before the next
one started.

- R11a: the bucket pair and the staging pair each face a channel of their
  own, keep-outs at the macro pin edges, routability-driven placement off,
  legalization with the wide fallback. Four attempts stopped in placement
  (Section 3) before the fifth placed and routed globally.
- R11b: R11a's placement, with each SRAM clock pin on a buffer of its own
  beside a register leaf (Section 4). Routed in detail and taken through the
  final stage.
- R11c: the final stage again on R11b's route, with the keep-outs filled
  (Section 6). This is the layout that was signed off.

The pictures in runs/img are written by scripts/picture.tcl (HEATMAP=1 for
the congestion maps, from the global route's guides in the database) and
reduced to 64 colours with ImageMagick's convert.

2 Cause
=======

The same-bucket update runs from both bucket macros through the way compare,
select and increment back into both. R07 placed the bucket macros at the two
ends of the slice with the staging pair between them, so the update crossed
about 130 um of staging logic. Its way select shows how repair missed it.
The OA211x2 ``_52232_`` at x 141.7 um drives two loads at x 35.3 um. At
placement that net is estimated at 20.3 fF and 138.7 ps of slew, under both
the 320 ps limit and the 150 um wire length, so repair_design left it alone
and setup repair saw the path pass (+63.3 ps after the tree). The global
route read the sibling net at 41.6 fF and 288.7 ps, and the repair there
ended on +0.04 ps only on its own view:

::

    repair_timing -setup, final row:     WNS +0.040 ps     (R07, global route)
    after the incremental global route:  setup WNS -307.2 ps at SS
    extracted (R07d):                    2   50.6  341.0  86.4  943.4 ^ _52232_/Y (OA211x2_ASAP7_75t_L)

Nothing held the net: neither cell nor net was dont_touch and both were
PLACED. No fanout limit applies (neither the SDC nor the Liberty sets one,
and the select buffer place3553 drives 79 loads), and repair_design runs
without a slew margin. The tree stage's hold repair, which saw the path at
+63.3 ps, also put an HB4xp67 (hold5802, 175 ps at SS) on the chip enable,
because the SRAM clock came late, not early, against
the flops that drive it. R07's flow hung each SRAM clock pin on the nearest
register leaf net, which then carried 11 sinks and 33 fF over 25 um. At FF
on R07d's extraction:

::

    157.0 ^ u_bucket.purge_reading$_SDFFE_PN0P_/CLK
     35.9  193.5 ^ clkbuf_leaf_77_clk_regs/Y (BUFx8_ASAP7_75t_L)     (19.8 ps on a 5 fF leaf)
     18.4  211.9 ^ u_bucket.u_ways_low.u_macro/clk
     50.0  251.4   library hold time

The SRAM was clocked 55 ps after its drivers, and with its 50 ps hold time
that needed padding on the short paths into its inputs.

The router markers of R07 sat where the staging reads and the bucket read
met. Binned by 10 um, 326 of the 581 lay in x 40 to 50 um and y 60 to 70 um,
under the corner of the west staging macro, whose 256 read pins start at
its bottom edge on every M4 track.

3 Floorplan and placement
=========================

Both macro pairs now face channels of their own along the north edge, the
bucket pair at the west end where the bucket's ports are. The staging
macros are swapped, so that the high half stands west (MY) and the low half
east (R0), and every macro's pins face its partner, as the floorplan check
wants. The backs of the inner two macros abut, so no cells are trapped
between them.

The table gives the macro places of R11, lower left corners in um.

================================  ====  ========  ========
Macro                             Orn.  x         y
================================  ====  ========  ========
u_bucket.u_ways_low.u_macro       MY    0.540     32.640
u_bucket.u_ways_high.u_macro      R0    45.252    32.640
u_staging.u_stage_high.u_macro    MY    61.992    69.840
u_staging.u_stage_low.u_macro     R0    133.542   69.840
================================  ====  ========  ========

The bucket channel is 28 um wide and the staging channel 38.3 um. Placement
blockages keep cells 5 um from each pin edge, halo included, but leave out
the end cap at each row end. Four placement attempts failed before R11a
placed:

::

    GPL-1012 Total routability artificial inflation: 4706.95 (+70.65%)
    DPL-0036 Detailed placement failed.     (12 cells, then 6 with routability off)
    DPL-0004 Placed in rows check failed (972).

The routability pass inflated the cells by 71%, which R07's pass never did
(0%, "could not reach target"), so it is off at both levels. The six cells
left after that were repeaters of timing-driven placement at x 67 to 73 um,
y 97 to 101 um, over the west staging macro and farther from a free site
than the default window, so the slice's first legalization now uses the
narrow window with the wide fallback. The 972 cells were the end caps under
the first keep-outs, at the halo rounded out to the site grid.

.. image:: img/tme_slice_r11_placed.png

Placement met setup (+11.0 ps). The floorplan utilization on the placed
database, read by the targets script with DB=build/tme_slice/placed.odb, is
46.3%.

4 SRAM clock
============

Each SRAM clock pin now gets a BUFx12f of its own beside the pin, driven from
the net that feeds the nearest register leaf, so that it sits at a leaf's
depth instead of below one. A clock gate has a CLK pin too, and R11a's first
tree hung both staging macros on the clock gates' tree (clknet_2_3_0_clk),
so only flop sinks now mark a leaf. At FF on R11b's global route:

::

    203.0 ^ u_bucket.purge_reading$_SDFFE_PN0P_/CLK
     24.6  179.1 ^ clkbuf_5_10_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     52.0  231.1 ^ clkbuf_sram_1/Y (BUFx12f_ASAP7_75t_L)
      6.0  237.1 ^ u_bucket.u_ways_low.u_macro/clk

The SRAM now comes 34 ps after its drivers (55 ps in R07). The buffer is
slow because its feed reaches it over a long wire, so the offset is smaller
but not gone. Hold buffers that end on SRAM inputs fell from 200 to 102, and
the chip enable has none.

5 Global and detailed route
===========================

The table compares the global routes. Usage counts gcells outside the macros.

===================================  ============  ============  ============
Figure (global route)                R07a          R11a          R11b
===================================  ============  ============  ============
global route runtime                 1:43          0:14          0:15
overflow                             0             0             0
gcells over 90% / 80% used           2,149/10,935  1,274/6,428   1,294/6,525
M5 / M6 usage                        27.1 / 23.8%  21.8 / 14.8%  21.7 / 14.6%
setup WNS SS, before repair          -103.0 ps     -69.0 ps      -79.8 ps
setup WNS / TNS SS, after repair     -307.2 ps /   -37.9 ps /    -37.1 ps /
                                     -5,822 ps     -757 ps       -242 ps
same-bucket update, SS               --            +275.8 ps     +273.2 ps
hold buffers of the tree stage       4,367         5,912         5,875
===================================  ============  ============  ============

.. image:: img/tme_slice_r11_congestion.png

R07's map is ``img/tme_slice_r11_congestion_r07.png``. The channels between
the macro pairs are now the hot areas (85% in x 90 to 100 um, y 70 to
100 um), and the south band at x 50 to 80 um (88% in y 0 to 10 um), where the
line and candidate buses leave their pins for the staging channel.

Nine detailed route passes on R11b left 302 markers in 33 minutes:

::

    33,522  10,544  9,125  1,672  766  477  441  390  302
    R07a:   38,649  14,843  13,558  3,398  1,888  1,122  943  841  581

None lies in the channels. 232 lie in x 60 to 80 um and y 0 to 10 um, by the
pins at the meeting of line_data and cand_rdata, and 45 in x 30 to 50 um,
y 20 to 30 um.

.. image:: img/tme_slice_r11_routed.png

6 Final stage and report
========================

The first sign-off of R11b found 145 n-wells without a tap in the bucket
channel (x 31.3 um, y 88 to 100 um): fill kept out of the keep-outs, which
cut each row's well from its end cap. The final stage now removes the
slice's keep-outs before fill, and R11c's fill (50,627 cells) passes.

The final report reads its router markers from the route that the final
stage used, named by the final stage's stamp (route_drc.rpt for the detailed
route, eco_drc.rpt for the repair on extracted parasitics), and fails when
that file is missing. Run in a scratch folder on R11c's database with a
stamp that names the repair stage and no marker file, it stops as it must:

::

    Error: report_final.tcl, 114 build/tme_slice/reports/eco_drc.rpt is missing

It also gives the same-bucket update at SS: from the bucket macros to their
inputs, and from the macros and every u_bucket register to the same set.

7 Results
=========

The table compares sign-off figures of R07d with R11c. Sign-off ran by
group (timing, layout, decks) and then whole, from the checkout root and
without --record. The whole run ended in SIGNOFF FAIL, with 21 checks
passed (gate-level simulation, equivalence and mutants among them), clocks
and record failed, and routing, drc, lvs, slack and electrical open:

::

    FAIL  clocks       fail slew/func/TT: 75.484 ps (at most 60), u_slots.g_slot[16].tag_q[9]$_DFF_P_/CLK; 11 of 8818 pins over
    FAIL  record       fail setup_slack_ns: -0.070612, recorded as -0.34853 (within 0.0235)
                       fail wire_length_um: 4.7976e+05, recorded as 5.2933e+05 (within 1.06e+04)

The record check compares with R09's row in runs/signoff.csv, which this
run did not rewrite.

==============================  ======================  ======================
Figure                          R07d                    R11c
==============================  ======================  ======================
setup WNS, SS                   -348.5 ps (123)         -70.6 ps (128)
setup WNS, TT                   -24.2 ps                +62.8 ps
hold WNS, FF                    -1.5 ps                 -6.7 ps (13)
same-bucket update, SS          +102.0 ps (R02,         +264.5 ps, +113.3 ps
                                placed)                 with the registers
pins over the slew limit, SS    314                     224
clock pin slew, TT (limit 60)   met                     75.5 ps, 11 pins
router markers (sign-off)       586                     295
trace shorts                    172                     76
judged DRC markers              25                      20
LVS shorts                      60                      35
utilization, placed / routed    46.6% / 53.8%           46.3% / 53.2%
standard cells, routed          44,309                  44,089
wire length                     529,333 um              479,762 um
power (TT)                      38.9 mW                 38.6 mW
IR drop                         0.39%                   0.39%
==============================  ======================  ======================

The same-bucket figures are R11c's final report, on the flow's extraction.
The flow's own report reads setup at -101.1 ps where sign-off reads
-70.6 ps.

The worst setup paths are now the line bus input registers. The port budget
counts from the mean register arrival, and in_line_data[109] is clocked
89 ps before the reference register, with a hold buffer of 220 ps at SS
between the port and its input buffer. Most of the 224 slew pins are the
staging write data: an INVx1 by the pin row (y 5 um) drives about 86 um of
wire to the repeater in the staging channel (y 91 um), which feeds both
write pins of that bit. That net, too, was under both limits at placement.
The clock slew misses are leaves of slot gates, such as
clknet_2_0_0_u_slots.g_slot[16].header_clk, which drives 13 flops spread
over 34 by 20 um. All remaining hold misses are scan links (SI pins) of
at most 6.7 ps.

8 Not met and not checked
=========================

- Setup at SS, hold, slew, routing, DRC and LVS shorts remain open, and the
  clock pin slew at TT fails. None was met in R11.
- The growth from placed to routed (6.9 points) is mostly hold buffers on
  scan links, not on SRAM pins. Of the 5,957 instances named hold in R11b's
  tree database, 5,167 (527 um2) end only on SI pins, 102 (10 um2) on SRAM
  inputs and 688 (70 um2) elsewhere, beside 1,316 clock buffers (297 um2).
  Scan stitching by place ignores the clock leaves, so neighbours on a chain
  often hang on leaves far apart in the tree. Not changed in R11.
- The SRAM clock buffer is still 34 ps late at FF, and R11 did not try a
  feed one level higher.
- Register insertion rose from 277/317/364 ps (R07d) to 337/368/405 ps
  (min/mean/max), though the register skew fell from 87 to 68 ps. Not traced.
- The repair on extracted parasitics (eco.tcl) was not run on R11.
- Sign-off's pending rows for the slice still describe R07d.
- The same-bucket update was read at global route and on the final stage's
  extraction. Sign-off has no check of its own for it.
