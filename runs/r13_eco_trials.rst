.. ============================================================================
.. r13_eco_trials.rst : both ECOs tried on the R09 databases
.. ============================================================================

========================================
R13 ECO 1 and ECO 2 on the R09 layouts
========================================

1 Runs
======

Both ECOs were built from the patches in eco/ (``make eco-src``) and run as
scripted stages on the routed R09 databases (slice: R07's layout, top:
R08's), which predate the closure work of R11 and R12. They are trials of
the stages. The delivered ECOs start from the base that closure ends with.

- R13a: the ECO revision's bench in the patched copy.
- R13b: ECO 1 on the routed slice (``make eco-slice``), to GDS and views,
  signed off with ``-D variant=eco`` by group.
- R13c: ECO 2 on the routed top, edit and incremental global route only.

2 Function
==========

The ECO revision's bench passes 12 of 12 runs in 20.9 s of simulation. Each
new test was run alone on the ECO RTL and on the base RTL, and each passes on
the first and fails on the second: ``collision_status``,
``collision_clear``, ``collision_resets`` and the four parts of
``+test=saturate`` (``sequence``, ``back_to_back``, ``pinned``, ``lru``).
Five copies of the ECO RTL with a fault planted on purpose were each caught
(a clear that beats a set, a crossing not held off after a reset, irq that
ignores the enable, no limit check at the increment, a saturated hit that
still reads). The model's tests pass 35 of 35. Coverage, mutants and
gate-level simulation of the ECO revision were not run.

3 ECO 1, slice
==============

The script finds the count compares by simulating the count nets, rebuilds
them for 4,095 from spare and freed gates, and builds the update path's
select from two AOI22 and a NAND2 placed at their loads, with a buffer
beside each way's compare and beside each ``rmw_way`` flop. Unchanged cells
are locked, only touched nets lose their wires, and the detailed route stops
after its third pass, because from the fourth the router also rips up
untouched nets around the base's own markers.

=====================================  ================  ================
Figure                                 base (R07d)       ECO 1 (R13b)
=====================================  ================  ================
cells added / moved / removed          --                37 / 0 / 0
nets rerouted                          --                113
same-bucket update, SS, extracted      +106.3 ps         +81.9 ps
setup WNS / TNS, SS                    -348.5 / -11,750  -352.9 / -11,632
hold WNS, FF                           -1.5 ps           -1.3 ps
slew pins                              314               312
router violations                      586               636
judged DRC markers                     25                24 (41 windows)
LVS shorts                             60                66
=====================================  ================  ================

Sign-off of the ECO slice passed size, structure, crossings, equiv, frozen,
rtl, parasitics, corners, clocks, sdc, constrained, exceptions, placement,
grid, macros, power, ir and goals (``eco_cells`` 37 of at most 300). slack,
electrical, routing, drc and lvs fail as the base does. 45 of the 60 new
router markers lie on one new net, a BUFx4 at x 146.5 um feeding a way's
compare at x 35.6 um across the base's congested region. The first version
of the select, driven by a freed AND3x1 with 41.6 fF, read -208.7 ps on the
global route and was replaced.

4 ECO 2, top
============

The script copies the logic of the existing sticky-event crossing for bit 6,
takes the spare flops nearest the middle of the slice row for the core-side
event flops and the fabric spare for one fabric flop, and adds the other four
fabric flops on the fabric clock leaves and the fabric chain (124 to 128
elements). The collision OR of the four slices runs from each side of the row
toward the event flops with a repeater every 50 um.

=====================================  ================================
Figure                                 ECO 2 (R13c)
=====================================  ================================
cells added / removed / moved          53 / 3 / 0 (frozen's count)
nets rerouted (global route)           94, no overflow
collision pulse to the event flops     +113.0 ps setup, +41.1 ps hold
                                       (global-route estimate; -836.0
                                       before the repeaters)
=====================================  ================================

frozen passes with its except list and ``eco_cells`` (53 of at most 150)
passes. equiv fails: the R09 top predates the PUSHES register, so 5,133 of
13,815 registers differ from today's patched RTL, none of them the ECO's.
Against the RTL of R09 with the ECO 2 patch, 13,714 registers are proved and
96 are undecided (``u_ingest.line_entry``, ``partial_crc``), which counts as
a failure.

5 Not run and weaknesses
========================

- The top ECO has no detailed route, GDS or timing, layout and decks
  sign-off, and its crossing entry has not been checked.
- The base has one fabric spare flop, so four of ECO 2's fabric flops are new
  flops on existing leaves and the chain rather than spares.
- Neither ECO has been run on the R11 slice or the R12 top.
