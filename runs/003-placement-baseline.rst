Placement baseline
==================

The whole flow ran on the RTL at commit 2da1e32 with the edits in the working tree at 23:08, from synthesis
to filled and extracted layout, in 1 minute 38 seconds on 8 threads.

Timing at placement is judged with ideal clocks at SS (0.63 V, 100 C), with the 5% derates of the SDC and
10% on the macros. The target was -20 ps of worst setup slack on core_clk::

    place: 51413 cells, R 70.9%, L 22.1%, SL 7.0%
    place: worst setup slack 26.6 ps, total negative 0.0 ps

=========================  ===========  =================================================
Figure                     Value        Note
=========================  ===========  =================================================
synthesized cells          48,802       10,651 registers, 7,121 um2 of cells
core                       221.4 x      aspect 1.44, 52.0% at the floorplan
                           153.4 um
channels, north gap        17.5, 34.2   um
placed cells               51,413       taps left out, 54.9% of the core
WNS / TNS at placement     +26.6 / 0    ps, ideal clocks
hold at placement          +10.6        ps, ideal clocks
core_clk insertion         216 to 241   ps after the tree, 25 ps of skew
hold buffers               7,789        mostly at the macros' inputs, which need 50 ps
WNS after routing          +5.0         ps, global-route estimates
global-route overflow      0            14% of the tracks used
router violations          0
extracted WNS / hold       +48.5 / -9.1 ps, both corners loaded
=========================  ===========  =================================================

The latest paths at placement stand within the lane multipliers (``a_odd_q`` to ``product_odd``, +26.6 ps),
the smoothness solve (``frame_weight_l`` to ``neighbour_tan``, +27.5 ps), from the correlator control into the
lanes (``lane_restart`` to ``hold_sum``, +28.4 ps) and within the normalizer (+29.2 ps). The list by unit is
written to ``build/sae/place.units.txt``.

Every figure that includes the macros' timing rests on their typical-only Liberty and is an estimate. The
extracted hold miss of 9.1 ps at the fast corner is not repaired yet: the flow repairs hold on global-route
estimates only. Sign-off timing was not run; ``signoff run --early`` passed on the placed DEF (lock, taps,
constrained, exceptions and sdc).
