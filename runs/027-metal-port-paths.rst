Metal-only change kept off the port paths, level sae_metal
==========================================================

Level ``sae_metal`` must keep ``sae_compact``'s mean clock arrivals and hand-off port figures within 1 ps at every corner, apart from the register port, whose paths pass through the change (release 1.4's target, held by ``make check-handoff``). In run rel15 (run record 026) the level's new layout missed it by 0.1 ps: ``dwa_ready``'s latest arrival at SS was 1.1 ps later than ``sae_compact``'s. This record gives the measured cause, the change to the level's route stage, and the runs on the new layout. The gate list, spare table and changed nets are the same; only the routes of the 104 changed nets differ.

The cause
---------

The two worst paths to ``dwa_ready`` at SS were timed on both layouts with the views' parasitics and the block-side constraints of the read-back check (a script outside the repository):

- from lens A's ``ready`` flop (the figure's worst path): 548.74 ps at ``sae_compact``, 549.87 at ``sae_metal``. The flop's output net ``_010536_`` carries 0.085 fF more, which adds 0.45 ps to the flop and 0.38 ps to the NOR2 that its slower edge drives; the clock path adds 0.12 ps.
- from the core reset synchronizer's ``release_n`` flop, 0.74 ps below it: its output buffer's net ``net4291`` carries 0.139 fF more.

Neither net is one that the change connects. The per-net coupling of the ``sae_metal`` SPEF puts 0.41 fF between ``net4291`` and the changed net ``net3575`` (the released core reset, which now also reaches a spare NAND2 and is routed again as a whole: 11 um of it on M7, two tracks beside ``net4291``), and 0.11 fF between ``_010536_`` and the changed net ``_044955_`` (the register load, which now reaches three spare NOR2s). So the miss came from the new wires' coupling onto nets of the port paths, and not, as run record 026 and the README put it, from the load that the change adds to the reset net. The changed nets were already routed at twice the least spacing (run record 024, run metal-e), which left the largest port figure at +0.9 ps on release 1.4's layout and cannot keep a wire from running beside a protected one two tracks off, or above or below it.

The change
----------

Commit c1c4cb7 adds a stage and changes the route stage:

- ``make metal-protected`` names the nets of the ``dwa``, ``dwb`` and ``map`` port paths whose slack lies within 10 ps of their figure's worst (setup and hold from the inputs, latest and earliest change at the outputs), at SS and at FF, from the routed ``sae_compact`` with its own parasitics. The register port is left out, as the read-back check leaves it out. 454 nets, in ``build/sae_metal/protected_nets.txt``; the stage stops if a figure's paths within the window reach the search's bound of 400 paths or 20 to an endpoint.
- The route stage widens each protected net's held copy by two tracks on each side of each wire, on its own layer and, from M3 up, on the routing layers above and below (5,193 shapes). The router keeps the changed nets, still at twice the least spacing, away from those shapes; the shapes go with the held copies when each net takes its own wire back.
- The router's own report then counts the widened shapes' overlaps with other nets' wires (28,365). So the stage runs the rule check again on the released layout, where it must find no fault, and on the layout with the widened shapes in place, where it must find those overlaps, so the check is seen to find a fault on every run.

Runs
----

================  ========  ==============================================  ================================================
run               commit    what                                            result
================  ========  ==============================================  ================================================
metal-r15-paths   4699584   the two worst ``dwa_ready`` paths and each      the cause above
                            port path net's coupling, on run rel15's
                            layouts
metal-f           c1c4cb7   ``make metal-gds`` on rel15's ``sae_compact``   route 24 s; rule check 0 faults released, 28,365
                            (eight threads)                                 with the widened shapes; every unchanged net's
                                                                            wiring as connected; flow setup +8.44 ps at SS
                                                                            (+8.46 before)
metal-f-checks    c1c4cb7   ``make metal-checks``                           every own check passes and every bad input
                                                                            fails, 680 s
metal-f-handoff   c1c4cb7   ``make handoff check-handoff                    PASS for the six levels; ``sae_metal`` within
                            check-handoff-metal-negative``                  0.3 ps of ``sae_compact``'s (below); against
                                                                            ``sae_fast`` 45 figures differ, FAIL as it must
metal-f-signoff   c1c4cb7   ``signoff run signoff/sae_metal.toml -j 14      SIGNOFF PASS, 29 passed, nothing open, 1,464 s;
                            --record``                                      setup +18.6 ps at SS (+17.3 on rel15's layout),
                                                                            hold +9.2 ps at FF, shift setup +170.4 ps at
                                                                            SS (+182.0), 52.32 mW; frozen 23 of 23
================  ========  ==============================================  ================================================

All four ran from a clone of commit c1c4cb7 whose build folder holds run rel15's layouts of the other five levels; the new ``final.def`` (md5 fe1453d9...) is the same when the stages run again. Against ``sae_compact``, the largest differences are +0.3 ps (``dwb`` out_max and the reg_clk mean arrival at SS), and ``dwa`` out_max is +0.1 ps at SS, +0.2 ps at TT and +0.1 ps at FF. The register port's figures move with the change's longer routes: its setup time at the pins rises from 763.3 to 950.0 ps at SS (15.3 ps more than on rel15's layout), and its latest output change from 479.7 to 526.0 ps; reg_clk has 5 ns.

The sign-off run's group lines and verdict are in ``027-metal-f-verdicts.txt`` beside this record, and its figures renew the level's rows of ``runs/signoff.csv``. Its frozen check found no cell added, removed, resized or moved, and no wire changed outside the 104 excepted nets. The shift mode's worst setup slack at SS fell from +182.0 to +170.4 ps; its worst path runs from ``core_rst_n`` through the register load, whose route is now longer, into ``u_csr.cfg_pending``. The other levels were not run again: their layouts, inputs and figures are run rel15's.

``.ci/run`` on a clean clone of commit 6d4cfaa (which adds this record and the documents to c1c4cb7), with an empty HOME and nothing beside it (run ci19): ``make test`` passed 15 of 15 in 686 s.
