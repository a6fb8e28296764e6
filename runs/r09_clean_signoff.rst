.. ============================================================================
.. r09_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

=================================================
R09 Both levels from a clean checkout, signed off
=================================================

1 Run
=====

`make signoff` ran on a fresh clone of main with an empty build folder and
an empty HOME, from 12:58:49 to 15:52:53 UTC on 2026-12-23: 174 minutes,
1,634 minutes of CPU time. The clone was made at a3ef6cc (the parallel
sign-off target, the detailed router at 12 threads) and moved to 30007e2
during the slice's detailed route; the two commits differ only in
signoff/pending and signoff/tme_top.toml, which no flow stage reads and
which the sign-off runs read after the move.

Stage times (s), in the order the make reported them:

::

    tme_slice  synth 70, floorplan 7, tap 0, pdn 20, scan 16, place 98,
               views_placed 1 + 9 + 9 + 8, cts 110, views_cts 16 + 16,
               groute 254, droute 2,876, final 29, gds 7, report 36,
               views 4 + 28 + 28 + 28
    tme_top    synth 139, floorplan 10, tap 1, pdn 73, scan 466,
               place 886, cts 1,213, groute 727, droute 3,696
               (waited for the slice's route), final 76, gds 22, report 75
    sign-off   slice 1,231 s (beside the top's tree, route and detailed
               route), top 2,312 s, own checks beside the top's sign-off
               (top scan shift 2,283 s)

2 The layouts repeat
====================

The slice's synthesized netlist, placed and routed databases, final DEF and
final netlist are byte for byte those of R07 (built from the scripts of
b1a1853 with the router at 8 threads), and so is its routed picture. At the
top the synthesized netlist is the same; the stage logs through global
route are the same but for times and paths; the detailed route ends its two
passes with R08d's 229,442 and 173,071 markers; the routed picture is the
same file; and every sign-off figure equals R08d's. The router's thread
count (8 in R07 and R08, 12 here) did not change its result on either
level. The figures of R07d and R08d therefore stand for this run's
layouts.

3 Sign-off
==========

`signoff run signoff/tme_slice.toml` (inside make signoff, -j 4):

::

    SIGNOFF OPEN tme_slice-base (not signed off): 22 passed; open: routing,
    drc, lvs, slack, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

the same 22 checks and figures as R07d. lock was not applicable in the
clone, which lay outside the folder where the command finds the locked
limits; in the working checkout `signoff lock` passes.

`signoff run signoff/tme_top.toml` (inside make signoff, -j 10), the top's
first whole run:

::

    SIGNOFF FAIL tme_top-base (not signed off): 18 passed; failed: rtl, drc,
    record; open: size, macros, routing, lvs, slack, clocks, electrical,
    levels; not applicable: lock, frozen, antenna, rebuilt, faults

    PASS design, bench, coverage (99.8% lines, 99.6% branches), mutants
         (90% and 80%), gatesim (22 of 22), equiv, structure, crossings,
         placement, grid, power (202.6 mW), ir (1.87%), corners, parasitics,
         sdc, constrained, exceptions, goals
    FAIL rtl: 4,257 of 13,791 registers' next states differ from the RTL, and
         the four slices' line_first inputs
    FAIL drc: 22,723 judged markers in 19 of 22 rules (263 of 1,314 windows)
    ERROR record: runs/signoff.csv has no row for tme_top-base
    OPEN the pending rows (R08's figures, unchanged)

The three that failed without a pending row:

- rtl. The check's notes name five registers of the RTL without a partner
  in the final netlist (line_first and comp_res_raw, which drive the top's
  nets of those names, u_regs.core_alive, which synthesis merged into
  u_store_port.m_axi_bready, and u_retire.entry_slice[128][0..1]) and ten
  registers of the final netlist without one, unnamed (_134280_ and on).
  The differing registers include the compressor's whole datapath
  (u_compress.s1_data, page_nibbles, res_length), which lies after
  line_first. Gate-level simulation of the same netlist passes its 22 runs.
  In the synthesized netlist six flip-flops have no name (DFFHQNx1
  _134280_ to _134285_), and the net line_first is driven through gates
  (INVx1 _071267_) rather than by a named register, so the check's
  register pairing may be what fails; this was read, not proven, and the
  cause was not traced further in this pass.
- drc: the deck's markers lie at the router's unresolved markers in the
  strip (M4 spacing 7,727 and 3,510, M4 bends 4,230, M5 spacing 2,338, M6
  spacing 852); the routing row already gives their cause.
- record: the top had never been recorded. A second whole run with
  `--record` followed in the working checkout on this run's build
  (section 5).

Each now has a row in signoff/pending. antenna is not applicable: the
command reports that the kit has no antenna rules.

4 Own checks
============

::

    flat timing   fails (and fails on its planted fault, as it must):
                  func SS setup -720.8 ps, hold -126.8 ps; func FF setup
                  -117.0, hold -154.3; shift SS hold -640.7; shift FF -435.0
    scan shift    passes: the slice's 4 chains (2,203 to 2,207 flops) and
                  the top's 20 (16 through the slices, 4 of its own); each
                  planted fault fails
    four-state    passes: no control output unknown after reset (planted
                  fault fails on s_axis_tready)
    targets       slice: utilization 53.8% against 46% +- 4 fails; SLVT
                  10.8%; pins pass. top: SLVT 10.0%, channels 11.93 um,
                  pins pass; the slices' registers against the top's mean
                  core clock arrival: slice 0 -0.2 ps, slice 1 -64.2,
                  slice 2 -70.3, slice 3 +40.0 (limit +- 58.8): 1 and 2 fail

In this run the targets script ran beside the top's sign-off and read the
top's report before that run had written it ('No such file or directory'),
so the summed IR drop failed unread. make signoff now runs the targets script
after both sign-off runs (commit 6229508); the script was run again after
the recording run (section 5).

5 Recording run
===============

With the working checkout's build folder pointed at this run's build,
`signoff run -j 12 --record signoff/tme_top.toml` ran whole again with the
new pending rows, in 33.7 minutes:

::

    SIGNOFF OPEN tme_top-base (not signed off): 19 passed; open: size, rtl,
    macros, routing, drc, lvs, slack, clocks, electrical, levels; not
    applicable: frozen, antenna, rebuilt, faults, record

lock passes here; every other check has the figures of the run inside make
signoff, and runs/signoff.csv now holds the top's row. The targets script,
run again after it (and failing first on its planted fault), sums the
static IR drop of the two levels' sign-off runs to 2.25% on VDD (0.38% +
1.87%) and 2.25% on VSS (0.39% + 1.86%), within 3%; the slice's
utilization and the arrival of slices 1 and 2 still fail.

6 Corrections to R08
====================

R08 gave the shift mode's hold misses as scan links. They are not: in shift
mode scan_clk reaches the fabric tree after about 80 ps and the core tree
after about 570 ps, and the functional paths between the two domains (the
command request into its synchronizer at -640.7 ps, wdata_q into core_data
at -435 to -509 ps) are timed there as paths of one clock; output hold on
ahb_hrdata, launched from the fabric tree against the mean scan clock
arrival, misses by 572.1 ps at SS. The top's crossings check now passes:
the merged core-alive register is listed under its netlist name and the
slices' constant entry bit 5 as static.

R08's macros row named the implant layers only. The bloated obstructions
differ on all twelve layers: the routed slice's span x 0.133 to 166.806 um
and y 0 to 116.969 um, the placed abstract's x 0.540 and y 116.663 um, so
top wires may lie within 0.4 um of the slice's west edge and 0.3 um of its
north edge where the slice has shapes.

7 Memory
========

At 13:09 a whole sign-off of R08's top in the working build ran beside this
run's slice route: its Python process held 16.4 GB, a routing tile 5.7 GB
and the router 17.6 GB, and free memory fell to 0.7 of 47 GB. That run was
stopped; its finished checks (equiv and gatesim pass, lvs 1,238 shorts,
crossings one entry short) agree with this run's. A top sign-off needs
about 25 GB and a top detailed route about 24 GB: neither should run beside
the other or beside a slice route.
