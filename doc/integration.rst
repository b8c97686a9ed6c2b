Monarch-SAE integration notes
=============================

The seam alignment engine is handed to the chip as one hard block, ``sae_top``, of 225.774 by 157.680 um in ASAP7. It contains its 17 SRAM macros, its clock trees for core_clk and reg_clk, twelve scan chains and a power grid up to M9. The chip connects its signals at the die edge on M4 and M5, and its supplies to the block's M8 and M9 straps. Six levels are handed over: ``sae``, the base closure that signed off in run full3; ``sae_eco``, the same layout after the late kit update (release 1.0); ``sae_lp``, the ``sae_eco`` layout with each SRAM macro's clock gated by its access enable (release 1.1); ``sae_fast``, a new layout of ``sae_lp``'s RTL for a core clock of 1.2 GHz (release 1.2); ``sae_compact``, a new layout of the same RTL at 1.1 GHz in a die of 202.122 by 140.40 um with spare cells (release 1.3, below); and ``sae_metal``, the ``sae_compact`` layout with the CONTROL register made from its spare cells in metal only (release 1.4, below). The ports and registers are specified in the interface note (Monarch-SAE interface), and the arithmetic and floorplan in the specification (Monarch-SAE specification). Release 1.5 laid every level out again (run record 026). Where a table below names an earlier run, its figures are that run's; the current figures of each level are in the README's table, and ``make handoff`` writes the current views.

Views
-----

``make handoff`` writes the views of the six levels from their routed databases, and ``make handoff-sae``, ``make handoff-sae_eco``, ``make handoff-sae_lp``, ``make handoff-sae_fast``, ``make handoff-sae_compact`` or ``make handoff-sae_metal`` writes one. Each level's views go to ``build/handoff/LEVEL/`` under the level's name.

=========================  =================================================================  ==========
file                       contents                                                           estimate
=========================  =================================================================  ==========
``LEVEL.gds``              the merged GDS that sign-off reads                                 no
``LEVEL.lef``              abstract: signal pins, blockages by layer, VDD and VSS on M8, M9   no
``LEVEL_SS.lib``           timing model at SS 0.63 V 100 C, functional mode                   yes
``LEVEL_TT.lib``           timing model at TT                                                 yes
``LEVEL_FF.lib``           timing model at FF                                                 yes
``LEVEL.v``                netlist without fill, decap and tap cells                          no
``LEVEL.physical.v``       netlist with every cell and the supply connections                 no
``LEVEL_SS.spef``          parasitics, also ``_TT`` and ``_FF``                               no
``LEVEL_func.sdc``         functional constraints as the layout tool reads and writes them    no
``LEVEL_shift.sdc``        scan shift constraints, written the same way                       no
``LEVEL_pins.txt``         pin order: edge, order, pin, layer, x and y in um                  no
``LEVEL_changes.txt``      instances that the ECO changed (``sae_eco`` and ``sae_lp`` only)   no
=========================  =================================================================  ==========

Each Liberty view is written in a session that has only its own corner loaded, from that corner's SPEF and from a copy of the functional SDC without its ``set_driving_cell`` lines. Timing that passes through an SRAM rests on the macros' typical-only Liberty, with the derate of 10% that the SDC gives them, so the Liberty views are estimates. ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same. Voltage and temperature reach the views through the Liberty alone.

The written SDC files refer their port budgets to a register clock pin inside the block (``-reference_pin``). They serve flat timing with the netlist and SPEF. A top that uses the Liberty views instead takes the budgets from the clock tables below.

Ports and pin order
-------------------

Every signal pin is a 0.024 by 0.084 um shape on the die edge. West and east pins are counted from south to north, north and south pins from west to east. ``LEVEL_pins.txt`` gives each pin's position. No level moves a pin, and the levels' tables are the same.

===================  ======  =====  =======  =========================  ==============================
ports                edge    layer  order    span (um)                  note
===================  ======  =====  =======  =========================  ==============================
``dwb_*``            west    M4     1-69     y 44.412 to 78.588         valid, sof, frame, data[0:63], ready
``dwa_*``            west    M4     70-138   y 79.068 to 113.292        ready, data[63:0], frame, sof, valid
``csr_*``            north   M5     1-81     x 104.460 to 138.300       req, we, addr, wdata, ack, rdata
``reg_clk``          north   M5     40       x 120.924                  between wdata[24] and wdata[25]
``reg_rst_n``        north   M5     41       x 121.356
``map_*``            east    M4     1-67     y 44.700 to 113.004        ready, valid, last, data[0:63]
``core_clk``         south   M5     16       x 112.908                  middle of the south edge
``core_rst_n``       south   M5     12       x 107.724
``scan_en``          south   M5     14       x 109.404
``test_mode``        south   M5     15       x 111.036
``scan_in[k]``       south   M5     1-27     x 6.780 to 209.772         each chain's input beside its output
``scan_out[k]``      south   M5     2-28     x 15.996 to 218.988
===================  ======  =====  =======  =========================  ==============================

Port budgets
------------

Budgets are given in the SDC as input and output delays against the mean register arrival of the port's clock, so the neighbours' registers are taken to be clocked at that arrival. The minimum delay is 0 on every port. Every input is driven by a BUFx4_ASAP7_75t_R, and every output sees 4 fF, except ``map_valid``, ``map_last`` and ``map_data``, which see 10 fF.

=====================================  =========  ================  ================
ports                                  clock      functional        shift
=====================================  =========  ================  ================
``dwa_*``, ``dwb_*``                   core_clk   410 ps            3,000 ps
``map_*``                              core_clk   500 ps            3,000 ps
``csr_*``                              reg_clk    2,000 ps          3,000 ps
``scan_en``, ``test_mode``             core_clk   409 ps            3,000 ps
scan chains 0 to 10                    core_clk   409 ps            3,000 ps
scan chain 11                          reg_clk    2,250 ps          3,000 ps
=====================================  =========  ================  ================

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, and in the shift mode both are held at 1 and both clocks run at 10 ns.

Clocks
------

core_clk runs at 909 ps (1.1 GHz), and at 833 ps in level ``sae_fast`` (The speed grade, below). Its tree serves the flops, the clock gates and the macros' clock pins from the pin at the middle of the south edge, with 23 ps of skew. The dewarp engine and the map generator are built to the same insertion delay, which means their port registers must be clocked at the block's mean register arrival, because the budgets of 410 and 500 ps are taken from it. reg_clk runs at 5 ns, asynchronous to core_clk, and has a small tree over the register block. Both clocks run at 100 MHz in the shift mode.

======  ==========================  ==========================  ==========================
corner  core_clk mean arrival       core_clk latest pin         reg_clk mean arrival
======  ==========================  ==========================  ==========================
SS      228.2 ps                    256.9 ps                    99.2 ps
TT      169.5 ps                    191.4 ps                    75.3 ps
FF      137.1 ps                    157.7 ps                    62.2 ps
======  ==========================  ==========================  ==========================

The latest pin is the insertion check of ``make checks`` on the layout of run full3, in both modes, against the specification's cap of 350 ps. The mean arrivals are those that the budgets refer to, midway between early and late, as ``make check-handoff`` logs them from the same layout with its SPEF.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in their own domain. Each must be held low for at least 100 ns. They can be asserted together or alone, in any order.

- A core reset alone empties the intakes, strip slots, correlator, score banks and back end, and loses the frames in flight. ``dwa_ready``, ``dwb_ready`` and ``map_valid`` fall as the reset is asserted. The registers keep their values and are loaded again when the reset ends, and no frame starts until then.
- A register reset alone returns the registers to their reset values and drops a request in progress without an acknowledgement. ``csr_ack`` falls as the reset is asserted. Frames already started keep their settings.
- The first register request may be raised in the first reg_clk cycle after ``reg_rst_n`` rises. A window read raised within 8 reg_clk cycles after ``core_rst_n`` rises can still be answered with 0xDEAD0000.

The interface note (section Resets) gives the full behaviour.

Scan
----

==========  =========  ===================  =======================
chains      clock      flops a chain        ports
==========  =========  ===================  =======================
0 to 10     core_clk   945 or 946           ``scan_in[k]``, ``scan_out[k]``
11          reg_clk    243                  ``scan_in[11]``, ``scan_out[11]``
==========  =========  ===================  =======================

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` also passes both resets around their synchronizers and opens every clock gate. The reset synchronizers' flops are the only flops outside the chains. Both test inputs must be 0 in functional operation.

Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in straps of 1.6 um on M8 (east to west) and M9 (south to north), in VDD and VSS pairs every 5.4 um. The abstract gives them as the supply pins: 28 VDD and 29 VSS straps on M8, and 41 of each on M9. The block was signed off with its supply fed at the points where 16 um bumps, 50 um apart for each rail and offset by 25 um between rails, land on its M9 straps. The bump centres, in the block's coordinates, are:

====  ==================================================  ============================
rail  x (um)                                              y (um)
====  ==================================================  ============================
VDD   37.887, 87.887, 137.887, 187.887                    41.340, 91.340, 141.340
VSS   12.887, 62.887, 112.887, 162.887, 212.887           16.340, 66.340, 116.340
====  ==================================================  ============================

The specification's limit on static IR drop is 2% a rail, and the drops of the chip and the block add. The block measured 1.25% on VDD and 1.01% on VSS at its workload's power in run full3, from those bump points to its cells. We take 1.3% a rail as the block's share, which leaves 0.7% a rail for the chip, from its supply to the landing points on the block's M9 straps. Where the chip places its bumps elsewhere over the block, the block's drop must be measured again with the new points.

Routing
-------

Signals of the block use M1 to M7, and M8 and M9 carry power only. The abstract blocks M1 to M7 over the whole die, and blocks M8 and M9 everywhere except on the supply straps, which are pins. The top therefore routes no signal over the block. It joins its supplies to the M8 and M9 straps, or lands its bumps on the M9 straps as above.

The ECO level
-------------

Level ``sae_eco`` is the frozen layout after the kit update. The update withdraws the full-adder, half-adder and majority cells, the smallest XOR2 and XNOR2 and all SLVT flip-flops (the SLVT latches and clock gates stay), and it raises wire capacitance by 10% on M1 to M4 and by 6% on M5 to M7 (the specification, Late kit update). Its views are written the same way from ``build/sae_eco``, with the updated kit's Liberty (``make kit``) and extraction rules. A top that uses level ``sae_eco`` must time it with the updated kit too.

The ECO moves no macro, pin, bump, strap or outline, so the abstract, the pin order and the supply straps are those of the base. It replaces each withdrawn cell in place, repairs timing under the updated kit, and reroutes only the nets of the cells that it changed (the specification, ECO). Sign-off holds the ports, pins, pin order, outline, placement, clock tree and the layers V7 to M9 against the frozen database. The clock tree keeps every buffer, gate, flavour and place, since the base keeps its flip-flops out of SLVT and the ECO changes no cell of the tree or register on its leaves (the specification, ECO). The core clock's insertion delay rises by a few picoseconds:

======  ==========================  ==========================
corner  core_clk latest pin, sae    core_clk latest pin, sae_eco
======  ==========================  ==========================
SS      256.9 ps                    266.1 ps
TT      191.4 ps                    197.4 ps
FF      157.7 ps                    161.8 ps
======  ==========================  ==========================

The figures for ``sae_eco`` are the insertion check of ``make eco-checks`` on the layout of run eco-full2. The neighbours' registers are built to the base's insertion, and the port budgets count from the block's own mean arrival, so a top built to the base can take the ECO level by timing it again with the new views. The ECO level measured 1.25% of IR drop on VDD and 1.01% on VSS at 100.6 mW, within the block's share of 1.3% a rail.

``sae_eco_changes.txt`` is a copy of ``build/sae_eco/eco_changes.txt``, which the ECO's finishing step writes by comparing the final database with the frozen one. It has one row an instance, with the kind of change (added, rebuilt, resized, vt_swapped, moved, removed), the frozen and the ECO cell, and both placements in database units. Fill and decap cells are taken out before the ECO and placed again, and only their counts are given (``eco_changes.summary.txt``). On the layout of run eco-full2 it lists 7,758 added cells, 3,807 rebuilt, 35 resized, 285 Vt-swapped and 2 moved, and none removed.

The macro clock-gating level
----------------------------

Level ``sae_lp`` (release 1.1) is the ``sae_eco`` layout with each SRAM macro's own leaf buffer of the clock tree replaced in place by a clock gate (ICGx5) whose enable is the macro's access enable and whose test enable is ``test_mode`` (the specification, Macro clock gating). It is timed with the updated kit, as ``sae_eco`` is. For the chip:

- The abstract is the same. ``make handoff`` writes an abstract for ``sae_lp`` that equals the one of ``sae_eco`` but for the level's name, and the pin tables are equal. No macro, pin, bump, strap or outline moved.
- The timing views, the SPEF and the netlists are new, since 17 gates, 4 test-enable buffers and 193 hold buffers were added and 25 cells resized (``sae_lp_changes.txt``). The port figures moved by less than 2 ps against ``sae_eco``'s, and the core clock's least period is unchanged (892.6 ps at SS), because the gates sit on macro clocks only. The functional constraints are the same files.
- In test mode (``test_mode`` high) every gate is open, so scan shift and capture clock the macros every cycle as in release 1.0. In functional mode a macro is clocked only in cycles that access it.
- Estimates: the Liberty views, as for the other levels, since paths through a macro rest on its typical-only Liberty; and the power figure, which rests on the macros' Liberty. That Liberty charges every clock edge the same energy, so gating saves 48 mW of it here, where a compiled SRAM, which draws much less on an edge with its enable low, would save less.

``make check-handoff-sae_lp`` passed on the layout that ``make lp-gds`` builds from commit 7ff227a: every port figure at SS, TT and FF within 1.8 ps of the block, and a least core_clk period of 892.6, 649.0 and 525.1 ps (run record 018).

The speed grade
---------------

Level ``sae_fast`` (release 1.2) is a new implementation of ``sae_lp``'s RTL with core_clk at 833 ps (1.2 GHz), made under the updated kit from synthesis on (the specification, 1.2 GHz speed grade). Its cells, placement, clock tree and routing are new, while the outline, pins, macros, bumps and power grid are those of the other levels. It takes the place of ``sae_lp`` in a 1.2 GHz chip. For the chip:

- The abstract is the same. ``make handoff-sae_fast`` writes an abstract that equals ``sae_lp``'s byte for byte, and the pin tables are equal, on the release layout (run rel12, run record 021). Sign-off held its ports, pins, pin order, outline and the layers V7 to M9 against ``sae_lp``'s final layout.
- The timing views, the SPEF and the netlists are new. The Liberty views are written at 0.833 ns, each in a session with only its own corner loaded, from the level's functional SDC without its ``set_driving_cell`` lines, and with the updated kit. A top that uses ``sae_fast`` must time it with the updated kit, as for the ECO levels.
- The constraints are the level's own (``constraints/fast/func.sdc`` and ``shift.sdc``). The port budgets keep their values in ps (Port budgets, above), so the share inside the block is smaller: 306 ps on the map link and 396 ps on the strip streams. ``scan_en``, ``test_mode`` and scan chains 0 to 10 take 0.45 of the period, 375 ps. Crossings and the asynchronous resets are bounded at 833 ps. The shift mode is unchanged.
- The chains have the lengths of the table under Scan, but their flops and their order are this level's own, so scan patterns must be generated from this level's netlist.
- Estimates: the Liberty views, since paths through a macro rest on its typical-only Liberty, and the power figure, which rests on the macros' Liberty, as for ``sae_lp``.

The rebuilt clock tree has its own insertion. The mean clock arrivals that the port budgets count from are, in ps:

======  ===============  ===============  ===============  ===============
corner  core_clk,        core_clk,        reg_clk,         reg_clk,
        ``sae_lp``       ``sae_fast``     ``sae_lp``       ``sae_fast``
======  ===============  ===============  ===============  ===============
SS      236.1            271.9            100.3            102.3
TT      174.6            203.2            76.2             77.6
FF      140.5            164.5            62.9             64.0
======  ===============  ===============  ===============  ===============

The figures are those that ``make check-handoff`` logs from each level's layout and SPEF. core_clk arrives 35.6 ps later than in ``sae_lp`` at SS, 28.3 ps at TT and 23.8 ps at FF. The neighbours' port registers must be clocked at this level's arrival. A chip whose neighbours stay at ``sae_lp``'s arrival loses the difference at setup on the block's outputs and at hold on its inputs, and must be timed again with these views.

``make check-handoff-sae_fast`` passed in the release run rel12: every port figure at SS, TT and FF within 3.0 ps of the block. The worst setup path of the level at SS is the ``map_ready`` input, +36.9 ps in sign-off. The level measured 0.69% of IR drop on VDD and 0.83% on VSS at 54.46 mW in the same run, within the block's share of 1.3% a rail (run record 021).

The area derivative
-------------------

Level ``sae_compact`` (release 1.3) is ``sae_lp``'s function at 909 ps in a smaller die, for a chip that needs the engine in less silicon (the specification, Area derivative). It is a new implementation of the same patched RTL under the updated kit, with its own outline, floorplan, power grid, clock tree and 594 spare cells. It does not drop in for the other levels: the chip needs a new placement site for it. For the chip:

- The outline is 202.122 by 140.40 um (28,377.9 um2, 79.7% of the other levels' die), with the core 2.16 um inside each edge. ``make handoff-sae_compact`` writes its abstract (``sae_compact.lef``) with 25 VDD and 25 VSS straps on M8 and its pins.
- The ports are the same and stand on the same edges in the same order, on the same layers, as ``sae_lp``'s, so the chip's buses keep their order. Only the positions differ. ``sae_compact_pins.txt`` gives each pin's position:

  ======  =====  ===============================  ===============================
  edge    pins   ``sae_lp`` span (um)             ``sae_compact`` span (um)
  ======  =====  ===============================  ===============================
  west    138    y = 44.41 to 113.29              y = 44.36 to 96.06
  east    67     y = 44.70 to 113.00              y = 44.56 to 95.87
  north   81     x = 104.46 to 138.30             x = 101.15 to 117.71
  south   28     x = 6.78 to 218.99               x = 6.30 to 195.85
  ======  =====  ===============================  ===============================

- The constraints are the released ``func`` and ``shift`` files, so the port budgets, the crossings and the shift mode are those of ``sae_lp``. The timing views are written at 0.909 ns with the updated kit, each in a session with only its own corner loaded, and a top must time the level with the updated kit, as for the ECO levels.
- The power grid is laid out again for the outline: the same layers and straps, and a bump array at a 50 um pitch for each rail, 8 bumps for VDD and 12 for VSS, whose feed points the level's grid stage writes.
- The chains have the lengths of the Scan table only in count: chains 0 to 10 hold 950 or 951 flops and chain 11 holds 245, spare flops included, so scan patterns must be generated from this level's netlist.
- The spare list (``sae_compact_spares.txt``) names each of the 594 spare cells with its cell, the lower-left corner of its place in um, its orientation and, for a flop, its clock. They stand in 54 groups of INVx2, INVx4, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, an SDFHx1 scan flop and a TIELOx1 that ties the group's logic inputs and the flop's data input low, every row site within 12.85 um of a group. The flops are already in the chains and on the clock tree: the two groups in the north channel under the register port on reg_clk, the others on core_clk. A metal-only ECO takes a spare by cutting its inputs from the tie net and wiring its pins, and must leave a flop on a chain of its own clock.
- Estimates: the Liberty views, since paths through a macro rest on its typical-only Liberty, and the power figure, which rests on the macros' Liberty, as for ``sae_lp``.

The rebuilt clock tree has its own insertion. The mean clock arrivals that the port budgets count from are, in ps:

======  ===============  =================  ===============  =================
corner  core_clk,        core_clk,          reg_clk,         reg_clk,
        ``sae_lp``       ``sae_compact``    ``sae_lp``       ``sae_compact``
======  ===============  =================  ===============  =================
SS      236.1            238.3              100.3            72.6
TT      174.6            174.9              76.2             53.3
FF      140.5            139.7              62.9             42.9
======  ===============  =================  ===============  =================

The figures are those that ``make check-handoff`` logs from each level's layout and SPEF. core_clk arrives within 2.2 ps of ``sae_lp``, and reg_clk about 20 to 28 ps earlier, over a register block that now lies in the channel under its pins. ``make check-handoff-sae_compact`` passed on the layout of commit 8b33154: every port figure at SS, TT and FF within 3.0 ps of the block (run record 022). The release run rel13 of release 1.3 (commit 0b0cc4c, the same layout by checksum) passed ``make check-handoff`` for the five levels with the same mean arrivals, and its spare list equal by checksum to the one that the finish stage wrote (run record 023).

The metal-only ECO
------------------

Level ``sae_metal`` (release 1.4) is the routed ``sae_compact`` with the CONTROL register and its edge-low flag made from spare cells, in metal only (the specification, Metal-only ECO). It drops in for ``sae_compact``: the chip keeps that level's placement site, bumps, supply connection, clock balance and scan chains, and only the masks from V1 up change. For the chip:

- The abstract (``sae_metal.lef``) equals ``sae_compact.lef`` byte for byte, and so do the pin positions. ``make check-handoff-sae_metal`` compares the two.
- Software reads CAPABILITY 0x5AE0_3010 (REVISION 1) and finds CONTROL at 0x00A. At reset EDGE_LOW is 0, and the block then behaves at its streams and map link exactly as ``sae_compact`` (the interface note).
- The mean clock arrivals are ``sae_compact``'s within 0.3 ps, and every port figure of the dewarp streams and the map link within 0.3 ps (the largest, ``dwb_ready``'s latest change at SS, +0.3 ps; ``dwa_ready``'s +0.1 ps), so a top balanced to ``sae_compact`` needs no change. The level's route keeps the change's new wires off the nets of those ports' paths, since their coupling alone moved ``dwa_ready`` by 1.1 ps on a layout routed without that rule (run record 027). The register port's setup time at its pins rises from 763.3 to 950.0 ps at SS (433.0 to 514.7 ps at FF), and its latest output change from 479.7 to 526.0 ps, since its address and data now also reach the register through the spares; reg_clk has 5 ns, and the port budget is met with the slack that sign-off reports.
- The level's scan chains are ``sae_compact``'s, with eight of their spare flops now holding the new registers, so scan patterns must be generated from this level's netlist.
- The change list (``sae_metal_changes.txt``) names each of the 53 used spares with its cell, the gate or register of the patch that it implements, the statement, and the nets on its pins. The remaining spare list (``sae_metal_spares.txt``, 541 cells) has the format of ``sae_compact``'s, for a later metal-only ECO. The mask-change list (``sae_metal_masks.txt``) gives each GDS layer that differs from ``sae_compact``'s with its area of change: V1 to V6 and M2 to M7, none below V1.
- Estimates: the Liberty views and the power figure, as for ``sae_compact``.

On the level's current layout (commit c1c4cb7, run record 027), ``make check-handoff`` passed for the six levels. For ``sae_metal`` it found the abstract equal to ``sae_compact``'s byte for byte, the mean clock arrivals and the port figures within 0.3 ps of ``sae_compact``'s at SS, TT and FF apart from the register port, and the views within 3.0 ps of the block.

Rebuilding
----------

============================================  ==========================================================
command                                       result
============================================  ==========================================================
``make gds``                                  level ``sae`` from synthesis to GDS in ``build/sae``
``make eco-gds``                              level ``sae_eco`` on the frozen database, in ``build/sae_eco``
``make lp-gds``                               level ``sae_lp`` on the ``sae_eco`` database, in ``build/sae_lp``
``make fast-gds``                             level ``sae_fast`` from synthesis to GDS in ``build/sae_fast``
``make compact-gds``                          level ``sae_compact`` from synthesis to GDS in ``build/sae_compact``
``make metal-gds``                            level ``sae_metal`` on the ``sae_compact`` database, in ``build/sae_metal``
``make handoff``                              the views of the six levels (``handoff-sae`` and so on)
``make check-handoff``                        the read-back check of the six levels (``check-handoff-sae`` and so on)
``make check-handoff-negative LEVEL=sae``     the read-back check on two bad views, which must fail
============================================  ==========================================================

Each view step is a layout tool session of a few seconds at ``FLOW_THREADS=4``. The views are written again on every call, from the level's final database as it stands.

Read-back check
---------------

``scripts/check_handoff.tcl`` reads the views as the chip would. For each corner it builds a top with one instance of ``sae_top``, links it with the abstract, that corner's Liberty view and the kit's cells of the same corner for the input drivers, and applies the functional SDC. A second session reads the block's routed database with its SPEF at the same corner and the same SDC. Both sides refer the port budgets to the clock at the block's clock pin, because the top cannot find the mean register arrival inside a timing view. For each interface it compares:

- ``setup`` and ``hold``: how long before and after the clock edge at the clock pin the worst input of the interface must be steady, clock uncertainty included
- ``out_max`` and ``out_min``: the latest and earliest change of an output after that edge
- ``min_period`` of core_clk: the period less the block's worst setup slack between registers and macros

A view fails where it differs from the block by more than 3 ps. The views' tables are interpolated between slews and loads, and on the base no figure differed by more than 1.9 ps. The faults that the check must find are larger. A clock driver counted into every arc is worth about 25 ps on ASAP7, and a view written with another corner loaded takes that corner's figures.

The figures of the views for level ``sae``, from ``make check-handoff`` at commit 4bc6853 on the layout of run full3, are in ps:

=========  ======  ========  ========  ========  ========
port       corner  setup     hold      out_max   out_min
=========  ======  ========  ========  ========  ========
``dwa_*``  SS      113.7     142.2     458.8     391.7
``dwa_*``  TT      82.4      117.0     320.3     276.6
``dwa_*``  FF      66.7      103.1     242.3     210.7
``dwb_*``  SS      107.0     135.8     459.3     379.4
``dwb_*``  TT      76.3      113.5     327.5     278.5
``dwb_*``  FF      64.1      101.6     253.6     220.3
``map_*``  SS      116.0     143.8     470.7     350.2
``map_*``  TT      81.3      115.4     337.3     252.1
``map_*``  FF      64.4      101.0     262.5     197.1
``csr_*``  SS      797.5     48.7      361.6     238.7
``csr_*``  TT      577.0     40.4      245.1     170.5
``csr_*``  FF      454.8     36.8      180.9     130.9
=========  ======  ========  ========  ========  ========

==================================  ======================  ======================  ======================
result                              SS                      TT                      FF
==================================  ======================  ======================  ======================
core_clk min_period, ``sae``        860.4 ps                624.7 ps                507.4 ps
core_clk min_period, ``sae_eco``    892.7 ps                649.0 ps                525.1 ps
largest difference, ``sae``         1.9 ps                  1.8 ps                  1.6 ps
largest difference, ``sae_eco``     1.8 ps                  1.6 ps                  1.5 ps
==================================  ======================  ======================  ======================

Both levels' rows come from ``make check-handoff`` in the release run of release 1.0 (commit 854f798), on the layouts that its ``make signoff`` built and signed off. Run record 017 repeated ``make handoff check-handoff`` at commit 846413c, on the same layouts by checksum: both levels passed with the same figures, but for the ECO level's minimum period at SS, 892.6 ps. The ECO level's minimum period is longer by the updated kit's slower cells and wires, and stays below the 909 ps period.

We saw the check fail twice with ``make check-handoff-negative``:

- A fast view written with the slow corner loaded beside it gave a core_clk minimum period of 860.4 ps against the block's 507.4 ps, and the comparison failed on that figure alone. Its port arcs were right.
- The abstract as the layout tool first writes it, with its supply pins on M9 only, failed the check that VDD and VSS reach both M8 and M9.

A view written from the SDC with its ``set_driving_cell`` lines came out the same, byte for byte, as the one without them, so that fault could not be shown with this layout tool. The tool notes (Tools, Hand-off views) give what the layout tool does with drivers, corners and derates when it writes a view.

Not checked by us:

- the abstract in a placement and routing run of a top, and its GDS against the abstract's pins
- the written SDC files, which the read-back check does not read
- the physical netlist against the GDS
