ECO cell replacement and repair
===============================

The ECO starts from the routed database of level sae (``build/sae/final.odb``, built by ``make gds`` from commit 04a2dfb, signed off in run full3) and replaces 3,467 FAx1, 340 MAJx2 and MAJx3 and 276 SLVT sequential cells. We judged the replacement by the setup slack of the flow's own extraction after the incremental reroute, before any repair.

Trial A (not committed)
-----------------------

The first script built each majority cell as one AO222x2 and each full adder as XOR2x2, XNOR2x2 and AOI22x1, with the inputs wired in their old order. It ran with the platform's Liberty and RC, to see the cost of the replacement alone::

    replace: worst setup slack -302.6 ps, total negative -14395.3 ps

The worst path ran from ``u_backend.frame_tag[1]`` into ``u_profile_filter.judged_outlier`` through a chain of 14 AO222x2 cells of 56 to 57 ps each, which the outlier compare's majority cells had become. The lane products lost about 200 ps the same way: five AO222x2 of 63 ps at the end of the final adder, and adder inputs that now passed the XOR2 and the XNOR2 of the half sum where the carry had passed one stage.

Fix
---

- A majority cell becomes an AO21x1 of one input with the OR2x2 and the AND2x2 of the other two, so a carry chain passes one stage per bit.
- A new stage (``flow/eco_slack.tcl``) times the frozen layout with the kit as it was signed off and its own SPEF, and writes each input pin's setup slack. The input with the least slack goes to the single-stage pin of the new cells: the XNOR2's B and the AOI22's B1 for an adder, the AO21's A1 for a majority cell.

Trial B and the ECO under the updated kit
-----------------------------------------

================================  ==================  ==================  ==================
stage                             trial A, old kit    trial B, old kit    run eco1, new kit
================================  ==================  ==================  ==================
frozen layout (eco_slack)         +46.8 ps            +46.8 ps            +46.8 ps
after replacement and reroute     -302.6 ps           -21.6 ps            -29.0 ps (TNS -93.4)
after repair, hold margin 10 ps   not run             +20.6 ps            
after repair, hold margin 5 ps                                            +21.0 ps
finished, with fill               not run             +20.6 ps            +20.9 ps
================================  ==================  ==================  ==================

Run eco1 is ``make eco-gds`` at commit 882a6ec, whose ``make kit`` writes the updated kit (Liberty without the withdrawn cells, capacitance raised in the layer RC and the rules). Its repair resized 31 cells for setup (20 of them by Vt), resized 24 and added 144 buffers for hold, and rerouted 1,271 nets::

    eco: full_adder 3467 majority 340 flop_vt 276 drive 0
    eco: 11697 instances changed, 18575 nets to route again
    [WARNING DPL-9537] On the routed layout 22 cell(s) moved over 12 rows, _067614_eco_xor by 4.8 um, since no place was free nearer.
    eco: 338 instances changed, 1271 nets to route again
    eco changes: added 7758 removed 0 rebuilt 3807 resized 35 vt_swapped 285 moved 2, fill 86856 removed and 88111 placed

The first repair of trial B used the base's hold margin of 10 ps and added 1,061 hold buffers, because the frozen layout holds many endpoints between 0 and 10 ps of hold slack. The base's sign-off read +9.4 ps of hold at FF on that same layout, so 5 ps is enough margin where the repair reads extracted parasitics. Run eco1 then needed 144.

===================================  ==============  ==============
figure                               frozen (sae)    run eco1
===================================  ==============  ==============
standard cells (no fill or tap)      55,720          63,478
SLVT share                           9.66%           8.42%
withdrawn cells                      4,083           0
start cells moved                                    2 (resized)
router violations                    0               0
===================================  ==============  ==============

Not run here: the sign-off command, which record 014 gives.
