# Monarch-SAE

Monarch-SAE is the overlap-ring seam alignment engine of a back-to-back 360-degree camera SoC. For every angular sector of the seam ring it correlates a lens-A luma strip against a larger lens-B strip over 32 radial and 7 tangential candidates, fits the correlation peak to a subpixel displacement, rejects outliers with a 9-tap running median around the ring, and solves a smooth displacement profile that it streams to the projection-map generator. It is one flat ASAP7 block, `sae_top`, with a 1.1 GHz core clock, 17 SRAM macros and about 50,000 standard cells.

![routed layout of level sae_eco](doc/layout.png)

The picture is the routed layout of level `sae_eco`, the one handed to chip integration. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), and the review findings with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Levels

- `sae` is the base closure: the RTL, frozen at commit c8b0218, through synthesis, floorplan, scan, placement, clock tree and routing, signed off with the kit as installed.
- `sae_eco` is the same routed database after a late kit update, which withdraws the full-adder, half-adder and majority cells, the smallest XOR2 and XNOR2 and every SLVT sequential cell, and raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7. The ECO replaces the withdrawn cells in place, repairs timing under the updated kit and reroutes only the touched nets. No macro, pin, bump, strap or outline moves.

## Targets and results

Both columns come from the release run of release 1.0 (run record 015): a clean `make signoff` of commit 854f798, with its whole sign-off runs and own checks (`make checks`, `make eco-checks`) of both levels. Run 017, a clean `make signoff` of commit 846413c, rebuilt the same layouts (equal by checksum) and gave the same figures. Timing that touches the SRAM macros rests on their typical-only Liberty and is an estimate.

| target | limit | sae | sae_eco |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 909 ps, slack at least 0 | +47.0 ps (TT +148.1, FF +202.0) | +27.0 ps (TT +145.1, FF +199.5) |
| hold, every mode and corner | at least 0 | +9.4 ps at FF | +10.3 ps at FF |
| register clock and scan shift | 5.0 ns and 10 ns | met; shift setup +119.6 ps at SS | met; shift setup +107.0 ps at SS |
| core_clk insertion delay, every mode and corner | at most 350 ps | 256.9 ps at SS, 191.4 at TT, 157.7 at FF | 266.1 ps at SS, 197.4 at TT, 161.8 at FF |
| clock-pin slew at TT | at most 60 ps | 27.1 ps | 27.7 ps |
| static IR drop a rail | at most 2% | VDD 1.25%, VSS 1.01% | VDD 1.25%, VSS 1.01% |
| SLVT share of cells | at most 25% | 9.66% | 8.42% |
| withdrawn cells of the kit update | none in the ECO netlist | 4,083 (not required) | 0 |
| outline | aspect at most 1.5, 52% starting utilization | core 221.454 x 153.36 um, aspect 1.44, 52.0%; die 225.774 x 157.68 um | unchanged |
| throughput | 3,584 cycles a sector at 16 lanes | 3,584 | 3,584 |
| cells | about 50,000 (at most 100,000) | 48,792 synthesized, 55,720 placed | 56,390 in the replaced synthesis netlist, 63,478 placed |
| scan chains | about 1,000 flops, one clock each | 11 of 945 or 946 on core_clk, 1 of 243 on reg_clk | unchanged |
| signal layers | M1 to M7, M8 and M9 power only | met | met |
| DRC, LVS, routing | no marker | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.3%; 29 of 30 and 19 of 20 (28 and 18 by the main bench alone) | the same |
| power, workload | | 97.5 mW, of which 76.1 mW is the macros' stated figure | 100.6 mW |

## Status

Release 1.0 is commit 854f798, tagged `v1.0`. Both levels are signed off on it: a clean `make signoff` gave SIGNOFF PASS for `sae` and for `sae_eco`, with every own check passing, and `signoff run signoff/NAME.toml --release` then gave SIGNOFF PASS for each level (run record 015). Its frozen table for `sae_eco` kept ports, pins, pin order, outline and placement, and left the clock tree to an own check.

Since then the ECO level's frozen table also keeps the clock tree and the power layers V7 to M9. At commit 846413c (run record 017), a clean `make signoff` gives:

- `sae`: SIGNOFF PASS, 29 passed, nothing open.
- `sae_eco`: SIGNOFF OPEN, not signed off by the sign-off command: 29 passed, and the one open item is the frozen clock tree, on the open list with a reason that starts with `tool:` (below). Every target of the specification is met at this level and every own check passes; the figures equal release 1.0's.

The ECO added 7,758 cells, rebuilt 3,807 adders and majority cells in place under their old names, resized 35 and Vt-swapped 285 cells, and moved 2 start cells by a site or two (run record 013). `make handoff` writes the hand-off views of both levels, and `make check-handoff` reads them back (doc/integration.rst).

Open or weak, as found:

- Sign-off can't judge the ECO level's frozen clock tree. It reads the frozen start under the level's corners, the updated kit, which has no Liberty for the start's 12 SLVT clock gates; each gate's clock pin then reads as a sink and the branches above it as changed (3,027 changes on clock buffers whose cells, places and drivers are unchanged). Read under the installed kit, the comparison finds only the 12 clock-gate Vt swaps and passes with them excepted (run record 016); a retry with sign-off 1.6d gave the same 3,027 (run record 017). The own check `make eco-check-clock-tree` stands in (457 cells and 459 nets equal to the frozen tree), and `signoff/pending` holds the row.
- Two mutants of the sign-off draw survive its port-level bench: the correlator's prefetch flag (21) and the status snapshot condition (90). Both change only timing that the interface note leaves free. The assertion bench (`make bench-assertions`) binds handshake rules inside the design and fails on each; mutant 90 is equivalent at the ports (the bench notes, Handshake assertions). At a release, where only the main bench counts, two more survive that the long bench catches: the early load of K in the configuration crossing and bit 7 of the profile filter's element count, which only frames of more than 120 sectors set.
- The trunk of the core clock tree has double spacing but the least width: the kit's width tables on M5 and M6 allow no double width (the specification, Clocks and power).
- Current density in the power grid is not checked; the sign-off command does not judge it, and the kit states no limit.
- The hand-off read-back compares port timing at a one-instance top; the abstract has not been used in a top-level place and route.

## Building and testing

The test command, which CI runs, is

    make test

It runs the macro rewrite test, the sign-off command on the RTL (lock, design, bench, mutants, coverage), the assertion bench on the RTL and on its three bad inputs, on each of which it must fail, the layout flow through global placement and scan stitching with its own checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on the stitched layout for both levels (for `sae_eco`, after the ECO's cell replacement on that placement, under the updated kit), and the floorplan check, which is also run once on a layout with a flipped macro and must fail there. The ECO's repair and routing are not in CI; `make signoff` runs them.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level bench on the RTL, built by the simulator (`make bench-long` adds the 512-sector frames) |
| `make bench-assertions`, `make bench-assertions-negative` | the handshake assertions of the correlator prefetch and the status snapshot on the RTL, and on three bad inputs that must fail |
| `make gds` | the whole flow from synthesis to the merged GDS, in `build/sae/` |
| `make kit` | the updated kit (Liberty, layer RC, extraction rules, withdrawn-cell list), in `build/kit/` |
| `make eco-gds` | the ECO on the routed base to the merged GDS, in `build/sae_eco/`, with `eco_changes.txt` |
| `make checks`, `make eco-checks` | the own checks of each level: four-state reset, scan shift, Vt mix and insertion delay; for the ECO also the floorplan, clock-tree and withdrawn-cell checks |
| `make signoff` | both levels: flow to GDS, own checks and a whole sign-off run each |
| `make handoff`, `make check-handoff` | the hand-off views of both levels in `build/handoff/`, and their read-back at a one-instance top |
| `make doc/layout.png` | the README picture |

The project needs the `signoff` command, which is the sign-off of record, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every product and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` holds the corrected behavioural models of the two SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level bench, its generated cases and generator, and the own test inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script a layout stage, the kit update, the ECO stages, the hand-off views, and their make includes |
| `scripts/` | the own checks |
| `tools/` | the tool command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, unit boundaries and the design review |
