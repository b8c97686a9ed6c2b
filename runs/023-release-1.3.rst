Release 1.3
===========

Release 1.3 adds level ``sae_compact``, the area derivative of ``sae_lp`` (the specification, Area derivative; run record 022). It was built from a clean clone of commit 0b0cc4c with an empty build folder and an empty HOME: ``make signoff`` (the five layouts to GDS one after the other, then the own checks and a whole sign-off run of each level in three lanes side by side), then ``signoff run signoff/sae_compact.toml --release -j 8``, then ``make handoff check-handoff``. The run is named rel13.

Lane split
----------

The machine has 15 cores (``nproc``) and 47 GB of memory; in release 1.2 two sign-off runs side by side used about 17 GB. The split pinned in the Makefile (``SIGNOFF_LANES``) gives every core one sign-off thread:

======  ==================================  ===================  ===========================================
lane    levels, in order                    sign-off threads     time (own checks and whole sign-off)
======  ==================================  ===================  ===========================================
1       ``sae``, then ``sae_eco``           6                    5,395 s and 5,508 s: 10,903 s
2       ``sae_fast``, then ``sae_lp``       6                    5,613 s and 5,565 s: 11,178 s
3       ``sae_compact``                     3                    8,825 s
======  ==================================  ===================  ===========================================

Every layout stage ran at eight threads, one layout after the other, before the lanes. Of four samples of ``free -g`` taken while the lanes ran, the highest showed 32 GB in use with three sign-off runs side by side (17:07 UTC), leaving 14 GB available. Lane 3 ended 40 minutes before the others, so its three cores were idle at the end; a level of the released outline took about 90 minutes at six threads, against about 78 at seven in release 1.2.

Times
-----

The run began at 16:28:15 UTC on 2026-12-24 and ended at 20:32:34 UTC (14,659 s, 4 hours 4 minutes).

======================================  ============  ==============================
step                                    ended (UTC)   time
======================================  ============  ==============================
five layouts to GDS                     16:37:50      about 10 min
lane 1, level ``sae``                   18:07:45      90 min
lane 1, level ``sae_eco``               19:39:33      92 min
lane 2, level ``sae_fast``              18:11:23      94 min
lane 2, level ``sae_lp``                19:44:08      93 min
lane 3, level ``sae_compact``           19:04:55      147 min
``make signoff`` in all                 19:44:08      11,753 s (196 min), status 0
``--release``, level ``sae_compact``    20:28:45      2,673 s (45 min)
``make handoff check-handoff``          20:32:34      229 s (4 min)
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
``--release``, level sae_compact            ``SIGNOFF PASS sae_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make check-handoff``                      ``PASS handoff`` for each of the five levels: every figure at SS, TT, FF within 3.0 ps of the block
==========================================  ==========================================================================

The group lines and verdicts are in ``023-release-verdicts.txt`` beside this record. The ``record`` check of ``sae_compact`` passed with its 20 rows of ``runs/signoff.csv`` (written by run compact-record2) equal to the run's figures. The one open item of ``sae_eco`` is again ``frozen:clock_tree``, the ``tool:`` row of ``signoff/pending``. Before the release it was tried again alone (run eco-frozen-retry, ``signoff run signoff/sae_eco.toml --only frozen`` with sign-off 1.6d on the released ``sae_eco`` layout, 136 s): 10 of 11 items passed and ``clock_tree`` failed with the same 3,027 changes, the first on ``clkbuf_3_10__f_core_clk`` with the start's SLVT clock gate read as a sink. ``make eco-check-clock-tree`` stands in and passed in this run.

Layouts
-------

Every ``final.def`` equals the one before it by checksum: ``sae`` 572745419aada88de421301af0baed4b, ``sae_eco`` 537c98f863b05973e485ba574616629c, ``sae_lp`` d7761a8836de85bc81d4b3640f505ee0 and ``sae_fast`` d35b3708f165269755cb3379d1eb2f9e (run record 021's), and ``sae_compact`` cb48ae7077225597e520e6ab2b7164f1 (run compact-full2's, run record 022). So every figure of the four released levels equals release 1.2's, and each sign-off run's figures line gave the same values again.

Figures of sae_compact
----------------------

==============================  ========================  ========================
figure                          sae_lp (this run)         sae_compact (this run)
==============================  ========================  ========================
die                             35,600 um2                28,378 um2
core aspect                     1.44                      1.454
synthesis cells                 56,407                    58,214
cell area                       9,557.9 um2               9,435.8 um2
wire length                     344,190 um                345,450 um
setup slack at SS               +27.0 ps                  +56.5 ps
hold slack at FF                +9.1 ps                   +9.8 ps
insertion at SS / TT            271.5 / 200.2 ps          268.9 / 198.0 ps
SLVT share of the layout        8.41%                     6.49%
power, workload at TT           51.97 mW                  51.19 mW
==============================  ========================  ========================

The figures are sign-off's figures lines of the two runs in this release, insertion is the own check's latest clock pin in the functional mode. Timing through the macros and the power figure rest on the macros' Liberty (with the specification's stated macro figure added) and are estimates. Coverage and mutants of ``sae_compact`` gave run compact-full2's figures again: 99.7% of lines and 99.3% of branches, 29 of 30 and 19 of 20 mutants caught.

Own checks
~~~~~~~~~~

Every own check passed on its level and every bad input failed. For ``sae_compact`` (``make compact-checks``, 16 targets, no FAIL line in ``build/checks-compact/figures.txt``): four-state reset on the patched RTL and both netlists, 11 chains of 950 or 951 flops on core_clk and one of 245 on reg_clk, SLVT 8.77% of the synthesis and 6.49% of the layout, insertion at most 268.9 ps at SS in the functional mode, the floorplan and pins against the level's settings, no withdrawn cell, the macro gates, the spare cells (594 in 54 groups, 0.93% of 64,153 placed cells, every row site within 12.85 um of a group, 54 spare flops, 52 on core_clk and 2 on reg_clk) and the routed netlist EQUIVALENT to the patched RTL in 23 s, with each bad input failing. The other levels' checks gave run record 021's figures.

Hand-off
~~~~~~~~

``make handoff check-handoff`` wrote and read back the views of the five levels, every figure within 3.0 ps of the block. The read-back logged these mean clock arrivals (ps):

================  ==========================  ==========================
level             core_clk at SS / TT / FF    reg_clk at SS / TT / FF
================  ==========================  ==========================
``sae_lp``        236.1 / 174.6 / 140.5       100.3 / 76.2 / 62.9
``sae_compact``   238.3 / 174.9 / 139.7       72.6 / 53.3 / 42.9
================  ==========================  ==========================

Both equal run record 022's read-back of ``sae_compact`` and run record 021's of ``sae_lp``. The views of ``sae_compact`` carry its spare list (``sae_compact_spares.txt``, 594 cells and a header line), equal by checksum to the one that the finish stage wrote (2ddacf9eb9dee767288f75fba457ee25). Each corner's Liberty view is written in a session of its own, from constraints without the clock port's driving cell, as before.

Not run
-------

``make test`` was not run beside this release; it was timed alone on a clean clone of commit b350e41 before it (run ci13, 12 passed, 0 failed, 1,324 s, run record 022). After the release run, run ci14 ran it alone on a clean clone of commit 546825e (this record's commit) with an empty HOME: 12 passed, 0 failed, in 1,381 s, the longest step the function run on the RTL at 1,186 s beside the layout lane (early checks of the five levels 221 to 258 s each).
