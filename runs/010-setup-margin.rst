Setup margin and the base layout
================================

Run full1 met setup at SS with +17.6 ps, short of the +30 ps that the base keeps for the kit update. Two
faults of the flow kept its own repairs from doing better.

After the tree the flow's worst end was not a real path. The flow left ``scan_en`` and ``test_mode`` free,
so ``test_mode`` was timed from its input delay (409 ps after the mean clock arrival, about 659 ps in all)
into ``u_csr.csr_rdata`` on reg_clk, as a 909 ps crossing::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: u_csr.csr_rdata[10]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by reg_clk)
        409.0  658.9 v input external delay
               932.0   data arrival time
               878.0   data required time
               -54.0   slack (VIOLATED)

Repair after the tree works on the worst end, so it spent 30 passes on ``csr_rdata`` and left the
normalizer and the lanes alone. Sign-off holds ``test_mode`` at 0 in both modes and never sees this path.
Test mode is static in every mode, so the functional constraints now hold it at 0 in the flow as well, and
only ``scan_en`` stays free for the hold repair of the shift paths.

The repairs also aimed at no margin. With the constraint mended, global routing read +17.7 ps at SS and
extraction +17.5 ps, so the layout ends where the repairs stop. They now aim at 40 ps
(``SETUP_SLACK_MARGIN``). The finishing stage reads its SPEF back for its report, because the timer saw the
in-session extraction only in part and the report had read 30 to 65 ps too much.

Two settings of the layout tool followed from sign-off runs on the new layout (see the tool notes). Setup
repair after the tree took out the lone buffer behind ``dwb_valid``, which failed the electrical check
(``port_buffers``), so port buffers are now kept. The tree builder spent skew on timing and clocked the score
banks 58 ps before the registers, so its skew is bounded at 25 ps.

The base layout, built by the committed flow with the frozen outline, the grid of run 007, the tree of run
008 and the stitch of run 009, passed the sign-off checks placement, macros, grid, routing, drc, lvs, power,
ir, slack, electrical, clocks, sdc, constrained, exceptions, equiv, crossings and structure::

    figures: die_area_um2=35600 core_area_um2=33962 cell_area_um2=8575.5 wire_length_um=3.2541e+05
             power_mw=97.479 period_ns=0.909 setup_slack_ns=0.046995 hold_slack_ns=0.009449
    SIGNOFF PARTIAL sae_pd (not signed off): 17 passed

==========================  ======================  ======================  ===============
figure                      run full1               run 010                 target
==========================  ======================  ======================  ===============
setup slack, SS             +17.6 ps                +47.0 ps                at least +30 ps
setup slack, TT / FF        +132.8 / +188.9 ps      +148.1 / +202.0 ps
hold slack, SS / TT / FF    +23.5 / +17.0 / +8.3    +26.8 / +15.6 / +9.4    at least 0
placed cells                60,496                  55,720
cell area                   8,944 um2               8,576 um2
utilization                 57.8%                   56.7%
SLVT share                  6.5%                    9.7%                    at most 25%
==========================  ======================  ======================  ===============

The worst setup paths are now the map link's ``map_ready`` into ``u_map_out.buffer_count`` (+47.0 ps) and the
lanes' 8 by 8 products (+56.2 ps). Hold is +9.4 ps at FF, inside the median filter and the lanes, which is
the flow's hold margin of 10 ps. On a build with the tree's skew unbounded, the test inputs (``scan_in`` to
the first flop of a chain) came to +1.8 ps at FF, because the flow's view of port paths at two corners reads
about 7 ps better than sign-off's at one. Figures that include the macros rest on their typical-only Liberty
and are estimates. The bench, gate-level simulation, mutants and coverage were not rerun on this layout.
