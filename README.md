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

The design is not signed off. Neither level reaches SIGNOFF PASS. `make
signoff` now also builds and signs off the ECO revision at both levels, but
has not been run end to end since (ECO 2 has never been routed in detail).
The figures below name their run, and each run's record names the commit
of its scripts; this text describes main at the commit that holds it. R14,
R15 and R16 were built on a new machine from the committed files, R17 on
the same machine from R15's placed top with the scripts of commit 6be3d3a,
R18 from R14b's routed slice with the scripts of commit 963bf16, and R19
from R15's placed top through global route with those of commit 2e3ab3f.
The top's layout (R17) holds R14b's slice, not R18's.

The top's RTL changed after the first freeze: each slice's store outputs
are captured in a register of their own and joined by one OR chain, so one
store bus runs the strip, and the PUSHES register (0x18) lets firmware tell
whether a FREE_PUSH abandoned by a fabric reset was applied (runs R12a, R13;
Design Review, section 4). The RTL is frozen again as at commit 2a2a003 with
the compressor FIFO at 8 places (commit 4bc7bc6).

Closed:
- the specification, interface, integration notes and design review,
  including a second review of the changed plan (cases V1 to V16, V7 now
  with a directed sweep);
- the reference model with its tests, and six generated vector sets;
- the full-size RTL of every unit, synthesized at both levels;
- the self-checking testbench: 11 runs pass at 2.00 cycles a line and a
  decision in 8 cycles; coverage 99.8% of lines and 99.6% of branches at the
  top, 99.8% and 99.7% at the slice; mutants 28 of 30 and 17 of 20 at the
  top, 30 of 30 and 19 of 20 at the slice; the retire order queue is filled
  (256 lines), a fabric reset is swept over every cycle of a FREE_PUSH, and
  a copy's bucket read is swept over its owner's write response in each
  slice; the saturation run (65,535 duplicates) runs in `make signoff`;
- the slice's clock slew, clock and port skew, equivalence, crossings, power,
  IR drop, gate-level simulation and the record of its figures (R18b, whole
  sign-off with --record);
- the slice's same-bucket update: +92.8 ps at SS with its registers on the
  routed slice (R18b, flow's extraction), above the 60 ps that ECO 1 needs;
- the hand-off views (`make views`): GDS, LEF, per-corner Liberty,
  netlists, SPEF and stand-alone SDC of each level, each read back; the
  slice's from R18b and of the ECO revision from R16, the top's last
  from R09;
- both ECOs as patches and scripted stages: the ECO revision's bench passes
  12 of 12 runs; ECO 1 on the R09 slice is equivalent to the patched RTL,
  frozen holds and its update path reads +81.9 ps at SS (R13b).

Open (figures and causes in signoff/pending and the run records):
- slice (R18b, R14b repaired on its extracted parasitics and routed
  again): setup -56.8 ps at SS on 54 endpoints, every one a slot
  clock-gate enable reached from rst_n, whose path needs more than the
  cycle that the slice's budget and the top's side share (a retiming
  register beside each slice's reset pin is the fix, not yet made); hold
  -1.4 ps at FF on 7 inputs; 6 slew pins at SS and 12 at FF (at most
  4.6 ps over); 558 router markers, 47 judged DRC markers and 47 LVS shorts,
  most by the south pin row, where the line_data port nets run about 31 um
  east from their pins to their capture registers (runs/r18);
- top (R17, on R14b's slice, tree of commit 6be3d3a): routed with four
  detailed route passes, which end with 51,800 router violations, 31,403 of
  the 34,500 listed in x 500 to 600 um and y 0 to 100 um of the strip, where
  the compressor's match logic sits (R12: 31,528). After routing setup is
  -517.4 ps at SS and hold -61.3 ps at FF (flow's extraction). The tree no
  longer clones the core clock multiplexer, but after global route the
  clock-gated subtrees spread by about 160 ps and the slices hang about
  140 ps early, because the tree was balanced and aimed on an estimate
  that comes out 80 to 175 ps early branch by branch. The tree stage now
  aims the tree on a trial global route (R19, judged at global route
  only): the groups spread by 69 ps, the slices come 9 to 35 ps late and
  the SRAM clock pins 27 to 79 ps late, and setup before repair is
  -361.8 ps (R17 -404.0), or -431.9 ps with R18b's slice views (R19b,
  whose hold repair was stopped unfinished). The top's sign-off
  figures are in signoff/pending (R17, sign-off run with `--only`, the
  function checks left out), with 33,211 rule violations in its routing
  check and 5,965 judged DRC markers (R09: 22,723);
- top size: 72,349 cells against at most 48,000; the dictionary match at
  8 words a cycle is most of it (R12a);
- ECO 1 on R14b (R16, 26 cells added, none moved): equivalent and frozen,
  with its base's slack and slew misses, 624 router markers and 60 shorts;
- ECO 2 was not run again (last edited and globally routed on R09's top,
  R13c), and its equivalence was not shown on a base with PUSHES; the own
  checks do not run on the ECO revision;
- a page of one repeated line runs at 5.57 cycles a line (stated in the
  specification, Section 13, as outside the rate);
- a core reset is not visible to firmware while the fabric copy of
  STORE_BASE keeps its value (Design Review, V14).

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
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV | slice routed: setup WNS -56.8 ps (sign-off); top routed: -517.4 ps (sign-off, `--only`) | R18b, R17 |
| hold | no violation at FF | slice -1.4 ps on 7 inputs (sign-off); top -48.2 ps on 701 endpoints (sign-off, `--only`) | R18b, R17 |
| same-bucket update slack | at least 60 ps at SS | +92.8 ps routed with the bucket registers (flow's extraction); ECO 1 +89.6 ps on R14b | R18b, R16 |
| rate | at most 2.0 cycles a line at 250-cycle reads | 2.00 | bench, +test=workload |
| decision latency | at most 8 cycles | 8 | bench, +test=latency |
| cells | about 116,000 placed | 42,981 per routed slice; 98,148 at the top routed (with R14b's slice), taps and fill apart | R18b, R17 |
| slice utilization | 46% | 46.3% placed (floorplan check in the CI rehearsal at fd29f9a, the same placement scripts), 52.4% routed (flow) | R18b |
| outline | about 4:1; slice at most 20,000 um2, top at most 132,000 um2 | slice 167.3 x 117.2 um (19,610 um2); top 725.4 x 181.2 um (131,418 um2) | R14b, R15 |
| SLVT share | at most 35% of cells | 11.8% slice routed | R18b |
| scan | every flop on a chain | 8,818 of 8,818 in the slice; 14,698 of 14,698 at the top after the tree | R18b, R15a |
| clock | insertion and skew across levels | slice register mean insertion 340.8 ps at SS, port skew 34.7 ps, clock slew 56.2 ps at TT (sign-off, R18b); top port register skew passes in both modes, clock slew 100.8 ps at TT on 17 pins, latency 342.0 to 1,033.8 ps (sign-off, `--only`, and final report) | R18b, R17 |
| IR drop | at most 3% for slice and top together | slice 0.39% (R18b); top not measured again since R09 (1.87%) | R18b, R09 |
| DRC, LVS | clean | slice 47 judged markers, 47 shorts, 558 router markers; top 5,965 judged markers, 546 shorts, 51,800 router violations | R18b, R17 |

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
