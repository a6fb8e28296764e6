# Cottontail-TME

Cottontail-TME is the page deduplication and tier-migration engine of a CXL
memory expander. It takes demoted 4 KB pages on a 256-bit AXI4-Stream port,
drops zero and duplicate 64-byte lines against a CRC-32C fingerprint table in
four hardened slices, codes the remaining lines against a per-page dictionary
and writes each page record through one 256-bit AXI4 master. Control is a
32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 for 850 MHz at
the slow corner.

![Routed slice](runs/img/tme_slice_routed.png)

![Routed top](runs/img/tme_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels have been built from a clean
checkout and signed off whole by `make signoff` (run R09, 174 minutes):
the slice's verdict is SIGNOFF OPEN (22 checks pass; routing, drc, lvs,
slack and electrical open), the top's SIGNOFF FAIL (18 pass; rtl and drc
fail, record had no row yet; size, macros, routing, lvs, slack, clocks,
electrical and levels open). Every check that fails now has a row in
signoff/pending with its figure and cause, and a second whole run of the
top, which recorded its figures, reads SIGNOFF OPEN with 19 checks passing
(lock among them) and size, rtl, macros, routing, drc, lvs, slack, clocks,
electrical and levels open (R09, section 5). The layouts of R09 are byte for byte
those of R07 and R08, so the figures below come from the layouts built by
the stage scripts of commit 30007e2 of main (the same layouts as b1a1853's),
from the runs named in the table. The RTL is frozen as at commit 088a78b
(run record R04, RTL timing trial).

Closed:
- the specification, interface, integration notes and design review (doc/);
- the reference model with its tests, and six generated vector sets;
- the full-size RTL of every unit, synthesized at both levels, and frozen;
- the self-checking testbench: all 11 runs pass; coverage is 99.8% of lines
  and 99.7% of branches at the slice, 99.8% and 99.6% at the top; mutants
  28 of 30 and 19 of 20 at the slice, 27 of 30 and 16 of 20 at the top;
- the flow from RTL to GDS as stage scripts; `make signoff` rebuilds both
  levels from a clean checkout, runs the sign-off of each and the own
  checks (R09), and repeats its layouts exactly;
- at the slice, in sign-off: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
  power (38.9 mW), ir (0.39%), corners, parasitics, clocks, sdc,
  constrained, exceptions and record (R07d, R09);
- at the top, in sign-off: lock, design, bench, coverage, mutants, gatesim
  (22 of 22), equiv, structure, crossings, placement, grid, power
  (202.6 mW), ir (1.87%), corners, parasitics, sdc, constrained, exceptions
  and goals (R09); the static IR drop of both levels added per rail is
  2.25% against 3% (targets script, R09);
- own checks: the scan shift simulation passes through the slice's 4 chains
  and the top's 20; the four-state simulation passes; each fails on its
  planted fault (R09).

Open (figures and causes in signoff/pending and the run records):
- slice routing, drc and lvs: 586 router markers and 172 shorts after nine
  detailed route passes, 25 judged DRC markers and 60 LVS shorts, beside
  the bucket SRAMs (R07);
- slice slack and electrical: setup -348.5 ps at SS and -24.2 ps at TT on
  an unbuffered way-select net into an SRAM chip enable, hold -1.5 ps at FF,
  314 pins over the slew limit; the repair on extracted parasitics
  (`make tme_slice-eco`, which routes the repaired netlist again) ran to
  its end on R09's slice and reads -150.2 ps at SS, +3.7 ps hold at FF and
  203 slew pins in sign-off (`--only`), with 682 router violations and 79
  shorts (R10), and is not yet read by the final stage;
- top routing, drc and lvs: 94,909 rule violations after two detailed route
  passes (7,455 global route overflows in the strip), 22,723 judged DRC
  markers, 1,238 LVS shorts (R08, R09);
- top rtl: 4,257 of 13,791 registers' next states differ from the RTL
  behind five RTL registers that have no partner in the final netlist;
  gate-level simulation of the same netlist passes (R09); not traced
  further;
- top slack (setup -713.7 ps at SS; hold -126.8 ps in func, -640.7 ps in
  shift between the fabric and core trees), electrical (7,823 slew pins),
  clocks (port skew, clock slew) and macros (the slice abstract that the top
  was laid out with is the placed one) (R08, R09);
- own checks: flat timing fails (setup -720.8 ps at SS); the targets check
  fails on the slice's utilization (53.8% of the core less macros against
  46% +- 4 points) and on the clock arrival of slices 1 and 2 against the
  top's registers (-64.2 and -70.3 ps against +- 58.8);
- size: the top's own logic is 69,984 cells in sign-off's count against at
  most 48,000 (1.5 times the planned 32,000); about 1.9 times the planned
  116,000 cells in all;
- a page of one repeated line runs at 5.57 cycles a line;
- the saturation run passes but takes 72 s and is kept out of the sign-off
  list (`+test=saturate`);
- a fabric reset during a FREE_PUSH handshake can still let the push land
  once (Cottontail-TME Interface Specification, Section 7.3).

## Targets and results

The table holds each target of the specification against the figure
measured, with the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV | slice routed: setup WNS -348.5 ps (sign-off); top routed: -713.7 ps (sign-off), -720.8 ps flat | R07d, R08d, R09 |
| hold | no violation at FF | slice -1.5 ps (sign-off); top -154.3 ps at FF (sign-off and flat), -640.7 ps in shift at SS (sign-off) | R07d, R08d, R09 |
| same-bucket update slack | at least 60 ps at SS | +102.0 ps at placement; not read after routing | R02 |
| rate | at most 2.0 cycles a line at 250-cycle reads | 2.00 | bench, +test=workload |
| decision latency | at most 8 cycles | 8 | bench, +test=latency |
| cells | about 116,000 placed | 44,309 per routed slice; 93,012 at the routed top | R07d, R08d |
| slice utilization | 46% | 53.8% routed (targets check fails) | R07a |
| outline | about 4:1, near 600 x 150 um | 725.4 x 172.3 um (4.2:1) | R08d |
| channels | at most 12 um | 11.93 um routed | R09 |
| SLVT share | at most 35% of cells | 10.8% slice routed, 10.0% top routed | R07a, R08d, R09 |
| scan | every flop on a chain, 4 chains a slice, 4 at the top | 8,818 of 8,818 in the slice, shift simulation passes on 4 chains; 13,806 of 13,806 at the top, shift simulation passes on 20 chains (16 through the slices) | R07a, R03b, R09 |
| clock | insertion and skew across levels | slice 293 ps latency, 74 ps skew; top 867 ps latency, 851 ps skew (sign-off); slices' registers against the top's mean arrival -0.2, -64.2, -70.3 and +40.0 ps (+- 58.8: slices 1 and 2 fail, targets) | R07d, R08d, R09 |
| IR drop | at most 3% for slice and top together | 2.25% on VDD (0.38% + 1.87%) and on VSS (0.39% + 1.86%), summed by the targets script from both sign-off runs | R09 |
| power | specification Section 2 | slice 38.9 mW, top 202.6 mW at TT (sign-off) | R07d, R08d |
| DRC, LVS | clean | slice 25 judged DRC markers, 60 shorts; top 22,723 judged DRC markers (263 of 1,314 windows), 1,238 shorts | R07d, R09 |

## Tools

Required on the machine: the `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with read_slang,
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Verilator,
Icarus Verilog and Python 3 with pytest. `.ci/run` installs pytest when it is
missing.

## Test command

    make ci

This runs the model's tests, `signoff run signoff/tme_top.toml --only
lock,design,bench`, the mutant check, the slice from synthesis through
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
| runs/ | the runs table and records |

## Make targets

| target | result |
|---|---|
| `make place` | both levels synthesized, placed and reported, with the slice's placed views |
| `make tme_slice-place`, `make tme_top-place` | one level through placement |
| `make tme_slice-cts`, `-groute`, `-route`, `-final`, `-gds`, `-report-final` | one level through a later stage (also for tme_top) |
| `make tme_slice-eco` | the repair on extracted parasitics and a second route, as a stage of its own (not read by the final stage) |
| `make layout` | both levels to GDS, with the final reports and the slice's views |
| `make signoff` | both levels to GDS, `signoff run` on the slice and on the top, and the own checks; the parts run side by side as their inputs are built, the targets script last (174 minutes in R09; the top's detailed route alone peaks at about 24 GB) |
| `make own-checks` | flat timing, targets, scan shift and four-state simulation, each after its planted fault |
| `make bench`, `make mutants` | function checks of sign-off |
| `make early`, `make checks` | early sign-off and the floorplan and scan check |
