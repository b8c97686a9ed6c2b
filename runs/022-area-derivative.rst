Area derivative, level sae_compact
==================================

Level ``sae_compact`` is release 1.1's function at 1.1 GHz (the frozen RTL with ``eco/sae_lp.patch``, LANES 16) in a die of 28,377.9 um2, 79.7% of the released 35,600.0 um2, with 594 spare cells (the specification, Area derivative). It is a new implementation under the updated kit from synthesis on, built by ``make compact-gds`` into ``build/sae_compact``. The runs below were made on one machine, every layout stage at eight threads.

Runs
----

================  ========  ==============================================  ================================================
run               commit    what                                            result
================  ========  ==============================================  ================================================
compact-trial1    22f3316   first outline: ``flow/path_classes.tcl`` and    global placement -46.7 ps at SS with ideal
                            ``flow/compact_trial.tcl`` on the global,       clocks (lane products -37.1 ps, before repair);
                            spare and placement stages                      place +17.0 ps; band 61.2%, channels 58.0 to
                                                                            61.6%; global route without overflow
compact-full1     22f3316   whole sign-off of the first layout, ``-j 8``    SIGNOFF FAIL: 28 passed; slack (shift mode at
                                                                            SS, -259.5 ps, 122 endpoints) and record
compact-slack2    none      ``--only slack`` after a repair pass in test    still -185.5 ps: the clock-tree stage's repair
                            mode at the end of placement                    sized the cone for the functional mode again
compact-trial2    8b33154   the stages time test mode's reset paths;        global +14.1 ps, place +67.7 ps; band 61.3%,
                            trial as compact-trial1                         channels 58.2 to 62.3%; no overflow
compact-slack4    8b33154   ``--only slack,electrical`` on the second       PASS: setup +56.5 ps, hold +9.8 ps
                            layout
compact-record2   8b33154   12 groups with ``--record`` on the second       every group passed; 18 figures into
                            layout, ``-j 11``                               ``runs/signoff.csv``; 51.19 mW
compact-checks2   8b33154   ``make compact-checks`` on the second layout    all 16 targets PASS, every bad input fails
compact-full2     8b33154   whole sign-off of the second layout, ``-j 7``   SIGNOFF PASS, 30 passed, in 56 min; 51.19 mW;
                                                                            IR drop 0.96% VDD, 0.84% VSS
handoff-compact   aba4614   ``make handoff-sae_compact``,                   PASS, every figure within 3.0 ps of the block;
                            ``make check-handoff-sae_compact``              same pin order as ``sae_lp``
ci13              b350e41   ``make test`` alone on a clean clone            12 passed, 0 failed, in 22 min
rel13a            b350e41   release run, stopped after the five layouts     four released layouts equal to run record
                                                                            021's by checksum
================  ========  ==============================================  ================================================

The flow takes about three minutes from the floorplan to the merged GDS, the clock tree the longest stage at 65 s (``build/sae_compact/logs/times.txt``). Synthesis takes 15 s.

Trial of the outline
--------------------

Synthesis of the patched RTL at 909 ps under the updated Liberty gives 58,231 standard cells, 10,651 of them registers, and 7,987.9 um2 of cells, so the floorplan starts at 68.81% of the 197.802 by 136.08 um core. The first outline (the plan's, with the rows of the specification, Area derivative) was judged at global placement, after the spare stage and after placement repair, at SS with ideal clocks, scan flops, clock gates, derates and uncertainty in. Worst setup slack by class (``build/sae_compact/{global,place}.classes.txt``):

===============================  ===============  ===============  ===============  ===============
class                            trial1 global    trial1 place     trial2 global    trial2 place
===============================  ===============  ===============  ===============  ===============
lane products                    -37.1 ps         +18.2 ps         +14.1 ps         +70.6 ps
macro read stages                +188.1 ps        +176.2 ps        +179.6 ps        +256.1 ps
``map_ready``                    +41.5 ps         +29.3 ps         +59.4 ps         +88.4 ps
map outputs                      +68.0 ps         +100.3 ps        +118.9 ps        +128.1 ps
dewarp inputs                    +40.0 ps         +52.2 ps         +162.7 ps        +90.8 ps
crossings, core_clk to reg_clk   +189.8 ps        +171.9 ps        +206.6 ps        +164.1 ps
crossings, reg_clk to core_clk   +626.8 ps        +593.6 ps        +302.8 ps        +356.6 ps
core_clk, all paths              -46.7 ps         +17.0 ps         +14.1 ps         +67.7 ps
SLVT share                       5.74%            2.84%            6.33%            7.69%
===============================  ===============  ===============  ===============  ===============

In trial 1 the global placement missed the -20 ps target on the lanes' products and on ``scan_en`` into SE pins before any repair. The product path was cell delay, not wire: a flop's QN with a 191 ps slew into a fanout of 16, and RVT cells that synthesis had chosen for 909 ps. Placement repair cleared it (+18.2 ps). Trial 2, with test mode timed as below, placed differently and met the target at global placement.

Density and global route, from ``build/sae_compact/{spares,place}.trial.txt`` of trial 2:

===========================  ====================  ====================
region                       after the spares      after placement
===========================  ====================  ====================
band (10,301 um2)            61.1%                 61.3%
north channels and gap       57.5 to 59.9%         58.2 to 62.3%
south channels               57.6 to 59.5%         58.7 to 60.0%
channels together            58.6%                 59.6%
all rows                     60.3%                 60.7%
global route                 3 crowded places      no overflow, 18.9% of the tracks
===========================  ====================  ====================

The global placement spread the cells evenly over band and channels at its target density of 0.70, and the register block settled in the north gap and the north channels beside it (its 243 reg_clk flops between x = 105 and 145 um, y = 105 and 137 um). The band did not rise towards the 77% of design review C1, and the global route after placement had no overflow, with its tightest spot at 92% of what detailed routing can fill. No fallback was needed: the outline stands at the first attempt.

Test mode's reset paths
-----------------------

Run compact-full1 passed every group but ``slack`` and ``record``::

    FAIL  slack        41 of 42 items passed, 425 s
            fail setup/shift/SS: -0.25946 ns (at least 0), core_rst_n to u_csr.held_weight_l[4]$_DFFE_PP_/D; 122 of 22489 endpoints miss, by 16.38 ns in all

In shift mode ``test_mode`` is high, the reset synchronizers are bypassed, and the shift constraints bound every path from the reset ports at one core period. The path runs from ``core_rst_n`` at the middle of the south edge through the bypass and the core reset's copy into the register domain, into the synchronous resets of the register block, about 100 um away in the north gap: seven buffers across the die and 14 levels of reset logic. The flow held ``test_mode`` low in every stage, as the functional constraints do, so it never timed this cone and sized it for the functional mode alone (OR2x2 into 12 loads with a 118 ps slew, BUFx2 into 21). A first fix repaired the cone in test mode at the end of placement (+60 ps there), but the clock-tree stage's repair, again with ``test_mode`` low, sized it back down: -236 ps after the tree and -185.5 ps at sign-off (compact-slack2).

The fix lets the level's stages time test mode as well (``FLOW_TEST_MODE_FREE``, read in ``read_constraints``), with the paths from ``test_mode`` itself false, since it is static in both modes and its own paths would otherwise be timed as crossings once the tree sets the port budgets. The functional and shift constraints that sign-off reads are unchanged. The released levels do not set it.

=================================  ===============  ===============
figure                             first layout     second layout
=================================  ===============  ===============
shift setup at SS (sign-off)       -259.5 ps        met
core_clk setup at SS (sign-off)    met              +56.5 ps
hold (sign-off, worst)             +9.0 ps          +9.8 ps
flow's final setup (own SPEF)      +37.7 ps         +45.4 ps
placed cells                       63,917           64,153
SLVT share                         8.7%             6.49%
power at the workload, TT          51.56 mW         51.19 mW
=================================  ===============  ===============

Second layout
-------------

==============  ==================  ==================  ===========  ========  ======
stage           core_clk setup      ``scan_en`` to      worst hold   cells     SLVT
                                    reg_clk SE pins
==============  ==================  ==================  ===========  ========  ======
global          +14.1 ps (ideal)    +189.3 ps                        60,607    6.3%
place           +67.7 ps (ideal)    +157.2 ps           +20.6 ps     61,743    7.7%
cts             +40.5 ps            +9.3 ps             +10.0 ps     63,053    6.0%
route           +44.7 ps            +43.4 ps            +10.1 ps     64,153    6.5%
final           +45.5 ps            +57.7 ps            +10.1 ps     64,153    6.5%
==============  ==================  ==================  ===========  ========  ======

The figures are the flow's own reports at SS (``build/sae_compact/*.timing.txt``). The router left no violation.

Run compact-checks2 passed every own check of the level and failed every bad input, in about 15 minutes at four threads (``build/checks-compact/figures.txt``):

- four-state reset on the patched RTL, the synthesized and the routed netlist;
- 12 chains, 11 of 950 or 951 flops on core_clk and one of 245 on reg_clk, spare flops included, each shifting a pattern through in exactly its length;
- SLVT 8.77% of the synthesized netlist and 6.49% of the layout;
- insertion at most 268.9 ps at SS, 198.0 at TT and 158.7 at FF in both modes, with 28.7 ps of skew at SS;
- the floorplan against the level's settings, 68.81% starting utilization against the planned 68.5%, channels of 15.82 to 15.96 um, taps beside every macro, and a copy with a flipped macro failing;
- no withdrawn cell, the 17 macro gates ICGx5 at 1.77 to 1.88 um from their pins, and the routed netlist equivalent to the patched RTL (1,350 compare points in 26 s);
- the spare cells: 594 in 54 groups (0.93% of 64,153 placed cells), all LVT, fixed where the spare list puts them, every row site within 12.85 um of a group centre, 1,080 inputs on their group's tie cell and 486 outputs open, 52 flops on core_clk and 2 on reg_clk in the north gap, each in a chain of its own clock. A copy with one group removed, one XOR2x1 made the withdrawn XOR2xp5, one NAND2 input off its tie and a reg_clk spare flop moved onto a core_clk leaf failed each of count, kinds, placement, spread, ties and clocks.

Run compact-record2 wrote the level's rows of ``runs/signoff.csv``. Run compact-full2, the whole sign-off of the same layout, gave SIGNOFF PASS with 30 groups passed and nothing open, and its ``record`` check matched those rows (``runs/022-compact-full2-verdicts.txt``)::

    PASS  ir           2 of 2 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 3312 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sae_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

IR drop was 0.96% on VDD and 0.84% on VSS, power 51.19 mW at the workload, coverage 99.7% of lines and 99.3% of branches by the design's own bench, and 29 of 30 and 19 of 20 mutants caught. ``make handoff-sae_compact check-handoff-sae_compact`` then wrote the views and the spare list and read them back with every port figure within 3.0 ps of the block.

Not done or weak
----------------

- The spare list is written from the same final database that the spare check reads, so its placement and clock comparison only shows that the layout agrees with itself; it becomes a real comparison on a later ECO layout.
- Nine of the 12 chains end on a spare flop, whose data input is tied low. That is a settled end, but the floorplan check's rule that a chain's last flop receives no crossing says nothing about those nine.
- The channels came to 15.82 to 15.96 um, under the plan's 16 um by the back-to-back spaces of the eight-macro row (design review C4). Taps, hold buffers and routing were not short there.
- The flow times test mode's reset paths only at this level. The released levels passed the same shift-mode bound in their own runs, and their flow is unchanged.

Test command alone
------------------

Run ci13 ran ``make test`` alone on the machine, on a clean clone of commit b350e41 with an empty build folder and an empty HOME, with ``sae_compact``'s early check added to the layout lane. It passed 12 of 12 steps in 1,324 s (22 minutes), about the 20 minutes aimed at. The function lane is the longer one, so the layout lane's new step costs no wall time:

============================  ==========  ==========================  ==========
function lane (7 threads)     time        layout lane (6 threads)     time
============================  ==========  ==========================  ==========
sram-test                     0 s         flow-ci                     86 s
function                      1,145 s     equivalence                 24 s
bench-assertions              13 s        early                       203 s
bench-assertions-negative     26 s        early-eco                   240 s
\                                         early-lp                    246 s
\                                         early-fast                  224 s
\                                         early-compact               224 s
\                                         check-floorplan             77 s
total                         1,184 s     total                       1,324 s
============================  ==========  ==========================  ==========

Clean rebuild of the five layouts
---------------------------------

Run rel13a began the release run of commit b350e41 from a clean clone with an empty build folder and an empty HOME (``make signoff``). It built the five layouts one after the other in 12 minutes and compared ``sae_compact``'s bump points with its sign-off configuration (PASS). Every ``final.def`` equals the one before it by checksum: ``sae`` 572745419aada88de421301af0baed4b, ``sae_eco`` 537c98f863b05973e485ba574616629c, ``sae_lp`` d7761a8836de85bc81d4b3640f505ee0 and ``sae_fast`` d35b3708f165269755cb3379d1eb2f9e (run record 021's), and ``sae_compact`` cb48ae7077225597e520e6ab2b7164f1, the layout of runs compact-record2 and compact-checks2. So the flow changes of this level (the floorplan script, stitch start and finishing wrapper as settings, and the test-mode setting) leave the released levels as they were.

We stopped rel13a when its sign-off lanes began, because the lanes, the ``--release`` run and the hand-off take about four hours and would not have ended within this working session. Release 1.3 is therefore not marked yet.
