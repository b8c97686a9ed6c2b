Two-stage lane products, evaluated and not taken
================================================

The worst setup paths of run full1 at SS are the lanes' 8 by 8 products (``a_odd_q`` to ``product_odd``, +17.6 ps) and a partial product of the smoothness solve. The kit update rebuilds every full adder and majority cell, and the products hold most of the 3,469 full adders of the netlist, so these paths will lose margin in the ECO.

We tried forming each product, square and the template squares in two stages: two partial products of four multiplier bits, registered, then their sum. The pass flags, the hold transfer and the drain start move one cycle later with them. The correlation array's own bench passed at 16 and 8 lanes (every score and best address against the model, 3,584 and 7,168 cycles a sector), and so did the top-level bench.

=====================  ===========  ===========
synthesis              one stage    two stages
=====================  ===========  ===========
cells                  48,802       52,378
registers              10,651       12,032
core scan chains       11           12
=====================  ===========  ===========

The extra 1,381 registers need a twelfth core chain and add 3,600 cells, and the change would have moved the outline, which is derived from the synthesized area, while the grid and clock work on the first layout was under way. We kept one stage. The margin for the update is to come from cell sizing and the SLVT share, which stands at 7.6% against the 25% limit.
