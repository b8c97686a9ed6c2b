Speed grade at 1.2 GHz, level sae_fast
=======================================

Level ``sae_fast`` is a new implementation of release 1.1's RTL (the frozen RTL with ``eco/sae_lp.patch``) with core_clk at 833 ps, under the updated kit from synthesis on (the specification, 1.2 GHz speed grade). The runs below were made on one machine at eight threads. The layout is the first that ``make fast-gds`` built, with the flow of commit 4c6bf07 (``build/sae_fast/final.def``, md5 2d8a1cfe06c9c5565dc94ed26fec0a4e).

Runs
----

==============  ========  ==============================================  ================================================
run             commit    what                                            result
==============  ========  ==============================================  ================================================
fast-trial      4c6bf07   ``make fast-place-global``, then                every path class positive at SS with ideal
                          ``flow/path_classes.tcl`` on the global         clocks, worst +24.9 ps (lane products); SLVT
                          placement                                       6.40% of 61,959 cells
fast1           4c6bf07   ``make fast-gds``: stitch, placement, clock     0 router violations; core_clk +26.0 ps in the
                          tree, routing, finish                           flow's extraction; 67,358 cells
fast-full1      4c6bf07   whole sign-off of fast1, ``-j 8``, in 51 min    SIGNOFF FAIL on ``record`` alone: 29 passed;
                                                                          power 54.46 mW
handoff-fast    161d7db   ``make handoff-sae_fast``,                      PASS, every figure within 0.7 ps; abstract
                          ``make check-handoff-level LEVEL=sae_fast``     equal to ``sae_lp``'s byte for byte
fast-gap        2bbb86e   ``make fast-period-gap``: ``sae_lp``'s routed   -59.6 ps at SS, 433 endpoints below zero
                          layout under the 833 ps constraints
==============  ========  ==============================================  ================================================

The flow took 3 min 34 s from the start of synthesis to the final database, the clock tree the longest stage at 41 s (``build/sae_fast/logs/times.txt``).

Trial at global placement
-------------------------

The trial netlist was judged at global placement, at SS with ideal clocks, scan flops, clock gates, derates and uncertainty in, against the target of -20 ps. Synthesis gave 58,971 standard cells beside the 17 macros, 10,651 of them registers, and a floorplan that starts at 54.73% utilization (``build/sae_fast/floorplan.txt``; the base started at 52.00%). From ``build/sae_fast/global.classes.txt``:

::

    lane products                        24.9 ps  u_corr.g_lane[8].u_lane.a_odd_q[2]$_DFF_P_/QN -> ...product_odd[15]$_DFF_P_/D
    macro read stages                   125.3 ps  u_strip_banks.u_bank_b[2].u_ram/rd_out[53] -> u_corr.u_window.feed[45]$_DFF_P_/D
    map_ready                            77.7 ps  map_ready -> u_backend.u_map_out.read_pointer[1]$_SDFF_PP0_/D
    map outputs                          85.0 ps  u_backend.frame_history$_SDFFE_PP0P_/QN -> map_data[63]
    dewarp inputs                        57.6 ps  dwb_valid -> u_intake_b.strip_ready$_SDFF_PP0_/D
    dewarp outputs                      167.9 ps  u_intake_a.strip_ready$_SDFF_PP0_/QN -> dwa_ready
    SLVT share 6.40% of 61959 cells

Every class was positive, so neither fallback was taken: the lane products stay in one stage, and the map output keeps its RTL (design review G1). The RTL of this level is release 1.1's.

First layout
------------

==============  ==================  ==================  ===========  ========  ======
stage           core_clk setup      ``scan_en`` to      worst hold   cells     SLVT
                                    reg_clk SE pins
==============  ==================  ==================  ===========  ========  ======
global          +24.9 ps (ideal)    +181.0 ps                        61,959    6.4%
place           +59.5 ps (ideal)    +189.7 ps           +22.3 ps     63,014    9.7%
cts             +19.2 ps            -59.8 ps            +10.0 ps     66,991    9.3%
route           +24.5 ps            -30.6 ps            +10.0 ps     67,358    9.3%
final           +26.0 ps            -11.0 ps            +9.1 ps      67,358    9.3%
==============  ==================  ==================  ===========  ========  ======

The figures are the flow's own reports at SS (``build/sae_fast/{global,place,cts,route,final}.timing.txt``). From the clock tree on, core_clk's worst path is ``map_ready`` into the map output's ``buffer_count``.

The negative slack of the flow from the clock tree on lies only in the ``path delay`` group, from ``scan_en`` to the SE pins of the reg_clk flops under the 833 ps bound between the clocks. The flow leaves ``scan_en`` free so that the shift paths get hold repair. Once the tree is built, the port's input delay counts from core_clk's mean arrival, and the bound between the clocks ignores the capture clock's latency, so the path loses the arrival, about 297 ps at the final stage::

                          374.9  672.3 v input external delay
                                 802.9   data arrival time
                          833.0  833.0   max_delay
                          -41.0  792.0   library setup time
                                 -11.0   slack (VIOLATED)

Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in the shift mode, so it never times these paths. In the chip ``scan_en`` is held at 0 in functional operation and changes only between shift and capture cycles of the 10 ns test clock. At 909 ps the same path kept +64.3 ps in ``sae_lp``'s flow. We left it as it is.

Each macro's clock gate was sized ICGx5_ASAP7_75t_L and fixed beside the macro's clock pin before the tree was built. ``build/sae_fast/macro_gates.txt`` gives the 17 gates at 1.74 to 1.88 um from their pins (the sum of the x and y distances from gate centre to pin centre). The chains were stitched after the first global placement. Chain 0's slice had no settled end flop, so it borrowed one from chain 1's slice, 0.1 um away:

::

    stitch: chain 0 on core_clk borrows u_corr.g_lane\[7\].u_lane.square_even\[1\]$_DFF_P_ from chain 1 to end on (0.1 um away in x)

The 12 chains hold 945 or 946 flops on core_clk and 243 on reg_clk (``build/sae_fast/scan_chains.txt``). The map output's 411 cells lie between x = 172.9 and 222.2 um in ``final.def``, against the east pins, where the flow's timing-driven placement put them.

Sign-off run fast-full1
-----------------------

::

    PASS  slack        42 of 42 items passed, 304 s
    PASS  frozen       8 of 8 items passed, 316 s
    PASS  power        4 of 4 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  mutants      2 of 2 items passed, 3078 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sae_fast: run once with --record, and commit it
    figures: ... power_mw=54.464 period_ns=0.833 setup_slack_ns=0.028353 hold_slack_ns=0.008905 ...
    SIGNOFF FAIL sae_fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every group passed except ``record``. The level has no rows in ``runs/signoff.csv`` yet, so this run does not sign it off. A run with ``--record`` writes them, and a later run compares against them.

The worst setup path at SS is again the ``map_ready`` input, now with the propagated tree. It passes two SLVT cells and a hold buffer from the repair::

                                  0.5000    0.7924 v input external delay
         2    1.9978    0.0182    0.0435    0.8376 v input4783/Y (BUFx4_ASAP7_75t_R)
         1    2.3420    0.0189    0.0458    0.8834 v hold13195/Y (BUFx4_ASAP7_75t_R)
         7    7.8374    0.0255    0.0157    0.8991 ^ _066414_/Y (INVx4_ASAP7_75t_SL)
        29   15.1553    0.0863    0.0521    0.9512 ^ remap9083/Y (AO21x2_ASAP7_75t_SL)
         1    0.5791    0.0180    0.0440    0.9952 ^ _097409_/Y (AO33x2_ASAP7_75t_L)
                                            0.0284   slack (MET)

==============================  ========================  ========================
figure                          sae_lp (release 1.1)      sae_fast (fast-full1)
==============================  ========================  ========================
core_clk period                 909 ps                    833 ps
setup slack SS / TT / FF        +27.0 / +144.5 / +199.4   +28.4 / +112.8 / +151.6
shift setup slack at SS         +109.8 ps                 +38.0 ps
hold slack SS / TT / FF         +31.7 / +18.6 / +9.1      +27.8 / +17.0 / +8.9
map outputs, setup at SS        +165.5 ps                 +108.7 ps
core_clk mean arrival,          236.1 / 174.6 /           271.7 / 202.9 /
SS / TT / FF                    140.5 ps                  164.3 ps
core_clk skew                   27.5 ps                   20.6 ps
clock-pin slew at TT            28.1 ps                   32.1 ps
IR drop VDD / VSS               0.67 / 0.67%              0.62 / 0.69%
SLVT share (layout tool)        8.4%                      9.3%
placed cells                    63,675                    67,358
cell area                       9,557.9 um2               9,677.8 um2
wire length                     344,193 um                366,968 um
power, workload at TT           51.97 mW                  54.46 mW
==============================  ========================  ========================

The ``sae_lp`` figures are those of release 1.1's whole run of the level (run record 019). The mean arrivals are those that the hand-off read-back logs, and the SLVT shares the layout tool's count on each final database. The shift mode's worst setup path at SS runs from ``reg_rst_n`` into ``u_csr.snap_status[1]``, under the bound of one functional core period that the shift constraints put on the resets, 76 ps shorter than at 909 ps.

Power by part, from sign-off's power/instances.tsv of release 1.1's run of ``sae_lp`` and of fast-full1, split by ``scripts/power_by_part.py`` (in mW):

==============================  ============  ============
part                            sae_lp        sae_fast
==============================  ============  ============
macros, Liberty internal        2.00          2.19
macros, Liberty leakage         2.19          2.19
macros, stated figure           23.50         23.50
flip-flops                      10.34         11.31
clock tree and clock gates      4.04          4.69
other standard cells            9.88          10.59
total                           51.97         54.46
==============================  ============  ============

The workload takes 144,685 ns at 833 ps against 157,845 ns at 909 ps, the same number of cycles. The parts that switch rise with the frequency (1.09 times), the clock tree by 16% since it is larger, and the macros' leakage and stated figure stay. About 55 mW was expected. The figure rests on the macros' Liberty and is an estimate.

Also from fast-full1: the bench passed (16 of 16 items, 3,584 cycles a sector), coverage 99.7% of lines and 99.3% of branches, 29 of 30 and 19 of 20 mutants caught (survivors 21 and 90, the two that release 1.1's record names as caught only by the assertion bench), 28 of 30 and 18 of 20 by the design's own bench alone, the same shares as at release 1.1, and gate-level runs of the synthesized and the routed netlist passing from three random starts and from all ones in 24 of 24 items. Sign-off's ``rtl`` check passed with 816 of 33,217 compare points resting on 20,000 random cycles, and its ``equiv`` check passed with ``scan_en`` and ``test_mode`` at 0.

Period gap of sae_lp
--------------------

``make fast-period-gap`` reads ``sae_lp``'s routed layout with its SPEF under this level's functional constraints:

::

    worst setup slack at SS -59.6 ps
    endpoints below 0 ps: 433
    endpoints below 76 ps: 1601
    u_corr.g_lane[8].u_lane.hold_energy[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1029.68 1089.33  -59.65 (VIOLATED)

The plan had put the gap at about -49 ps. An ECO would have had to repair 433 endpoints, with 1,601 within 76 ps of missing, on a placement made for 909 ps (design review G5). The new implementation closes at +28.4 ps.

Hand-off
--------

``make handoff-sae_fast`` wrote the level's views, and ``cmp`` found ``sae_fast.lef`` equal to ``sae_lp.lef`` and ``sae_fast_pins.txt`` equal to ``sae_lp_pins.txt``. The read-back check passed with every figure at SS, TT and FF within 0.7 ps of the block (3.0 ps allowed), and a least core_clk period of 788.3, 569.6 and 487.8 ps. It logged core_clk's mean arrival as 271.7, 202.9 and 164.3 ps, against 236.1, 174.6 and 140.5 ps for ``sae_lp`` (design review G6).

Gates behind a tree buffer, and the second layout
-------------------------------------------------

The level's own checks (``make fast-checks``, run fast-checks1 on the first layout) passed but for one: the gate-structure check failed on all 17 macros. The tree builder roots a tree on every gated net, even one whose only sink is a macro's clock pin, so each ICGx5 drove a BUFx16f of its own, and that buffer drove the macro::

    - _011612_ ( u_backend.u_hist.u_clock_gate.u_icg GCLK ) ( clkbuf_0__011612_ A ) + USE CLOCK
    - clknet_0__011612_ ( clkbuf_0__011612_ Y ) ( u_backend.u_hist.u_ram clk ) + USE CLOCK
    FAIL macro clock gates final.def: 17 faults in 17 macros

The gate was then sized for a buffer's input and not for the 25 fF pin. The fix is in the clock-tree stage (commit 3b660ac): right after the tree is built, where a chain of single-fanout buffers runs from a clock gate to a macro's clock pin, the buffers are removed and the pin goes back on the gate's output, before the trunk rule and the repair behind the tree. The released levels have no such chain, and ``sae``, ``sae_eco`` and ``sae_lp`` rebuilt to the same final.def checksums. The second layout (run fast2, ``build/sae_fast/final.def`` md5 d35b3708f165269755cb3379d1eb2f9e) took the 17 buffers out, and the repair behind the tree then had less to do, since the macros are clocked about 25 ps earlier and their read stages gain that much:

==============================  ====================  ====================
figure                          fast-full1 (first)    fast-record2 (second)
==============================  ====================  ====================
setup at SS / TT / FF           +28.4 / +112.8 /      +36.9 / +116.2 /
                                +151.6 ps             +156.2 ps
hold at FF                      +8.9 ps               +8.6 ps
shift setup at SS               +38.0 ps              +50.3 ps
core_clk mean arrival, SS       271.8 ps              272.3 ps
clock-pin slew at TT            32.1 ps               32.3 ps
placed cells                    67,358                65,031
cell area                       9,677.8 um2           9,503.3 um2
SLVT share (own check)          9.28%                 7.22%
power, workload at TT           54.46 mW              54.46 mW
gate-structure check            FAIL, 17 of 17        PASS
==============================  ====================  ====================

Run fast-record2 ran sign-off's bench, size, placement, routing, power, slack, constrained, exceptions, goals, clocks, electrical and frozen groups with ``--record`` on the second layout: every group passed, and the 16 main figures went into ``runs/signoff.csv`` (commit d3ccc6c). Run fast-checks2 passed every own check and every bad input of the level on the second layout in 15 minutes at four threads: 12 chains (945 or 946 flops on core_clk, 243 on reg_clk), SLVT 8.94% of the synthesized netlist and 7.22% of the layout, insertion at most 303.9 ps at SS, 228.0 at TT and 185.5 at FF in both modes (the latest register pin; the latest macro pin 295.4 ps at SS), the floorplan with 54.73% starting utilization reported, the 17 macros at ``sae_lp``'s places and orientations, no withdrawn cell, the 17 gates ICGx5 at 1.74 to 1.88 um from their pins and driving them directly, and the routed netlist equivalent to the patched RTL (1,350 compare points in 27 s).

Not checked
-----------

- The ``record`` check of fast-full1 failed, as above. Run fast-record2 wrote the rows on the second layout, and the whole sign-off of that layout is the release run's (run record 021).
- Runs fast-record2 and fast-checks2 left out sign-off's function, equivalence, crossing, DRC, LVS and IR checks on the second layout; the release run made them.
- Sign-off's DRC deck ran on 74 of the die's 368 windows, and its LVS traced metal and vias to the cells' pins without extracting devices, as for the other levels.
- Timing through the macros rests on their typical-only Liberty and is an estimate, and so is the power figure.
