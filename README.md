# Cottontail-TME

Cottontail-TME is the page deduplication and tier-migration engine of a CXL
memory expander. It takes demoted 4 KB pages on a 256-bit AXI4-Stream port,
drops zero and duplicate 64-byte lines against a CRC-32C fingerprint table in
four hardened slices, codes the remaining lines against a per-page dictionary
and writes each page record through one 256-bit AXI4 master. Control is a
32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 for 850 MHz at
the slow corner.

![Routed top](runs/img/tme_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Neither level reaches SIGNOFF PASS. The
figures below name their run, and each run's record names the commit of its
scripts; this text describes main at the commit that holds it. R20 was built
from the slice's floorplan with the scripts of commit 88766c0, and R21 from
the top's synthesis with the same scripts, on R20's slice. R21 was judged
after its tree and on its global route; the top's routed
layout and its sign-off figures are still R17's, on R14b's slice and the
RTL before the reset registers.

The top's RTL changed after the second freeze (commit 2a2a003). Each slice's
reset now leaves a register of the top beside its rst_n pin, so the slices
enter and leave reset one core cycle after the top (the plan, Sections 11
and 16.3; commit 387dbe8), and synthesis keeps every RTL register apart and
under its own name (commit 5a93a6e). The RTL is frozen again as at commit
387dbe8.

Closed:
- the specification, interface, integration notes and design review,
  including a second review of the changed plan (cases V1 to V16, V7 with a
  directed sweep);
- the reference model with its tests, and six generated vector sets;
- the full-size RTL of every unit, synthesized at both levels;
- the self-checking testbench: 11 runs pass at 2.00 cycles a line and a
  decision in 8 cycles; coverage 99.8% of lines and 99.6% of branches at the
  top, 99.8% and 99.7% at the slice; mutants 28 of 30 and 17 of 20 at the
  top, 30 of 30 and 19 of 20 at the slice (mutant check on the bench with
  the LRU test; R20b's sign-off run 29 of 30), with the survivors listed
  below; the retire order queue is filled (256 lines), a fabric reset is
  swept over every cycle of a FREE_PUSH, a copy's bucket read is swept over
  its owner's write response in each slice, and every slot owns a way while
  its copy arrives; the saturation run (65,535 duplicates) runs in `make
  signoff`;
- the slice's DRC (R20b, the check passes), clock and port skew,
  equivalence, rtl, crossings, power, IR drop, gate-level simulation and the
  record of its figures (R20b, whole sign-off with --record);
- the slice's hold: +5.3 ps at FF (R20b);
- the slice's same-bucket update: +137.0 ps at SS with its registers on the
  routed slice (R20, flow's extraction), above the 60 ps that ECO 1 needs;
- the top's rtl check on its synthesized netlist (7 of 7 items, scratch
  configuration on the synthesis of commit 5a93a6e; no layout holds it yet);
- the hand-off views (`make views`): GDS, LEF, per-corner Liberty,
  netlists, SPEF and stand-alone SDC of each level, each read back; the
  slice's from R20, of the ECO revision from R16, the top's last from R09;
- both ECOs as patches and scripted stages: the ECO revision's bench passes
  12 of 12 runs; ECO 1 on R20 is equivalent to the patched RTL and frozen
  holds (R22).

Open (figures and causes in signoff/pending and the run records):
- slice (R20b): setup -12.6 ps at SS on 54 line_data and pointer_base
  inputs, whose hold delay cells take the last of a window of a few ps
  between hold at FF and setup at SS; 13 slew pins at SS (at most 9.6 ps
  over) and 15 at FF; clock pin slew 60.5 ps at TT against 60 on two
  registers of one wide leaf; 33 routing rule violations (38 router
  markers, most at x 92 to 93 um, y 54 to 55 um) and 4 LVS shorts. A last
  repair that routes only the nets it changes was tried and not adopted
  (R20c);
- top (R17, on R14b's slice, tree of commit 6be3d3a): routed with four
  detailed route passes, which end with 51,800 router violations, most in
  x 500 to 600 um and y 0 to 100 um of the strip, where the compressor's
  match logic sits. After routing setup is -517.4 ps at SS and hold
  -48.2 ps at FF (sign-off, `--only`, the function checks left out). On
  the new RTL and R20's slice (R21) the tree hangs the slices within 10 ps
  of their target, the gate groups spread by 91 ps, the page buffer SRAMs
  are 39 to 55 ps late, and the reset's paths into the slices meet by
  106 ps or more; setup after the tree is -214.4 ps at SS, and the global
  route leaves 44 overflows and reads -487.4 ps before its repair and
  -440.3 ps after it (hold -28.2 ps at FF), from the compressor's match
  entries into its first stage;
- top size: 72,460 logic cells against at most 48,000; the dictionary match
  at 8 words a cycle is most of it (R12a, R21);
- ECO 1 on R20 (R22, 30 cells added, 18 spares used, 87 nets rerouted):
  equivalent to the patched RTL and frozen, update path +131.0 ps at SS,
  with the base's misses and 299 router markers and 9 shorts of its own
  route; ECO 2 (R13c) was last laid out on an older top, and the own checks
  do not run on the ECO revision;
- a page of one repeated line runs at 5.55 cycles a line (stated in the
  specification, Section 13, as outside the rate);
- a core reset is not visible to firmware while the fabric copy of
  STORE_BASE keeps its value (Design Review, V14);
- the store captures at the top need a core reset that spans at least one
  clock edge, or a slice's last store beat can stay in its capture (the
  plan, Section 11; not tested, since the specification's minimum is 20 ns).

### Surviving mutants and bench weaknesses

At the top the benches catch 28 of 30 mutants over all modules and 17 of 20
in control logic. Survivor 6 makes the page buffer issue the second beat of a
row one cycle later when it holds a single row. This changes timing only, and
the specification bounds the buffer's drain from above (Section 7.3) but sets
no minimum rate. With it the workload run still gives the same records at
2.00 cycles a line. Survivor 11 removes the second push into FIFO entry 0 of
the compressor, which needs a pop from an empty FIFO. The compressor pops only
a valid head, so the removed term is never true. Survivors 95, 99 and 109
change registers that are never read while they differ, or are loaded again
before any read. In slice 3 purge_high_next is loaded in every cycle except
the purge's first, and the pointer bus holds the purge base until every slice
has swept, so the value is correct before the first purge row is compared.
drain_count leaves reset at 2 instead of 0 and is loaded when the page header
settles, before header_drain lets it be read. In slice 0 done_owner is loaded
in every cycle instead of in the update phase, and each of its readers
qualifies it with done_valid, which follows the update phase. A copy of the
RTL that carries each of these registers beside its mutated twin showed no
difference at any read in the eleven runs, so no port shows them.

At the slice R20b's sign-off run caught 29 of 30 mutants over all modules
and 19 of 20 in control logic. Survivor 1 forced one bit of a way's LRU rank
in the bucket's rank compare. It had been caught by chance before the slices'
reset was retimed, which moved the bench's timing by a cycle. The same_bucket
run now ends with a directed LRU test (pressure_lru): in each slice one bucket
is filled, a collision evicts the least recently used way so that two ways
hold one tag, and copies must find the right way while others are pinned. It
fails on the mutant and passes on the design, and the slice's mutant check
run on the bench of this change catches 30 of 30 and 19 of 20 (not a whole
sign-off run).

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
cycles. The test adds about 2 s to the latency run, so the eleven runs take
29.4 s together and the twelve runs of the ECO revision 39.3 s, close to the
40 s that sign-off allows for a bench that the mutant and gate-level checks
repeat.

The mutant figures come from the mutant check run on commit 6be3d3a with
the last-insert test of commit fc2521e applied, which is fc2521e's bench.

## Targets and results

The table holds each target of the specification against the figure
measured, with the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV | slice routed: setup WNS -12.6 ps (sign-off); top routed: -517.4 ps (sign-off, `--only`); top on the new RTL after its tree: -214.4 ps (flow) | R20b, R17, R21 |
| hold | no violation at FF | slice +5.3 ps (sign-off); top -48.2 ps on 701 endpoints (sign-off, `--only`) | R20b, R17 |
| same-bucket update slack | at least 60 ps at SS | +137.0 ps routed with the bucket registers (flow's extraction); ECO 1 +131.0 ps on R20 | R20, R22 |
| rate | at most 2.0 cycles a line at 250-cycle reads | 2.00 | bench, +test=workload |
| decision latency | at most 8 cycles | 8 | bench, +test=latency |
| cells | about 116,000 placed | 43,170 per routed slice; 98,148 at the top routed (with R14b's slice), taps and fill apart | R20, R17 |
| slice utilization | 46% | 46.3% placed (floorplan check in the CI rehearsal at fd29f9a, before the pin order of R20), 52.6% routed (flow) | R20 |
| outline | about 4:1; slice at most 20,000 um2, top at most 132,000 um2 | slice 167.3 x 117.2 um (19,610 um2); top 725.4 x 181.2 um (131,418 um2) | R14b, R15 |
| SLVT share | at most 35% of cells | 11.5% slice routed | R20 |
| scan | every flop on a chain | 8,818 of 8,818 in the slice; 14,698 of 14,698 at the top after the tree | R20, R21 |
| clock | insertion and skew across levels | slice register mean insertion 330.3 ps at SS, port skew 34.1 ps, clock slew 60.5 ps at TT on 2 pins against 60 (sign-off, R20b); top port register skew passes in both modes, clock slew 100.8 ps at TT on 17 pins, latency 342.0 to 1,033.8 ps (sign-off, `--only`, and final report) | R18b, R17 |
| IR drop | at most 3% for slice and top together | slice 0.39% (R20b); top not measured again since R09 (1.87%) | R20b, R09 |
| DRC, LVS | clean | slice 0 judged markers (check passes), 4 shorts, 38 router markers; top 5,965 judged markers, 546 shorts, 51,800 router violations | R20b, R17 |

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
| `make tme_slice-eco` | the repair on extracted parasitics and a second route, which the slice's final stage reads |
| `make layout` | both levels to GDS, with the final reports and the slice's views |
| `make signoff` | both levels to GDS, `signoff run` on the slice and on the top, the own checks, and the ECO revision's stages and sign-off at both levels; the parts run side by side as their inputs are built, the targets script last (174 minutes in R09; the top's detailed route alone peaks at about 24 GB) |
| `make own-checks` | flat timing, targets, scan shift and four-state simulation, each after its planted fault |
| `make bench`, `make mutants` | function checks of sign-off |
| `make saturate` | the saturation run (65,535 duplicates), outside the bench's time limit |
| `make views`, `make views-eco`, `make views-check` | hand-off views of a revision from its routed databases, and their read-back checks |
| `make eco-src`, `make eco-slice`, `make eco-top` | the ECO revision's patched copy, and the ECO stages on the routed base databases |
| `make early`, `make checks` | early sign-off and the floorplan and scan check |
