Spacing of back-to-back macros
==============================

The first routed layout of the real design closed with four violations, all of them between two macros that
stand back to back::

    violation type: Metal Spacing
        srcs: inst:u_strip_banks.u_bank_b\[1\].u_ram inst:u_strip_banks.u_bank_b\[2\].u_ram
        bbox = (52.9600, 2.1600) - (53.0000, 44.1600) on Layer M4
    [WARNING DRT-9910] 4 violations are left after 10 rounds; this layout does not close.

The floorplan moves each macro until its M4 pins lie on M5 tracks. A macro in R0 and one in MY cannot
both do so and abut, because their widths are no whole number of tracks, so the pairs A1/A2, B1/B2, B3/B4
and B5/H stood 0.040 um apart. Their M4 obstructions are wide shapes, which need 0.072 um.

Back-to-back macros now keep ``FP_ABUT_SPACE`` (0.072 um) before they are moved onto tracks, so they stand
0.072 to 0.120 um apart, and the floorplan check holds them to that range.

==============================  ========  ========
                                before    after
==============================  ========  ========
gap between back-to-back pairs  0.040     0.088
router violations               4         0
==============================  ========  ========

The committed test case ``tests/cases/macro_flipped.def`` was made again from the new placement, so that it
fails on the flipped macro alone.
