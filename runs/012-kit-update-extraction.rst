Kit update in extraction
========================

The updated kit raises per-unit wire capacitance by 10% on M1 to M4 and by 6% on M5 to M7, in the layer RC and in the extraction rules. To see the factors in a result, we extracted the routed database of level sae (``build/sae/final.odb``, the layout that ``make gds`` built from commit 04a2dfb and that runs full2 and full3 signed off) twice in the layout tool, as the finishing stage does. The first run used the platform's rules and the second the kit's (``KIT_RCX_RULES``, built by ``make kit`` at commit 812df93). Each net's total capacitance was read from the two SPEF files, and the nets were grouped by the layers of their wires and patches in ``build/sae/final.def``::

    platform rules  [INFO RCX-0045] Extract 60188 nets, 603052 pieces of metal, 201242 ccs
    kit rules       [INFO RCX-0045] Extract 60188 nets, 603052 pieces of metal, 219822 ccs

No net lies on M5 to M7 alone, because every net reaches its cell pins through the lower layers. We therefore ran a third extraction with M1 to M4 raised and M5 to M7 left as they were. The rise that it gives is a tenth of each net's M1 to M4 share, and the remainder is the M5 to M7 share. The extractor's capacitance is linear in the table entries, so this split is exact up to the six digits of the SPEF.

==========================================================  ==============  ===========  ======
nets and share                                              platform rules  kit rules    ratio
==========================================================  ==============  ===========  ======
54,388 nets with wires on M1 to M4 only                     22.622 pF       24.884 pF    1.1000
443 nets with at least 95% of their wire on M5 to M7        3.075 pF        3.263 pF     1.0612
442 clock tree nets                                         2.316 pF        2.518 pF     1.0874
all 60,188 nets                                             48.973 pF       53.257 pF    1.0875
M1 to M4 share of all nets, split by the third extraction   33.634 pF       36.997 pF    1.1000
M5 to M7 share of all nets, split by the third extraction   15.339 pF       16.260 pF    1.0600
resistance, all 504,286 resistors                           16.106 MOhm     16.106 MOhm  1.0000
==========================================================  ==============  ===========  ======

The kit's rules hold 18,580 more coupling capacitors than the platform's. The extractor lumps a coupling below its threshold into ground capacitance, and the raised values now pass it more often. The totals are unaffected.

The layer RC of the flow (``KIT_SET_RC``) changes as follows, in kOhm and fF per um. M1 carries the platform's placeholder capacitance of 1e-10, raised to 1.1e-10.

====================  ===========  =====================  ================
layer                 resistance   capacitance, platform  capacitance, kit
====================  ===========  =====================  ================
M2                    4.62311E-02  1.84542E-01            2.02996E-01
M4                    2.03083E-02  1.89434E-01            2.08377E-01
M5                    1.93005E-02  1.71593E-01            1.81889E-01
M7                    1.25311E-02  1.47030E-01            1.55852E-01
wire average, signal  3.23151E-02  1.73323E-01            1.90655E-01
wire average, clock   5.13971E-02  1.44549E-01            1.59004E-01
====================  ===========  =====================  ================

The two wire averages of ``set_wire_rc`` name no layer. By length, 66.4% of the routed wire lies on M2 to M4, and 63.3% of the clock nets' wire, whose trunk alone runs on M5 and M6. Both averages are therefore raised by the larger factor of 1.10, which is about 1.1% above the 1.0875 that extraction gives for the whole layout.

Not run here: timing, slew and insertion with the updated kit and extraction. These belong to the ECO level. The clock tree nets were found by name (``clknet_*`` and the two clock ports), so a gated clock net under another name is counted with the signal nets.
