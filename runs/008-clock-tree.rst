Clock tree
==========

Run full1 failed the clock-pin slew at TT::

    FAIL  clocks  fail slew/func/TT: 114.09 ps (at most 60), u_corr.u_window.a_word[0]$_DFF_P_/CLK;
                  80 of 10651 pins over

The clock gates were not the cause, since after the tree every gate drives 1 to 19 tree buffers. The slow pins sat
on leaf nets that the clock-tree stage had stretched to a macro. It took the macros' clock pins off the clock
net, built the tree and then hung each macro on the leaf nearest to the macro's origin. Leaf
``clknet_leaf_63_core_clk`` thus ran from its 12 flops near x = 60 um to the clock pin of bank A0 at x = 2 um,
and its BUFx12 gave 114 ps of slew at TT. The same hookup clocked the macros up to 100 ps after the flops:
205 to 311 ps of insertion at SS, about 105 ps of skew.

That hookup was written for a tree builder that gives macros a tree of their own. The layout tool's tree
builder does not. With the macro pins left on the clock net, it gives each macro a leaf of its own and
balances it with the registers, and the clock-tree stage now leaves them there. The builder also spends skew on timing
unless it is bounded, and one build clocked the score banks 58 ps early, so its skew is bounded at 25 ps
(``CTS_TOOL_ARGS``, see the tool notes).

The trunk, every clock net that reaches no register or macro, routes on M5 and M6 (``MIN_CLOCK_LAYER`` and
``MAX_CLOCK_LAYER``) with double spacing. It keeps the least width. M5 and M6 allow only the widths of their
width tables (0.024 and then 0.120 um on M5, 0.032 and then 0.160 um on M6), so double width is not legal on
either. The router wrote a rule of double width as taper of least width, 4,663 um of it on 73 nets. A
trial at 0.120 and 0.160 um routed clean but added 22 ps of insertion at SS, because the wider trunk carries
more capacitance than the resistance it saves.

=============================  ====================  ====================
figure                         run full1             run 010
=============================  ====================  ====================
clock-pin slew, TT             114.1 ps, 80 over     27.1 ps, none over
core_clk insertion, SS         205 to 311 ps         233.6 to 256.9 ps
core_clk insertion, FF         not measured          136.2 to 157.7 ps
skew, SS                       about 105 ps          23.4 ps
port register skew, SS         12.8 ps               11.6 ps
trunk                          M4 to M7, root rule   M5 and M6, double spacing
=============================  ====================  ====================

Insertion is taken by the own check on the extracted layout (late arrivals with the 5% derate). It stays
under the 335 ps that the base keeps for the kit update.
