Release 1.2
===========

Release 1.2 adds level ``sae_fast``, the 1.2 GHz speed grade of ``sae_lp`` (the specification, 1.2 GHz speed grade; run record 020). It was built from a clean clone of commit d3ccc6c with an empty build folder and an empty HOME: ``make signoff`` (the four layouts to GDS one after the other, then the own checks and a whole sign-off run of each level, two levels a lane in two lanes side by side), then ``signoff run signoff/sae_fast.toml --release``, then ``make handoff check-handoff``. Layout stages ran at eight threads and each sign-off run of ``make signoff`` at seven, the ``--release`` run at eight. The run is named rel12.

Times
-----

The run began at 05:24:00 UTC on 2026-12-24 and ended at 08:58:59 UTC (3 hours 35 minutes).

======================================  ======================  =========
step                                    ended (UTC)             time
======================================  ======================  =========
four layouts to GDS                     05:31                   about 8 min
lane 1, level ``sae``                   06:50:44                78 min
lane 1, level ``sae_eco``               08:05:35                75 min
lane 2, level ``sae_fast``              06:52:22                80 min
lane 2, level ``sae_lp``                08:09:32                77 min
``--release``, level ``sae_fast``       08:56:01                46 min
``make handoff check-handoff``          08:58:59                3 min
======================================  ======================  =========

``make signoff`` took 9,932 s and ended with status 0, against 11,886 s for the three levels of release 1.1 in one lane. Two sign-off runs side by side used about 17 GB.

Verdicts
--------

==========================================  ==========================================================================
run                                         verdict
==========================================  ==========================================================================
``make signoff``, level sae                 ``SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``make signoff``, level sae_eco             ``SIGNOFF OPEN sae_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults``
``make signoff``, level sae_lp              ``SIGNOFF PASS sae_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make signoff``, level sae_fast            ``SIGNOFF PASS sae_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``--release``, level sae_fast               ``SIGNOFF PASS sae_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make check-handoff``                      ``PASS handoff`` for each of the four levels: every figure at SS, TT, FF within 3.0 ps of the block
==========================================  ==========================================================================

The group lines and verdicts are in ``021-release-verdicts.txt`` beside this record. The ``record`` check of ``sae_fast`` passed with its 16 rows of ``runs/signoff.csv`` (written by run fast-record2) equal to the run's figures. The one open item of ``sae_eco`` is again ``frozen:clock_tree``, the ``tool:`` row of ``signoff/pending``, retried with sign-off 1.6d: the same 3,027 changes, the first on ``clkbuf_3_10__f_core_clk`` with the start's SLVT clock gate read as a sink. ``make eco-check-clock-tree`` stands in and passed.

Layouts
-------

Every ``final.def`` equals the one before it by checksum: ``sae`` 572745419aada88de421301af0baed4b, ``sae_eco`` 537c98f863b05973e485ba574616629c and ``sae_lp`` d7761a8836de85bc81d4b3640f505ee0 (release 1.1's), and ``sae_fast`` d35b3708f165269755cb3379d1eb2f9e (run fast-record2's). So every figure of the three released levels equals release 1.1's (run record 019).

Figures of sae_fast
-------------------

==============================  ========================  ========================
figure                          sae_lp (this run)         sae_fast (this run)
==============================  ========================  ========================
core_clk period                 909 ps                    833 ps
setup slack SS / TT / FF        +27.0 / +144.5 / +199.4   +36.9 / +116.2 / +156.2
shift setup slack at SS         +109.8 ps                 +50.3 ps
hold slack at FF                +9.1 ps                   +8.6 ps
insertion at SS / TT / FF       271.5 / 200.2 / 161.6     303.9 / 228.0 / 185.5 ps
core_clk mean arrival at SS     233.0 ps                  272.3 ps
core_clk skew                   27.5 ps                   19.2 ps
clock-pin slew at TT            28.1 ps                   32.3 ps
IR drop VDD / VSS               0.67 / 0.67%              0.69 / 0.83%
SLVT share                      8.41%                     7.22%
placed cells                    63,675                    65,031
cell area                       9,557.9 um2               9,503.3 um2
power, workload at TT           51.97 mW                  54.46 mW
==============================  ========================  ========================

Insertion is the own check's latest clock pin in both modes, the mean arrival and skew are sign-off's. The worst setup path at SS is ``map_ready`` into ``u_map_out.buffer_count[1]``. Coverage was 99.7% of lines and 99.3% of branches, and sign-off caught 29 of 30 and 19 of 20 mutants; at the release, where only the main bench counts, 28 of 30 and 18 of 20 (bars 26 and 14), with the same survivors as release 1.1 (21, 90, 30 and 109). DRC, LVS and routing passed with no router violation. Timing through the macros and the power figure rest on the macros' Liberty and are estimates.

Own checks
~~~~~~~~~~

Every own check passed on its level and every bad input failed. For ``sae_fast`` (``make fast-checks``, 15 minutes): four-state reset on the patched RTL and both netlists, 12 chains of 945 or 946 flops on core_clk and 243 on reg_clk, SLVT 8.94% of the synthesis and 7.22% of the layout, the insertion above, the floorplan with 54.73% starting utilization reported, the 17 macros at ``sae_lp``'s places and orientations, no withdrawn cell, each macro's clock pin driven by its own ICGx5 at 1.74 to 1.88 um, and the routed netlist EQUIVALENT to the patched RTL in 23 s. The other levels' checks gave run record 019's figures.

Hand-off
~~~~~~~~

``make handoff check-handoff`` wrote and read back the views of the four levels, every figure within 3.0 ps of the block. The read-back logged core_clk's mean arrival of ``sae_fast`` as 271.9, 203.2 and 164.5 ps at SS, TT and FF, against 236.1, 174.6 and 140.5 ps for ``sae_lp``. The abstract of ``sae_fast`` equals ``sae_lp``'s byte for byte.

Not run
-------

``make test`` was not run beside this release; CI ran on commit 62b5944 before it (11 passed, 0 failed, 21 minutes, with a sign-off run beside it, so not alone).
