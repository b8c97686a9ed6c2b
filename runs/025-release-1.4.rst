Release 1.4
===========

Release 1.4 adds level ``sae_metal``, the metal-only ECO on the routed ``sae_compact`` (the specification, Metal-only ECO; run record 024). It was built from a clean clone of commit 922f80a with an empty build folder and an empty HOME: ``make signoff`` (the six layouts to GDS one after the other, then the own checks and a whole sign-off run of each level in three lanes side by side), then ``signoff run signoff/sae_metal.toml --release -j 8``, then ``make handoff check-handoff``. The run is named rel14.

Lane split
----------

The split pinned in the Makefile (``SIGNOFF_LANES``) was chosen from run record 023's times: two levels a lane at five sign-off threads, so that each of the 15 cores (``nproc``) has one thread, with ``sae_compact`` and ``sae_metal`` in one lane because the metal-only ECO's own checks read the area derivative's layout. Measured in this run:

======  ====================================  ===================  ===========================================
lane    levels, in order                      sign-off threads     time (own checks and whole sign-off)
======  ====================================  ===================  ===========================================
1       ``sae``, then ``sae_eco``             5                    5,500 s and 5,646 s: 11,146 s (186 min)
2       ``sae_fast``, then ``sae_lp``         5                    5,746 s and 5,690 s: 11,436 s (191 min)
3       ``sae_compact``, then ``sae_metal``   5                    5,548 s and 7,222 s: 12,770 s (213 min)
======  ====================================  ===================  ===========================================

Every layout stage ran at eight threads, one layout after the other, before the lanes. ``free -g``, sampled every five minutes while the run went on, showed at most 34 GB in use (04:26 UTC, three sign-off runs side by side), leaving 12 GB available. A level of the released outline took 92 to 96 minutes at five threads, against about 90 at six in release 1.3, and ``sae_compact`` 92 minutes against 147 at three. ``sae_metal`` is the longest level: its own checks took about 23 minutes, and in its sign-off run the equivalence check, at patience 12, ended 3,736 s in and the mutant run, the last group, 5,800 s in. Lanes 1 and 2 ended 27 and 22 minutes before lane 3, so five cores stood idle at the end of each.

Times
-----

The run began at 03:31:32 UTC on 2026-12-25 and ended at 08:16:58 UTC (16,526 s, 4 hours 35 minutes).

======================================  ============  ==============================
step                                    ended (UTC)   time
======================================  ============  ==============================
six layouts to GDS                      03:43:46      734 s (12 min)
lane 1, level ``sae``                   05:15:26      5,500 s (92 min)
lane 1, level ``sae_eco``               06:49:32      5,646 s (94 min)
lane 2, level ``sae_fast``              05:19:32      5,746 s (96 min)
lane 2, level ``sae_lp``                06:54:22      5,690 s (95 min)
lane 3, level ``sae_compact``           05:16:14      5,548 s (92 min)
lane 3, level ``sae_metal``             07:16:36      7,222 s (120 min)
``make signoff`` in all                 07:16:36      13,504 s (225 min), status 0
``--release``, level ``sae_metal``      08:12:55      3,379 s (56 min)
``make handoff check-handoff``          08:16:58      243 s (4 min)
======================================  ============  ==============================

The end of the layouts is taken from the first lane step's end less its time.

Verdicts
--------

==========================================  ==========================================================================
run                                         verdict
==========================================  ==========================================================================
``make signoff``, level sae                 ``SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``make signoff``, level sae_eco             ``SIGNOFF OPEN sae_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults``
``make signoff``, level sae_lp              ``SIGNOFF PASS sae_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make signoff``, level sae_fast            ``SIGNOFF PASS sae_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make signoff``, level sae_compact         ``SIGNOFF PASS sae_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make signoff``, level sae_metal           ``SIGNOFF PASS sae_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``--release``, level sae_metal              ``SIGNOFF PASS sae_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make check-handoff``                      ``PASS handoff`` for each of the six levels: every figure at SS, TT, FF within 3.0 ps of the block; for ``sae_metal`` also the abstract equal to ``sae_compact``'s byte for byte, and clock arrivals and port figures within 1.0 ps of ``sae_compact``'s, apart from csr
==========================================  ==========================================================================

The group lines and verdicts are in ``025-release-verdicts.txt`` beside this record. The ``record`` check of ``sae_metal`` passed, 20 of 20 items, with the level's 18 rows of ``runs/signoff.csv`` (written by run metal-record1) equal to the run's figures. The one open item of ``sae_eco`` is again ``frozen:clock_tree``, the ``tool:`` row of ``signoff/pending``, tried again in this run's whole sign-off of the level with sign-off 1.6d: 10 of 11 items passed and ``clock_tree`` failed with the same 3,027 changes, the first on ``clkbuf_3_10__f_core_clk``. ``make eco-check-clock-tree`` stands in and passed in this run (457 cells and 459 nets as frozen).

Layouts
-------

Every ``final.def`` equals the one before it by checksum: ``sae`` 572745419aada88de421301af0baed4b, ``sae_eco`` 537c98f863b05973e485ba574616629c, ``sae_lp`` d7761a8836de85bc81d4b3640f505ee0, ``sae_fast`` d35b3708f165269755cb3379d1eb2f9e and ``sae_compact`` cb48ae7077225597e520e6ab2b7164f1 (run record 023's), and ``sae_metal`` 42ca3cb2ae60ba08033b66df5d977734 (layout metal-e of run record 024, signed off in run metal-full2). Each sign-off run's figures line gave the values of those records again: setup at SS +47.0, +27.0, +27.0, +36.9, +56.5 and +56.5 ps and hold at FF +9.4, +10.3, +9.1, +8.6, +9.8 and +9.8 ps for ``sae``, ``sae_eco``, ``sae_lp``, ``sae_fast``, ``sae_compact`` and ``sae_metal``.

Figures of sae_metal
--------------------

==============================  ========================  ========================
figure                          sae_compact (this run)    sae_metal (this run)
==============================  ========================  ========================
synthesis cells                 58,214                    58,109
cell area                       9,435.8 um2               9,435.8 um2
wire length                     345,450 um                348,250 um
setup slack at SS               +56.5 ps                  +56.5 ps
hold slack at FF                +9.8 ps                   +9.8 ps
timed endpoints                 45,212                    45,228
insertion at SS / TT / FF       268.9 / 198.0 / 158.7 ps  268.9 / 198.0 / 158.7 ps
SLVT share of the layout        6.49%                     6.49%
power, workload at TT           51.19 mW                  51.19 mW
==============================  ========================  ========================

The figures are sign-off's figures lines of the two runs in this release; synthesis cells count the synthesis that each level's sign-off reads (for ``sae_metal`` the synthesis of the patched RTL, which the layout does not use). Insertion is the own check's latest clock pin in both modes. Timing through the macros and the power figure rest on the macros' Liberty (with the specification's stated macro figure added) and are estimates. Coverage of ``sae_metal`` gave run metal-full2's figures again: 99.7% of lines and 99.3% of branches by the level's own bench alone. Its mutant draw caught 29 of 30 and 19 of 20, with only 22 and 90 surviving, as in run metal-mutants3, so the whole sign-off now includes the revision-0 crossing run that catches mutant 109; by the level's own bench alone, which is what binds at a release, 93.3% and 90.0%. Mutants 22 and 90 are caught by the assertion bench (``make metal-assertions``), which is not part of sign-off.

Own checks
~~~~~~~~~~

Every own check passed on its level and every bad input failed. For ``sae_metal`` (``make metal-checks``, 20 targets, no FAIL line in ``build/checks-metal/figures.txt``): four-state reset on the patched RTL, its synthesis and the routed netlist; 11 chains of 950 or 951 flops on core_clk and one of 245 on reg_clk, the chain ends receiving no crossing; SLVT 7.67% of the synthesis and 6.49% of the layout; insertion at most 268.9 ps at SS in both modes; the floorplan and pins; no withdrawn cell; the macro gates and their cells; the spare use (50 used spares, each in the change list and connected, 544 remaining on their tie nets with open outputs); the frozen net list (exactly the 98 changed nets); the mask changes (12 of 43 layers, V1 to V6 and M2 to M7, none below V1); and the routed netlist EQUIVALENT to the patched RTL with 1,350 compare points in 43 s, with each bad input failing. The other levels' checks gave run record 023's figures.

Hand-off
~~~~~~~~

``make handoff check-handoff`` wrote and read back the views of the six levels, every figure within 3.0 ps of the block. For ``sae_metal`` it also compared the views with ``sae_compact``'s: the abstract is equal byte for byte, the mean clock arrivals differ by at most 0.2 ps (core_clk 238.4, 175.0 and 139.7 ps and reg_clk 72.8, 53.5 and 43.0 ps at SS, TT and FF), and the largest port difference outside the register port is ``map_*`` out_max at SS, +0.9 ps. The register port's setup time at its pins, through the change, rose from 733.5 to 977.9 ps at SS, 526.2 to 688.9 at TT and 415.8 to 527.2 at FF. These are run record 024's figures again. The views of ``sae_metal`` carry the change list (``sae_metal_changes.txt``, ae45cc6e632800496f4fe171f2a20167), the remaining spare list (``sae_metal_spares.txt``, ff3044c0bf2dd5311e8b1983b586d683) and the mask-change list (``sae_metal_masks.txt``, 272256ec4205f9a81cf90fccbc9ef24c), each equal by checksum to the file that the finish stage or the mask check of this run wrote; ``sae_compact``'s spare list is 2ddacf9eb9dee767288f75fba457ee25 as in run record 023.

``--release``
~~~~~~~~~~~~~

``signoff run signoff/sae_metal.toml --release -j 8`` gave SIGNOFF PASS, 30 groups passed, in 56 minutes; the equivalence check ended 3,363 s in. At a release only the level's own bench counts for mutants: it caught 28 of 30 and 18 of 20, against the locked bars of 26 and 14. The survivors are 0 (in the frame controller, the snapshot condition with ``!capture`` added), 22, 90 and 109. Mutants 0 and 109 are caught by the level's extra benches, which the whole sign-off run of ``make signoff`` counts (there only 22 and 90 survived), and 22 and 90 by the assertion bench; the locked bench was not changed.

``make test`` alone
-------------------

``make test`` was not run beside this release. After the release run, run ci16 ran it alone on a clean clone of commit 922f80a (the release's commit) with an empty HOME, nothing else running on the machine: 15 passed, 0 failed, in 1,373 s (23 minutes). Its longest step was the function run on the RTL, 1,208 s beside the layout lane, whose five early checks took 216 to 248 s each.
