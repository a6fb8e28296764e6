.. ============================================================================
.. r32_workload_rate.rst : the workload's rate on a randomly arranged mix
.. ============================================================================

=====================================================================
R32 Bench: the workload's rate on a randomly arranged mix
=====================================================================

1 Runs
======

R32 measures the rate of the workload mix with the testbench of commit
9defa57 on the RTL of commit fdc7e31 (the RTL of R31). Before that commit
the workload run drew exactly 16 zero lines, 16 copies and 32 unique lines
for each page, shuffled within the page, and measured 24 pages once. It read
2.000 cycles a line with candidate reads and write responses in 250 cycles.
The run now draws each line on its own, a zero line with probability 1/4, a
copy of one of the last 32 unique lines with 1/4 and a new unique
small-integer line with 1/2. Each seed sends 6 unique pages and 40 mixed
pages after 8 fresh extents, and the rate is taken over the last 36 pages.
The run reports each seed and gives the highest as its figure.

`make rate` runs the workload with 8 seeds at each write response latency,
candidate reads in 250 cycles:

::

    write cycles  lowest    mean  highest  seeds at 2.000
               8   2.000   2.010    2.043  5 of 8
              50   2.000   2.012    2.059  4 of 8
             100   2.003   2.026    2.086  0 of 8
             150   2.007   2.046    2.107  0 of 8
             200   2.000   2.028    2.071  1 of 8
             250   2.008   2.081    2.121  0 of 8
             300   2.316   2.411    2.471  0 of 8

The bench's own workload run sends the first 4 of these seeds at 250 cycles
(2.072, 2.088, 2.121 and 2.111) and reports 2.121. The two forms of the
run compare as follows.

=========================  =================  ===================================
Workload run               Evenly filled      Randomly arranged
=========================  =================  ===================================
pages measured             24, one sequence   36 per seed, 4 seeds
cycles a line at 250       2.000              2.072 to 2.121 (figure 2.121)
the bench's 11 runs        30.3 s             35.5 s
=========================  =================  ===================================

2 Cause
=======

A probe in a copy of the testbench (not committed) counted, in each cycle in
which the dispatch held a line and did not take it, the condition that held
it back. At write responses of 8 and of 250 cycles, on all 4 seeds, every
such cycle was one in which the slice of the line at the head had no slot
credit; no cycle waited for a line id, a page place or a purge. At 250
cycles the four seeds lost 510 to 778 cycles that way over their 46 pages,
and at 8 cycles two seeds lost 78 and 100. The three slowest pages at 8
cycles (146, 185 and 215 cycles for 64 lines, against 127) held 18 to 20
copies of lines of the same or the previous page, against 15.7 on average.
A copy whose owner still holds its slot waits on it, and the owner's slot is
released only after every such waiter has compared. Where such copies gather
on one slice, its 64 slots run out. Longer write responses hold every
inserted line's slot longer, so the loss grows with them.

Beyond about 254 cycles the 64 acknowledge tags also run out (Section 13
of the specification), and the rate falls to 2.32 to 2.47 at 300 cycles; the
probe was not run there. The evenly filled pages hold exactly 16 copies
each, so fewer copies can gather on one slice; the probe was not run on
them either.

3 Decision
==========

No RTL change was made. The staging slots are the slices' 64-entry staging
macros, and holding the rate on such a mix would need more slots in every
slice, a new slice layout and a new layout of the top. The specification
(Section 13), the Integration Notes (Section 4), the Interface Specification
(Section 3.3) and the README now state the rate as measured here, and the
top's goals check fails on bench_cycles_per_line (2.121 against at most
2.0), which a pending row lists.

4 Checks after the change
=========================

On the new testbench, against R31's final netlist and layout (`signoff run
signoff/tme_top.toml --only lock,design,bench,coverage,mutants,gatesim,power,goals`):

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed          lines 99.8%, branches 99.6%
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed          204.67 mW (logic 29.2 mW)
    PASS  mutants      2 of 2 items passed          28 of 30, 19 of 20; survivors 9, 25, 95
    FAIL  goals        1 of 3 items passed
            fail bench_cycles_per_line: 2.121 (at most 2)
    figures: bench_cycles_per_line=2.121 bench_decision_cycles=8 bench_repeated_cycles_per_line=5.535

The goals check also reports die_area_um2 as not measured, since the layout
checks were left out of this run. The survivors are those of R31's run.
Survivor 9 passes the workload run with the same records at 2.071 to 2.122
cycles a line on its four seeds. The runs took 37.8 s in all on a loaded
machine (35.5 s alone), under the 40 s that sign-off advises.

The slice's whole sign-off ran again on R30a's layout with this testbench
(`signoff run -j 6 signoff/tme_slice.toml`). It passed every check but the
record check, which compares with the recorded figures of R24:

::

    FAIL  record       16 of 17 items passed
            fail bench_cycles_per_line: 2.121, recorded as 2 (within 0.04)

The change of that figure is the one this run makes, so the slice's whole
sign-off ran once more with --record (`signoff run -j 4 --record
signoff/tme_slice.toml`), which writes the slice's rows of runs/signoff.csv:

::

    SIGNOFF PASS tme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_line=2.121 setup_slack_ns=0.011229 hold_slack_ns=0.002891 power_mw=38.646

Its mutants are 30 of 30 and 19 of 20 (survivor 106, as before), coverage
99.8% of lines and 99.7% of branches. The ECO revision's sign-off ran whole
with --record too, on R30b's layout, from the ECO root patched by hand with
the commands of `make eco-src` (make would have rebuilt stages whose stamps
name settings changed after R30a): `signoff run -j 8 --record -D
variant=eco signoff/tme_slice_eco.toml`.

::

    SIGNOFF PASS tme_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_line=2.121 setup_slack_ns=0.011229 hold_slack_ns=0.002891 eco_cells=30

Its rows of runs/signoff.csv are renewed from that run. The top's rows stay
those of R31 (bench_cycles_per_line 2).

5 Not checked
=============

The probe's counts come from a copy of the testbench that is not in the
tree. No slot count other than 64 was tried, and the remaining loss at
8-cycle write responses was not traced below the slot credit. The evenly
filled run is not kept. The ECO revision's bench passes its 12 runs on the
new testbench (`--only bench`, run from a patched copy). Its runs took 55.4
s one after another on an idle machine (the workload 5.4 s, each reset run
about 10.7 s), over the 40 s that sign-off advises, against 35.4 s for the
base revision's eleven. The top's record check would now fail on
bench_cycles_per_line, since its rows come from R31; the top's whole
sign-off was not run again. CI (`.ci/run` on a clean
clone) passed at commit cdf74c9 in 30 minutes.
