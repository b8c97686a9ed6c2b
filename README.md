# Monarch-SAE

Monarch-SAE is the overlap-ring seam alignment engine of a back-to-back 360-degree camera SoC. For every angular sector of the seam ring it correlates a lens-A luma strip against a larger lens-B strip over 32 radial and 7 tangential candidates, fits the correlation peak to a subpixel displacement, rejects outliers with a 9-tap running median around the ring, and solves a smooth displacement profile that it streams to the projection-map generator. It is one flat ASAP7 block, `sae_top`, with a 1.1 GHz core clock, 17 SRAM macros and about 50,000 standard cells.

![placed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the whole sign-off run full3 and the own checks (`make checks`) on the layout that `make gds` builds from commit 04a2dfb, whose RTL froze at commit c8b0218 (runs/011). Timing that touches the SRAM macros rests on their typical-only Liberty and is an estimate.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 909 ps, slack at least 0 (base keeps +30 ps) | +47.0 ps (TT +148.1, FF +202.0) |
| hold, every mode and corner | at least 0 | +9.4 ps at FF (SS +26.8, TT +15.6) |
| register clock and scan shift | 5.0 ns and 10 ns | met; shift setup +119.6 ps at SS |
| core_clk insertion delay, every mode and corner | at most 350 ps (base 335) | 256.9 ps at SS, 191.4 at TT, 157.7 at FF; skew 23 ps |
| clock-pin slew at TT | at most 60 ps | 27.1 ps |
| static IR drop a rail | at most 2% | VDD 1.25%, VSS 1.01% |
| SLVT share of cells | at most 25% | 9.66% |
| outline | aspect at most 1.5, 52% starting utilization | core 221.454 x 153.36 um, aspect 1.44, 52.0%; die 225.774 x 157.68 um |
| throughput | 3,584 cycles a sector at 16 lanes | 3,584 (bench, N = 16 and N = 512 with K = 31) |
| cells | about 50,000 (at most 100,000) | 48,792 synthesized, 55,720 placed |
| scan chains | about 1,000 flops, one clock each | 11 of 945 or 946 on core_clk, 1 of 243 on reg_clk |
| signal layers | M1 to M7, M8 and M9 power only | met |
| DRC, LVS, routing | no marker | 0 router violations, drc and lvs pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.3%; 29 of 30 and 18 of 20 |
| power, workload | | 97.5 mW, of which 76.1 mW is the macros' stated figure |

## Status

Level `sae`, the base closure, passes every check of the sign-off command (SIGNOFF PASS in run full3; its check lines are in runs/011-full3-verdict.txt) and every own check, with nothing on the open list. The RTL froze at commit c8b0218 with the outline above.

Open and not yet done:

- Level `sae_eco`, the late kit update absorbed by ECO on the frozen database, is not built: there is no kit-update script, ECO script or `signoff/sae_eco.toml` yet, so the block is not ready for hand-off. The hand-off views (LEF, Liberty) are not written yet either.
- Three mutants of the sign-off draw survive. tb/README.rst gives why the bench cannot show them at the ports.
- The trunk of the core clock tree has double spacing but the least width (doc/plan.rst, Clocks and power).
- Current density in the power grid is not checked; the sign-off command does not judge it.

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
