First whole sign-off
====================

The first whole sign-off run (``full1``) read the layout of run 003, built at 23:09 from the RTL of commit 2da1e32 with the flow of commit 6d4fdf8, in both modes at SS, TT and FF. It took 25 minutes on 8 cores and peaked at about 15 GB.

Its verdict was FAIL, with 23 checks passed::

    SIGNOFF FAIL sae (not signed off): 23 passed; failed: gatesim, structure, crossings, ir, clocks, record
    FAIL  structure  fail constant_output: map_data[47]
    FAIL  crossings  fail unlisted/func: 1587 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
                     u_intake_b.write_ptr (core_clk), ...
    FAIL  clocks     fail slew/func/TT: 114.09 ps (at most 60), u_corr.u_window.a_word[0]$_DFF_P_/CLK; 80 of 10651 pins over
    FAIL  ir         fail drop/VDD: 18.586 % (at most 2), 130 mV at u_strip_banks.u_bank_b[0].u_ram (10.528, 23.328)
                     fail drop/VSS: 3.5786 % (at most 2), 25.1 mV at u_backend.u_score[0].u_ram (142.676, 134.304)
    FAIL  gatesim    fail synth/test=workload: fails from seed2, seed3, ones: ERROR csr_ack at 0.000 ns without a request
    ERROR record     no runs/signoff.csv

Slack passed in every mode and corner (setup +17.6 ps at SS, hold +8.3 ps at FF), and so did electrical, routing, drc, lvs, equiv, rtl, power, coverage (99.7% of lines, 99.2% of branches) and mutants (93% over all modules, 85% in control logic, five survivors).

Causes and fixes:

- crossings: synthesis built the test bypass of each reset synchronizer as a glitch-free multiplexer (OA222), whose consensus term of the raw reset and the synchronized one is not cut when test_mode is held at 0. The raw reset pins then reached 1,587 registers in functional mode. The bypass is now two kept terms, and the register block's crossings are listed with their schemes.
- structure: bit 47 of the map beat is a reserved zero, now allowed with its reason.
- gatesim: the bench judged ``csr_ack`` from 0 ns, before any reset had acted on a random start. It now applies the port rules from the first reg_clk edge in reset.
- clocks and ir go to the layout: the clock-gate outputs drive their flops without a tree, and the grid reaches the macro supply pins through too few straps.

Setup at SS is +17.6 ps, short of the +30 ps that the base should keep for the kit update. The worst paths are the lanes' 8 by 8 products (``a_odd_q`` to ``product_odd``) and a partial product of the smoothness solve.

======================  ===========  =====================
figure                  run full1    target
======================  ===========  =====================
setup slack, SS         +17.6 ps     at least +30 ps
hold slack, FF          +8.3 ps      at least 0
core_clk insertion, SS  205 ps       at most 335 ps
clock-pin slew, TT      114 ps       at most 60 ps
IR drop VDD / VSS       18.6 / 3.6%  at most 2%
power (workload)        97.1 mW      (76.1 mW of it in the macros' stated figures)
cells (synthesis)       48,785       at most 100,000
sector cycles x lanes   57,344       at most 57,344
======================  ===========  =====================
