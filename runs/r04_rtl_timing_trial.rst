.. ============================================================================
.. r04_rtl_timing_trial.rst : retire and dictionary changes, not adopted
.. ============================================================================

==========================================
R04 Retire and dictionary changes, trial
==========================================

1 Run
=====

The three RTL changes planned in R03 were made on a copy of the sources at
commit 088a78b and measured there: the order push from dispatch into retire
registered for one cycle, retire's head and next entries held in registers
so that the 256-entry queue is read two entries ahead, and the compressor's
dictionary insert select registered one cycle ahead of the write, with the
pending writes forwarded to the next compare. The bench, the model tests and
the mutant check were run on the copy, and the top was synthesized and timed
without wires at SS.

2 Results
=========

The table compares the copy with the unchanged sources. Arrival is the time
at which data reaches the endpoint within the 1,176 ps cycle.

=====================================  ===========  ===========
Figure                                 unchanged    changed
=====================================  ===========  ===========
bench runs passed                      11 of 11     11 of 11
decision_cycles                        8            8
cycles_per_line                        2.00         2.00
repeated line, cycles per line         5.57         5.50
mutants caught, all and control        27/30 16/20  27/30 16/20
top cells after synthesis              75,974       85,674
ingest to retire, worst arrival        674 ps       683 ps
dictionary clock gate enables, slack   404 ps       735 ps
compressor loop, worst arrival         680 ps       787 ps
worst core register endpoint, slack    384 ps       340 ps
=====================================  ===========  ===========

3 Diagnosis
===========

The worst path of R03a survives the change. Retire's pop must still see,
in the same cycle, whether dispatch sends beat 0 to the slice it would
retire to, because a retire and a beat 0 to one slice may not share a cycle
(Specification, Section 4.8). Only the queue write and the wide read leave
the path. The dictionary change frees the clock gate enables but puts the
forwarding multiplexer in front of the compare, so the loop gets deeper, and
the top grows by 9,700 cells (12.8%) on a design that is already over its
planned size.

4 Decision
==========

The changes were not adopted. The top meets placement timing without them
(R03b), and each one either leaves the worst path in place or lengthens
another. The sources stay as at commit 088a78b, and the RTL is frozen from
here (Section 5).

5 RTL freeze
============

The RTL is frozen as at commit 088a78b. From here an RTL change needs a
reason from a report, a review or a failing test, given in its commit and in
its run record.

6 Not run
=========

The changed copy was not placed, so the forwarding multiplexer's effect with
wires is not known. Gate-level simulation and equivalence were not run on it.
The bench never fills retire's order queue (256 lines), so the queue-full
condition of the changed retire was not exercised, nor is it in the adopted
sources.
