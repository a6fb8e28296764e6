# Cottontail-TME

Cottontail-TME is the page deduplication and tier-migration engine of a CXL
memory expander. It takes demoted 4 KB pages on a 256-bit AXI4-Stream port,
drops zero and duplicate 64-byte lines against a CRC-32C fingerprint table in
four hardened slices, codes the remaining lines against a per-page dictionary
and writes each page record through one 256-bit AXI4 master. Control is a
32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 for 850 MHz at
the slow corner.

![Placed top level](runs/img/tme_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from commit ffab7ad of main (the last commit that
changed RTL or flow), from the runs named in the table. The design is not
signed off: no level has passed a whole `signoff run`.

Closed:
- the specification, interface, integration notes and design review (doc/);
- the reference model with its tests, and six generated vector sets;
- the full-size RTL of every unit (four slices with 24 verify entries each,
  19 SRAMs behind wrappers), synthesized at both levels;
- the self-checking testbench: `signoff run signoff/tme_top.toml --only
  lock,design,bench` passes all 11 runs, and the mutant check passes (27 of
  30 over all modules, 16 of 20 in control logic);
- both levels floorplanned, gridded, scan-stitched and placed; the slice
  meets placement timing at 850 MHz; `signoff run --early` passes on the
  placed slice and on the top's netlist; the floorplan and scan check passes.

Open:
- timing margin at the top: placement meets setup with +0.1 ps only after
  setup repair, 28 pins are up to 11 ps over the slew limit, and the retire
  unit's order queue and the compressor's dictionary loop still need the RTL
  changes of runs/r03_top_placement.rst;
- size: about 1.9 times the planned 116,000 cells (runs/r01_first_synthesis.rst),
  so the outline is larger than the planned 600 by 150 um and the top's own
  logic exceeds the sign-off size bar;
- a page of one repeated line runs at 5.57 cycles a line (bench run repeated);
- the saturation run (a count reaching 65,535) passes but takes 72 s, so it is
  kept in the bench as `+test=saturate` and left out of the sign-off list;
- a fabric reset during a FREE_PUSH handshake can still let the push land once
  (doc/interface.rst, Section 7.3);
- not run yet: clock trees, routing, extraction, GDS, LEF and Liberty
  hand-off views beyond the slice's placement abstract, sign-off timing,
  power and IR drop, DRC and LVS, coverage, gate-level simulation,
  equivalence, the scan shift simulation, the four-state simulation, flat
  timing, and both late changes.

## Targets and results

The table holds each target of the specification against the figure
measured, with the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV | slice placed WNS +7.6 ps; top placed WNS +0.1 ps | R02, R03b (placement, ideal clocks) |
| same-bucket update slack | at least 60 ps at SS | +102.0 ps | R02 |
| rate | at most 2.0 cycles a line at 250-cycle reads | 2.00 | bench, +test=workload |
| decision latency | at most 8 cycles | 8 | bench, +test=latency |
| cells | about 116,000 placed | 36,677 per slice, 82,070 at the top (228,778 in all) | R02, R03b |
| slice utilization | 46% | 46.6% | R02 |
| outline | about 4:1, near 600 x 150 um | 724.1 x 172.0 um (4.2:1) | R03b |
| channels | at most 12 um | 11.83 um | R03b |
| SLVT share | at most 35% of cells | 12.6% slice, 11.6% top | R02, R03b |
| scan | every flop on a chain, 4 chains a slice, 4 at the top | 8,818 of 8,818 in the slice; 13,806 of 13,806 at the top, 20 chains | R02, R03b |
| hold, IR drop, DRC, LVS, power | specification Section 2 | not run | |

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
| flow/ | synthesis settings and the stage scripts from floorplan to placement |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the runs table and records |

## Make targets

| target | result |
|---|---|
| `make place` | both levels synthesized, placed and reported, with the slice's views |
| `make tme_slice-place`, `make tme_top-place` | one level through placement |
| `make bench`, `make mutants` | function checks of sign-off |
| `make early`, `make checks` | early sign-off and the floorplan and scan check |
