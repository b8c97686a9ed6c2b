Sign-off of the ECO level
=========================

Runs eco-full1 and eco-full2 are whole runs of ``signoff run signoff/sae_eco.toml`` on the layout that ``make eco-gds`` builds from commit 882a6ec (run eco1 in record 013), under the updated kit's Liberty and extraction rules at SS, TT and FF. A first partial run (eco-try, ``--only frozen,corners,parasitics,slack,clocks,electrical``) failed two checks, which led to two changes before the whole runs:

- The netlist that sign-off writes from the DEF did not read, because a rebuilt adder's XOR2 instance and its half-sum net had the same name (``_053355_eco_half_sum``), and 4,017 nets then read as unannotated. The added instances are now named after their cell (``eco_xor``, ``eco_aoi``, ``eco_and``, ``eco_or``), and the nets after their signal.
- The frozen table's ``clock_tree`` item reported 3,039 changes on a tree whose cells, places and loads are all unchanged. Sign-off reads the start under the updated kit, where the 12 withdrawn SLVT clock gates have no Liberty, so the gate's clock pin reads as a load in the start and as a gate in the ECO layout::

      fail clock_tree: 3039 changes: clkbuf_3_10__f_core_clk (was BUFx12_ASAP7_75t_L on clkbuf_leaf_5_core_clk.Y+u_backend.u_peak_fit.u_clock_gate.u_icg.CLK at 165.132 50.22 R0, is BUFx12_ASAP7_75t_L on clkbuf_leaf_5_core_clk.Y at 165.132 50.22 R0) ...

  The table now keeps ports, pins, pin order, outline and placement, and an own check (``make eco-check-clock-tree``) compares the two trees with cells named without their flavour: 457 cells and 459 nets equal.

Run eco-full1 then passed every check but ``record``, which had no row for the level yet. Run eco-full2 repeated it with ``--record`` (runs/signoff.csv) and closed with::

    SIGNOFF PASS sae_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ===================  ===================  ===================
figure                         sae, run full3       sae_eco, eco-full2   target
=============================  ===================  ===================  ===================
setup slack SS / TT / FF       +47.0 / +148.1 /     +27.0 / +145.1 /     at least 0
                               +202.0 ps            +199.5 ps
hold slack FF / SS / TT        +9.4 / +26.8 /       +10.3 / +31.7 /      at least 0
                               +15.6 ps             +18.5 ps
shift setup at SS              +119.6 ps            +107.0 ps            at least 0
core_clk insertion SS          256.9 ps             266.1 ps             at most 350 ps
clock-pin slew at TT           27.1 ps              27.7 ps              at most 60 ps
core_clk skew                  21.9 ps              26.7 ps
IR drop VDD / VSS              1.25 / 1.01%         1.25 / 1.01%         at most 2%
placed cells                   55,720               63,478
cell area                      8,575.5 um2          9,541.2 um2
utilization                    56.7%                59.5%
SLVT share                     9.66%                8.42%                at most 25%
power, workload                97.5 mW              100.6 mW
mutants, all / control         29 of 30, 18 of 20   29 of 30, 19 of 20   26 of 30, 14 of 20
=============================  ===================  ===================  ===================

The insertion figure is the own check (``make eco-checks``: 266.1 ps at SS, 197.4 at TT and 161.8 at FF in both modes), which also passed the four-state reset on the ECO's synthesized and routed netlists, the scan shift through all 12 chains, the SLVT share, the floorplan and pin check, the clock-tree comparison and the withdrawn-cell check on the routed netlist. The frozen table counted 7,758 added cells, 4,127 resized (rebuilt adders and majority cells and Vt swaps among them), 2 moved, none removed and 19,863 rerouted nets.

Mutant 109, the early load of K in the configuration crossing, is now caught by the long bench's crossing run, which counts only outside a release. The two survivors (the correlator's prefetch flag and the status snapshot condition) change only timing that the interface note leaves free (Top-level testbench, Mutants seen only in timing). Timing that touches the SRAM macros rests on their typical-only Liberty and is an estimate.
