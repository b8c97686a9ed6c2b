# Monarch-SAE

Monarch-SAE is the overlap-ring seam alignment engine of a back-to-back 360-degree camera SoC. For every angular sector of the seam ring it correlates a lens-A luma strip against a larger lens-B strip over 32 radial and 7 tangential candidates, fits the correlation peak to a subpixel displacement, rejects outliers with a 9-tap running median around the ring, and solves a smooth displacement profile that it streams to the projection-map generator. It is one flat ASAP7 block, `sae_top`, with a 1.1 GHz core clock (1.2 GHz in the speed grade `sae_fast`), 17 SRAM macros and about 50,000 standard cells, in two outlines: the released one of 35,600 um2 and the area derivative `sae_compact` of 28,378 um2, which also comes as `sae_metal`, the same layout with one register more made from its spare cells in metal only.

![routed layout of level sae_compact](doc/layout.png)

The picture is the routed layout of level `sae_compact`, the area derivative, as rebuilt from the repaired RTL (layout of commit d7634fa, run rel15, run record 026): lens A's strip banks, the history macro and the score and profile banks in the north row, lens B's strip banks and the measurement banks in the south row, the register port above the north gap. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), and the review findings with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Levels

- `sae` is the base closure: the RTL through synthesis, floorplan, scan, placement, clock tree and routing, signed off with the kit as installed. The RTL was frozen at commit c8b0218 and repaired after release 1.4 in two units' handshakes and framing (run record 026). The flip-flops are kept out of SLVT.
- `sae_eco` is the same routed database after a late kit update, which withdraws the full-adder, half-adder and majority cells, the smallest XOR2 and XNOR2 and the SLVT flip-flops, and raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7. The ECO replaces the withdrawn cells in place, repairs timing under the updated kit and reroutes only the touched nets. No macro, pin, bump, strap or outline moves.
- `sae_lp` is the routed `sae_eco` database with each SRAM macro's clock gated by its access enable, for power: an RTL patch puts a clock gate into each SRAM wrapper, and an ECO replaces each macro's own leaf buffer of the clock tree by a gate in its place, under the updated kit. No macro, pin, bump, strap or outline moves, and the abstract is the same (the specification, Macro clock gating).
- `sae_fast` is the 1.2 GHz speed grade of `sae_lp`: a new implementation of the same patched RTL at a core period of 833 ps, synthesized, placed, clocked and routed under the updated kit. Outline, pins, pin order, macro places, bumps and power grid come from the same scripts, and the abstract equals `sae_lp`'s byte for byte, so the level drops in for it. Each macro's clock gate is an ICGx5 fixed beside the macro's clock pin (the specification, 1.2 GHz speed grade).
- `sae_compact` is the area derivative: release 1.1's function at 1.1 GHz (the same patched RTL, LANES 16) in a die of 202.122 x 140.40 um, 79.7% of the released one, as a new implementation under the updated kit with its own floorplan, power grid and clock tree, and with 594 spare cells in 54 groups for later metal-only ECOs. The ports stand on the same edges in the same order as `sae_lp`'s, at new positions. This level does not start at the 52% utilization that sized the base outline: that rule would need a core larger than the released one with this netlist, so the die-area goal of at most 28,480 um2 replaces it here, and the floorplan starts at 68.81% (the specification, Area derivative).
- `sae_metal` is the routed `sae_compact` with one opt-in change of function made in metal only: CONTROL at 0x00A, whose bit EDGE_LOW makes edge peaks count as low confidence, and REVISION 1 in CAPABILITY (0x5AE0_3010). An RTL patch for this level alone (`eco/sae_metal.patch`) is mapped onto 53 of the 594 spare cells (45 gates and 8 flops, the gate list `flow/metal_gates.tcl`, the spare table `eco/sae_metal_spares.txt`); the 104 changed nets alone are routed, with every other wire held and the new wires kept off the nets of the port paths that the hand-off compares with `sae_compact`'s (run record 027). No cell is added, removed, moved or resized, no GDS layer below V1 changes, and the abstract equals `sae_compact`'s byte for byte (the specification, Metal-only ECO).

## Targets and results

Every column but `sae_metal`'s comes from run rel15 (run record 026): a whole sign-off run of each level, with its own checks, on the layouts that `make signoff-layouts` built from a clean clone of commit 4cd0e2b with an empty build folder and HOME; `sae`, `sae_eco` and `sae_compact` at commit d7634fa, `sae_fast` at 3ed5d06 and `sae_lp` at 5f634cf (see Status). `sae_metal`'s column comes from run metal-f-signoff (run record 027), a whole sign-off run with its own checks on the level's new layout of commit c1c4cb7, built on rel15's `sae_compact`. Each run gave SIGNOFF PASS. Insertion is the own check's latest clock pin, the SLVT share the own check's count on the final layout. Timing that touches the SRAM macros rests on their typical-only Liberty and is an estimate.

| target | limit | sae | sae_eco | sae_lp | sae_fast | sae_compact | sae_metal |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 909 ps (833 ps for `sae_fast`), slack at least 0 | +58.4 ps (TT +164.6, FF +208.7) | +28.1 ps (TT +159.9, FF +207.2) | +28.1 ps (TT +160.2, FF +207.2) | +21.5 ps (TT +103.8, FF +146.6) at 833 ps | +18.1 ps (TT +126.2, FF +180.0) | +18.6 ps (TT +126.7, FF +179.6) |
| hold, every mode and corner | at least 0 | +8.0 ps at FF | +10.2 ps at FF | +10.3 ps at FF | +8.2 ps at FF | +9.2 ps at FF | +9.2 ps at FF |
| register clock and scan shift | 5.0 ns and 10 ns | met; shift setup +222.8 ps at SS | met; shift setup +208.4 ps at SS | met; shift setup +209.2 ps at SS | met; shift setup +183.7 ps at SS | met; shift setup +274.3 ps at SS | met; shift setup +170.4 ps at SS |
| core_clk insertion delay, every mode and corner | at most 350 ps | 259.8 ps at SS, 194.4 at TT, 158.8 at FF | 264.8 ps at SS, 198.0 at TT, 161.5 at FF | 271.6 ps at SS, 198.6 at TT, 161.4 at FF | 308.4 ps at SS, 232.1 at TT, 189.2 at FF | 259.1 ps at SS, 192.9 at TT, 157.1 at FF | 259.1 ps at SS, 192.9 at TT, 157.1 at FF |
| clock-pin slew at TT | at most 60 ps | 30.9 ps | 31.4 ps | 31.4 ps | 26.3 ps | 27.1 ps | 27.1 ps |
| static IR drop a rail | at most 2% | VDD 1.25%, VSS 1.00% | VDD 1.25%, VSS 1.01% | VDD 0.69%, VSS 0.70% | VDD 0.63%, VSS 0.64% | VDD 0.99%, VSS 0.86% | VDD 0.99%, VSS 0.86% |
| SLVT share of cells | at most 25% | 8.32% | 7.64% | 7.63% | 9.79% | 8.34% | 8.34% |
| withdrawn cells of the kit update | none in the ECO netlist | 3,909 (not required) | 0 | 0 | 0 | 0 | 0 |
| outline | aspect at most 1.5, 52% starting utilization | core 221.454 x 153.36 um, aspect 1.44, 51.9% with the repaired RTL's synthesis (52% at RTL freeze); die 225.774 x 157.68 um | unchanged | unchanged | unchanged; starts at 54.6% with its own netlist | core 197.802 x 136.08 um, aspect 1.45; die 202.122 x 140.40 um = 28,377.9 um2 against at most 28,480 um2, which replaces the 52% rule here; starts at 68.92% | `sae_compact`'s, unchanged |
| throughput | 3,584 cycles a sector at 16 lanes | 3,584 | 3,584 | 3,584 | 3,584 | 3,584 (LANES held at exactly 16) | 3,584 |
| cells | about 50,000 (at most 100,000) | 48,629 synthesized, 54,166 placed | 56,435 in the replaced synthesis netlist, 62,064 placed | 56,452 in its synthesis netlist, 62,230 placed | 58,080 synthesized, 66,069 placed | 58,565 synthesized, 65,403 placed, of which 594 spare cells | 65,403 placed, all of them `sae_compact`'s in the same places; 53 spare cells used, 541 left; 58,516 in the synthesis of its patched RTL |
| scan chains | about 1,000 flops, one clock each | 11 of 946 or 947 on core_clk, 1 of 243 on reg_clk | 11 of 946 or 947 on core_clk, 1 of 243 on reg_clk | 11 of 946 or 947 on core_clk, 1 of 243 on reg_clk | 11 of 946 or 947 or 948 on core_clk, 1 of 243 on reg_clk | 11 of 951 or 952 on core_clk, 1 of 245 on reg_clk, spare flops included | `sae_compact`'s, eight spare flops now holding the new registers |
| signal layers | M1 to M7, M8 and M9 power only | met | met | met | met | met | met |
| DRC, LVS, routing | no marker | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass; no GDS layer below V1 changed |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.3%; 29 of 30 and 19 of 20 (29 and 18 by the main bench alone) | 99.7% and 99.3%; 29 of 30 and 19 of 20 (29 and 18 by the main bench alone) | 99.7% and 99.3%; 29 of 30 and 19 of 20 (29 and 18 by the main bench alone) | 99.7% and 99.3%; 29 of 30 and 19 of 20 (29 and 18 by the main bench alone) | 99.7% and 99.3%; 29 of 30 and 19 of 20 (29 and 18 by the main bench alone) | 99.7% and 99.3%; 29 of 30 and 19 of 20 (28 and 18 by the level's own bench alone, without its extra benches) |
| power, workload at TT | at most 60.0 mW for `sae_lp`, `sae_fast`, `sae_compact` and `sae_metal` (goals of releases 1.1 to 1.4) | 97.0 mW, of which 76.1 mW is the macros' Liberty power and stated figure together | 100.3 mW, of which 76.1 mW is the macros' Liberty power and stated figure together | 51.6 mW, of which 27.7 mW is the macros' Liberty power and stated figure together | 54.8 mW, of which 27.9 mW is the macros' Liberty power and stated figure together | 52.3 mW, of which 27.7 mW is the macros' Liberty power and stated figure together | 52.3 mW, of which 27.7 mW is the macros' Liberty power and stated figure together |

The power of `sae_lp` rests on the macros' Liberty, which charges every clock edge the same energy (1.345 pJ) whether or not the macro is enabled, so gating the clock removes 48.4 mW of it (run rel15). A compiled SRAM draws much less on an edge with its enable low, so on silicon the saving would be smaller. Power and IR drop count the macros by their Liberty and the stated figure only, and are estimates.

## Status

| release | commit | levels | record |
|---|---|---|---|
| 1.0 | 854f798 | `sae` and `sae_eco`: SIGNOFF PASS each in a clean `make signoff` and in `signoff run ... --release` | run record 015 |
| 1.1 | 58b3b11 | `sae_lp`: SIGNOFF PASS in a clean `make signoff` of the three levels and in `signoff run signoff/sae_lp.toml --release`; in the same run `sae` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, as after release 1.0 | run record 019 |
| 1.2 | d3ccc6c | `sae_fast`: SIGNOFF PASS in a clean `make signoff` of the four levels and in `signoff run signoff/sae_fast.toml --release`; in the same run `sae` and `sae_lp` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, with the three released layouts equal to release 1.1's by checksum | run record 021 |
| 1.3 | 0b0cc4c | `sae_compact`: SIGNOFF PASS (30 passed, nothing open) in a clean `make signoff` of the five levels and in `signoff run signoff/sae_compact.toml --release`, with every own check passing; in the same run `sae`, `sae_lp` and `sae_fast` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, the four released layouts equal to release 1.2's by checksum, and `make check-handoff` passing for all five levels | run records 022 and 023 |
| 1.4 | 922f80a | `sae_metal`: SIGNOFF PASS (30 passed, nothing open) in a clean `make signoff` of the six levels and in `signoff run signoff/sae_metal.toml --release`, with every own check passing; in the same run `sae`, `sae_lp`, `sae_fast` and `sae_compact` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, the five released layouts equal to release 1.3's by checksum, and `make check-handoff` passing for all six levels | run records 024 and 025 |
| 1.5 | 0953d9f | all six levels laid out again from the repaired RTL, constraints and kit: SIGNOFF PASS for `sae`, `sae_eco`, `sae_lp`, `sae_fast`, `sae_compact` and `sae_metal`, with nothing on the open list; `sae_eco` signed off under the updated kit with its frozen clock tree; `make check-handoff` passing for five levels and 0.1 ps over its own bound at `sae_metal` | run record 026 |
| after 1.5 | c1c4cb7 | `sae_metal` laid out again with its new wires kept off the compared port paths: SIGNOFF PASS (29 passed, nothing open) with every own check passing, and `make check-handoff` passing for all six levels, `sae_metal` within 0.3 ps of `sae_compact`; not marked as a release, and `--release` not run | run record 027 |

A tag `v1.0` was made on 854f798 in a working copy, but the repository's history carries no tag, so the table names each release by its commit.

Release 1.5 repairs three faults that reach every level (run record 026, design review R1 to R3): frames of different numbers paired after a core reset, a beat or register acknowledgement that moved at the first edge of a reset, and a kit script that withdrew the SLVT latches and clock gates with the flip-flops. The RTL, the constraints, the kit script and the base flow changed, so all six levels were laid out again. `sae_eco` and `sae_lp` are the two ECOs on the new base, `sae_fast` and `sae_compact` new implementations, and `sae_metal` the metal-only change mapped again onto the new `sae_compact` (53 spares, 104 nets). The base now keeps its flip-flops out of SLVT, so the kit-update ECO changes no register on the clock tree's leaves, and sign-off's frozen clock tree of `sae_eco`, open at every release before, passes. `signoff/pending` is empty.

In run rel15 (run record 026) the six layouts were built by `make signoff-layouts` from a clone of commit 4cd0e2b with an empty build folder and HOME (5 minutes at eight threads); commit d7634fa adds only bench cases and notes to it. Each level's own checks and a whole sign-off run with `--record` then ran as `make signoff` runs them, in three lanes of two levels at five threads, from three clones that shared the build. Two levels failed there and were run again after a fix, each from a clone of its own: `sae_fast` on commit 3ed5d06 (a test_mode net's slew, and 130 crossings through a reset net that its synthesis shares) and `sae_lp` on commit 5f634cf (its frozen except list still named the released tree's leaf buffers). Commit 5f634cf holds every input of the six layouts and their sign-off configurations; 50e2dfb then mends the hand-off read-back, and 0953d9f, the release commit, adds the figures that the runs recorded in `runs/signoff.csv`, which the `record` check of a later run reads. A single `make signoff` of the release commit has not been run. Each whole sign-off run took 53 to 71 minutes at four or five threads with four runs side by side, and the most memory seen in use was 30 GB of the 47. `make handoff check-handoff` then passed for five levels and failed for `sae_metal` by 0.1 ps: `dwa_ready` 1.1 ps later at SS than at `sae_compact`, against 1.0 ps.

The cause was the coupling of the change's new wires onto two nets of `dwa_ready`'s paths, 0.41 fF from the rerouted core reset net and 0.11 fF from the register load (run record 027). Commit c1c4cb7 names the nets of the compared port paths and keeps the new wires off them. On the level's new layout (run metal-f, built on rel15's `sae_compact`) `make metal-checks` passed with every bad input failing, `make handoff check-handoff` passed for all six levels with `sae_metal` within 0.3 ps of `sae_compact` (`dwa_ready` +0.1 ps at SS), and a whole sign-off run with `--record` gave SIGNOFF PASS. `signoff/pending` is empty. Release 1.5's `sae_metal` layout is built by commit 0953d9f.

Open or weak, as found:

- The figures come from whole sign-off runs of each level at the four commits above, in clones that shared one build, not from one `make signoff` of one commit. `--release` was not run for any level of release 1.5 or for `sae_metal`'s new layout.
- `sae_metal`'s route keeps its new wires off the nets of the port paths within 10 ps of each figure's worst at SS and FF. A path further off, or a clock net, is not protected: the reg_clk mean arrival moved +0.3 ps at SS. The router's rule check of the released layout runs inside the route stage; sign-off's drc deck is the full check.
- `sae_fast`'s synthesis builds `reg_running`'s test-mode multiplexer from the register side's reset net, so the reset synchronizer's output reaches core_clk registers in the netlist although test_mode at 0 masks it. Its sign-off configuration lists that source as a crossing of scheme `other`, which sign-off takes on its reason and does not verify; the routed netlist is proved equal to the RTL with test_mode free.
- The register reset's path to `csr_ack` has a setup false path, because the port's 2.0 ns output delay exceeds the one-period bound that the limits allow for a set_max_delay. Its delay is bounded by no timing check; the bench checks at every reg_clk edge of a register reset that `csr_ack` is 0, in zero-delay simulation.
- Each intake takes at most one beat in three core cycles (the interface note, Strip streams). The bench does not check that rate, and case `pairing_resets` meets a waiting `sof` at only the third of its three resets on this RTL.
- Two mutants of the sign-off draw survive its port-level bench: the correlator's prefetch flag (21) and the status snapshot condition (90). Both change only timing that the interface note leaves free, and the assertion bench (`make bench-assertions`) fails on each; mutant 90 is equivalent at the ports. At a release, where only the main bench counts, the draw is 29 of 30 and 18 of 20.
- `sae_compact`'s setup at SS fell from +56.5 to +18.1 ps with the new synthesis, and `sae_metal` keeps its worst path. Hold at FF is +8.0 ps at `sae`, +8.2 ps at `sae_fast` and +9.2 ps at `sae_compact`, about the flow's repair margin; flat timing at a top was 4 to 6 ps worse inside a block on this kit, and no level has been timed flat in a top.
- The insertion delay of `sae_fast` (mean arrival 282.0 ps at SS) is 49 ps above `sae_lp`'s (232.9 ps), so a chip that balances its neighbours to `sae_lp` must move them to this level's figures (doc/integration.rst).
- Nine of `sae_compact`'s 12 chains end on a spare flop. The spare table keeps every new flop of `sae_metal` without a reset off them, but the floorplan check's rule that a chain's last flop receives no crossing reads only the chains' last flops, not the spares that a later ECO may use.
- `sae_metal`'s register-side gates come from spare groups up to 56.6 um from their targets. Its shift-mode reset paths through the joined nets keep at least +268.0 ps at SS.
- The synthesis of `sae_metal`'s patched RTL, the reference of its equivalence, builds four lanes' multipliers unlike the area derivative's synthesis whose gates the layout keeps, so sign-off's equivalence check needs patience 12.
- Mutant testing of `sae_metal`'s patch: the held copy of CONTROL loading in every reg_clk cycle changes nothing at the ports at the interface clocks, so only the assertion bench's configuration rule catches it (`make metal-assertions`); the long bench's crossing run catches the core copy loading in every core cycle (`make metal-bench-long-negative`), which runs only by hand.
- `sae_compact`'s pair channels are 15.82 to 15.96 um, just under the plan's 16 um (design review C4). Taps, hold buffers and routing were not short there.
- CI checks `sae_lp`, `sae_fast` and `sae_compact` by the early sign-off run on their stitched placements (and `sae_compact`'s bump points), and `sae_metal` by its bench, bad inputs and assertion bench on the patched RTL; the ECOs' repair and routing, the routing of the new implementations, the metal change and every routed level's own checks run only in `make signoff`.
- The results tables of the specification and the figures of the integration notes come from the runs that they name, before this repair; the table above gives the current ones.
- The trunk of the core clock tree has double spacing but the least width: the kit's width tables on M5 and M6 allow no double width (the specification, Clocks and power).
- Current density in the power grid is not checked; the sign-off command does not judge it, and the kit states no limit.
- The hand-off read-back compares port timing at a one-instance top; the abstract has not been used in a top-level place and route.
- The power of the levels with gated macro clocks rests on the macros' Liberty, which charges a clock edge the same energy with the enable low; the saving would be smaller on a compiled SRAM. The stated macro figure (23.5 mW) is added unchanged.
- The assertion bench binds into the base RTL for the released levels; the patch of `sae_lp` touches only the SRAM wrappers. At `sae_metal`, whose patch touches the register unit, it also runs on the patched RTL.
- `tests/cases/lost_map_valid_reset.patch`, the four-state check's released bad input, no longer applies to the repaired map output and is not used; release 1.4's metal gate list and spare table stay in `eco/release-1.4`. Both run at commit 922f80a.

## Building and testing

The test command, which CI runs, is

    make test

It runs two lanes side by side. The first runs the macro rewrite test, the sign-off command on the RTL (lock, design, bench, mutants, coverage) with 7 threads, the assertion bench on the RTL and on its three bad inputs, on each of which it must fail, and for `sae_metal` the bench at revision 1 on the patched RTL with the edge test, the seven bad inputs of that bench and the assertion bench on the patched RTL with its four bad inputs. The second runs the layout flow through global placement and scan stitching with its own checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on a stitched layout for each of the five levels with 6 threads (for `sae_eco`, after the ECO's cell replacement on the base placement, under the updated kit; for `sae_lp`, with the 17 macro clock gates also inserted there beside the macros' clock pins; for `sae_fast` and `sae_compact`, on each level's own stitched placement, which its flow builds from its own synthesis in about two minutes, so that the check reads the level's own taps, chains and port buffers, and for `sae_compact` its outline and spare cells, not a netlist alone), the comparison of `sae_compact`'s sign-off bump points with those its grid stage writes, and the floorplan check, which is also run once on a layout with a flipped macro and must fail there. At the end it prints each step's log and time. The ECOs' repair and routing, the routing of `sae_fast` and `sae_compact` and the own checks of the routed levels are not in CI, for time; `make signoff` runs them. Run alone on a clean clone of commit b350e41 with an empty HOME, `make test` passed 12 of 12 steps in 22 minutes (1,324 s, run record 022), and again on commit 546825e after the release run, 12 of 12 in 23 minutes (1,381 s, run ci14, run record 023). With the three steps of `sae_metal`, on a clean clone of commit edc4934 with an empty HOME, it passed 15 of 15 in 22 minutes (1,333 s, run ci15, run record 024), beside one sign-off proof on one core for part of the time. Run alone after the release run of release 1.4, on a clean clone of commit 922f80a with an empty HOME and nothing else running, it passed 15 of 15 in 23 minutes (1,373 s, run ci16, run record 025), its longest step the function run on the RTL (1,208 s). With the repairs of release 1.5, on a clean clone of commit d2fe159 with an empty HOME and beside the last two sign-off runs of run rel15, it passed 15 of 15 in 15 minutes (923 s, run ci18, run record 026). On a clean clone of commit 6d4cfaa, by `.ci/run` with nothing beside it, it passed 15 of 15 in 686 s (run ci19, run record 027).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level bench on the RTL, built by the simulator (`make bench-long` adds the 512-sector frames) |
| `make bench-assertions`, `make bench-assertions-negative` | the handshake assertions of the correlator prefetch and the status snapshot on the RTL, and on three bad inputs that must fail |
| `make gds` | the whole flow from synthesis to the merged GDS, in `build/sae/` |
| `make kit` | the updated kit (Liberty, layer RC, extraction rules, withdrawn-cell list), in `build/kit/` |
| `make eco-gds` | the ECO on the routed base to the merged GDS, in `build/sae_eco/`, with `eco_changes.txt` |
| `make lp-gds` | the clock-gating ECO on the routed `sae_eco` database to the merged GDS, in `build/sae_lp/`, with `gates.txt` and `eco_changes.txt` |
| `make fast-gds` | the speed grade from synthesis to the merged GDS, in `build/sae_fast/` (`make fast-place`, `fast-route` and so on stop at a stage) |
| `make compact-gds` | the area derivative from synthesis to the merged GDS, in `build/sae_compact/`, with its spare list `spares.txt` (`make compact-place-global`, `compact-spares` and so on stop at a stage; `make compact-run-script SCRIPT=flow/compact_trial.tcl STAGE=place` reports the density by region and the global route) |
| `make checks`, `make eco-checks`, `make lp-checks`, `make fast-checks`, `make compact-checks` | the own checks of each level: four-state reset, scan shift, Vt mix and insertion delay; for the later levels also the floorplan, withdrawn-cell and equivalence checks; for the ECOs the clock-tree check; for `sae_eco` the kit check; for `sae_lp` and `sae_fast` the gate-structure check, which must fail on the `sae_eco` layout; for `sae_fast` also the chain plan, the macro places against `sae_lp`'s and the gates' size and distance, and for `sae_compact` the chain plan, the gates, the floorplan against its own outline and the spare cells, each with a bad input on which it must fail |
| `make metal-rtl`, `make metal-synth` | `sae_metal`'s patched RTL (both patches on a copy) with its design file, and the synthesis of that RTL, the reference of the equivalence proofs |
| `make metal-spare-table` | the spare table written again from the gate list, the spare list and the routed `sae_compact`, compared with the committed one (`make metal-spare-table-update` replaces it) |
| `make metal-gds` | `sae_metal` from the routed `sae_compact`: connection, routing of the changed nets with every other wire held, finish and GDS, in `build/sae_metal/`, with `change_list.txt` and the remaining `spares.txt` |
| `make metal-bench`, `metal-bench-negative`, `metal-bench-long`, `metal-bench-long-negative`, `metal-assertions` | the bench at revision 1 on the patched RTL with the edge test, its bad inputs, the long bench at revision 1 with CONTROL in the crossing run and its bad input, and the assertion bench on the patched RTL |
| `make metal-checks` | `sae_compact`'s own checks on `sae_metal`, the used-spare check, the mask-change list, the frozen-net list and the equivalence proof, each with a bad input that must fail |
| `make signoff` | the six levels: every layout to GDS, then own checks and a whole sign-off run of each level, in three lanes side by side |
| `make handoff`, `make check-handoff` | the hand-off views of the six levels in `build/handoff/` (with `sae_compact`'s spare list and `sae_metal`'s change, spare and mask-change lists), and their read-back at a one-instance top; for `sae_metal` also its abstract and port figures against `sae_compact`'s |
| `make fast-period-gap` | `sae_lp`'s routed layout read under the speed grade's constraints |
| `make doc/layout.png` | the README picture |

The project needs the `signoff` command, which is the sign-off of record, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `build/` holds every product and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` holds the corrected behavioural models of the two SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level bench, its generated cases and generator, and the own test inputs |
| `constraints/` | SDC for the `func` and `shift` modes; `constraints/fast/` at the speed grade's 833 ps |
| `eco/` | the RTL patches of levels `sae_lp` and `sae_metal`, applied to a copy of the RTL at build time, and `sae_metal`'s spare table; `eco/release-1.4/` holds release 1.4's gate list and spare table, which run at commit 922f80a only |
| `flow/` | one Tcl script a layout stage, the kit update, the ECO stages, the hand-off views, and their make includes |
| `scripts/` | the own checks |
| `tools/` | the tool command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, unit boundaries and the design review |
