Release 1.0
===========

Release 1.0 was built twice from a clean clone of the repository with an empty build folder, beside the locked limits, as ``make signoff`` (both levels, their own checks and a whole sign-off run each), then ``signoff run signoff/NAME.toml --release`` for each level and ``make handoff check-handoff``. Every run used eight threads.

First attempt, commit 38e7edf
-----------------------------

``make signoff`` took 67 minutes. Both whole runs passed::

    SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed but the floorplan check on the ECO layout, which stopped with an error::

    Error: check_floorplan.tcl, 330 Invalid method. Must be one of: configure cget -acquire -disown -delete getBlock getNet ...

The check's rule on signal wires above M7 had only run on placed layouts, which have no wires. On the routed ECO layout it called a method that the wire object lacks, so the target failed and ``make signoff`` ended with status 2. Commit 854f798 reads the wires through the wire decoder and adds a bad input for the rule (a signal wire lifted from M7 to M8), on which it fails. The ``--release`` runs of this attempt were stopped.

Second attempt, commit 854f798
------------------------------

The run began at 06:18 UTC and ended at 08:19 UTC. ``make signoff`` took 74 minutes and ended with status 0, the two ``--release`` runs took 23 and 24 minutes, and ``make handoff check-handoff`` 36 seconds.

==========================================  ==========================================================================
run                                         verdict
==========================================  ==========================================================================
``make signoff``, level sae                 ``SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``make signoff``, level sae_eco             ``SIGNOFF PASS sae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``--release``, level sae                    ``SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``--release``, level sae_eco                ``SIGNOFF PASS sae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``make check-handoff``                      ``PASS handoff sae`` and ``PASS handoff sae_eco``: every figure at SS, TT, FF within 3.0 ps of the block
==========================================  ==========================================================================

At a release the extra bench does not count, so the mutant bars rest on the main bench alone: 28 of 30 and 18 of 20 on both levels, against bars of 26 and 14. The survivors there are the two timing-only mutants (21 and 90), mutant 109 (the early load of K, which the crossing run catches), and mutant 30, bit 7 of the profile filter's element count stuck at 0. That bit is set only at sector counts above 120, which only the long bench's 512-sector frames reach. Coverage by the main bench alone is 99.7% of lines and 99.3% of branches.

==============================  =========================  =========================
figure                          sae                        sae_eco
==============================  =========================  =========================
setup slack SS / TT / FF        +47.0 / +148.1 / +202.0    +27.0 / +145.1 / +199.5
hold slack FF                   +9.4 ps                    +10.3 ps
IR drop VDD / VSS               1.25 / 1.01%               1.25 / 1.01%
placed cells                    55,720                     63,478
power, workload                 97.5 mW                    100.6 mW
==============================  =========================  =========================

Own checks
~~~~~~~~~~

===============================  =========================================  =========================================
check                            sae                                        sae_eco
===============================  =========================================  =========================================
four-state reset                 RTL, synthesized and routed netlists pass  synthesized (replaced) and routed pass
scan shift                       12 of 12 chains                            12 of 12 chains
SLVT share                       9.66% of placed cells                      8.42% of placed cells
core_clk insertion SS / TT / FF  256.9 / 191.4 / 157.7 ps, both modes       266.1 / 197.4 / 161.8 ps, both modes
withdrawn cells                  (fails on the frozen netlist, as it must)  none of the 54 among 156,383 instances
floorplan and pins               pass (and fails on a flipped macro)        pass (and fails on a wire lifted to M8)
clock tree against the frozen                                               457 cells and 459 nets equal
equivalence with the RTL                                                    EQUIVALENT
===============================  =========================================  =========================================

Each check of the base also failed on its bad input (``make check-negative``), as did the ECO level's floorplan and clock-tree checks.

The figures of the two whole runs equal those of runs full3 and eco-full2 on every figure that the README gives. The clean build wrote the DEF of both layouts, from which each GDS is streamed, and the ECO's change list byte for byte as in those runs. The GDS files differ in their bytes, which we did not examine further. The verdict lines of both whole runs are in ``runs/015-release-verdicts.txt``. Timing that touches the SRAM macros rests on their typical-only Liberty and is an estimate.
