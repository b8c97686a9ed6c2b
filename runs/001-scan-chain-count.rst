Scan chain count
================

The first synthesis of the full RTL gave 49,571 cells and 10,468 registers. The stitch after global
placement found 10,219 scan flops on core_clk and 245 on reg_clk, and stopped::

    stitch: 10219 scan flops on core_clk
    stitch: 245 scan flops on reg_clk
    Error: scan_stitch.tcl, 103 stitch: chain 0 on core_clk has 1135 flops, over 1000

With ten ports, nine chains on core_clk hold 1,135 flops each. The reg_clk flops cannot share a chain with
core_clk flops, so no split of ten chains keeps every chain at 1,000 flops or fewer.

We set ``SCAN_CHAINS`` to 12 for synthesis: eleven chains on core_clk and chain 11 on reg_clk
(``SCAN_REG_CHAINS`` in ``flow/flow.mk``, ``reg_chains`` in both SDC files).

========================  ==============  ==============
                          10 chains       12 chains
========================  ==============  ==============
core_clk chain length     1,135           929 to 946
reg_clk chain length      245             243 to 245
========================  ==============  ==============

The RTL's default of ``SCAN_CHAINS`` is still 10, and the testbench and the specification follow it. They
have to move to 12 before sign-off compares the netlist's ports with the RTL's. The core flop count has grown
from 10,219 to 10,404 since, so eleven core chains leave 5% of headroom; at 11,000 core flops a thirteenth
chain is needed.
