# Monarch-SAE

Monarch-SAE is the overlap-ring seam alignment engine of a back-to-back 360-degree camera SoC. For every angular sector of the seam ring it correlates a lens-A luma strip against a larger lens-B strip over 32 radial and 7 tangential candidates, fits the correlation peak to a subpixel displacement, rejects outliers with a 9-tap running median around the ring, and solves a smooth displacement profile that it streams to the projection-map generator. It is one flat ASAP7 block, `sae_top`, with a 1.1 GHz core clock (1.2 GHz in the speed grade `sae_fast`), 17 SRAM macros and about 50,000 standard cells, in two outlines: the released one of 35,600 um2 and the area derivative `sae_compact` of 28,378 um2, which also comes as `sae_metal`, the same layout with one register more made from its spare cells in metal only.

![routed layout of level sae_compact](doc/layout.png)

The picture is the routed layout of level `sae_compact`, the area derivative of release 1.3 (layout of commit 8b33154, run record 022): lens A's strip banks, the history macro and the score and profile banks in the north row, lens B's strip banks and the measurement banks in the south row, the register port above the north gap. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), and the review findings with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Levels

- `sae` is the base closure: the RTL, frozen at commit c8b0218, through synthesis, floorplan, scan, placement, clock tree and routing, signed off with the kit as installed.
- `sae_eco` is the same routed database after a late kit update, which withdraws the full-adder, half-adder and majority cells, the smallest XOR2 and XNOR2 and the SLVT flip-flops, and raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7. The ECO replaces the withdrawn cells in place, repairs timing under the updated kit and reroutes only the touched nets. No macro, pin, bump, strap or outline moves.
- `sae_lp` is the routed `sae_eco` database with each SRAM macro's clock gated by its access enable, for power: an RTL patch puts a clock gate into each SRAM wrapper, and an ECO replaces each macro's own leaf buffer of the clock tree by a gate in its place, under the updated kit. No macro, pin, bump, strap or outline moves, and the abstract is the same (the specification, Macro clock gating).
- `sae_fast` is the 1.2 GHz speed grade of `sae_lp`: a new implementation of the same patched RTL at a core period of 833 ps, synthesized, placed, clocked and routed under the updated kit. Outline, pins, pin order, macro places, bumps and power grid come from the same scripts, and the abstract equals `sae_lp`'s byte for byte, so the level drops in for it. Each macro's clock gate is an ICGx5 fixed beside the macro's clock pin (the specification, 1.2 GHz speed grade).
- `sae_compact` is the area derivative: release 1.1's function at 1.1 GHz (the same patched RTL, LANES 16) in a die of 202.122 x 140.40 um, 79.7% of the released one, as a new implementation under the updated kit with its own floorplan, power grid and clock tree, and with 594 spare cells in 54 groups for later metal-only ECOs. The ports stand on the same edges in the same order as `sae_lp`'s, at new positions. This level does not start at the 52% utilization that sized the base outline: that rule would need a core larger than the released one with this netlist, so the die-area goal of at most 28,480 um2 replaces it here, and the floorplan starts at 68.81% (the specification, Area derivative).
- `sae_metal` is the routed `sae_compact` with one opt-in change of function made in metal only: CONTROL at 0x00A, whose bit EDGE_LOW makes edge peaks count as low confidence, and REVISION 1 in CAPABILITY (0x5AE0_3010). An RTL patch for this level alone (`eco/sae_metal.patch`) is mapped onto 50 of the 594 spare cells (42 gates and 8 flops, the gate list `flow/metal_gates.tcl`, the spare table `eco/sae_metal_spares.txt`); the changed nets alone are routed, with every other wire held. No cell is added, removed, moved or resized, no GDS layer below V1 changes, and the abstract equals `sae_compact`'s byte for byte (the specification, Metal-only ECO).

## Targets and results

The `sae` and `sae_eco` columns come from the release run of release 1.0 (run record 015): a clean `make signoff` of commit 854f798, with its whole sign-off runs and own checks of both levels; runs 017 and 019 rebuilt the same layouts (equal by checksum) and gave the same figures. The `sae_lp` column comes from the release run of release 1.1 (run record 019): a clean `make signoff` of commit 58b3b11, whose whole sign-off run and own checks of `sae_lp` gave every figure of run lp-full2 (run record 018) again, and whose `--release` run gave the same. The `sae_fast` column comes from the release run of release 1.2 (run record 021): a clean `make signoff` of commit d3ccc6c with the whole sign-off run and own checks of `sae_fast`, on a layout equal by checksum to that of run fast-record2 (run record 020); insertion is the own check's latest clock pin. In the same run the three released layouts were equal by checksum to release 1.1's. The `sae_compact` column comes from run compact-full2, a whole sign-off run of the layout of commit 8b33154 (SIGNOFF PASS, run record 022), and from its own checks (run compact-checks2). The release run of release 1.3 (run rel13, run record 023), a clean `make signoff` of commit 0b0cc4c with the whole sign-off run and own checks of all five levels and then `signoff run signoff/sae_compact.toml --release`, rebuilt the same layout by checksum and gave every figure of the column again; in it the four released layouts were equal by checksum to release 1.2's. The `sae_metal` column comes from run metal-full2, a whole sign-off of the layout of commit 37213db (SIGNOFF PASS, 30 passed, nothing open, run record 024), and from its own checks (run metal-checks1); insertion is the own check's latest clock pin. The release run of release 1.4 (run rel14, run record 025), a clean `make signoff` of commit 922f80a with the whole sign-off run and own checks of all six levels and then `signoff run signoff/sae_metal.toml --release`, rebuilt the same layout by checksum and gave every figure of the column again; in it the five released layouts were equal by checksum to release 1.3's. Timing that touches the SRAM macros rests on their typical-only Liberty and is an estimate.

| target | limit | sae | sae_eco | sae_lp | sae_fast | sae_compact | sae_metal |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 909 ps (833 ps for `sae_fast`), slack at least 0 | +47.0 ps (TT +148.1, FF +202.0) | +27.0 ps (TT +145.1, FF +199.5) | +27.0 ps (TT +144.5, FF +199.4) | +36.9 ps at 833 ps (TT +116.2, FF +156.2) | +56.5 ps (TT +155.7, FF +202.3) | +56.5 ps (TT +156.6, FF +202.5) |
| hold, every mode and corner | at least 0 | +9.4 ps at FF | +10.3 ps at FF | +9.1 ps at FF | +8.6 ps at FF | +9.8 ps at FF | +9.8 ps at FF |
| register clock and scan shift | 5.0 ns and 10 ns | met; shift setup +119.6 ps at SS | met; shift setup +107.0 ps at SS | met; shift setup +109.8 ps at SS | met; shift setup +50.3 ps at SS | met; shift setup +233.9 ps at SS | met; shift setup +100.3 ps at SS (reset paths through the change) |
| core_clk insertion delay, every mode and corner | at most 350 ps | 256.9 ps at SS, 191.4 at TT, 157.7 at FF | 266.1 ps at SS, 197.4 at TT, 161.8 at FF | 271.5 ps at SS, 200.2 at TT, 161.6 at FF | 303.9 ps at SS, 228.0 at TT, 185.5 at FF | 268.9 ps at SS, 198.0 at TT, 158.7 at FF | 268.9 ps at SS, 198.0 at TT, 158.7 at FF |
| clock-pin slew at TT | at most 60 ps | 27.1 ps | 27.7 ps | 28.1 ps | 32.3 ps | 32.4 ps | 32.4 ps |
| static IR drop a rail | at most 2% | VDD 1.25%, VSS 1.01% | VDD 1.25%, VSS 1.01% | VDD 0.67%, VSS 0.67% | VDD 0.69%, VSS 0.83% | VDD 0.96%, VSS 0.84% | VDD 0.96%, VSS 0.84% |
| SLVT share of cells | at most 25% | 9.66% | 8.42% | 8.41% | 7.22% | 6.49% | 6.49% |
| withdrawn cells of the kit update | none in the ECO netlist | 4,083 (not required) | 0 | 0 | 0 | 0 | 0 |
| outline | aspect at most 1.5, 52% starting utilization | core 221.454 x 153.36 um, aspect 1.44, 52.0%; die 225.774 x 157.68 um | unchanged | unchanged | unchanged; starts at 54.7% with its own netlist | core 197.802 x 136.08 um, aspect 1.45; die 202.122 x 140.40 um = 28,377.9 um2 against at most 28,480 um2, which replaces the 52% rule here; starts at 68.81% | `sae_compact`'s, unchanged |
| throughput | 3,584 cycles a sector at 16 lanes | 3,584 | 3,584 | 3,584 | 3,584 | 3,584 (LANES held at exactly 16) | 3,584 |
| cells | about 50,000 (at most 100,000) | 48,792 synthesized, 55,720 placed | 56,390 in the replaced synthesis netlist, 63,478 placed | 56,407 in its synthesis netlist, 63,675 placed | 58,971 synthesized, 65,031 placed | 58,231 synthesized, 64,153 placed, of which 594 spare cells | 64,153 placed, all of them `sae_compact`'s in the same places; 50 spare cells used, 544 left; 58,109 in the synthesis of its patched RTL |
| scan chains | about 1,000 flops, one clock each | 11 of 945 or 946 on core_clk, 1 of 243 on reg_clk | unchanged | unchanged | 11 of 945 or 946 on core_clk, 1 of 243 on reg_clk | 11 of 950 or 951 on core_clk, 1 of 245 on reg_clk, spare flops included | `sae_compact`'s, eight spare flops now holding the new registers |
| signal layers | M1 to M7, M8 and M9 power only | met | met | met | met | met | met |
| DRC, LVS, routing | no marker | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass; no GDS layer below V1 changed |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.3%; 29 of 30 and 19 of 20 (28 and 18 by the main bench alone) | the same | 99.7% and 99.3%; 29 of 30 and 19 of 20 (28 and 18 by the main bench alone) | 99.7% and 99.3%; 29 of 30 and 19 of 20 (28 and 18 by the main bench alone) | 99.7% and 99.3%; 29 of 30 and 19 of 20 | 99.7% and 99.3%; 29 of 30 and 19 of 20 (run metal-mutants3, with the crossing run also at revision 0) |
| power, workload at TT | at most 60.0 mW for `sae_lp`, `sae_fast`, `sae_compact` and `sae_metal` (goals of releases 1.1 to 1.4) | 97.5 mW, of which 76.1 mW is the macros' Liberty power and stated figure together | 100.6 mW, of which 52.5 mW is the macros' Liberty power and 23.5 mW their stated figure | 52.0 mW, of which 4.2 mW is the macros' Liberty power and 23.5 mW their stated figure | 54.5 mW at 1.2 GHz, of which 4.4 mW is the macros' Liberty power and 23.5 mW their stated figure | 51.2 mW, of which 4.2 mW is the macros' Liberty power and 23.5 mW their stated figure | 51.2 mW, of which 4.2 mW is the macros' Liberty power and 23.5 mW their stated figure |

The power of `sae_lp` rests on the macros' Liberty, which charges every clock edge the same energy (1.345 pJ) whether or not the macro is enabled, so gating the clock removes 48.3 mW of it. A compiled SRAM draws much less on an edge with its enable low, so on silicon the saving would be smaller. Power and IR drop count the macros by their Liberty and the stated figure only, and are estimates.

## Status

| release | commit | levels | record |
|---|---|---|---|
| 1.0 | 854f798 | `sae` and `sae_eco`: SIGNOFF PASS each in a clean `make signoff` and in `signoff run ... --release` | run record 015 |
| 1.1 | 58b3b11 | `sae_lp`: SIGNOFF PASS in a clean `make signoff` of the three levels and in `signoff run signoff/sae_lp.toml --release`; in the same run `sae` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, as after release 1.0 | run record 019 |
| 1.2 | d3ccc6c | `sae_fast`: SIGNOFF PASS in a clean `make signoff` of the four levels and in `signoff run signoff/sae_fast.toml --release`; in the same run `sae` and `sae_lp` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, with the three released layouts equal to release 1.1's by checksum | run record 021 |
| 1.3 | 0b0cc4c | `sae_compact`: SIGNOFF PASS (30 passed, nothing open) in a clean `make signoff` of the five levels and in `signoff run signoff/sae_compact.toml --release`, with every own check passing; in the same run `sae`, `sae_lp` and `sae_fast` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, the four released layouts equal to release 1.2's by checksum, and `make check-handoff` passing for all five levels | run records 022 and 023 |
| 1.4 | 922f80a | `sae_metal`: SIGNOFF PASS (30 passed, nothing open) in a clean `make signoff` of the six levels and in `signoff run signoff/sae_metal.toml --release`, with every own check passing; in the same run `sae`, `sae_lp`, `sae_fast` and `sae_compact` SIGNOFF PASS and `sae_eco` SIGNOFF OPEN on its one `tool:` row, the five released layouts equal to release 1.3's by checksum, and `make check-handoff` passing for all six levels | run records 024 and 025 |

A tag `v1.0` was made on 854f798 in a working copy, but the repository's history carries no tag, so the table names each release by its commit.

For release 1.2, `make signoff` built the four layouts one after the other and then signed off two levels a lane in two lanes side by side (`sae` then `sae_eco`, and `sae_fast` then `sae_lp`), each sign-off run at 7 threads and every layout stage at 8. In that release run (run record 021, commit d3ccc6c, 166 minutes, status 0) it gave SIGNOFF PASS for `sae` (29 passed), `sae_lp` (30 passed) and `sae_fast` (30 passed, nothing open), and SIGNOFF OPEN for `sae_eco`, whose one open item is the frozen clock tree, on the open list with a reason that starts with `tool:` (below); every target of the specification is met at that level and every own check passes. `signoff run signoff/sae_fast.toml --release` then gave SIGNOFF PASS, and `make check-handoff` passed for the four levels. `sae_fast` meets every target at 833 ps, with +36.9 ps of setup at SS, +8.6 ps of hold at FF, insertion at most 303.9 ps and 54.5 mW against the goal of 60.0 mW.

The kit-update ECO added 7,758 cells, rebuilt 3,807 adders and majority cells in place under their old names, resized 35 and Vt-swapped 285 cells, and moved 2 start cells by a site or two (run record 013). The clock-gating ECO replaced the 17 macros' leaf buffers by clock gates in place, added 4 test-enable buffers and 193 hold buffers, resized 25 cells and swapped the flavour of 2, and moved no start cell (run record 018). The speed grade is a new implementation and no ECO: `sae_lp`'s routed layout reads -59.6 ps at SS under the 833 ps constraints, with 433 endpoints below zero (run record 020). `make handoff` writes the hand-off views of the five levels, and `make check-handoff` reads them back (doc/integration.rst).

For release 1.3, `make signoff` builds the five layouts one after the other (about 10 minutes, every layout stage at 8 threads) and then runs three lanes side by side: `sae` then `sae_eco` with 6 sign-off threads, `sae_fast` then `sae_lp` with 6, and `sae_compact` alone with 3, which gives each of the 15 cores (`nproc`) one thread. In the release run (run record 023, commit 0b0cc4c, status 0) it took 196 minutes: lane 1 182 minutes, lane 2 186 and lane 3 147, each level of the released outline about 90 minutes at 6 threads. The most memory seen in use, with three sign-off runs side by side, was 32 GB of the 47. It gave SIGNOFF PASS for `sae`, `sae_lp`, `sae_fast` and `sae_compact` (30 passed, nothing open) and SIGNOFF OPEN for `sae_eco` on its `tool:` row; `signoff run signoff/sae_compact.toml --release` then gave SIGNOFF PASS in 45 minutes at 8 threads, and `make handoff check-handoff` passed for the five levels in 4 minutes, 4 hours 4 minutes in all. Lane 3 stands idle for its last 40 minutes; the split is kept as it is. `sae_compact` meets every target of its locked limits: setup +56.5 ps at SS, hold +9.8 ps at FF, insertion at most 268.9 ps, clock-pin slew 32.4 ps, IR drop 0.96% on VDD and 0.84% on VSS, SLVT 6.49%, 51.2 mW against 60.0 mW, a die of 28,377.9 um2 against 28,480 um2 and LANES 16 at 3,584 cycles a sector.

For release 1.4, `make signoff` builds the six layouts one after the other (12 minutes, every layout stage at 8 threads) and then runs three lanes of two levels at five sign-off threads each: `sae` then `sae_eco`, `sae_fast` then `sae_lp`, and `sae_compact` then `sae_metal`, whose own checks read the area derivative's layout. In the release run (run record 025, commit 922f80a, status 0) it took 225 minutes: lane 1 186 minutes, lane 2 191 and lane 3 213, each level of the released outline 92 to 96 minutes at five threads, `sae_compact` 92 and `sae_metal` 120 (its own checks about 23 minutes and a sign-off run whose equivalence check, at patience 12, is its longest group). The most memory seen in use was 34 GB of the 47. It gave SIGNOFF PASS for `sae`, `sae_lp`, `sae_fast`, `sae_compact` and `sae_metal` (30 passed, nothing open) and SIGNOFF OPEN for `sae_eco` on its `tool:` row; `signoff run signoff/sae_metal.toml --release` then gave SIGNOFF PASS in 56 minutes at 8 threads, and `make handoff check-handoff` passed for the six levels in 4 minutes, 4 hours 35 minutes in all. Lanes 1 and 2 end 27 and 22 minutes before lane 3. `sae_metal` meets every target of its locked limits, with cells added, removed, resized and moved at 0: setup +56.5 ps at SS, hold +9.8 ps at FF, shift-mode setup +100.3 ps at SS, insertion at most 268.9 ps, clock-pin slew 32.4 ps, IR drop 0.96% on VDD and 0.84% on VSS, SLVT 6.49%, 51.2 mW, and no GDS layer below V1 changed.

Open or weak, as found:

- The six-level lane split leaves lanes 1 and 2 idle for the last 27 and 22 minutes of lane 3, whose `sae_metal` sign-off is the longest level (run record 025); the split is kept as it is.
- Ten of `sae_compact`'s 12 chains end on a spare flop (the stitch stage's chain report; an earlier count said nine). The spare table keeps the flop that receives `sae_metal`'s configuration crossing off all ten, but the floorplan check's rule that a chain's last flop receives no crossing reads only the chains' last flops, not the spares that a later ECO may use.
- `sae_metal`'s register-side gates come from seven spare groups up to 52 um from their targets, because the north gap holds one gate of each kind a group and the register side needs seven NAND2, five inverters and four NOR2. Shift mode's reset paths through them kept +100.3 ps at SS, against +233.9 ps at `sae_compact`, and the register port's setup time at its pins rose from 733.5 to 977.9 ps at SS, well inside reg_clk's 5 ns.
- The synthesis of `sae_metal`'s patched RTL, the reference of its equivalence, builds four lanes' multipliers unlike the area derivative's synthesis whose gates the layout keeps. Sign-off's equivalence check decides them only at patience 12 (35 minutes); the project's own proof with the equivalence tool passes in under a minute with the synthesis's stages as hints and the eight used spare flops renamed after their registers in a copy of the netlist.
- In run metal-full2 mutant 109 of the draw (the core copy of SWEEPS loading in every cycle) survived, because at revision 1 the crossing run writes in other groups; the configuration now runs that run at revision 0 too, and the whole sign-off of the release run caught it (29 of 30 and 19 of 20, run record 025). By the level's own bench alone, which binds at a release, the draw catches 28 of 30 and 18 of 20.
- Mutant testing of `sae_metal`'s patch: the held copy of CONTROL loading in every reg_clk cycle changes nothing at the ports at the interface clocks, so only the assertion bench's configuration rule catches it (`make metal-assertions`); the long bench's crossing run catches the core copy loading in every core cycle (`make metal-bench-long-negative`), which runs only by hand, not in CI or `make signoff`.
- `sae_compact`'s pair channels are 15.82 to 15.96 um, just under the plan's 16 um, because the eight-macro row's back-to-back spaces take 216 nm of its 42 nm of slack (design review C4). Taps, hold buffers and routing were not short there.
- Only `sae_compact`'s stages time test mode's reset paths (`FLOW_TEST_MODE_FREE`), which the shift constraints bound at one core period. The first layout missed them by 259.5 ps with `test_mode` held low in the flow (run record 022). The released levels pass the same bound with their flow unchanged.
- CI checks `sae_compact` by the early sign-off run on its own stitched placement and the bump-point comparison; its clock tree, routing and own checks run only in `make signoff`.
- CI checks `sae_metal` by the bench at revision 1 on its patched RTL (the twelve main runs and the edge test), the seven bad inputs of that bench and the assertion bench on the patched RTL; the spare table, the connection, routing and finishing stages, the own checks and sign-off run only in `make signoff`, because they need the routed `sae_compact`.

- Sign-off can't judge the ECO level's frozen clock tree. It reads the frozen start under the level's corners, the updated kit, which has no Liberty for the start's 264 SLVT flip-flops; each of them then reads as a tree cell, and every register on the 92 leaf nets that hold one as moved to another driver (3,011 changes on a tree whose cells, flavours, places and loads are unchanged). Read under the installed kit, or with only the SLVT flip-flops' Liberty added to the corners, the comparison passes. The released kit also withdrew the tree's 12 SLVT clock gates, and run records 016 to 023 put its 3,027 changes on them alone. The own check `make eco-check-clock-tree` stands in (457 cells and 459 nets equal to the frozen tree, flavours included), and `signoff/pending` holds the row.
- Two mutants of the sign-off draw survive its port-level bench: the correlator's prefetch flag (21) and the status snapshot condition (90). Both change only timing that the interface note leaves free. The assertion bench (`make bench-assertions`) binds handshake rules inside the design and fails on each; mutant 90 is equivalent at the ports (the bench notes, Handshake assertions). At a release, where only the main bench counts, two more survive that the long bench catches: the early load of K in the configuration crossing and bit 7 of the profile filter's element count, which only frames of more than 120 sectors set.
- The trunk of the core clock tree has double spacing but the least width: the kit's width tables on M5 and M6 allow no double width (the specification, Clocks and power).
- Current density in the power grid is not checked; the sign-off command does not judge it, and the kit states no limit.
- The hand-off read-back compares port timing at a one-instance top; the abstract has not been used in a top-level place and route.
- The power of `sae_lp` and `sae_fast` rests on the macros' Liberty, which charges a clock edge the same energy with the enable low; the 48 mW saved would be smaller on a compiled SRAM. The stated macro figure (23.5 mW) is added unchanged.
- CI checks `sae_lp` only by the early sign-off run on the stitched placement with the gates inserted; the clock-gating ECO on the routed layout, its repair and its own checks run only in `make signoff`.
- The insertion delay of `sae_fast` (mean arrival 272.3 ps at SS) is 39 ps above `sae_lp`'s (233.0 ps), so a chip that balances its neighbours to `sae_lp` must move them to this level's figures (doc/integration.rst).
- Hold at FF has +8.6 ps at `sae_fast`, about the flow's repair margin, as at the other levels; flat timing at a top was 4 to 6 ps worse inside a block on this kit, and the level has not been timed flat in a top.
- CI checks `sae_fast` by the early sign-off run on its own stitched placement; its clock tree, routing and own checks run only in `make signoff`.
- The assertion bench binds into the base RTL for the released levels; the patch of `sae_lp` touches only the SRAM wrappers. At `sae_metal`, whose patch touches the register unit, it also runs on the patched RTL.

## Building and testing

The test command, which CI runs, is

    make test

It runs two lanes side by side. The first runs the macro rewrite test, the sign-off command on the RTL (lock, design, bench, mutants, coverage) with 7 threads, the assertion bench on the RTL and on its three bad inputs, on each of which it must fail, and for `sae_metal` the bench at revision 1 on the patched RTL with the edge test, the seven bad inputs of that bench and the assertion bench on the patched RTL with its four bad inputs. The second runs the layout flow through global placement and scan stitching with its own checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on a stitched layout for each of the five levels with 6 threads (for `sae_eco`, after the ECO's cell replacement on the base placement, under the updated kit; for `sae_lp`, with the 17 macro clock gates also inserted there beside the macros' clock pins; for `sae_fast` and `sae_compact`, on each level's own stitched placement, which its flow builds from its own synthesis in about two minutes, so that the check reads the level's own taps, chains and port buffers, and for `sae_compact` its outline and spare cells, not a netlist alone), the comparison of `sae_compact`'s sign-off bump points with those its grid stage writes, and the floorplan check, which is also run once on a layout with a flipped macro and must fail there. At the end it prints each step's log and time. The ECOs' repair and routing, the routing of `sae_fast` and `sae_compact` and the own checks of the routed levels are not in CI, for time; `make signoff` runs them. Run alone on a clean clone of commit b350e41 with an empty HOME, `make test` passed 12 of 12 steps in 22 minutes (1,324 s, run record 022), and again on commit 546825e after the release run, 12 of 12 in 23 minutes (1,381 s, run ci14, run record 023). With the three steps of `sae_metal`, on a clean clone of commit edc4934 with an empty HOME, it passed 15 of 15 in 22 minutes (1,333 s, run ci15, run record 024), beside one sign-off proof on one core for part of the time. Run alone after the release run of release 1.4, on a clean clone of commit 922f80a with an empty HOME and nothing else running, it passed 15 of 15 in 23 minutes (1,373 s, run ci16, run record 025), its longest step the function run on the RTL (1,208 s).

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
| `eco/` | the RTL patches of levels `sae_lp` and `sae_metal`, applied to a copy of the RTL at build time, and `sae_metal`'s spare table |
| `flow/` | one Tcl script a layout stage, the kit update, the ECO stages, the hand-off views, and their make includes |
| `scripts/` | the own checks |
| `tools/` | the tool command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, unit boundaries and the design review |
