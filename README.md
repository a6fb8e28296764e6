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

FIGURES_COMMIT

STATUS_TEXT

## Targets and results

TARGETS_TABLE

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
