Scan chain ends
===============

The four-state reset check on the routed netlist of run 003 failed on the scan outputs::

    FAIL four-state sae_final_before scan_out after release: X or Z in 999 of 999 samples,
         first at 103.626 ns, bits 111111101100 (chain 0 on the right)

In functional mode the last flop of a chain drives ``scan_out`` through its QN, so the port shows that
flop's functional value. The stitch ordered each chain by location and only kept synchronizer first stages
off the end. Nine chains ended on data registers without a reset, such as
``u_corr.u_window.prefetch[38]`` and ``u_backend.u_map_out.buffer[1][6]``, which stay unknown while the
design idles after reset.

The stitch now chooses each chain's last flop. It holds the reset synchronizers' flops at their reset value
and ``scan_en`` and ``test_mode`` at 0 by case analysis, and marks every scan flop whose D input is then
constant. These are the 1,181 flops with a synchronous reset or a constant input. A marked flop is taken as
settled when every register in its D cone is marked as well, and a cone that reaches a macro's read data is
not. Each chain ends on the settled flop that stands nearest its end in the location order, still never on
a synchronizer's first stage. No logic was added.

Chains 0 to 2 now end on bit 1 of a lane's square, which is always 0. The others end on control registers
such as ``u_corr.rd_b_en[5]``, ``u_backend.sc_bank_free[0]`` and ``u_csr.outlier[10]``.

=============================================  ====================  ====================
check on the routed netlist                    run 003               run 010
=============================================  ====================  ====================
scan_out known after release (four-state)      3 of 12 chains        12 of 12 chains
random starts matching the four-state run      not run               3 of 3
scan shift through every chain                 not rerun             12 of 12
=============================================  ====================  ====================

Sign-off's crossings check, which fails a chain that ends on a synchronizer's first stage, passed on the new
layout.
