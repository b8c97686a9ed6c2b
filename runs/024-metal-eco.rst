Metal-only ECO, level sae_metal
===============================

Level ``sae_metal`` is the routed ``sae_compact`` with CONTROL (0x00A, EDGE_LOW) and REVISION 1 made from its spare cells in metal only (the specification, Metal-only ECO). ``make metal-gds`` builds it from ``build/sae_compact/final.odb`` into ``build/sae_metal``. The runs below were made on one machine, every layout stage at eight threads.

Runs
----

================  ========  ==============================================  ================================================
run               commit    what                                            result
================  ========  ==============================================  ================================================
metal-table1      3a1293a   spare table and reset report from the first     shift-mode reset paths at SS through the nets
                            gate list                                       that the change joins: at least +265.2 ps
metal-a           3a1293a   edge term ORed into the floor comparison, the   flow setup -28.6 ps at SS (``weak_sector``),
                            changed nets routed in a DEF scratch session    +1.9 ps (``low``)
metal-b           3a1293a   edge term through the hold terms of the two     flow setup +21.8 ps: the tag flops' nets now
                            next-state gates                                reach spares 22 and 35 um away
metal-c           3a1293a   one inverter beside each tag flop feeds the     flow setup +45.5 ps, as ``sae_compact``
                            descriptor select
metal-frozen1     c435bfa   ``--only frozen`` with an empty except list     FAIL, 9 of 22: base layers, pins, order,
                                                                            outline, clock tree pass; 98 nets on the layers
metal-frozen2     c435bfa   the same, the 98 changed nets excepted          PASS, 23 of 23; cells added, removed, resized,
                                                                            moved 0; nets rerouted 98
metal-layout1     c435bfa   20 logic, layout, deck and timing groups on     every group that ended passed; stopped during
                            layout metal-c                                  equiv, the layout being replaced
handoff-metal1    c435bfa   ``make handoff-sae_metal check-handoff-...``    views PASS within 3.0 ps; abstract differs from
                            on layout metal-c                               ``sae_compact``'s in the order of its pins
metal-d           37213db   the changed nets routed in place on the         abstract equal byte for byte; ``map_*`` out_max
                            connected database, other nets held             +2.1 ps at SS against ``sae_compact``: FAIL
metal-e           37213db   the changed nets at twice the least spacing     largest port difference +0.9 ps; flow setup
                                                                            +45.5 ps; ``final.def`` 42ca3cb2...
metal-full1       51eada9   whole sign-off of metal-e, ``-j 8``,            SIGNOFF FAIL, 28 passed: equiv (110 lane
                            patience 3                                      product registers undecided) and record (no
                                                                            rows yet)
metal-checks1     9b83270   ``make metal-checks`` on metal-e                all 20 targets PASS, every bad input fails,
                                                                            1,389 s
metal-equiv-try   9b83270   ``--only equiv`` at patience 12, ``-j 4``       PASS: 10,712 registers proved, 2,084 s
metal-record1     b337414   18 groups with ``--record`` on metal-e          every group passed; 18 figures into
                                                                            ``runs/signoff.csv``
ci15              edc4934   ``make test`` on a clean clone, empty HOME      15 passed, 0 failed, in 1,333 s
metal-full2       936f16d   whole sign-off of metal-e, ``-j 12``,           see below
                            patience 12
================  ========  ==============================================  ================================================

Runs metal-a to metal-c were judged by the finish stage's timing report, which reads the flow's own extraction; their layouts were not kept. The connection and routing stages take a few seconds each and the finish with extraction about 30 s.

Spare table and the gate list
-----------------------------

The first gate list put the edge term on the floor comparison's net, ahead of the next-state gates of ``low`` and ``weak_sector``. That net lies on the peak fit's slowest path, from the tag flops through the floor level's select to the comparison, and the inverter and OAI22 on it, 17 and 12 um from their targets, cost at least 74 ps (metal-a)::

    u_backend.u_peak_fit.weak_sector$_DFFE_PP_/D (SDFHx4_ASAP7_75t_R) 1103.39 1131.98  -28.59 (VIOLATED)
    u_backend.u_peak_fit.low$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1117.51 1115.62    1.89 (MET)

The next-state gates of the two flags are FLAGS & compare | !FLAGS & register (an AO32 and an AO332). Their hold terms take the edge term instead, each as one OAI22 that gives FLAGS ? edge_low : the register, so the comparison's path keeps its gates. That left +21.8 ps (metal-b), now because the tag flops' QN nets ran to descriptor-select gates 22 and 35 um away; the slowest path went through ``tag[0]``'s inverter with a slew of 180 ps. With one inverter beside each tag flop (the list's ``near`` rule) and the copies serving the select, the worst setup at SS was +45.5 ps, the same path and figure as ``sae_compact`` (metal-c).

The final table uses 50 spares of 594: 8 flops and 42 gates (13 INVx2, 2 INVx4, 9 NAND2x1, 4 NOR2x1, 7 AOI22x1, 7 OAI22x1), and moves 8 existing pins onto new nets. The two reg_clk flops are those of the north gap (groups 40 and 41), and ``cfg_control`` took the flop of group 31, which ends no chain. Ten spare flops end a chain (groups 3, 5, 6, 8, 9, 11, 24, 48, 50 and 52). Largest distances from target: 17.1 um in the peak fit, 52.1 um on the register side, 47.1 um among the core copies and descriptors.

Before the change, shift mode's reset paths at SS through the nets that the change joins had at least +265.2 ps (``build/sae_metal/reset_paths.txt``, on ``net1199``). After it, the worst shift-mode path, from ``core_rst_n`` through the register load into ``csr_rdata[13]`` by way of two spares 95 um apart, kept +100.3 ps at SS in sign-off (against +233.9 ps at ``sae_compact``).

Routing and what it moved
-------------------------

The changed nets are the 98 whose pins changed: 42 new, 28 existing nets that a spare now reads, 4 next-state nets and !FLAGS, 2 inverters that no longer read, 8 QN nets of the used flops and 14 tie nets. They took 3,631 um of wire, none on M1, with no router violation. ``flow/metal_held_wires.py`` found the other 64,772 nets' DEF wiring as connected, line for line. Sign-off's frozen check (metal-frozen2, metal-full1) found no change to the base layers, pins, pin order, outline or clock tree, and on M1 to M9 none outside the 98 nets.

The first routing ran in a scratch session read from the connected DEF and spliced the changed nets' wiring back. The database read from DEF put the supply pins ahead of the signal pins, and the abstract then differed from ``sae_compact``'s in order, though not in content (handoff-metal1). Routed in place on the connected database instead, the abstract is equal byte for byte (metal-d). At the least spacing, though, the new wires beside a clock trunk and a map output net added about 1 fF to each, and ``map_*`` out_max moved by +2.1 ps at SS. At twice the spacing the largest move is +0.9 ps (metal-e):

==========================  ===========  ===========  ======
figure at SS                sae_compact  sae_metal    diff
==========================  ===========  ===========  ======
core_clk mean arrival       238.3 ps     238.4 ps     +0.1
reg_clk mean arrival        72.6 ps      72.8 ps      +0.2
``map_*`` out_max           489.7 ps     490.5 ps     +0.9
``dwb_*`` out_max           458.8 ps     458.9 ps     +0.1
``csr_*`` setup             733.5 ps     977.9 ps     +244.4 (through the change)
==========================  ===========  ===========  ======

Timing by class
---------------

Sign-off figures of run metal-full1, which are those of run metal-record1 and of ``sae_compact``'s run compact-full2 where the class is the same:

=======================================  ===========================  ===========================
class                                    sae_compact                  sae_metal
=======================================  ===========================  ===========================
setup, func at SS                        +56.5 ps                     +56.5 ps
setup, func at TT / FF                   +155.7 / +202.3 ps           +156.6 / +202.5 ps
hold, func and shift at FF               +9.8 ps                      +9.8 ps
setup, shift at SS (reset paths)         +233.9 ps                    +100.3 ps
core_clk insertion at SS / TT / FF       268.9 / 198.0 / 158.7 ps     268.9 / 198.0 / 158.7 ps
clock-pin slew at TT                     32.4 ps                      32.4 ps
=======================================  ===========================  ===========================

Masks
-----

``make metal-checks`` writes the mask-change list (``build/checks-metal/mask_changes.txt``) from an XOR of each GDS layer against ``sae_compact``'s. Twelve of 43 layers differ, none below V1::

    M2  20/0  5.2081 um2     V1  21/0  0.2226 um2
    V2  25/0  0.4044 um2     M3  30/0  10.2675 um2
    V3  35/0  0.4450 um2     M4  40/0  20.2538 um2
    V4  45/0  0.4533 um2     M5  50/0  25.1500 um2
    V5  55/0  0.3487 um2     M6  60/0  40.0000 um2
    V6  65/0  0.2488 um2     M7  70/0  11.5935 um2

M1 holds 36 more shapes, the landing pads of the new vias, all inside the cells' own pin shapes, so its XOR is empty.

Equivalence
-----------

The reference of sign-off's equivalence check is a synthesis of the patched RTL (``make metal-synth``). That synthesis built four lanes' product multipliers unlike the area derivative's, whose gates the layout keeps, although the lanes' RTL is unchanged. At patience 3 the check left 110 registers of lanes 10, 13, 14 and 15 undecided (metal-full1); at patience 12 it proved all 10,712 (metal-equiv-try). A synthesis run again with ``-like`` choices written from the area derivative's own synthesis gave the same netlist byte for byte, so it did not help and was not kept. The project's own proof with the equivalence tool (``make metal-equivalence``) gave EQUIVALENT with 1,350 compare points in 42 s, once the eight used spare flops were renamed after their registers in a copy of the netlist; under their spare names it ended INCONCLUSIVE. Its bad input, the spare NAND2 that puts CONTROL on ``csr_rdata[0]`` made a NOR2, gave NOT-EQUIVALENT.

Sign-off
--------

Run metal-full2 gave SIGNOFF PASS for ``sae_metal``, 30 groups passed and nothing open, in 52 minutes at 12 threads; the equivalence check, at patience 12, ended the run at 3,144 s. Its group lines are in ``024-metal-full2-verdicts.txt`` beside this record, and its ``record`` check matched the 18 rows that run metal-record1 wrote. Three mutants of the draw survived (22, 90 and 109). The first two are the correlator's prefetch flag and the status snapshot condition, which pass every port check at every level and which the assertion bench catches. Mutant 109, the core copy of SWEEPS loading in every cycle, the long bench's crossing run caught at the released levels; at revision 1 that run writes in other groups, and it went unseen. The level's configuration therefore also runs the crossing run at revision 0, which needs no CONTROL. Run metal-mutants3 (``--only bench,coverage,mutants`` with that extra bench) caught 29 of 30 and 19 of 20, with only 22 and 90 surviving; lines and branches stay at 99.7% and 99.3%. The whole sign-off was not run again after this change, which touches the benches only.

Not done or weak
----------------

- The release run of release 1.4 was not part of these runs; it was made afterwards as run rel14 (run record 025), which also measured the six-level lane split.
- The long bench at revision 1 (``make metal-bench-long`` and its bad input) runs by hand only.
- The table chooses greedily in the order of the list, and the register side's last gates came from groups up to 52 um away, which took 133 ps of the shift-mode reset paths' slack.
