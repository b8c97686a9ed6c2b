Macro clock gating, level sae_lp
================================

Level ``sae_lp`` gates each SRAM macro's clock with its access enable, by an RTL patch (``eco/sae_lp.patch``) and an ECO on the routed ``sae_eco`` database (the specification, Macro clock gating). The runs below were made on one machine at eight threads, on the layouts that ``make lp-gds`` builds; ``sae_eco``'s layout was release 1.0's, equal by checksum (``build/sae_eco/final.def``, md5 537c98f863b05973e485ba574616629c).

Runs
----

==============  ===================  =============================================  ================================================
run             commit               what                                           result
==============  ===================  =============================================  ================================================
lp1             c590ac6              ``make lp-gds``: gates, repair, finish          routed with 0 router violations; setup +20.9 ps
                                                                                    in the flow's extraction; 17 gates in place of
                                                                                    the leaves, 199 hold buffers, 22 resized
lp-full1        c590ac6              whole sign-off of lp1                          SIGNOFF FAIL: frozen, electrical, record
                                                                                    (below); power 51.97 mW
lp2             7ff227a              ``make lp-gds`` with the test-enable repair     4 buffers on two test-enable nets; 193 hold
                                                                                    buffers, 25 resized, 2 flavour swaps; setup
                                                                                    +21.0 ps in the flow's extraction
lp-full2        7ff227a              whole sign-off of lp2, ``--record``            SIGNOFF PASS, 29 passed; power 51.97 mW
lp-checks2      7ff227a              ``make lp-checks`` on lp2                       every check passes and each negative fails,
                                                                                    but for ``lp-equivalence``: INCONCLUSIVE
                                                                                    (below)
lp-eq3          e9f2695              ``make lp-equivalence`` on lp2, own hints       EQUIVALENT, 1,350 points, 17 s
eco-power       7ff227a              ``--only power`` of ``sae_eco``, for the        power 100.62 mW
                                     power split
handoff-lp      7ff227a              ``make handoff-sae_lp check-handoff-sae_lp``    PASS, every figure within 1.8 ps
==============  ===================  =============================================  ================================================

Enables against the gates
-------------------------

The gate checks its enable at the leaf's input, before the macro checks ``ce_in``. The replace stage timed each enable at SS after the gates went in and before any repair (``build/sae_lp/replace.enables.txt`` of lp2, in ps):

==============================  ================  ================  ==============
gate of                         enable at gate    ``ce_in``         enable hold
==============================  ================  ================  ==============
``u_backend.u_meas[0]``         +162.3            +223.6            +129.0
``u_backend.u_meas[1]``         +189.9            +249.4            +136.3
``u_backend.u_prof[0]``         +213.2            +278.4            +151.5
``u_strip_banks.u_bank_a[0]``   +246.5            +303.8            +148.8
``u_strip_banks.u_bank_b[0]``   +268.5            +328.1            +155.8
(12 more)                       +284.4 to +399.2  +337.6 to +449.4  +111.9 to +155.8
==============================  ================  ================  ==============

The gate's check lies 50 to 65 ps ahead of the macro's, and every enable keeps more than 160 ps, so no ``ce`` path needed repair for the gates.

Power
-----

From sign-off's power/instances.tsv of runs eco-power and lp-full2, at the workload (TT), split by ``scripts/power_by_part.py`` (in mW):

==============================  ============  ============
part                            sae_eco       sae_lp
==============================  ============  ============
macros, Liberty internal        50.33         2.00
macros, Liberty leakage         2.19          2.19
macros, stated figure           23.50         23.50
flip-flops                      10.34         10.34
clock tree and clock gates      4.35          4.04
other standard cells            9.91          9.88
total                           100.62        51.97
==============================  ============  ============

The stated figure is 23.5 mW: 13 macros of 256x64 at 1.5 mW and 4 of 256x32 at 1.0 mW (design review L2). The macros' Liberty charges each clock edge 1.345 pJ, enabled or not, so the 48.3 mW saved is clock-pin energy that the gates no longer pass; a compiled SRAM would save less. IR drop fell from 1.25% to 0.67% on VDD, with the power.

Timing that the gates moved
---------------------------

=====================================  ================  ================
figure                                 sae_eco           sae_lp
=====================================  ================  ================
setup slack at SS (sign-off)           +27.0 ps          +27.0 ps
hold slack at FF (sign-off)            +10.3 ps          +9.1 ps
latest macro clock pin, SS / TT / FF   257.7 / 191.7 /   271.5 / 200.2 /
                                       154.7 ps          160.6 ps
latest register clock pin, SS          266.1 ps          267.0 ps
clock-pin slew at TT (sign-off)        27.7 ps           28.1 ps
=====================================  ================  ================

The insertion figures are the own insertion check in ``func`` mode with each level's SPEF; ``shift`` mode gives the same.

Run lp-full1
------------

::

    FAIL  frozen       10 of 11 items passed, 204 s
            fail clock_tree: 17 changes: u_backend.u_hist.u_ram (was on clkbuf_leaf_48_core_clk.Y, is on
              u_backend.u_hist.u_clock_gate.u_icg.GCLK), ...
    FAIL  electrical   11 of 13 items passed, 206 s
            fail slew/func/SS: 10 pins over; worst u_strip_banks.u_bank_a[3].u_clock_gate.u_icg/SE 0.3495 ns
              (at most 0.32), ...
    SIGNOFF FAIL sae_lp (not signed off): 27 passed; failed: frozen, electrical, record; ...

- frozen: the clock tree item names the sinks whose driver changed, the 17 macros, besides the 34 buffers and gates that ``except`` listed. The macros were added to ``except``: their clock pin now hangs on the gate, which is the change that the ECO makes.
- electrical: each gate's test enable joined the nearest net that already feeds a clock gate's test enable. The constraints hold ``test_mode`` at 0 by case analysis, under which the layout tool gave those nets no slew (up to 199 ps on a gate's SE pin with it, 351 ps without), so the repair saw nothing. The replace stage now repairs those nets with the case analysis lifted, at a margin of 15%: 4 buffers on two nets, about 102 ps at the worst gate.
- record: ``runs/signoff.csv`` had no rows for the level; lp-full2 wrote them.

Run lp-full2
------------

::

    PASS  frozen       11 of 11 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 223 s
    PASS  slack        42 of 42 items passed, 226 s
    PASS  power        4 of 4 items passed
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... power_mw=51.965 period_ns=0.909 setup_slack_ns=0.02695 hold_slack_ns=0.009079 ...
    SIGNOFF PASS sae_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in this run only, because ``--record`` wrote the rows instead of comparing them.

Own checks (lp-checks2)
-----------------------

Four-state reset on the patched RTL, the level's synthesized netlist and its routed netlist; scan shift through all 12 chains; SLVT 8.41%; insertion in both modes at SS, TT and FF (at most 271.5 ps); no withdrawn cell among 156,517 instances; floorplan and pins; the clock tree equal to its start but for the 17 leaves (440 cells and 459 nets), which fails on the start compared with itself (94 differences); every macro clock pin behind a gate on its own ``ce_in`` and ``test_mode``, which fails on the ``sae_eco`` layout for all 17 macros. All passed, and each negative failed.

The own equivalence run (``make lp-equivalence``, the routed netlist against the patched RTL) first ended INCONCLUSIVE twice at its 900 s wall, with the base synthesis's stages as hints: they clock the macros from ``core_clk`` and number the nets differently, and the search left the macros' clock pins undecided. Without hints it was INCONCLUSIVE after 606 s too. With hints from a synthesis of the patched RTL (commit e9f2695, run lp-eq3), it proved all 1,350 compare points EQUIVALENT in 17 s, and it failed (NOT-EQUIVALENT) on a copy with one gate's enable wired to the neighbouring macro's and on a copy with one XNOR2 made an XOR2. An undecided proof is no pass, so the check counted as failed until then. Sign-off's own ``equiv`` (the routed netlist against the synthesized one) and ``rtl`` (against the patched RTL; 491 of 33,217 points on random cycles) both passed in lp-full2.
