Power grid and static drop
==========================

Run full1 failed the static drop on both rails::

    FAIL  ir  fail drop/VDD: 18.586 % (at most 2), 130 mV at u_strip_banks.u_bank_b[0].u_ram (10.528, 23.328)
              fail drop/VSS: 3.5786 % (at most 2), 25.1 mV at u_backend.u_score[0].u_ram (142.676, 134.304)

Of the 97 mW of the workload, 76 mW are drawn by the macros (their Liberty power and the 1.5 or 1.0 mW that the
specification adds), so the current leaves the grid at the M4 supply bars of the two macro rows. In
``ir/VDD.voltage.csv`` the nine south-row macros are the nine worst VDD pins (570 to 596 mV). The grid had
four faults:

- The M8 and M9 straps of each rail stood 50 um apart and were 1.6 um wide. At 0.4 ohm a square this makes
  12.5 ohm a square for each rail, so the top of the grid hardly spread the current.
- The lowest VDD strap on M8 lay at y = 53 um, above the south macro row (y = 2 to 44 um). Those macros
  reached M8 through up to 50 um of M7 at about 1 ohm/um.
- Both rails had their bump rows at y = 28.8, 78.8 and 128.8 um, set from the die alone. For VSS these fell
  on M8 straps. For VDD they fell midway between them, 25 um of M9 away.
- A bump column was put on every M9 strap, so the rail whose first strap lay nearer the west edge got five
  columns (VSS, 75 points) and the other four (VDD, 60 points), none within 27 um of the west or east edge.

The power-grid stage now lays the M8 and M9 straps of both rails 1.6 um wide at a 5.4 um pitch for the pair,
1.1 um apart, just over the 1.0 um that wide metal needs. Each rail gets 0.4 x 5.4 / 1.6 = 1.35 ohm a square on each
top layer, and every macro has M8 straps of both rails across it. The bumps are two square arrays of 50 um
pitch, one for each rail, offset by 25 um in x and y and centred on the die with every 16 um pad inside it.
The die holds nine columns and six rows of such positions, so VSS has 5 x 3 = 15 bumps and VDD 4 x 3 = 12. A
pad lands on each M9 strap of its rail that lies wholly under it, and ``bumps.txt`` lists nine points along
each such strap, one strap width apart: 297 points for VDD and 351 for VSS. The sign-off configuration must
take its power sources from that file. With the outline frozen (run 006), straps and bumps no longer move.

Sign-off ``--only ir`` on the layout of run 010::

    PASS  ir  drop/VDD: 1.2474 % (at most 2), 8.73 mV at u_backend.u_prof[1].u_ram (219.412, 23.328)
              drop/VSS: 1.0099 % (at most 2), 7.07 mV at u_backend.u_score[0].u_ram (142.676, 134.304)

=======================  ==========================  ==========================
figure                   run full1                   run 010
=======================  ==========================  ==========================
drop VDD                 18.59% (130 mV)             1.25% (8.7 mV)
drop VSS                 3.58% (25.1 mV)             1.01% (7.1 mV)
bumps VDD / VSS          12 / 15 at 5 points each    12 / 15 at 297 / 351 points
M8 and M9 straps         1.6 um at 50 um a rail      1.6 um at 5.4 um a pair
power (workload, TT)     97.1 mW                     97.5 mW
=======================  ==========================  ==========================

The grid, routing, drc and lvs checks of sign-off passed on the new grid. The drop is below the 1.5% that we
aimed at, which leaves the rest of the 2% for the chip above. Current density is not judged by sign-off and
was not checked.
