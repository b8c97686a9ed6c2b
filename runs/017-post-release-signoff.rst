Sign-off after release 1.0
==========================

Release 1.0 (commit 854f798, run record 015) kept the clock tree out of the ECO level's frozen table. Since then the frozen table keeps the clock tree and the power layers V7 to M9 (run record 016), with the clock-tree item on the open list under a reason that starts with ``tool:``, and an assertion bench for the correlator's prefetch and the status snapshot handshake joined ``make test`` and the negative checks. This run shows what a clean ``make signoff`` gives at that state.

The sign-off item again
-----------------------

Run ct-retry read the frozen table once more with sign-off 1.6d, the version installed on this machine, on the layouts that ``make gds eco-gds`` rebuilt from commit 846413c in a fresh build folder. Both ``final.def`` files are the release's by checksum (``sae`` 572745419aada88de421301af0baed4b, ``sae_eco`` 537c98f863b05973e485ba574616629c), so the flow repeats exactly. ``signoff run signoff/sae_eco.toml --only frozen --out build/signoff/ct-retry`` took 113 s and gave::

    OPEN  frozen       10 of 11 items passed, 109 s
        fail clock_tree: 3027 changes: clkbuf_3_10__f_core_clk (was BUFx12_ASAP7_75t_L on
          clkbuf_leaf_5_core_clk.Y+u_backend.u_peak_fit.u_clock_gate.u_icg.CLK at 165.132 50.22 R0,
          is BUFx12_ASAP7_75t_L on clkbuf_leaf_5_core_clk.Y at 165.132 50.22 R0), ...
        pass layer/V7: 0 changes   (M8, V8, M9 the same)

The fault is unchanged: the start's SLVT clock gates have no Liberty in the updated kit, so their clock pins read as sinks. The row stays open.

Whole sign-off, commit 846413c
------------------------------

A clean clone of commit 846413c with an empty build folder and an empty HOME ran ``make signoff`` from 12:18 to 13:32 UTC (74 minutes; the largest process held 9.9 GB; eight threads a tool), and ended with status 0. A CI run of ``make test`` (six threads a tool, beside it) ran on a second clean clone in 1,142 s and gave ``9 passed, 0 failed``.

==========================  ===========================================================================================
level                       verdict
==========================  ===========================================================================================
sae                         ``SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
sae_eco                     ``SIGNOFF OPEN sae_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults``
==========================  ===========================================================================================

The only open item of ``sae_eco`` is ``frozen:clock_tree``, the row above; the frozen table's other ten items pass (ports, pins, pin order, outline, placement, V7, M8, V8, M9, and the check that every ``except`` name matches a change). The verdict lines of every check group are in ``017-verdicts.txt`` beside this record. The ``--release`` runs were not repeated: at ``sae_eco`` a release run fails on any open item, and ``sae`` is unchanged since release 1.0 by layout checksum.

==============================  =========================  =========================
figure (report.json)            sae                        sae_eco
==============================  =========================  =========================
setup slack at SS               +47.0 ps                   +27.0 ps
hold slack                      +9.4 ps                    +10.3 ps
IR drop                         1.25%                      1.25%
core_clk skew                   21.9 ps                    26.7 ps
power, workload                 97.5 mW                    100.6 mW
cell area                       8,575.5 um2                9,541.2 um2
==============================  =========================  =========================

Every figure equals release 1.0's.

Own checks
~~~~~~~~~~

Every own check passed and every bad input failed, as in release 1.0: four-state reset on the RTL, synthesized and routed netlists of ``sae`` and on the ECO's netlists; scan shift through 12 of 12 chains on each level; SLVT 9.66% and 8.42% of placed cells; core_clk insertion at most 256.9 ps (``sae``) and 266.1 ps (``sae_eco``) at SS in both modes; the floorplan and pin checks; no withdrawn cell among the ECO's 156,383 netlist instances (4,083 in the frozen netlist, the check's bad input); the clock tree's 457 cells and 459 nets equal to the frozen tree; and the ECO's routed netlist EQUIVALENT to the RTL.

The assertion bench (``make bench-assertions``) passed on the RTL and failed on each of its three bad inputs::

    FAIL handshake prefetch_done_stuck: handshake rule broken, after 5 s: PREFETCH strip read at 72061.429 ns while the fetched column waited for its score bank
    FAIL handshake snapshot_condition_stuck: handshake rule broken, after 4 s: SNAPSHOT copy at 134.449 ns after 2 requests and only 0 answers
    FAIL handshake frames_frozen: the run ended with status 0 and no BENCH PASS

``make handoff check-handoff`` in the same clone then took 48 s and gave ``PASS handoff sae`` and ``PASS handoff sae_eco`` (every figure at SS, TT and FF within 3.0 ps of the block), with the figures of release 1.0 but for the ECO level's minimum period at SS, 892.6 ps against 892.7.

Sign-off's own mutant draw still names 21 (``u_corr.prefetch_done`` stuck at 0) and 90 (the snapshot condition stuck at 1) as survivors, since it runs the design's bench, which reads only the ports. Both levels pass the mutant bars with them.

CI after the bench build change
-------------------------------

Commit f1d0040 builds the top-level bench and the macro rewrite test with the project's simulator in place of Verilator. ``make test`` on a clean clone of f1d0040 with an empty HOME, at the default eight threads, took 832 s and gave ``9 passed, 0 failed``, with ``PASS sram rewrite``. The layouts and the sign-off configuration did not change, so the verdicts above stand for that commit.
