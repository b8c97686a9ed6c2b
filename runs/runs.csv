run,rtl,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001-scan-chain-count,first full RTL,stitch (failed),-5.8,-10.7,,,,17546,nine core chains of 1135 flops; SCAN_CHAINS set to 12
002-macro-spacing,SCAN_CHAINS 12,route,+7.3,0,+10.0,0,4,19472,back-to-back macros 0.040 um apart break M4 spacing
003-placement-baseline,2da1e32 and later edits,finish,+26.6,0,+10.6,0,0,18813,placement target met; route +5.0 ps; extracted +48.5 ps setup and -9.1 ps hold
004-first-signoff,2da1e32 with flow 6d4fdf8,signoff (FAIL),+17.6,0,+8.3,0,0,19478,whole sign-off; failed gatesim structure crossings ir clocks record
005-lane-product-stage,two-stage products (not committed),synthesis,,,,,,18031,+3576 cells and +1381 registers for the kit-update margin; not taken
