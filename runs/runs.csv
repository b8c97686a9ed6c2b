run,rtl,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001-scan-chain-count,first full RTL,stitch (failed),-5.8,-10.7,,,,17546,nine core chains of 1135 flops; SCAN_CHAINS set to 12
002-macro-spacing,SCAN_CHAINS 12,route,+7.3,0,+10.0,0,4,19472,back-to-back macros 0.040 um apart break M4 spacing
003-placement-baseline,2da1e32 and later edits,finish,+26.6,0,+10.6,0,0,18813,placement target met; route +5.0 ps; extracted +48.5 ps setup and -9.1 ps hold
004-first-signoff,2da1e32 with flow 6d4fdf8,signoff (FAIL),+17.6,0,+8.3,0,0,19478,whole sign-off; failed gatesim structure crossings ir clocks record
005-lane-product-stage,two-stage products (not committed),synthesis,,,,,,18031,+3576 cells and +1381 registers for the kit-update margin; not taken
006-outline-freeze,c8b0218,floorplan,,,,,,17662,core frozen at 221.454 x 153.360 um from 52% of 7128.1 um2 of cells and 10533.6 um2 of macros
007-power-grid,c8b0218,signoff (ir),+47.0,0,+9.4,0,0,19109,static drop 1.25% VDD and 1.01% VSS from 18.6% and 3.6%; M8 and M9 straps at 5.4 um; bumps 50 um apart for each rail
008-clock-tree,c8b0218,signoff (clocks),+47.0,0,+9.4,0,0,19109,macros on the one tree; clock slew 27 ps at TT from 114 ps; insertion 234 to 257 ps at SS
009-scan-chain-ends,c8b0218,own checks,+47.0,0,+9.4,0,0,19109,each chain ends on a flop with a reset or a constant input; scan_out known after reset on 12 of 12 chains
010-setup-margin,c8b0218,signoff (17 layout and timing checks),+47.0,0,+9.4,0,0,19109,test_mode held in the flow; repairs aim at 40 ps; port buffers kept; tree skew bounded at 25 ps
011-closed-signoff,c8b0218 with flow 04a2dfb,signoff (whole),+47.0,0,+9.4,0,0,19109,every check passes; only stale open-list rows failed in full2
012-kit-update-extraction,c8b0218 with flow 04a2dfb,extraction (platform and kit rules),,,,,,19109,kit from 812df93; wire capacitance 48.97 to 53.26 pF (x1.0875); M1 to M4 share x1.100 and M5 to M7 share x1.060; resistance unchanged
013-eco-trial-a,c8b0218 with ECO script (not committed),eco replace (old kit),-302.6,-14395.3,,0,0,,majority cells as AO222x2 with inputs in their old order; chain of 14 AO222x2 at 56 ps in the outlier compare
013-eco-trial-b,c8b0218 with ECO script (not committed),eco finish (old kit),+20.6,0,,0,0,,least-slack input on the single-stage pin; majority as AND2 OR2 AO21; replace -21.6 ps; 1061 hold buffers at a 10 ps margin
013-eco1,c8b0218 with flow 882a6ec,eco finish (updated kit),+20.9,0,,0,0,20075,replace -29.0 ps; repair 31 setup resizes and 144 hold buffers at a 5 ps margin; 63478 cells; 2 start cells moved
014-eco-signoff,c8b0218 with flow 882a6ec and b88b9d2,signoff (whole),+27.0,0,+10.3,0,0,20075,SIGNOFF PASS sae_eco in eco-full2 (record written); clock_tree compared by an own check
015-release-1.0,c8b0218 with flow 854f798,signoff (whole and release; both levels),+47.0 / +27.0,0,+9.4 / +10.3,0,0,19109 / 20075,clean make signoff then --release for sae and sae_eco: SIGNOFF PASS each; first attempt at 38e7edf stopped in the ECO floorplan check
016-frozen-clock-tree,c8b0218 with flow 854f798,signoff (--only frozen),,,,,,20075,clock_tree kept: 3027 changes under the updated kit (tool fault) and only the 12 clock-gate Vt swaps under the installed kit; pending tool row; V7 to M9 unchanged
017-post-release-signoff,c8b0218 with flow 846413c,signoff (whole; both levels),+47.0 / +27.0,0,+9.4 / +10.3,0,0,19109 / 20075,clean make signoff: SIGNOFF PASS sae and SIGNOFF OPEN sae_eco on the clock_tree tool row (retried with 1.6d: 3027 changes again); layouts equal to release 1.0 by checksum
018-lp-full1,c8b0218 with eco/sae_lp.patch and flow c590ac6,signoff (whole; sae_lp),+27.0,0,+9.1,0,0,20091,SIGNOFF FAIL sae_lp: frozen clock_tree named the 17 macros as sinks whose driver changed; 10 gate SE pins over 320 ps slew at SS (case analysis hid them from repair); no record rows; power 51.97 mW
018-lp-full2,c8b0218 with eco/sae_lp.patch and flow 7ff227a,signoff (whole; sae_lp),+27.0,0,+9.1,0,0,20091,SIGNOFF PASS sae_lp (record written); 17 ICGx5 gates in the macros' leaf places; power 100.62 to 51.97 mW; own equivalence INCONCLUSIVE at 900 s with the base hints; EQUIVALENT in 17 s with the patched RTL's (e9f2695)
019-release-1.1,c8b0218 with eco/sae_lp.patch and flow 58b3b11,signoff (whole; three levels; --release sae_lp),+47.0 / +27.0 / +27.0,0,+9.4 / +10.3 / +9.1,0,0,19109 / 20075 / 20091,clean make signoff in 198 min: SIGNOFF PASS sae and sae_lp and SIGNOFF OPEN sae_eco on the clock_tree tool row (3027 changes again); --release sae_lp SIGNOFF PASS in 46 min; handoff PASS three levels; power sae_lp 51.97 mW
020-fast-trial,c8b0218 with eco/sae_lp.patch and flow 4c6bf07,global placement (SS; ideal clocks),+24.9,0,,,,19775,sae_fast trial at 833 ps against a -20 ps target: lane products +24.9; map_ready +77.7; map outputs +85.0; dewarp inputs +57.6; macro reads +125.3 ps; SLVT 6.40% of 61959 cells; no RTL fallback taken; area by the layout tool
020-fast-full1,c8b0218 with eco/sae_lp.patch and flow 4c6bf07,signoff (whole; sae_fast),+28.4,0,+8.9,0,0,20211,SIGNOFF FAIL sae_fast on record alone (no rows for the level; 29 passed); setup +28.4 / +112.8 / +151.6 ps at SS / TT / FF on map_ready at 833 ps; power 54.46 mW; IR drop 0.69%; abstract equal to sae_lp's; handoff PASS within 0.7 ps
020-fast-checks1,c8b0218 with eco/sae_lp.patch and flow 51a01c6,own checks (make fast-checks; first layout),,,,,,,every own check and bad input passed but the gate-structure check: 17 of 17 macro clock pins on a BUFx16f that the tree builder rooted behind the gate
020-fast-record2,c8b0218 with eco/sae_lp.patch and flow 3b660ac,signoff (--only 12 groups --record; sae_fast second layout),+36.9,0,+8.6,0,0,20037,17 tree buffers behind the macro gates removed; every group passed; 16 figures written to runs/signoff.csv; power 54.46 mW; fast-checks2 all own checks and bad inputs PASS; insertion at most 303.9 ps at SS
021-release-1.2,c8b0218 with eco/sae_lp.patch and flow d3ccc6c,signoff (whole; four levels; --release sae_fast),+47.0 / +27.0 / +27.0 / +36.9,0,+9.4 / +10.3 / +9.1 / +8.6,0,0,19109 / 20075 / 20091 / 20037,clean make signoff in 166 min (two lanes): SIGNOFF PASS sae / sae_lp / sae_fast and SIGNOFF OPEN sae_eco on the clock_tree tool row (3027 changes again); --release sae_fast SIGNOFF PASS in 46 min; handoff PASS four levels; layouts equal by checksum; sae_fast 54.46 mW
022-compact-trial1,c8b0218 with eco/sae_lp.patch and flow 22f3316,global placement and placement (SS; ideal clocks),+17.0,0,,0,,18308,sae_compact first outline (core 197.802 x 136.08 um; die 28378 um2; 68.81% at the floorplan): global -46.7 ps (lane products -37.1 before repair); place +17.0 ps; band 61.2% and channels 58.0 to 61.6%; global route without overflow; area by synthesis
022-compact-full1,c8b0218 with eco/sae_lp.patch and flow 22f3316,signoff (whole; sae_compact first layout),-259.5,,+9.0,0,0,19995,SIGNOFF FAIL on slack and record (28 passed): shift mode at SS core_rst_n through the test-mode reset bypass into the register block -259.5 ps on 122 endpoints; power 51.56 mW
022-compact-record2,c8b0218 with eco/sae_lp.patch and flow 8b33154,signoff (--only 12 groups --record; sae_compact second layout),+56.5,0,+9.8,0,0,19969,stages time test mode's reset paths; every group passed; 18 figures written to runs/signoff.csv; 51.19 mW; shift setup +233.9 ps; compact-checks2 all 16 own checks and bad inputs PASS; 594 spare cells
022-compact-full2,c8b0218 with eco/sae_lp.patch and flow 8b33154,signoff (whole; sae_compact second layout),+56.5,0,+9.8,0,0,19969,SIGNOFF PASS sae_compact (30 passed) in 56 min at 7 threads; 51.19 mW; IR drop 0.96% VDD and 0.84% VSS; record matches compact-record2; handoff PASS within 3.0 ps
022-ci13,b350e41,make test alone on a clean clone,,,,,,,12 passed and 0 failed in 1324 s with the early run of sae_compact
022-rel13a,b350e41,release run stopped after the five layouts (clean clone),,,,,,,five layouts in 12 min; sae sae_eco sae_lp sae_fast equal to run record 021 by checksum; sae_compact equal to compact-record2's; lanes not run
023-eco-frozen-retry,c8b0218 with the kit-update ECO and flow 0b0cc4c,signoff (--only frozen; sae_eco released layout),,,,,,,tool row sae_eco:frozen:clock_tree tried again with sign-off 1.6d: 10 of 11 items passed and clock_tree failed with the same 3027 changes; row kept
023-release-1.3,c8b0218 (with eco/sae_lp.patch for the last three) and flow 0b0cc4c,signoff (whole; five levels; --release sae_compact),+47.0 / +27.0 / +27.0 / +36.9 / +56.5,0,+9.4 / +10.3 / +9.1 / +8.6 / +9.8,0,0,19109 / 20075 / 20091 / 20037 / 19969,clean make signoff in 196 min (three lanes at 6/6/3 threads): SIGNOFF PASS sae / sae_lp / sae_fast / sae_compact and SIGNOFF OPEN sae_eco on the clock_tree tool row; --release sae_compact SIGNOFF PASS in 45 min; handoff PASS five levels; five layouts equal by checksum; total 4 h 4 min
023-ci14,546825e,make test alone on a clean clone,,,,,,,12 passed and 0 failed in 1381 s after the release run
024-metal-a,c8b0218 with eco/sae_lp.patch and eco/sae_metal.patch and flow 3a1293a,finish (sae_metal; edge term on the floor comparison),-28.6,-28.6,+10.1,0,0,,flow timing at SS: weak_sector -28.6 ps and low +1.9 ps through the spares on the comparison; not kept
024-metal-b,c8b0218 with both patches and flow 3a1293a,finish (sae_metal; edge term through the hold terms),+21.8,0,+10.1,0,0,,tag flops' QN nets to spares 22 and 35 um away; not kept
024-metal-c,c8b0218 with both patches and flow 3a1293a,finish (sae_metal; inverter copies beside the tag flops),+45.5,0,+10.1,0,0,,worst path and figure as sae_compact; 98 nets routed in a DEF scratch session
024-metal-frozen1,c435bfa,signoff (--only frozen; layout metal-c; empty except list),,,,,,,9 of 22 items passed: base layers pins pin order outline clock tree 0 changes; 98 nets on the routing and cut layers
024-metal-frozen2,c435bfa,signoff (--only frozen; layout metal-c; 98 nets excepted),,,,,,,23 of 23 passed; cells added removed resized moved 0; nets rerouted 98
024-handoff-metal1,c435bfa,handoff (sae_metal; layout metal-c),,,,,,,views within 3.0 ps of the block; abstract differs from sae_compact's in pin order (database read from DEF)
024-metal-d,37213db,finish (sae_metal; changed nets routed in place),+45.0,0,+10.1,0,0,,abstract equal to sae_compact's; map out_max +2.1 ps at SS against sae_compact: fail
024-metal-e,37213db,finish (sae_metal; changed nets at twice the least spacing),+45.5,0,+10.1,0,0,,largest port difference +0.9 ps; arrivals within 0.2 ps; final.def 42ca3cb2ae60ba08033b66df5d977734
024-metal-full1,51eada9,signoff (whole; layout metal-e; patience 3),+56.5,0,+9.8,0,0,,SIGNOFF FAIL 28 passed: equiv 110 lane product registers undecided; record without rows
024-metal-checks1,9b83270,make metal-checks (layout metal-e),,,,,,,all 20 targets PASS and every bad input fails in 1389 s; equivalence EQUIVALENT 1350 points; 12 of 43 GDS layers differ none below V1
024-metal-equiv-try,9b83270,signoff (--only equiv; patience 12; -j 4),,,,,,,PASS: 10712 registers 101 outputs 1147 macro inputs proved in 2084 s
024-metal-record1,b337414,signoff (--only 18 groups --record; layout metal-e),+56.5,0,+9.8,0,0,,every group passed; 18 figures written to runs/signoff.csv; 51.19 mW
024-ci15,edc4934,make test on a clean clone,,,,,,,15 passed and 0 failed in 1333 s with the sae_metal bench steps
024-metal-full2,936f16d,signoff (whole; layout metal-e; patience 12; -j 12),+56.5,0,+9.8,0,0,,SIGNOFF PASS 30 passed nothing open in 52 min; equiv 10712 registers proved in 3144 s; shift setup +100.3 ps; 51.19 mW; IR 0.96%; mutants 29 of 30 and 18 of 20 (survivors 22 90 109)
024-metal-mutants3,1fbc6ae,signoff (--only bench coverage mutants; -j 14),,,,,,,PASS: 29 of 30 and 19 of 20 mutants caught; survivors 22 and 90 (caught by the assertion bench); 109 now caught by the crossing run at revision 0; lines 99.7% branches 99.3%
025-release-1.4,c8b0218 (with eco/sae_lp.patch for the last four and eco/sae_metal.patch for sae_metal) and flow 922f80a,signoff (whole; six levels; --release sae_metal),+47.0 / +27.0 / +27.0 / +36.9 / +56.5 / +56.5,0,+9.4 / +10.3 / +9.1 / +8.6 / +9.8 / +9.8,0,0,,clean make signoff in 225 min (three lanes of two levels at 5 threads: 186 / 191 / 213 min): SIGNOFF PASS sae / sae_lp / sae_fast / sae_compact / sae_metal and SIGNOFF OPEN sae_eco on the clock_tree tool row; --release sae_metal SIGNOFF PASS in 56 min (28 of 30 and 18 of 20 mutants by the own bench); handoff PASS six levels; six layouts equal by checksum; peak 34 GB; total 4 h 35 min
025-ci16,922f80a,make test alone on a clean clone,,,,,,,15 passed and 0 failed in 1373 s after the release run with nothing else running
026-bench-released,286f946 with the bench of 87ddf8d,bench (main runs),,,,,,,pairing_slots pairing_resets pairing_short and the reset-edge monitors and sweeps fail on the released RTL; 15 of 15 with the repaired RTL
026-kit-frozen,286f946 with the kit of 948e1aa and the ECO of a39f0de,signoff (--only frozen; sae_eco),,,,,,,clock_tree 3011 changes from the start's 264 SLVT flip-flops read without Liberty; other items pass
026-eco-frozen,d8d3556,signoff (--only frozen; sae_eco; base flops out of SLVT),,,,,,,frozen 10 of 10 passed clock_tree included; except list empty
026-function,c9d6acc,signoff (--only lock design bench mutants coverage),,,,,,,PASS 28 of 30 and 18 of 20; survivors 21 26 90; 26 then caught by framing_pause (83cb7a3)
026-ci17,74fa3f2,make test on a clean clone,,,,,,,15 passed and 0 failed in 749 s
026-rel15-sae,d7634fa,signoff (whole; --record),+58.4,0,+8.0,0,0,,SIGNOFF PASS 28 passed; own checks pass after the withdrawn negative's expectation (681f545)
026-rel15-sae_eco,d7634fa,signoff (whole; --record),+28.1,0,+10.2,0,0,,SIGNOFF PASS 29 passed; frozen clock_tree passes
026-rel15-sae_fast1,d7634fa,signoff (whole; stopped at 1025 s),,,,,,,FAIL electrical (test_mode net 335 ps against 320 ps) and crossings (130 from u_reg_reset_sync.release_n)
026-rel15-sae_fast,3ed5d06,signoff (whole; --record; layout with FLOW_TEST_MODE_FREE),+21.5,0,+8.2,0,0,,SIGNOFF PASS 29 passed at 833 ps
026-rel15-sae_lp1,d7634fa,signoff (whole; stopped after frozen),,,,,,,FAIL frozen: except list named the released tree's leaf buffers
026-rel15-sae_lp,5f634cf,signoff (whole; --record),+28.1,0,+10.3,0,0,,SIGNOFF PASS 29 passed
026-rel15-sae_compact,d7634fa,signoff (whole; --record),+18.1,0,+9.2,0,0,,SIGNOFF PASS 29 passed
026-rel15-sae_metal,d7634fa,signoff (whole; --record),+17.3,0,+9.2,0,0,,SIGNOFF PASS 29 passed; 53 spares 104 nets
026-handoff,50e2dfb,make handoff check-handoff (rel15 layouts),,,,,,,PASS five levels; sae_metal dwa out_max +1.1 ps against sae_compact (bound 1.0 ps): FAIL
026-ci18,d2fe159,make test on a clean clone,,,,,,,15 passed and 0 failed in 923 s beside two sign-off runs
027-metal-f,c1c4cb7,metal-gds (route kept off 454 port-path nets),,,,,0,,rule check 0 faults released and 28365 with widened shapes; flow setup +8.44 ps
027-metal-f-checks,c1c4cb7,make metal-checks,,,,,,,20 targets pass; every bad input fails; 680 s
027-metal-f-handoff,c1c4cb7,make handoff check-handoff check-handoff-metal-negative,,,,,,,PASS six levels; sae_metal within 0.3 ps of sae_compact (dwa out_max +0.1 ps at SS); negative against sae_fast fails as it must
027-metal-f-signoff,c1c4cb7,signoff (whole; --record),+18.6,0,+9.2,0,0,,SIGNOFF PASS 29 passed; 53 spares 104 nets
027-ci19,6d4cfaa,.ci/run on a clean clone,,,,,,,15 passed and 0 failed in 686 s
