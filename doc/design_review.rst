Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. Each finding below came with a failing case, and the plan was fixed before the RTL was written. A second set of cases (S1 to S3) was raised later from a reading of the plan and the requirements, and was settled in the specification before the units concerned were built. Each row names the bench run or flow run that covers it. Bench runs are named by their plusargs, as the bench notes (Top-level testbench, Runs) list them.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The B window shifts two samples a cycle, but all LANES+1 samples change at a column, pass or sector change. Refilling them two at a time costs 9 of every 32 cycles, 4,592 cycles a sector, and misses the throughput goal by 28%.
     - high
     - The first three words of the next column are fetched into a second buffer and the window loads from it in one cycle.
     - ``test=workload`` (sector_cycles), and ``test=registers``, whose white-noise strips put the peak of each sector on a different lane, candidate and lane group, so a wrong window sample changes a peak score.
   * - R2
     - At N = 512 and K = 16 the back end takes about 9,400 cycles while the two score banks cover about 7,100, so the correlator stalls. K had no bound.
     - high
     - K is 0 to 31. The peak fit writes through a four-entry measurement FIFO, and each score bank keeps its own best candidate, so FIFO and banks cover six sector times, more than the 17,500 cycles at N = 512 and K = 31.
     - extra bench ``sae_tb_long`` at N = 512, K = 31, back to back.
   * - R3
     - Each intake sampled the configuration at its own ``sof``. A write of N between the two lenses' ``sof`` beats gives them different N for one frame.
     - high
     - One descriptor a frame, captured at the first ``sof`` of either lens, shared by both intakes and the back end.
     - ``test=config``: a write of N between the two ``sof`` beats, and settings written while lens A leads by two frames.
   * - R4
     - h was one flag cleared by a change of N, so a frame lost its history to the next frame's ``sof``. With ``map_ready`` low the next frame's filter could overwrite the profile before this frame had left.
     - high
     - h is decided in frame order when the filter starts. The back end takes frames strictly in order, and a filter starts only after the previous frame's last beat and history write.
     - ``test=config``: a change of N between back-to-back frames, and ``map_ready`` held low across both frame boundaries.
   * - R5
     - With an update latency of five cycles or more, a half-sweep reads neighbours that the previous half-sweep has not yet written, and the result differs from the model.
     - high
     - A half-sweep, the first sweep and the output each start only when every write before them has completed.
     - ``test=limits`` with K of 0, 1, 2 and 31 at N = 16, and ``sae_tb_long`` (``test=long`` at N = 512 with K = 31, ``test=change`` with K of 1 and 2).
   * - R6
     - Flops behind a closed clock gate never see their synchronous reset, so ``map_valid`` can stay 1 after reset from a random start.
     - high
     - Every clock gate is forced open while its domain's reset is asserted, and each reset's minimum length covers the deepest pipeline.
     - sign-off gate-level runs from random starts and all ones, and the four-state reset simulation.
   * - R7
     - After a completed macro read both toggles are 1. A reset of one domain alone clears one end only, so a phantom read is queued and the next read is acknowledged at once with stale data.
     - high
     - Each reset is synchronized into the other domain and clears both ends of every crossing. A window read during a core reset is answered at once with a fixed value and an error flag. The core reloads the configuration after either reset.
     - ``test=core_reset``, ``test=reg_reset`` and ``test=resets`` (each reset alone and both together at 100 ns, started in successive cycles of a register write and a window read crossing, with an access in the first cycle after it).
   * - R8
     - The kit update withdraws SLVT flops and the adder cells and adds wire capacitance. A base closed at +10 ps would miss after the swap alone.
     - medium
     - The base closes with at least +30 ps of setup at SS and at most 335 ps of insertion.
     - sign-off of level ``sae_eco`` (run records 015 and 019: the base closed at +47.0 ps of setup at SS with 256.9 ps of insertion, and the ECO level held +27.0 ps with 266.1 ps).
   * - R9
     - The stage budget counted the data-path derate only. With the clock-path derate a stage across the macro field has about 705 ps, and a trial netlist at -45 ps with ideal clocks lands near -70 ps after the tree.
     - medium
     - Budgets of 705 ps across the field and 725 ps local, and a trial target of -20 ps at placement with ideal clocks.
     - placed timing at SS in runs/.
   * - R10
     - The kit's SRAM model ORs each write into the old word, so own simulations see corrupted slots, scores and profiles.
     - medium
     - A corrected model of each macro stands behind the wrappers and is named as the macros' model.
     - tests/sram_rewrite_tb.sv (write, rewrite, read back), seen to fail on the kit's model.
   * - R11
     - The filter reads one sector and writes one back each cycle, both on their sector's parity macro. With an even read-to-write latency both land on the same single-port macro.
     - medium
     - An odd read-to-write latency, so reads and writes alternate macros. Window reads of the measurements wait for the walk to end.
     - ``test=limits`` and ``test=framing`` at N = 16, and ``sae_tb_long`` at N = 512.
   * - R12
     - With a 200 um core the south row leaves about 13 um for each channel. Rows under 14 um beside a macro get no taps, and those channels hold the macros' hold buffers.
     - low
     - A core of about 216 x 148 um gives channels of 16 um or more, and taps are placed by script in every row beside a macro.
     - the floorplan check in CI and sign-off's placement check.

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - In a run of flat sectors every score is 0, the tie goes to address 0, and each flat sector measures radial -16 and tangential -3. A textured sector among eight flat ones is then replaced by a median of -16.
     - high
     - A weak sector (flat, below the floor, or confidence 0) takes the last non-weak displacement of its frame, in processing order, before filtering, and is flagged. The median then never sees a search-edge position from a featureless sector.
     - ``test=limits``: one textured sector between two runs of four flat sectors keeps its own displacement.
   * - S2
     - After a core reset alone, lens A can restart at frame f+2 and lens B at frame f+1. Each stream is framed correctly, so no error is flagged, but every later sector pairs images of different frames.
     - high
     - Each stream carries a two-bit frame number with ``sof``. After a core reset both intakes wait at ``sof``, and the older lens's frame is dropped until the numbers match. A later mismatch is counted and flagged.
     - ``test=core_reset``: the two streams restart at different frames.
   * - S3
     - After a core reset alone a waiting ``sof`` captures the core's reset copy of the configuration before the reload arrives. After a register reset alone the core keeps the old N while the registers read the default.
     - high
     - The configuration is reloaded after either reset, and no ``sof`` is accepted until the load has completed. Frames already started keep their descriptor.
     - ``test=core_reset`` and ``test=reg_reset``.
   * - F1
     - A frame whose first ``sof`` falls within 20 core_clk plus 4 reg_clk cycles after a configuration write's acknowledge must take the old or the new configuration, never a mix, but the bench kept every ``sof`` clear of that interval. A sweep count K loaded ahead of the other fields in the register unit's crossing (a surviving mutant) passed every run.
     - medium
     - Tests added, design unchanged. The long bench writes SECTORS, WEIGHTS, OUTLIER, FLOOR and SWEEPS back to back and takes the next frame's first ``sof`` in each core cycle from 3 before the last acknowledge to 3 beyond the interval. Each frame must match the register state after one of the writes that its timing allows, and the case generator asserts that every mix of old and new fields gives its own map output.
     - ``test=crossing`` in ``sae_tb_long``, which catches the K mutant at 7 to 9 core cycles after the acknowledge.
   * - F2
     - Two more mutants survived every run: the correlator's prefetch flag held at 0, and the register unit's snapshot condition held at 1.
     - low
     - Tests added, design unchanged. Neither changes a value at a port under the interface note's rules: they move only the correlator's restart after a back-end hold (and the strip readies meanwhile) and the age of a snapshot within its 64 reg_clk cycles, and the snapshot mutant is equivalent at the ports at the interface clocks. An assertion bench binds checkers into the register unit and the correlator: a snapshot copy only after every request since the link reset has its answer back, on core words that are stable, and no strip read while a prefetched column waits for a score bank. The bench notes (Top-level testbench, Handshake assertions) give the rules and the argument.
     - ``make bench-assertions`` (``tests/handshake_tb.sv``), which fails on each mutant (``make bench-assertions-negative``). Sign-off's draw still counts both as survivors, because its benches may not reach inside the design.

Release 1.1: macro clock gating
-------------------------------

The change of level ``sae_lp`` (the specification, Macro clock gating) was reviewed against the requirements and the plan before it was built. Each finding has a row here, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - An x1 gate on a macro clock pin. The project's clock-gate wrapper uses ICGx1, and a macro's clock pin is 25 fF. At that load an ICGx1 gives about 151 ps from CLK to GCLK at SS against the BUFx12 leaf's 45 ps, so the macros' insertion would move from at most 266 ps to about 340 to 380 ps at SS (cap 350 ps), the clock-pin slew at TT to about 200 ps (limit 60 ps), and the capture clock at about 1,130 macro input pins about 48 ps later at FF, where hold slack is near +10 ps. A gate placed after the kept leaf is worse.
     - serious
     - Each macro's own leaf buffer is replaced in place by an ICGx5, on the leaf's input and output nets, so the macro keeps its insertion and slew. The RTL wrapper keeps the x1 gate, since equivalence ignores drive strength. The enable is then checked at the leaf's input, ahead of the macro's own check of ``ce_in``, so the ``ce`` paths were timed against the gates before repair (run record 018).
     - the own insertion check in both modes at SS, TT and FF, sign-off's clock-pin slew and hold checks, and the gate-structure check ``make lp-check-gates``.
   * - L2
     - The stated macro figure was given as 22.5 mW. It is 23.5 mW: 13 macros of 256x64 at 1.5 mW and 4 of 256x32 at 1.0 mW.
     - minor
     - The run record's power table uses 23.5 mW. The power goal is unaffected.
     - run record 018, power table.

The same review found these sound, to be confirmed by the runs: about 52 mW expected; every access, the register window reads included, raises ``ce``, so gated macros behave as in release 1.0; an unknown ``ce`` still marks the model's array unknown; ``test_mode`` opens the gates in shift and capture, as release 1.0 clocks the macros every cycle. Run record 018 gives what the runs showed.

Release 1.2: 1.2 GHz speed grade
--------------------------------

The speed grade ``sae_fast`` (the specification, 1.2 GHz speed grade) was reviewed against the requirements, the plan and the level's locked limits before it was built. Each finding has a row here, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``map_ready`` has 833 - 500 - 27 = 306 ps from its pin to the first flop. Release 1.0's worst path there, into ``u_map_out.buffer_count`` at +47.0 ps, took about 335 ps of a 909 ps period, so by the plan's figures it would miss by about 29 ps at SS. The pin and its 500 ps budget are frozen, and the plan gave SLVT and the RTL fallback to the lane products only.
     - serious
     - The map output was to sit against the east pins and the path to get SLVT, sizing and a buffer tree for its fanout, with an RTL patch (``map_ready`` feeding only the output register's load enable, the ring's count taken from a registered copy) kept for a trial that still showed it short. The trial at global placement gave ``map_ready`` +77.7 ps with ideal clocks, so no RTL patch was made. The map output's place at the east edge and the SLVT and sizing on the path came from the flow's timing-driven placement and repair, with no setting of their own.
     - the trial's port paths by class at SS (``map_ready`` +77.7 ps, map outputs +85.0 ps) and sign-off's slack and port checks in the release run rel12, where ``map_ready`` into ``u_map_out.buffer_count[1]`` is the worst core_clk path at +36.9 ps and the map outputs keep +105.2 ps (run records 020 and 021).
   * - G2
     - The scan ports are frozen, so the level keeps release 1.0's 12 chains. The two-stage lane product would add 1,381 core_clk registers, about 1,070 flops a chain, beyond the "about 1,000" that the chain check holds.
     - minor
     - The level's own chain check holds the 12 chains, one clock each and balanced, and reports their lengths. The fallback was not taken, and the chains are 945 or 946 flops on core_clk and 243 on reg_clk.
     - the level's scan shift and chain check (``make fast-checks``).
   * - G3
     - The outline is frozen. A netlist synthesized at 833 ps without the withdrawn adder cells is larger and no longer starts at 52% utilization, so the floorplan check of the released levels would fail, or would have to be dropped.
     - minor
     - The 52% sized the outline at RTL freeze. The level keeps the outline, and its own floorplan check reports the starting utilization, 54.73%, instead of comparing it with 52%.
     - the level's floorplan check (``make fast-checks``).
   * - G4
     - The plan let a macro move with a reason, while the own check held the macro places equal to ``sae_lp``'s.
     - minor
     - No macro moves at this level.
     - the level's floorplan check, which holds every macro's place and orientation equal to ``sae_lp``'s (``make fast-checks``).
   * - G5
     - The plan turned down an ECO on a gap of 76 ps, while ``sae_lp`` read at 833 ps was put at about -49 ps, a gap of 49 ps.
     - minor
     - Reason restated. Every path within 76 ps of critical at 909 ps would need work on a placement made for 909 ps, through the gate chains into which the kit-update ECO rebuilt the adders in place. ``sae_lp``'s routed layout read at 833 ps with its own SPEF gives -59.6 ps at SS, 433 endpoints below zero and 1,601 below +76 ps. The level states its own insertion, chains and utilization, which an ECO would have kept.
     - ``make fast-period-gap`` (``build/sae_fast/period_gap.txt``) and the trial's timing by path class (run record 020).
   * - G6
     - A rebuilt clock tree can land at another insertion than ``sae_lp``'s, while the port budgets count from the mean clock arrival on the premise that the neighbours are built to the same insertion.
     - minor
     - The integration notes give this level's mean core_clk arrival at each corner beside ``sae_lp``'s: 271.9, 203.2 and 164.5 ps at SS, TT and FF in the release run against 236.1, 174.6 and 140.5 ps.
     - the hand-off read-back of the level (``make check-handoff-sae_fast``), which logs the mean arrival of each corner and passed with every figure within 3.0 ps of the block (run records 020 and 021).

The same review found these sound, to be confirmed by the runs: the stage budget of about 640 ps of logic and wire, the macro read stage of about 490 ps, the dewarp ports' 396 ps, the power estimate of about 55 mW against 60.0 mW, IR drop, the limits file and the cycle budgets, which do not depend on the period. At the trial the lane products, the macro read stages and the dewarp inputs kept +24.9, +125.3 and +57.6 ps at SS with ideal clocks. The release run rel12 gave SIGNOFF PASS with 54.46 mW at the workload, 0.83% of IR drop on the worse rail and +36.9 ps of setup at SS (run record 021).

Release 1.3: area derivative
----------------------------

The area derivative ``sae_compact`` (the specification, area derivative) was reviewed against the requirements, the plan and the level's locked limits before it was built. Each finding has a row here, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan's 48% to 60% logic density averages over the channels, which it also keeps for taps and hold buffers. In a core of 197.8 by 136.08 um the band between the rows is 10,301 um2. With no logic in the nine channels (about 6,050 um2) it starts near 77% and ends above 90%, where the released band ended near 56%. A wider core gives no relief, because two rows with 16 um channels already need the whole width.
     - serious
     - The trial reports the density in the band and in each channel beside the average, and the channels take logic (the register block, bank control and hold buffers) at the same density as the band. The fallbacks were, in order, logic into the channels, channels toward the 14 um tap floor, and another macro arrangement, with the die goal kept and a miss after three attempts listed as open. The first outline needed none of them.
     - the trial's density and global route (``flow/compact_trial.tcl``): after placement repair the band at 61.3%, the channels at 58.2 to 62.3%, no overflow (run record 022).
   * - C2
     - The locked throughput goal scales with the lane count, and the lane goal accepted 8 to 16, so a build at LANES 8 (7,168 cycles a sector) would pass both while the derivative is the same engine at 3,584 cycles. Congestion in the lane band makes 8 lanes the tempting relief.
     - serious
     - The level's locked limits hold ``bench_lanes`` at exactly 16, and the level builds LANES 16.
     - sign-off's goals on the bench figures (run record 022).
   * - C3
     - The plan said "every target of the requirements", but 52% starting utilization needs a core of about 35,500 um2 with this netlist, more than the released one. The derivative starts near 69% by design.
     - serious
     - The plan and the README say that the die-area goal replaces the 52% rule for this level only. The floorplan check reports the starting utilization (68.81%) and holds it to the level's planned 68.5% within one point, and holds the core to the level's settings.
     - the level's floorplan check (``make compact-checks``).
   * - C4
     - The plan's example width of 197.8 um is not a whole number of 0.054 um sites, and 3,662 sites (197.748 um) are 12 nm short of the eight-macro row at 16 um channels.
     - minor
     - The core is 3,663 sites (197.802 um). The row's three back-to-back spaces of 72 nm, which keep the macros' pins on M5 tracks, take 216 nm more, so its channels come to 15.86 to 15.96 um, above the 14 um tap floor. The level's channel minimum is 15.8 um, and the row takes no halo on its outer sides.
     - the level's floorplan check (macro rows, channels, taps beside macros) and sign-off's macros check.
   * - C5
     - Every spare flop was on core_clk, so a metal-only fix in the register block would put a reg_clk flop on a core_clk chain and off the reg_clk tree's balance.
     - minor
     - The spare groups in the north channel under the register port, where the register block lies, hold a reg_clk scan flop on the reg_clk chain, and the others a core_clk one.
     - the spare-cell check (clocks and chains) and the scan shift check (``make compact-checks``).

Release 1.4: metal-only functional ECO
--------------------------------------

The metal-only ECO ``sae_metal`` (the specification, Metal-only ECO) was reviewed against the requirements, the plan and the level's locked limits before it was built. Each finding has a row here, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The released register test fails at this level. It expects CAPABILITY 0x5AE0_1010, writes all ones to 0x00A as an unused address and expects 0, and so leaves EDGE_LOW at 1 before it plays the locked ``registers`` case. "With EDGE_LOW 0 every port sees release 1.1's behaviour" was false for the register port.
     - serious
     - The streams and the map link keep release 1.1's behaviour, and the register port differs in REVISION and CONTROL. The bench takes the level's revision from the define ``SAE_REVISION`` in the level's design file, never from the design. At revision 1 the register test expects 0x5AE0_3010, checks 0x00A as a one-bit field and writes it back to 0 before any frame; at revision 0 it checks as released.
     - ``make metal-bench`` (the twelve main runs at revision 1 and ``test=edge``), ``make metal-bench-negative`` (the revision-1 register test fails on the released RTL), sign-off's bench and gate simulation of ``sae_metal``.
   * - M2
     - The router's incremental route moves neighbouring wires and the clock trunks, whatever their wire type or marks. The clock arrivals would shift on a level with under 10 ps of hold at FF, hold could then be mended only from spare buffers, and the chip's balance to the handed-over arrivals would break. Sign-off's clock-tree comparison looks at cells, places and sinks only.
     - serious
     - Only the changed nets are routed. Every other net is held as special wiring while its own wire is detached, and gets that wire back after routing. ``flow/metal_held_wires.py`` checks that every other net's DEF wiring is unchanged. Sign-off's [frozen] table freezes M1 to M9 and V1 to V8, and its except list names exactly the changed nets. The changed nets keep twice the least spacing, and stay off the nets of the port paths that the hand-off compares: each such net's held copy is widened by two tracks on its layer and the layers above and below while the router runs. Twice the spacing alone left ``dwa_ready`` 1.1 ps late at SS on the repaired design (run record 027).
     - sign-off's frozen check, ``make check-handoff-sae_metal`` (arrivals and port figures against ``sae_compact`` within 1 ps, apart from the register port), run records 024 and 027.
   * - M3
     - The estimate of 30 to 40 gates was low. A spare flop has no enable, no reset and only QN, so each of the eight new flops needs a hold mux with the reset folded in, and there are two address decodes: about 55 gates. The north gap holds only 18 spare gates, so the register side must also draw on the neighbouring groups.
     - minor
     - The gate list reuses nets of the routed netlist that already carry the decodes, enables and resets (the address decode of ``csr_addr[11:4]``, the register load, the held bus's send and the core copy's load, the snapshot load, the descriptors' clock-gate enables, the edge flags), and so needs 42 gates and the 8 flops. The spare table gives each spare's distance from its target and to the farthest cell it joins.
     - the spare table (``eco/sae_metal_spares.txt``, ``make metal-spare-table``), run record 024.
   * - M4
     - New core_clk flops written as bits of a clock-gated register would not match spare flops on ungated leaves, which [frozen] clock_tree keeps; and the spare stage marks the logic spares and their tie nets do-not-touch.
     - minor
     - The patch writes the new flops as enable flops on the free-running clock. The connection stage clears the do-not-touch mark of each used spare and of its group's tie net before it reconnects them.
     - the equivalence proof of the routed netlist (``make metal-checks``), sign-off's equiv and frozen clock_tree.
   * - M5
     - Two selection hazards. The flop that receives the crossing from reg_clk must not be a spare flop that ends a scan chain, and the spares that join the reset cones add load to shift mode's reset paths, which failed the first area-derivative layout by 259.5 ps and can no longer take a new cell.
     - minor
     - The spare table traces each spare flop's QN to the scan outputs and keeps the receiver (``cfg_control``) off the ten that end a chain. It times shift mode at SS on the area derivative's parasitics through each reset net that the change joins before choosing: the least slack was +265.2 ps.
     - the spare table's reset report (``build/sae_metal/reset_paths.txt``), sign-off's crossings and slack in shift mode.

The same review found these sound, to be confirmed by the runs: CAPABILITY 0x5AE0_3010 from the RTL's constant; 594 spares in 54 groups of 11, with exactly two reg_clk flops and 52 core_clk flops; the two plus six flops against the held bus, the core copy, the snapshot and the four descriptors; the descriptor read by the sector's tag; the low flag reaching the filter's weak test, the solve's weight, the map beat and the model; resets and reloads, writes during a frame, frames in flight with different settings, scan shift and capture with used spare flops; the crossing schemes; and the locked goals, since the frozen check gives all four cell figures.

Repair of frame pairing, reset handshakes and the kit update
------------------------------------------------------------

Three faults were found in the released levels after release 1.4, each with a failing case. The fixes change the RTL, the constraints and the kit script, so every level was laid out again (run record 026). Each row names the test that failed on the released design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An intake took a ``sof`` beat into its buffer even when the frame could not start (slots full, or waiting for the other lens after a core reset), and a core reset emptied the buffer. With N = 16, lens A one frame ahead and a reset, lens A came out two frames ahead, the two-bit numbers read lens A as the older lens, and every later frame paired lens A's frame f + 4 with lens B's frame f with ferr 0. Repeated resets while a lens waited, and a one-beat short frame, did the same.
     - serious
     - The intake raises ready only for a beat that it has seen waiting at the port, and takes a ``sof`` beat only when its frame can start at once. A ``sof`` that must wait stays at the port, so a reset loses only started frames and one lens leads by at most one frame when the pairing runs. The settings are taken when the first ``sof`` arrives at the port, as the released design took them into its buffer.
     - ``test=core_reset`` (cases ``pairing_slots`` and ``pairing_resets``) and ``test=framing`` (case ``pairing_short``).
   * - R2
     - The strip readies, ``map_valid`` and ``csr_ack`` were flops with a synchronous reset. A beat or an acknowledgement still moved at the first clock edge after an asynchronous reset assertion, 300 ps after a core_clk edge or 1.7 ns after a reg_clk edge.
     - serious
     - Each output is gated with its domain's reset synchronizer output, which falls with the assertion. The constraints time the assertion through the synchronizers' clear arcs. The core reset's paths to the three core outputs keep the one-period bound with the output delays counted. The register reset's path to ``csr_ack`` has a setup false path, since its 2.0 ns output delay exceeds that bound.
     - The bench's reset monitors in every run, the reset sweeps of ``test=resets`` and the map-phase reset of ``test=core_reset``.
   * - R3
     - The kit script withdrew the whole SLVT sequential library, also its six latches and ten clock gates, which the update keeps. With the gates kept, sign-off's frozen clock tree of ``sae_eco`` still found 3,011 changes, because the start's 264 SLVT flip-flops have no Liberty under the updated kit and read as tree cells.
     - medium
     - The kit withdraws only the SLVT flip-flops. The base keeps its flip-flops out of SLVT, so the ECO changes no register on the clock tree's leaves, and the frozen clock tree passes.
     - ``make check-kit`` and ``make check-kit-negative``, sign-off's frozen check of ``sae_eco``.
