Release 1.1
===========

Release 1.1 adds level ``sae_lp``, the macro clock-gating ECO on the routed ``sae_eco`` database (the specification, Macro clock gating; run record 018). It was built from a clean clone of commit 58b3b11 with an empty build folder and an empty HOME, beside the locked limits, on a machine whose build cache was empty: ``make signoff`` (the three levels, each with its flow to GDS, its own checks and a whole sign-off run), then ``signoff run signoff/sae_lp.toml --release``, then ``make handoff check-handoff``. Every tool ran at eight threads. The run is named rel11.

Times
-----

The run began at 22:01:43 UTC on 2026-12-23 and ended at 02:08:00 UTC (4 hours 6 minutes).

======================================  ======================  =========
step                                    ended (UTC)             time
======================================  ======================  =========
``make signoff``, level ``sae``         23:05                   63 min
``make signoff``, level ``sae_eco``     00:11                   66 min
``make signoff``, level ``sae_lp``      01:19:49                68 min
``--release``, level ``sae_lp``         02:06:03                46 min
``make handoff check-handoff``          02:08:00                2 min
======================================  ======================  =========

``make signoff`` took 11,886 s in all and ended with status 0. Each level's flow to GDS took a few minutes; the rest of each step is the sign-off command and the own checks. A CI run of ``make test`` on a second clean clone of the same commit ran beside the first level's sign-off, from 22:18 to 22:44 UTC, and gave ``10 passed, 0 failed`` in 26 minutes; that overlap made the first step slower than release 1.0's.

Verdicts
--------

==========================================  ==========================================================================
run                                         verdict
==========================================  ==========================================================================
``make signoff``, level sae                 ``SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``make signoff``, level sae_eco             ``SIGNOFF OPEN sae_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults``
``make signoff``, level sae_lp              ``SIGNOFF PASS sae_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``--release``, level sae_lp                 ``SIGNOFF PASS sae_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make check-handoff``                      ``PASS handoff sae``, ``PASS handoff sae_eco`` and ``PASS handoff sae_lp``: every figure at SS, TT, FF within 3.0 ps of the block
==========================================  ==========================================================================

The group lines of all four sign-off runs and the read-back verdicts are in ``019-release-verdicts.txt`` beside this record. The ``record`` check of ``sae_lp`` now passes (18 of 18 rows of ``runs/signoff.csv`` equal the run's figures), where run lp-full2, which wrote those rows, had it not applicable; hence 30 passed against lp-full2's 29.

The one open item of ``sae_eco`` is ``frozen:clock_tree``, the row of ``signoff/pending`` whose reason starts with ``tool:``. This run retried it with sign-off 1.6d and got the same 3,027 changes on clock buffers whose cells, places and drivers are unchanged (the first is ``clkbuf_3_10__f_core_clk``, whose driver ``clkbuf_leaf_5_core_clk.Y`` read with the start's SLVT clock gate ``u_backend.u_peak_fit.u_clock_gate.u_icg`` as a sink), as in run records 016 and 017. The row stays open and ``make eco-check-clock-tree`` stands in; it passed in this run. Release 1.1 releases ``sae_lp`` alone; ``sae_eco`` stays at release 1.0's verdicts.

Figures
-------

From each whole run's ``report.json``:

==============================  ========================  ========================  ========================
figure                          sae                       sae_eco                   sae_lp
==============================  ========================  ========================  ========================
setup slack SS / TT / FF        +47.0 / +148.1 / +202.0   +27.0 / +145.1 / +199.5   +27.0 / +144.5 / +199.4
shift setup slack at SS         +119.6 ps                 +107.0 ps                 +109.8 ps
hold slack at FF                +9.4 ps                   +10.3 ps                  +9.1 ps
clock-pin slew at TT            27.1 ps                   27.7 ps                   28.1 ps
core_clk skew                   21.9 ps                   26.7 ps                   27.5 ps
IR drop, worst rail             1.25%                     1.25%                     0.67%
placed cells                    55,720                    63,478                    63,675
cell area                       8,575.5 um2               9,541.2 um2               9,557.9 um2
power, workload at TT           97.5 mW                   100.6 mW                  52.0 mW (51.965)
macro power (Liberty + stated)  76.1 mW                   76.1 mW                   27.7 mW
==============================  ========================  ========================  ========================

The ``--release`` run of ``sae_lp`` gave the same figures. At a release only the main bench counts: 28 of 30 and 18 of 20 mutants caught (bars 26 and 14), the survivors being 21 and 90 (timing-only, caught by the assertion bench), 30 (bit 7 of the profile filter's element count, set only by frames of more than 120 sectors) and 109 (the early load of K in the configuration crossing), as at release 1.0; coverage 99.7% of lines and 99.3% of branches.

Every figure of ``sae`` and ``sae_eco`` equals release 1.0's, and both ``final.def`` files are the release's by checksum (``sae`` 572745419aada88de421301af0baed4b, ``sae_eco`` 537c98f863b05973e485ba574616629c). Every figure of ``sae_lp`` equals run lp-full2's (run record 018), with the same ECO change counts: 214 cells added (17 ICGx5 gates, 4 test-enable buffers, 193 hold buffers), 17 leaf buffers removed, 27 resized (25 by size, 2 by flavour), none moved. The ``sae_lp`` layout's ``final.def`` has md5 d7761a8836de85bc81d4b3640f505ee0 and its ``eco_changes.txt`` 101e0abc111eeb0492cd4cd5ad8703f3; run lp-full2's were not recorded, so only the figures show that the ECO repeated. Timing that touches the SRAM macros rests on their typical-only Liberty and is an estimate, and the power saving rests on the macros' Liberty, which charges a clock edge the same energy with the enable low.

Own checks
~~~~~~~~~~

Every own check passed on its level and every bad input failed, with the figures of run records 015 and 018:

- ``sae``: four-state reset on the RTL, synthesized and routed netlists; scan shift through 12 of 12 chains; SLVT 9.66%; core_clk insertion at most 256.9 ps at SS in both modes; the floorplan check (and its flipped macro fails).
- ``sae_eco``: the same checks on the ECO netlists; no withdrawn cell among 156,383 instances; the clock tree's 457 cells and 459 nets equal to the frozen tree; the floorplan check (and its wire lifted to M8 fails); the routed netlist EQUIVALENT to the RTL.
- ``sae_lp``: four-state reset on the patched RTL, its synthesis and the routed netlist; scan shift through 12 of 12 chains; SLVT 8.41% of 63,675 placed cells; core_clk insertion at most 271.5 ps at SS, 200.2 at TT and 161.6 at FF, in both modes (latest macro 271.5, 200.2 and 160.6); no withdrawn cell among 156,517 instances; floorplan and pins; the clock tree equal to the start but for the 17 leaf buffers replaced by their wrappers' ICGx5 gates (440 cells and 459 nets, and the bad input fails with 94 differences); the gate-structure check (and ``sae_eco``'s layout fails it with 17 faults in 17 macros); the routed netlist EQUIVALENT to the patched RTL.

The assertion bench passed on the RTL and failed on each of its three bad inputs (``prefetch_done_stuck``, ``snapshot_condition_stuck``, ``frames_frozen``).

Hand-off
~~~~~~~~

``make handoff check-handoff`` wrote the views of the three levels, each corner's Liberty view in a session with only that corner loaded and from an SDC without ``set_driving_cell``, and read them back at a one-instance top. Every figure was within 3.0 ps of the block; for ``sae_lp`` the largest difference was 1.8 ps, and the core clock's minimum period read 892.6, 649.0 and 525.1 ps at SS, TT and FF from both sides, the same as ``sae_eco``'s.
