Sign-off on the closed layout
=============================

Runs full2 and full3 read the layout that ``make gds`` rebuilt in ``build/sae`` from commit 04a2dfb, whose DEF, netlist and GDS are byte for byte those of the closure runs 006 to 010. Run full2 recorded the main figures in ``runs/signoff.csv``. Its only failures were the open-list rows of run full1, under which nothing failed any more::

    FAIL  ir           fail pending/*: nothing fails under the pending row sae:ir: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row sae:clocks: remove the row
    FAIL  gatesim      fail pending/*: nothing fails under the pending row sae:gatesim: remove the row

The list was cleared, and run full3 repeated the whole sign-off on the same layout with nothing pending.

====================  ==================  ==================  ===============
figure                run full1           run full2           target
====================  ==================  ==================  ===============
setup slack, SS       +17.6 ps            +47.0 ps            at least +30 ps
setup slack, TT / FF  +132.8 / +188.9 ps  +148.1 / +202.0 ps  at least 0
hold slack, FF        +8.3 ps             +9.4 ps             at least 0
hold slack, SS / TT   +23.5 / +17.0 ps    +26.8 / +15.6 ps    at least 0
clock-pin slew, TT    114 ps              27.1 ps             at most 60 ps
core_clk skew         about 105 ps        21.9 ps
IR drop VDD / VSS     18.6 / 3.6%         1.25 / 1.01%        at most 2%
gate-level runs       none pass           all pass            all pass
crossings             1,587 unlisted      all listed          all listed
placed cells          60,496              55,720
utilization, final    57.8%               56.7%
power, workload       97.1 mW             97.5 mW
====================  ==================  ==================  ===============

The own checks passed on the same layout (``make checks``): core_clk insertion at most 256.9 ps at SS, 191.4 at TT and 157.7 at FF in both modes, SLVT 9.66% of the placed cells, every scan chain shifted through (945 or 946 flops on core_clk, 243 on reg_clk), and no control output unknown after reset on the RTL, the synthesized netlist and the routed netlist. Each check also failed on its bad input (``make check-negative``).

Three mutants of the 50 drawn survive (a prefetch flag of the correlator, the status snapshot handshake and the early load of K in the configuration crossing). The bench's notes give why no port-level test shows them. Timing that touches the macros rests on their typical-only Liberty and is an estimate.

Run full3, with nothing pending, closed with::

    SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines are in ``runs/011-full3-verdict.txt``, a copy of the run's console output without its notes.
