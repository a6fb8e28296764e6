# Cottontail-TME

Cottontail-TME is the page deduplication and tier-migration engine of a CXL
memory expander. It takes demoted 4 KB pages on a 256-bit AXI4-Stream port,
drops zero and duplicate 64-byte lines against a CRC-32C fingerprint table in
four hardened slices, codes the remaining lines against a per-page dictionary
and writes each page record through one 256-bit AXI4 master. Control is a
32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 for 850 MHz at
the slow corner.

![Routed top, R31](runs/img/tme_top_r31_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The slice reaches SIGNOFF PASS (R30a, whole
run, rebuilt from synthesis on this machine, passed again in a whole run on
the same layout beside R31 and, with --record, on the testbench of commit
9defa57 in R32; R24 before it); the top does not. The figures
below name their run, and each run's record names the commit of its
scripts; this text describes main at the commit that holds it. R30a is the
slice from synthesis to its views with the scripts of commit 0a42e18 (the
later commits change only the top's stages). R30 lays the top out again on
R30a's slice from its synthesis, on the RTL of commit fdc7e31, with the
scripts of commit 67551d4, to its global route; R31 repairs that route with
the hold padding of commit 0ac8ba6 and routes, finalizes and signs off the
top with the scripts of commit 0def739 (whole run with --record: SIGNOFF
FAIL, Section "Open" below). R32 measures the workload's rate on a randomly
arranged mix with the testbench of commit 9defa57, which misses one line per
two cycles, and runs the function checks of the top and the slice's whole
sign-off again on that testbench.

The top's RTL changed after the second freeze (commit 2a2a003). Each slice's
reset leaves a register of the top beside its rst_n pin (the plan, Sections
11 and 16.3), synthesis keeps every RTL register apart and under its own
name, the compressor's dictionary match is two-stage with a circular input
FIFO (the plan, Section 7.2), and the store port's read request path from
the slices' cand_valid has 6 gate levels instead of 16 (R25). In R30 the
store port lets two page headers wait for their write responses at once and
holds 256 write tags and 64 acknowledge tags (commit 935a42c; the plan,
Section 8.2), and the control port ends every transfer during a fabric reset
at once, holding only one at the second edge after fab_rst_n rises (commit
fdc7e31; Interface Specification, Section 7.2). Both ECO patches apply to
this RTL. Its gate-level simulation passes on the final netlist of R31 (22
of 22, in the sign-off run).

Closed:
- the specification, interface, integration notes and design review,
  including a second review of the changed plan (cases V1 to V16, V7 with a
  directed sweep) and a third of the two-stage match and the read request
  path (cases W1 to W6);
- the reference model with its tests, and six generated vector sets;
- the full-size RTL of every unit, synthesized at both levels;
- the self-checking testbench: 11 runs pass, with a decision in 8 cycles; coverage 99.8% of lines and 99.6% of branches at the
  top, 99.8% and 99.7% at the slice; mutants 28 of 30 and 19 of 20 at the
  top (commit fdc7e31), 30 of 30 and 19 of 20 at the slice (R30a), with the
  survivors listed below; a master outside the reset presents transfers in
  the middle of fabric resets, and accesses at the first and second edges
  after fab_rst_n rises are checked; the retire order queue is filled (256
  lines), a fabric reset is
  swept over every cycle of a FREE_PUSH, a copy's bucket read is swept over
  its owner's write response in each slice, and every slot owns a way while
  its copy arrives; the saturation run (65,535 duplicates) runs in `make
  signoff`;
- the slice, signed off (R30a, SIGNOFF PASS, 29 checks, whole run; in R32,
  on the testbench of commit 9defa57, a whole run fails only the record
  check on the new workload figure, and a whole run with --record passes
  28 checks and renews the slice's recorded figures): setup +11.2 ps at SS
  and hold +2.9 ps at FF in both modes, no pin over the slew limit, clock
  pin slew 50.6 ps at TT, port skew 35.9 ps, routing, LVS and DRC clean
  with every net wired, equivalence, rtl, crossings, power, IR drop (0.39%),
  mutants and gate-level simulation (R24, the run before it on another
  machine, read +2.7 ps and +4.3 ps);
- the slice's same-bucket update: +135.0 ps at SS with its registers on the
  routed slice (R24, flow's extraction), above the 60 ps that ECO 1 needs;
- the top's bench (16 of 16), coverage, mutants, gate-level simulation (22
  of 22 on the final netlist), equivalence of the final netlist to the
  synthesized one, crossings (10 of 10), structure, grid, power, corners,
  parasitics and IR drop in the whole sign-off run of R31 with --record;
  on the testbench of commit 9defa57 the bench (16 of 16), coverage
  (99.8% of lines, 99.6% of branches), mutants, gate-level simulation (22
  of 22 on R31's final netlist) and power (204.7 mW, 29.2 mW of it logic)
  pass again (R32, `--only`);
- the hand-off views (`make views`): GDS, LEF, per-corner Liberty,
  netlists, SPEF and stand-alone SDC of each level, each read back; the
  slice's from R30a and the ECO revision's slice from R30b (rebuilt, every
  read-back check passes), the top's last from R09 (not rebuilt from R31);
- both ECOs as patches and scripted stages: the ECO revision's bench passes
  12 of 12 runs on the RTL of commit fdc7e31;
- ECO 1 on R30a, signed off (R30b, SIGNOFF PASS tme_slice-eco, 29 checks,
  whole run from the ECO root): 30 cells added, 18 spares used, 87 nets
  touched, no router or DRC marker, setup +11.2 ps at SS and hold +2.9 ps
  at FF; equivalent to the patched RTL, frozen holds; on R24 (R26b) the
  same-bucket update kept +113.2 ps at SS (flow), which R30b did not
  measure. On the testbench of commit 9defa57 the ECO revision passes again
  (R32, SIGNOFF PASS tme_slice-eco, 28 checks, whole run with --record from
  the ECO root, patched by hand as `make eco-src` patches it).

Open (figures and causes in signoff/pending and the run records):
- top, new RTL (R31, on R30a's slice, placed at a density of 0.50, routed,
  finalized and signed off whole: SIGNOFF FAIL). Hold at the global route
  is padded with 2,422 delay cells in three rounds of about a minute (the
  resizer's hold repair had run 88 minutes without progress in R30); 39
  endpoints without setup room keep up to -20.1 ps there. The compressor's
  region then holds cells at up to 81% of a 10 um bin, and two detailed
  route passes end with 273,279 and 198,566 violations along x 100 to 600
  um of the strip (R29: 283,730 and 205,951 on the denser placement), so
  the strip does not route this netlist. Sign-off: setup -179.4 ps at SS
  (771 endpoints; R21c -581.6 ps), worst from the retire capture registers
  into the store port's stored write data; hold -52.2 ps at FF (363
  endpoints), worst from the core reset synchronizer, which the tree hangs
  200 ps early, into the store port's order registers; 337 slew pins at SS;
  1,526 LVS shorts; 140,911 violations and 64,939 shorts in the routing
  check; 20,334 judged DRC markers on 270 of 1,349 windows; clock slew
  136.1 ps at TT on 21 pins (port register skew now passes); IR drop
  1.92%. The levels check failed in that run only because its pending
  row stood with nothing under it; with the row removed it passes (`--only
  levels`). The rtl check fails on the
  final netlist: 1,272 of 15,836 registers' next states differ from the
  RTL, all in the compressor's match (entry_full and entry_upper of word 1
  and others), and 888 RTL registers, among them the compressor's
  s1_index, are not matched. The same check proves all 375 outputs and
  every register's clock and reset equal to the RTL, and the synthesized
  netlist names each of the match's 8 x 16-bit resolve arrays as one
  128-bit vector (entry_full[0][0] to entry_full[0][127]), so the register
  names do not line up with the RTL's; whether that accounts for every
  difference was not checked. The bench passes on both netlists. The
  aim of commit 2a0a531 was not run (R31 repaired R30's saved route).
  Flat timing with R30a's slices (`scripts/flat_timing.sh`, after it failed
  on its planted fault) fails alike: setup -179.4 ps at SS and hold -52.2 ps
  at FF in the functional mode; the shift mode meets setup and hold (+5.5
  ps at FF) but fails on 4 drivers with unannotated nets. Scan shift,
  four-state and targets were not run on R31;
- top size: 73,102 logic cells against at most 48,000 (R21c); 75,648 in
  the synthesis of R25's RTL, since the two-stage match adds about 2,800
  cells, and 79,336 in R30's, with the store port's larger tags and header
  queue; the dictionary match at 8 words a cycle is most of the compressor;
- rate: a randomly arranged workload mix misses one line per two cycles at
  every write response latency (the target table below), so the top's
  goals check fails on bench_cycles_per_line. Every lost cycle is a wait
  for a slice's slot credit where copies of recent lines gather on one
  slice (the plan, Section 13, and R32); the design was not changed for it;
- ECO 2 (R13c) was last laid out on an older top, and the own checks do not
  run on the ECO revision; the ECO revision's sign-off runs from its own
  root, where the lock check has no limits to compare (not applicable);
- the store port's new read request path is not proved sequentially
  equivalent to the earlier one (PDR undecided after 60 minutes); the bench
  gives the same figures on both;
- a page of one repeated line runs at 5.54 cycles a line (stated in the
  specification, Section 13, as outside the rate);
- a core reset is not visible to firmware while the fabric copy of
  STORE_BASE keeps its value (Design Review, V14);
- the store captures at the top need a core reset that spans at least one
  clock edge, or a slice's last store beat can stay in its capture (the
  plan, Section 11; not tested, since the specification's minimum is 20 ns).

### Surviving mutants and bench weaknesses

At the top the benches catch 28 of 30 mutants over all modules and 19 of 20
in control logic (the mutant check on the RTL and bench of commit fdc7e31,
`make mutants`, again in R31's whole sign-off run and on the testbench of
commit 9defa57 in R32, each with the survivors 9, 25 and 95; on commit 8f2943e they caught 29 of 30 and 18 of
20, with survivors 9, 95 and 100). Survivor 9 makes the page
buffer issue the second beat of a
row one cycle later when it holds a single row. This changes timing only, and
the specification bounds the buffer's drain from above (Section 7.3) but sets
no minimum rate. With it the workload run still passes with the same
records, at 2.071 to 2.122 cycles a line on its four seeds against 2.072 to
2.121 without it. Survivor 95, and survivor 100 of the earlier draw, change
registers that are loaded again before any read. In slice 3 purge_high_next is loaded in every cycle except
the purge's first, and the pointer bus holds the purge base until every slice
has swept, so the value is correct before the first purge row is compared.
drain_count leaves reset at 2 instead of 0 and is loaded when the page header
settles, before header_drain lets it be read. A copy of the RTL that carries
each of these registers beside its mutated twin showed no difference at any
read in the eleven runs, so no port shows them (shown on the earlier RTL,
where the same mutants were numbered 6, 95 and 99).

The mutant check on the RTL and bench of commit fdc7e31 leaves survivor 25,
which holds the chip enable of slice 2's high staging macro at 1. The macro
then reads the addressed slot in every cycle. Writes are unchanged, because
the write enable is asserted only in cycles that already enable the macro.
After a disabled cycle the macro model drives unknown read data, and the
mutant gives the addressed word instead. The slice takes the high macro's data
only on the store bus in the cycle after a retire read and in the byte compare
in the cycle after a compare read of the high half, and both of those reads
enable the macro. A copy of the RTL that runs a second macro with its chip
enable tied high beside each staging macro, and passes its data through the
store and compare paths, showed no difference at any use in the eleven runs.
In slice 2 the high read data differed in 204,156 of 218,637 cycles, and none
of them carried one of the 5,753 store beats or 2,892 compare reads that used
that macro. The other slices and the low macros gave the same result. The
extra reads cost only macro power, which the specification fixes per macro
(Section 17).

At the slice R20b's sign-off run caught 29 of 30 mutants over all modules
and 19 of 20 in control logic. Survivor 1 forced one bit of a way's LRU rank
in the bucket's rank compare. It had been caught by chance before the slices'
reset was retimed, which moved the bench's timing by a cycle. The same_bucket
run now ends with a directed LRU test (pressure_lru): in each slice one bucket
is filled, a collision evicts the least recently used way so that two ways
hold one tag, and copies must find the right way while others are pinned. It
fails on the mutant and passes on the design. The slice's whole sign-off
run of R23a, on this bench, caught 30 of 30 and 19 of 20. R24's draw held a
second survivor of the same kind (see below), and a second directed test
(pressure_victim) now makes the oldest way the victim, first unpinned and
then pinned, and reads the bucket again to see which way took the tag. It
fails on the mutant (same_bucket: page 28 line 0 expected a duplicate, got
kind 2) and passes on the design.

Survivor 106 moves verify entry 14 to its operation state while the pick
register is still full, so the entry never issues its bucket operation and
its line never finishes. A port would see this as a hang, but the pick
register and the operation register are full together only when entries
become ready in consecutive cycles in descending entry order, in step with
the bucket port's read and write cycles, and the last of them must be entry
14 of slice 0. The compare path and the candidate read timing decide those
cycles, and the bench has no sequence that sets them to the cycle. A copy of
the RTL that reports every held pick found one in the eleven runs, for entry
15 of slice 1 in the same_bucket run, so the survivor is a bench weakness and
not an unobservable change.

Two weaknesses remain. The last-insert test in the latency run offers each
page 24 core cycles after the previous page's last write response, and it
expects every slot of that page to be released by the time the copies are
looked up. The specification lists the conditions of a release (Section 6.2)
but gives no bound in cycles. The RTL also passes with that wait cut to 8
cycles. The test adds about 2 s to the latency run. The eleven runs take
35.4 s together and the twelve runs of the ECO revision 55.4 s (R32, one
after another on an idle machine), so the ECO revision's bench is over the
40 s that sign-off advises for a bench that the mutant and gate-level
checks repeat (its two reset runs take 10.7 and 10.6 s).

The top's mutant figures come from the mutant check run on the RTL and
bench of commit 8f2943e (`signoff run signoff/tme_top.toml --only
mutants`), and the slice's from the slice's mutant check on the same
commit. R24's whole sign-off run, on the bench before the pressure_victim
test, caught 29 of 30: its survivor 24 inverted way 0's pinned bit in the
bucket's choice of the oldest unpinned way, which the new test catches.

## Targets and results

The table holds each target of the specification against the figure
measured, with the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV | slice routed: setup WNS +11.2 ps (sign-off); top routed: -179.4 ps on 771 endpoints (sign-off) | R30a, R31 |
| hold | no violation at FF | slice +2.9 ps (sign-off); top -52.2 ps on 363 endpoints (sign-off) | R30a, R31 |
| same-bucket update slack | at least 60 ps at SS | +135.0 ps routed with the bucket registers (flow's extraction); ECO 1 +113.2 ps on R24 | R24, R26b |
| rate | at most 2.0 cycles a line while candidate reads return within 250 cycles | missed: 2.008 to 2.121 on a randomly arranged workload mix with candidate reads and write responses in 250 cycles (8 seeds; the workload run reports 2.121, the highest of its 4); 2.000 to 2.043 with write responses in 8 cycles | `make rate` at commit 9defa57 |
| decision latency | at most 8 cycles | 8 | bench, +test=latency |
| cells | about 116,000 placed | 43,300 per routed slice; 103,645 at the top routed, taps and fill apart | R30a, R31 |
| slice utilization | 46% | 46.3% placed (floorplan check in the CI rehearsal at fd29f9a, before the pin order of R20), 52.7% routed (flow) | R24 |
| outline | about 4:1; slice at most 20,000 um2, top at most 132,000 um2 | slice 167.3 x 117.2 um (19,610 um2); top 700.0 x 188.2 um (131,733 um2) | R14b, R28 |
| SLVT share | at most 35% of cells | 11.9% slice routed; 9.4% top routed | R24, R31 |
| scan | every flop on a chain | 8,818 of 8,818 in the slice; 14,698 of 14,698 at the top after the tree | R24, R21 |
| clock | insertion and skew across levels | slice register mean insertion 334.5 ps at SS, port skew 35.9 ps, clock pin slew 50.6 ps at TT (sign-off, R30a); top register mean insertion 827.8 ps at SS, port register skew 40.0 ps at SS against 58.8, clock slew 136.1 ps at TT on 21 pins (sign-off) | R30a, R31 |
| IR drop | at most 3% for slice and top together | slice 0.39%; top 1.92% (the targets script was not run on these two) | R30a, R31 |
| DRC, LVS | clean | slice 0 judged DRC markers, 0 router markers, no short, no open net (LVS and routing checks); top 20,334 judged markers on 270 of 1,349 windows, 1,526 LVS shorts, 198,566 router violations | R30a, R31 |

## Tools

Required on the machine: the `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with read_slang,
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Verilator,
Icarus Verilog and Python 3 with pytest. `.ci/run` installs pytest when it is
missing.

## Test command

    make ci

This runs the model's tests, `signoff run signoff/tme_top.toml --only
lock,design,bench,coverage` and the slice's coverage, the mutant check, the slice from synthesis through
placement, `signoff run --early` on the placed slice and on the top's netlist,
and the floorplan and scan check (first on a database with planted faults,
where it must fail, then on the placed slice).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; wrappers for macros, clock gates, clock muxes and synchronizers |
| sim/ | simulation models of the three SRAM macros |
| tb/ | the self-checking top-level testbench |
| model/ | the untimed Python reference model, its tests and the vector generator |
| tests/cases/ | generated vectors (see tests/cases/README.rst) |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the stage scripts from floorplan to GDS |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, design review |
| eco/ | the two ECOs as patches to RTL, testbench, model and documents, applied to a copy by `make eco-src` |
| runs/ | the runs table and records |

## Make targets

| target | result |
|---|---|
| `make place` | both levels synthesized, placed and reported, with the slice's placed views |
| `make tme_slice-place`, `make tme_top-place` | one level through placement |
| `make tme_slice-cts`, `-groute`, `-route`, `-final`, `-gds`, `-report-final` | one level through a later stage (also for tme_top) |
| `make tme_slice-eco` | the repair on extracted parasitics and a second route |
| `make tme_slice-fix` | the last repair in two rounds, each routing only the nets it changes, which the slice's final stage reads |
| `make layout` | both levels to GDS, with the final reports and the slice's views |
| `make signoff` | both levels to GDS, `signoff run` on the slice and on the top, the own checks, and the ECO revision's stages and sign-off at both levels; the parts run side by side as their inputs are built, the targets script last (174 minutes in R09; the top's detailed route alone peaks at about 24 GB) |
| `make own-checks` | flat timing, targets, scan shift and four-state simulation, each after its planted fault |
| `make bench`, `make mutants` | function checks of sign-off |
| `make saturate` | the saturation run (65,535 duplicates), outside the bench's time limit |
| `make rate` | the workload's rate at write response latencies of 8 to 300 cycles, 8 seeds each |
| `make views`, `make views-eco`, `make views-check` | hand-off views of a revision from its routed databases, and their read-back checks |
| `make eco-src`, `make eco-slice`, `make eco-top` | the ECO revision's patched copy, and the ECO stages on the routed base databases |
| `make early`, `make checks` | early sign-off and the floorplan and scan check |
