.. ============================================================================
.. r16_eco1_r14b.rst : ECO 1 on the routed R14b slice
.. ============================================================================

==================================================
R16 ECO 1 on the routed R14b slice
==================================================

1 Run
=====

ECO 1 (the count limit of 4,095) ran as its scripted stage on R14b's routed
slice, with the patches in eco/ applied to a copy (``make eco-src``), the
patched slice synthesized in the copy, and ``make eco-slice`` to GDS, final
report and views. The scripts are those of commit c481749. The ECO
revision was signed off whole from the ECO root with
``signoff run -j 4 -D variant=eco signoff/tme_slice_eco.toml``.

2 Route
=======

The first attempt stopped in its detailed route on a pin that the change did
not touch:

::

    [ERROR DRT-1231] Pin u_slots.g_slot\[1\].line_q\[7\]$_DFF_P_/SE does not have access point

The ECO route now removes the wires of such a pin's net as well and routes
again from the guides, at most three times. The second attempt removed the
wires of that flop's scan enable net (net3605) and completed its three
passes with 1,697, 1,290 and 1,287 markers in 20 minutes. The final report
reads the ECO route's own marker file, named by FINAL_FROM, since the ECO's
final stage has no stamp.

3 Results
=========

The change used 26 new cells and 24 spare or freed cells and touched 89
nets. The table compares the ECO revision with its base.

==============================  ======================  ======================
Figure                          R14b (base)             R16 (ECO 1)
==============================  ======================  ======================
standard cells, routed          42,639                  42,665
same-bucket update, SS (flow)   +89.6 ps with regs      +89.6 ps with regs
new compares, SS (groute)       +301.0 ps (before)      +287.3 ps
setup WNS, SS (sign-off)        -31.8 ps                -31.8 ps
hold WNS, FF (sign-off)         -7.8 ps                 -7.8 ps
pins over the slew limit, SS    50                      50
router markers (ECO route)      --                      1,287
router markers (sign-off)       607                     624
judged DRC markers              44                      44
LVS shorts (sign-off)           53                      60
cells added / moved             --                      26 / 0
nets rerouted (sign-off)        --                      107
==============================  ======================  ======================

Sign-off of the ECO revision:

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  lvs          fail shorts: 60 shorts
    FAIL  slack        fail setup/func/SS: -0.031812 ns, rst_n to u_slots.g_slot[22].u_header_gate.u_icg/ENA
    FAIL  electrical   fail slew/func/SS: 50 pins over

The whole run ended in SIGNOFF FAIL with 23 checks passed, rtl and
gate-level simulation among them. The record check stopped with an error,
since runs/signoff.csv had no row for tme_slice-eco and the ECO root held
no copy of runs/:

::

    ERROR record       error run: runs/signoff.csv has no row for tme_slice-eco: run once with --record, and commit it

The ECO root now carries runs/, and a second whole run with --record wrote
the ECO revision's 16 figures to runs/signoff.csv, with the same verdict
and 23 checks passed.

The ECO netlist is proved equivalent to the patched RTL, and the frozen
table (ports, pins, pin order, outline, clock tree and placement) holds. The
slack and slew misses are the base's own, unchanged by the ECO. The ECO
revision's pending rows are not kept apart from the base's, so these misses
read as failures there.

4 Not met and not checked
=========================

- The ECO route's own marker file holds 1,287 markers, where sign-off's
  router check counts 624 (base 607), because its
  three passes reroute the touched nets and the scan enable net around the
  base's own markers without the base's later passes.
- ECO 2 was not run on a new top in this pass: the top (R15) was not routed
  in detail.
