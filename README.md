# Monarch-SAE

Monarch-SAE is the overlap-ring seam alignment engine of a back-to-back 360-degree camera SoC. For every angular sector of the seam ring it correlates a lens-A luma strip against a larger lens-B strip over 32 radial and 7 tangential candidates, fits the correlation peak to a subpixel displacement, rejects outliers with a 9-tap running median around the ring, and solves a smooth displacement profile that it streams to the projection-map generator. It is one flat ASAP7 block, `sae_top`, with a 1.1 GHz core clock, 17 SRAM macros and about 50,000 standard cells.

![placed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

FIGURES

## Status

STATUS

## Building and testing

The test command, which CI runs, is

    make test

It runs the macro rewrite test, the sign-off command on the RTL (lock, design, bench, mutants, coverage), the layout flow through global placement and scan stitching with its own checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on the stitched layout, and the floorplan check, which is also run once on a layout with a flipped macro and must fail there.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level bench on the RTL in Verilator (`make bench-long` adds the 512-sector frames) |
| `make gds` | the whole flow from synthesis to the merged GDS, in `build/sae/` |
| `make checks` | the own checks: four-state reset, scan shift, Vt mix and insertion delay |
| `make signoff` | the flow to GDS, the own checks and a whole sign-off run |
| `make picture` | the layout picture |

The project needs the `signoff` command, which is the sign-off of record, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every product and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` holds the corrected behavioural models of the two SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level bench, its generated cases and generator, and the own test inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script a layout stage, and the make include |
| `scripts/` | the own checks |
| `tools/` | the tool command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, unit boundaries and the design review |
