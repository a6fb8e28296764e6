# Cottontail-TME

Cottontail-TME is the page deduplication and tier-migration engine of a CXL
memory expander. It takes demoted 4 KB pages on a 256-bit AXI4-Stream port,
drops zero and duplicate 64-byte lines against a CRC-32C fingerprint table in
four hardened slices, codes the remaining lines against a per-page dictionary
and writes each page record through one 256-bit AXI4 master. Control is a
32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 for 850 MHz at
the slow corner.

![Routed slice](runs/img/tme_slice_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The slice has been through the whole sign-off
(`signoff run signoff/tme_slice.toml`, run R05d): 23 checks pass, and
routing, drc, lvs, slack and electrical fail, each with a row in
signoff/pending (verdict SIGNOFF OPEN). The top has its clock tree and a
global route (R06) but no detailed route and no sign-off run. The figures
below come from commit add7413 of main, from the runs named in the table;
the slice's layout was built by the stage scripts as they stand there. The RTL is frozen as at commit
088a78b (runs/r04_rtl_timing_trial.rst).

Closed:
- the specification, interface, integration notes and design review (doc/);
- the reference model with its tests, and six generated vector sets;
- the full-size RTL of every unit, synthesized at both levels, and frozen;
- the self-checking testbench: all 11 runs pass; coverage is 99.8% of lines
  and 99.7% of branches at the slice, 99.8% and 99.6% at the top; mutants
  28 of 30 and 19 of 20 at the slice, 27 of 30 and 16 of 20 at the top;
- the flow from RTL to GDS as stage scripts (`make layout`, `make signoff`),
  with clock trees at both levels and the slice's views written after its
  tree and after routing, each corner in a session of its own;
- at the slice, in sign-off: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
  power (38.9 mW), ir (0.39%), corners, parasitics, clocks, sdc,
  constrained, exceptions and record; the scan shift simulation passes through its 4
  chains.

Open (figures and causes in signoff/pending and the run records):
- slice routing, drc and lvs: the detailed router stops after its capped
  passes with 4,710 markers, most on a few complex cells (R05);
- slice slack and electrical: setup -229 ps at SS on the reset fanout and
  309 pins over the slew limit, after legalization (whose window was read in
  microns) moved repair buffers; the repair on extracted parasitics
  (flow/eco.tcl) recovers -87 ps but its incremental route fails, so it is
  not in the build;
- the top: global route leaves 20,831 overflows and -2.56 ns of setup slack
  at SS; no detailed route, GDS or sign-off run (R06);
- not run: flat timing across the levels, the top's scan shift and
  four-state simulations, the top's targets and the summed IR drop; the
  slice's targets check fails on utilization (53.9% against 46% after the
  hold buffers);
- size: about 1.9 times the planned 116,000 cells; the top's own logic
  (about 76,000 synthesized cells) is above 1.5 times its planned 32,000;
- a page of one repeated line runs at 5.57 cycles a line;
- the saturation run passes but takes 72 s and is kept out of the sign-off
  list (`+test=saturate`);
- a fabric reset during a FREE_PUSH handshake can still let the push land
  once (doc/interface.rst, Section 7.3).

## Targets and results

The table holds each target of the specification against the figure
measured, with the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV | slice routed: setup WNS -229.4 ps (sign-off); top after its tree: -45.9 ps (flow), -2,560.9 ps at global route | R05d, R06b, R06c |
| hold | no violation at FF | slice -0.3 ps (sign-off); top -0.5 ps after its tree | R05d, R06b |
| same-bucket update slack | at least 60 ps at SS | +102.0 ps at placement; not read after routing | R02 |
| rate | at most 2.0 cycles a line at 250-cycle reads | 2.00 | bench, +test=workload |
| decision latency | at most 8 cycles | 8 | bench, +test=latency |
| cells | about 116,000 placed | 44,129 per routed slice; 82,070 at the placed top | R05d, R03b |
| slice utilization | 46% | 46.6% placed, 53.9% routed (hold buffers and repair) | R02, R05d |
| outline | about 4:1, near 600 x 150 um | 724.1 x 172.0 um (4.2:1) | R03b |
| channels | at most 12 um | 11.83 um | R03b |
| SLVT share | at most 35% of cells | 10.7% slice routed, 11.6% top placed | R05d, R03b |
| scan | every flop on a chain, 4 chains a slice, 4 at the top | 8,818 of 8,818 in the slice, shift simulation passes; 13,806 of 13,806 at the top, 20 chains | R05d, R03b |
| clock | insertion and skew across levels | slice 306 ps latency, 64 ps skew; top registers 720 ps mean, slices hung at 439 ps | R05d, R06b |
| IR drop | at most 3% for slice and top together | slice 0.39%; top not run | R05d |
| power | specification Section 2 | slice 38.9 mW at TT; top not run | R05d |
| DRC, LVS | clean | slice 235 judged DRC markers, 203 shorts; top not run | R05d |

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
| `make layout` | both levels to GDS, with the final reports and the slice's views |
| `make signoff` | `make layout`, then `signoff run` on the slice and on the top, then the own checks |
| `make own-checks` | flat timing, targets, scan shift and four-state simulation, each after its planted fault |
| `make bench`, `make mutants` | function checks of sign-off |
| `make early`, `make checks` | early sign-off and the floorplan and scan check |
