Monarch-SAE specification
=========================

The seam alignment engine (SAE) measures, for each angular sector of the overlap ring of a back-to-back 360-degree camera, how far lens B's image lies from lens A's. It correlates a 64 by 8 lens-A strip against a 96 by 8 lens-B strip over 32 radial and 7 tangential candidates, fits the correlation peak to a subpixel displacement, rejects outliers with a 9-tap running median around the ring, and solves a smooth displacement profile that it streams to the projection-map generator. It is one flat ASAP7 block, ``sae_top``, with a 1.1 GHz core clock, 17 SRAM macros and about 50,000 standard cells. Ports and registers are in the interface note. The reference model (model/sae_model.py) is bit-exact to the arithmetic below.

Arithmetic
----------

Candidates
~~~~~~~~~~

For sector s, A(r, t) is lens A's sample at radius r (0 to 63) and column t (0 to 7), and B(r, t) is lens B's at radius 0 to 95. Columns -3 to -1 are columns 5 to 7 of lens B's sector s-1, and columns 8 to 10 are columns 0 to 2 of sector s+1, with sectors taken modulo N. Candidate (i, j), i from 0 to 31 and j from 0 to 6, sits at score address i + 32j and sums over the 512 template samples:

- Sab = sum of A(r, t) B(r+i, t+j-3), 25 bits
- Sb = sum of B(r+i, t+j-3), 17 bits, and Sbb = sum of its squares, 25 bits
- Sa = sum of A(r, t), 17 bits, and Saa = sum of its squares, 25 bits, once a sector

Score
~~~~~

The score is the zero-mean normalized cross-correlation in Q1.14 (16384 is 1.0)::

    num = 512 Sab - Sa Sb                   signed, 35 bits
    va  = 512 Saa - Sa^2                    34 bits
    vb  = 512 Sbb - Sb^2                    34 bits
    if va = 0 or vb = 0: score = 0, flat = 1
    (ma, ea) = rsqrt(va), (mb, eb) = rsqrt(vb)
    scale = (ma mb) >> 16                   16 bits
    score = (num scale) >> (ea + eb)        arithmetic shift
    score = min(16384, max(-16384, score))

rsqrt(v) for 0 < v < 2^34 gives a 16-bit mantissa m and an exponent e with 1/sqrt(v) close to m 2^-(15+e)::

    e = floor(log2 v) >> 1
    x = v << (30 - 2e)   or   v >> (2e - 30)    x in [2^30, 2^32), truncated
    y = T[x >> 26]                              6-bit index, 16 to 63
    p = ((x >> 15) y^2) >> 30
    m = (y (98304 - p)) >> 16

T[k] = floor(32768 / sqrt((k + 0.5) / 16) + 0.5) for k from 16 to 63. The table is printed by ``python3 model/sae_model.py --table``. The template's pair (ma, ea) is formed once a sector. All shifts of signed values are arithmetic, so they round toward minus infinity.

Peak fit
~~~~~~~~

The best candidate is the highest score, with a tie going to the lower address. With s0 its score and s- and s+ its neighbours in one direction, the offset in 1/256 pixel is::

    c = s- - 2 s0 + s+
    if c >= 0 or the peak is at the edge in that direction: d = 0
    n = 128 (s- - s+)
    d = -sign(n) floor(|n| / -c)            |d| <= 128

The radial direction uses addresses best-1 and best+1 and its edge is i = 0 or 31. The tangential direction uses best-32 and best+32 and its edge is j = 0 or 6. The raw measurement is rad = 256 (i - 16) + d_rad and tan = 256 (j - 3) + d_tan, with confidence max(s0, 0), the flat flag of the best candidate, low = confidence < floor, and the two edge flags. At level ``sae_metal`` a frame that takes EDGE_LOW also sets low on an edge peak (Metal-only ECO, below). The sector is weak if it is flat, low, or has confidence 0. A weak sector's rad and tan are replaced with the last non-weak rad and tan of the same frame, in processing order (1, 2, ..., N-1, 0), or with 0 and 0 before the first one. This keeps flat sky and other featureless sectors from pulling the median toward the search edge.

Profile filter
~~~~~~~~~~~~~~

For each sector s and each axis, the median is the middle word of the raw values of sectors s-4 to s+4 modulo N, sorted by the odd/even transposition network of nine stages ("Design and Implementation of a General Purpose Median Filter Unit in VLSI", section 3.1). Stage k compares and swaps the pairs (p, p+1) with p of k's parity, and the ninth stage leaves the words sorted. The sector is an outlier if either axis differs from its median by more than the outlier limit. An outlier or weak sector takes both medians as its filtered rad and tan, and the out flag is set on an outlier. Every other sector keeps its raw values.

Weight class w is 1 for an outlier or weak sector, else min(15, max(1, confidence >> 10)).

Smoothness solve
~~~~~~~~~~~~~~~~

The working profile x starts as the filtered measurement f. Each of K sweeps updates the even sectors, then the odd ones. For each axis::

    den(w) = w + 2L + M h
    R(w)   = floor(2^20 / den(w))                 formed once a frame for w = 1 to 15
    total  = w f(s) + L (x(s-1) + x(s+1)) + M h p(s)
    x(s)   = clamp16((total R(w) + 2^19) >> 20)

Neighbours are taken modulo N, and an update reads only the other colour, so the order within a half-sweep is free. p is the previous frame's output. h is 1 exactly when the frame's N equals the N of the frame whose output last filled the history and no core reset came between. h is decided when the frame's filter starts, which is after the previous frame's last beat has left and its history is written.

Output
~~~~~~

Beat s carries x(s) as rad and tan, and the confidence, sector index and flags of the filtered measurement, with ferr and hist (the interface note gives the layout). The same x(s) is written to the history macro.

Data flow
---------

Sector order and slots
~~~~~~~~~~~~~~~~~~~~~~

Sector s needs A(s), B(s-1), B(s) and B(s+1). A frame's sectors are processed in the order 1, 2, ..., N-1, 0, because sector 0 needs B(N-1). Each lens has 16 slots. A sector's first beat waits until a slot is free. Sector s starts once A(s) and B(s+1) are banked (B(s-1) and B(s) are by then), and once the previous sector has started. A slot frees when the last sector that uses it has read it for the last time: A(s) after sector s, B(s) after the last of sectors s-1, s and s+1. A(0), B(0), B(1) and B(N-1) therefore stay until sector 0 is done. The next frame's sectors enter free slots while this one finishes.

Strip banks
~~~~~~~~~~~

Lens-A macro m (``u_bank_a[m]``, m from 0 to 3) holds radial blocks 2m and 2m+1 of every slot, and lens-B macro m (``u_bank_b[m]``, 0 to 5) does the same for lens B's 12 blocks. A block is the eight samples of one beat. The word address is {slot, column, block bit 0}. The correlator's reads have priority, and an intake write that meets a read on the same macro waits a cycle.

Correlation array
~~~~~~~~~~~~~~~~~

Lane k (0 to LANES-1) owns radial offset i = LANES g + k, for lane group g from 0 to 32/LANES - 1. A pass fixes j and g and takes 256 cycles: 8 columns of 32 cycles, and in each cycle every lane multiplies A(r, t) and A(r+1, t) by B(r+i, t+j-3) and B(r+i+1, t+j-3), for r = 0, 2, ..., 62. A sector is 7 (32/LANES) passes, 3,584 cycles at 16 lanes. Passes, columns and sectors follow each other with no idle cycle.

- The two A samples are broadcast to every lane. The B window holds LANES+1 consecutive radial samples of one column, shifts by two rows a cycle, and lane k takes window samples k and k+1. The first three words of the next column, pass or sector are fetched ahead into a second buffer and the window loads from it in parallel in one cycle.
- Read address to lane operand is three clock edges: the macro captures the address, the window register captures the shifted data, the lane register captures its operands.
- Each lane accumulates Sab (25 bits), Sb (17 bits) and Sbb (25 bits, two squares a cycle). Products and squares are registered before the accumulators, so each accumulate is a one-cycle loop. At the end of a pass the sums move to hold registers and the accumulators restart without a gap.
- The template statistics form Sa and Saa on the A broadcast of each sector's first pass, and hold the previous sector's pair while its last pass drains.
- The normalizer takes the LANES hold registers of a pass during the next pass, one every 256/LANES cycles at most, through one pipeline with a shared multiplier. It writes each score to the sector's score bank and keeps the best address and score.

Score banks
~~~~~~~~~~~

Each sector's 224 scores go to one score bank (``u_score[0]`` or ``u_score[1]``), at address i + 32j, as {15'b0, flat, score[15:0]}. The banks alternate by sector. The peak fit reads a bank while the normalizer fills the other, and a bank is free again once its measurement has entered the measurement FIFO.

Back end
~~~~~~~~

The peak fit writes each measurement through a four-entry FIFO to measurement macro s mod 2 (``u_meas``) at address s/2. The back end takes frames strictly in order. A frame's measurements enter the macros only after the previous frame's last map beat has left and its history is written, and the frame's filter starts once its last measurement (sector 0) is written. The FIFO and the two score banks hold about six sector times (21,000 cycles), longer than the back end's 17,500 at N = 512 and K = 31, so the correlator does not wait for the back end at any legal N and K.

The filter walks the ring from sector 0 and produces one median a cycle, two network stages a clock. It writes each filtered word back in place, with an odd number of cycles between a sector's read and its write-back, so that reads and writes fall on alternate macros. It keeps the raw words of sectors 0 to 3 in registers for the windows that wrap round, and also seeds the working profile: even sectors in ``u_prof[0]`` and odd in ``u_prof[1]``, at address s/2, as {tan, rad}.

The solve runs K red-black sweeps. A red (even) update reads ``u_prof[1]`` (neighbours), ``u_meas[0]`` (f and w) and ``u_hist`` (p) and writes ``u_prof[0]``, and black does the mirror. A half-sweep starts only when every write of the one before it has completed, and so do the first sweep after the filter and the output after the last sweep.

The map output streams N beats, sector 0 first, reading x from the profile banks and the confidence and flags from the measurement macros, and writes each pair of sectors to the history macro (word i holds sector 2i in bits 31:0 and 2i+1 in 63:32).

Frame control
~~~~~~~~~~~~~

``sae_frame_ctrl`` captures one frame descriptor at the first ``sof`` that arrives on either lens: N, K, L, M, the outlier limit and the floor, together with the frame number. Both intakes and the back end use it, so a register write never changes a frame in flight. It also carries the frame-error flag, set by a short frame on either lens or by unpaired frame numbers, and known before the frame's last sector starts. At most three frames are in flight: one in the back end, one in the correlator, and one entering the slots.

Register block
~~~~~~~~~~~~~~

``sae_csr`` runs on reg_clk. The configuration crosses to core_clk as a held bus qualified by a synchronized toggle. The core asks for a full reload when either reset ends, and holds the frame start until it has one. FRAMES, ERRORS and STATUS cross back as a snapshot by toggle handshake. A window read crosses by toggle handshake, is served by the back end in a free macro cycle, and returns by toggle before ``csr_ack``. Each reset is also synchronized into the other domain and clears both ends of every crossing.

Units
-----

One module a file, with ``sae_`` names. Macros, clock gates and synchronizers sit behind wrappers.

=================== ====================================================================
module              role
=================== ====================================================================
sae_top             ports, reset synchronizers, score banks, unit wiring
sae_intake          one for each lens: beat and sector count, framing, slot writes
sae_strip_banks     u_bank_a[0:3], u_bank_b[0:5] and their write arbitration
sae_frame_ctrl      descriptor, frame pairing, slots, sector scheduling
sae_corr_ctrl       pass, column and row sequencing, strip bank reads
sae_window          B window and prefetch buffer, A broadcast
sae_lane            one lane: products, squares and three accumulators
sae_template_stats  Sa and Saa
sae_normalize       score pipeline and best candidate
sae_peak_fit        best-candidate fit, divider, measurement FIFO
sae_median9         odd/even transposition network, two stages a clock
sae_profile_filter  ring walk, outlier rule, profile seeding
sae_smooth_solve    red-black sweeps, reciprocal table
sae_map_out         output beats and history writes
sae_backend         measurement, profile and history macros, their arbitration, window reads
sae_csr             registers and the crossings
sae_sram_256x64     wrapper of fakeram_256x64
sae_sram_256x32     wrapper of fakeram7_256x32
sae_clock_gate      wrapper of the kit's integrated clock gate
sae_sync            two-flop synchronizer
sae_reset_sync      reset synchronizer with test bypass
=================== ====================================================================

Memories
~~~~~~~~

The macros are single port, with read data in the cycle after a read. The kit's behavioural model ORs each write into the old word and gives X on the read port after a cycle with ``ce_in`` low. The project's own model of each macro (rtl/models/) writes the word as given and is named as the macros' model for every simulation. Read data is taken only in the cycle after a read, and the history is never read before it is written.

Clocks, resets and test
-----------------------

core_clk enters at the middle of the south edge and reg_clk at the north edge. They are asynchronous. In mode ``shift`` both run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Every functional flop has a synchronous reset, because no scan flop of the kit has an asynchronous one. The reset synchronizers' flops are the only ones with asynchronous reset and the only ones left out of the scan chains. ``test_mode`` bypasses them and opens every clock gate. Every clock gate is also forced open while its domain's reset is asserted, so that flops behind it take their reset. A reset must be held for 100 ns, which covers both synchronizers and the deepest pipeline.

Scan uses the kit's SDFH flops, swapped in after the floorplan and stitched by placement after the first global placement. Chains hold at most about 1,000 flops, each on one clock: chains 0 to 10 on core_clk and chain 11 on reg_clk. The first synthesis gave 10,404 scan flops on core_clk, so eleven core chains of 929 to 946 flops hold them, and the reg_clk chain holds 243.

Size and lane count
-------------------

The first synthesis of the whole design at LANES = 16 gave 48,802 cells, 10,651 of them registers, and 7,121 um2 of cell area (runs/001 and runs/003). A synthesis that keeps the hierarchy counts the units as follows.

=================================================== ======= =======
unit                                                cells   planned
=================================================== ======= =======
correlation array (16 lanes of 1,159, window,        25,900  21,000
normalizer, template statistics, control)
profile filter, with its two 9-word networks         8,100   4,000
smoothness solve                                     6,989   9,000
frame control, map output and back-end glue          4,900   3,000
peak fit                                             2,572   4,000
register block and crossings                         1,402   5,000
intake and strip banks                                 950   4,000
=================================================== ======= =======

At 8 lanes the array would lose about 9,300 cells and the design would come to about 39,500, against 48,802 at 16. We keep LANES = 16, which is nearer the planned 50,000 and gives the full throughput of 3,584 cycles a sector.

Floorplan
---------

The outline follows from the synthesis of the frozen RTL. Cells take 7,128.1 um2 and the 17 macros 10,533.6 um2, so 52% starting utilization needs a core of 33,964.8 um2. At the planned aspect of 1.46 the height is 152.5 um, which rounds up to 153.36 um (71 rows, in steps of eight), and the width is then 221.454 um (4,101 sites). The aspect is 1.444. The die adds 2.16 um on each side and measures 225.774 by 157.680 um. Logic fills about 30% of the area that the macros leave free, which leaves room for scan, the clock tree, hold buffers and the later kit update. The core is written into the floorplan settings, so later changes never move the outline, the macros, the pins or the bumps.

- The macros stand in a north row and a south row, flush with the core edge, so the rows beside them are not cut short. Each pair faces its pins into a shared channel: the left macro is mirrored (MY) and the right one is not (R0).
- The south row holds B0 to B5, H, P0 and P1, 133.8 um of macro in 221.5 um. The remaining 87.7 um gives channels of 17.5 um, above the 16 um that taps and the macros' hold buffers need.
- The north row holds A0 to A3, a 34.3 um gap under the register port for the register block, then S0, S1, M0 and M1.
- Between the rows lies a band of 69.4 um. Intake sits at the west pins, the window and lanes between the A and B rows, and the normalizer, peak fit, filter and solve near their macros, with map output at the east pins.
- Halos keep logic out of the channel mouths, and taps are placed in every row, those beside the macros included.

Pins: the strip streams on the west edge, the map link on the east, the register port with reg_clk and reg_rst_n on the north over the gap, and core_clk, core_rst_n and the test ports on the south, core_clk at its middle.

Timing budget
-------------

A core stage has 909 ps. Setup uncertainty takes 27 ps, a scan flop's clock-to-Q about 85 ps at SS, its setup about 25 ps, the 5% derate on the data path about 41 ps and the derate on the unshared clock branches about 25 ps. This leaves about 705 ps of logic and wire for a stage that crosses the macro field and about 725 ps for a local one. A macro read has 240 ps of derated clock-to-data before its wire and the first register. Placement with ideal clocks does not see the clock derate, so its target is -20 ps. The base closes with at least +30 ps of setup at SS and at most 335 ps of insertion, because the kit update removes the SLVT flops and the adder cells and adds wire capacitance.

Clocks and power
----------------

One tree serves the core flops, the clock gates and the macros' clock pins, so the macros are balanced with the flops, and its skew is bounded at 25 ps. The trunk runs on M5 and M6 at double spacing. It keeps the least width, because the kit's next width steps on M5 and M6 (0.12 and 0.16 um) added 22 ps of insertion and the router took a double-width rule back to the least width. The closed layout has 234 to 257 ps of insertion at SS, 171 to 191 at TT and 136 to 158 at FF, with 23 ps of skew (runs/008), inside the 350 ps cap and the 335 ps that the base keeps for the kit update. reg_clk has a small tree over the register block.

The grid has M1 and M2 rails, M5 and M6 straps that cross the macros' M4 supply pins, M7 straps, and M8 and M9 straps in VDD and VSS pairs every 5.4 um. Each rail has its own array of 16 um bumps on a 50 um pitch, the two arrays offset by 25 um, and sign-off takes the points where each bump lands on the M9 straps of its rail as the sources for static IR drop. The closed layout drops 1.25% on VDD and 1.01% on VSS at the workload's power (runs/007), inside the 2% a rail, and the rest is left to the chip's own grid. Signals use M1 to M7 only.

RTL freeze
----------

The RTL froze at commit c8b0218. After it, RTL changes need a reason from a report, a review or a failing test. The outline that it fixes is the core of 221.454 by 153.36 um in a die of 225.774 by 157.680 um (35,600 um2), at 52.0% starting utilization.

Late kit update
---------------

After the base closes, a kit update is applied by script at build time. It withdraws cells and raises per-unit wire capacitance. ``make kit`` writes the updated kit to ``build/kit`` from the installed platform, and nothing of it is committed. The script (flow/kit.tcl) and its settings (flow/kit.mk) are the project's own. The kit is rebuilt only when the content of the platform's files, the script or a setting changes, which takes about ten seconds.

Withdrawn cells
~~~~~~~~~~~~~~~

=========================  ===================================================  ===================
kind                       cells                                                Vt
=========================  ===================================================  ===================
full adder                 FAx1                                                 LVT, RVT and SLVT
half adder                 HAxp5                                                LVT, RVT and SLVT
majority                   MAJx2, MAJx3, MAJIxp5                                LVT, RVT and SLVT
smallest XOR2 and XNOR2    XOR2xp5, XNOR2xp5                                    LVT, RVT and SLVT
flip-flops                 DFFHQNx1 to x3, DFFHQx4, DFFLQNx1 to x3, DFFLQx4,    SLVT
                           DFFASRHQNx1
scan flip-flops            SDFHx1 to x4, SDFLx1 to x4                           SLVT
=========================  ===================================================  ===================

This is 38 cells: 21 combinational cells in three Vt and the 17 flip-flops of the SLVT sequential library. We found no other adder or majority cell in the five groups that the flow reads, by name or by output function.

The update withdraws "all SLVT flops", which are the cells of the SLVT sequential library whose Liberty has an ff group. Its six latches (DHLx1 to x3, DLLx1 to x3) and ten integrated clock gates are not flops and stay in the kit. Of the withdrawn cells, the frozen netlist holds 3,467 FAx1, 340 MAJx2 and MAJx3, and 264 SLVT flip-flops (263 scan flip-flops and one DFFASRHQNx1). Its 12 SLVT clock gates stay.

Wire capacitance
~~~~~~~~~~~~~~~~

==========  ==============================
layers      per-unit capacitance
==========  ==============================
M1 to M4    raised by 10%
M5 to M7    raised by 6%
M8 and M9   unchanged
==========  ==============================

Resistance and vias are unchanged.

- The layer RC of the flow takes the factor of each layer on its ``set_layer_rc`` capacitance. The two ``set_wire_rc`` averages (signal and clock) name no layer and are both raised by 10%. Signal and clock nets alike have about two thirds of their wire on M2 to M4, and the larger factor keeps the estimates on the safe side.
- The extraction rules give, for a wire on one layer, its coupling and fringe capacitance over, under and between the other layers, and a resistance. Both capacitance columns of every table of a wire on M1 to M7 take the factor of that wire's layer, its terms to other layers included, because they are capacitance of that wire. The diagonal coupling between two layers is looked up from the lower wire only, so at the M4 to M5 boundary it takes 10%. The resistance tables are copied unchanged.

In an extraction of the signed-off layout with the updated rules, the nets on M1 to M4 rise by 10.00% and the M5 to M7 share of all nets by 6.00% (run record 012).

Building and checking
~~~~~~~~~~~~~~~~~~~~~

The Liberty of every corner and Vt is written uncompressed to ``build/kit/lib`` under the platform's base name without ``.gz``. Each withdrawn cell group is cut out by brace matching, and every other byte is kept. In a sequential library of a Vt named in ``KIT_WITHDRAWN_FLOP_TAGS`` only the cells with an ff group are cut, so the SLVT sequential libraries keep their latches and clock gates. Each corner reads in OpenSTA and the layout tool with 568 cells, against 606 in the platform. The script stops when a named cell is not withdrawn from every corner in every Vt, and when a named Vt loses no flip-flop.

=========================  =====================================  =================
make variable              file                                   corner
=========================  =====================================  =================
``KIT_DIR``                ``build/kit``
``KIT_LIB_FILES``          15 Liberty files                       SS
``KIT_TYPICAL_LIB_FILES``  15 Liberty files                       TT
``KIT_FAST_LIB_FILES``     15 Liberty files                       FF
``KIT_SET_RC``             ``build/kit/setRC.tcl``
``KIT_RCX_RULES``          ``build/kit/rcx_patterns.rules``
``KIT_WITHDRAWN``          ``build/kit/withdrawn.txt``, sorted
=========================  =====================================  =================

The macros' Liberty is not part of the update. ``make check-withdrawn`` fails with a FAIL line for each withdrawn cell type and its count when the netlist or DEF in ``WITHDRAWN_NETLIST`` holds any withdrawn cell, and also when the list or the netlist is missing or empty. ``make check-withdrawn-negative`` sees it fail on the frozen netlist.

``make check-kit`` reads the withdrawn list, the platform's Liberty and the kit's, and takes each cell's kind from its Liberty groups. It fails unless exactly the adder and majority cells of every Vt, the XOR2 and XNOR2 of least drive in each Vt and the SLVT flip-flops are on the list and gone from every corner, and every other cell stays. ``make check-kit-negative`` sees it fail on a copy of the list with an SLVT latch and an SLVT clock gate added and the RVT XOR2xp5 left out.

ECO
---

The ECO carries the signed-off base through the kit update without moving a macro, pin, bump, outline or power strap. It is a script on the routed database that ``make gds`` rebuilds for level ``sae`` (``build/sae/final.odb``), and it writes level ``sae_eco`` to ``build/sae_eco``. The base's RTL, constraints and scripts stay as they are. ``make eco-gds`` runs it, in under a minute on eight threads.

Steps
~~~~~

=========================  ==========================================================================================
stage (flow/)              what it does
=========================  ==========================================================================================
eco_slack.tcl              times the frozen layout once more with the kit as it was signed off and its own SPEF, and
                           writes the setup slack of every input pin of each withdrawn adder and majority cell
eco_replace.tcl            takes out fill and decap, replaces every withdrawn cell in place, legalizes only the new
                           cells with every other cell locked, and reroutes the nets of the rebuilt cells (global
                           route in incremental mode, then detailed route)
eco_repair.tcl             extracts with the updated rules, then repairs slew, capacitance, setup and hold under the
                           updated Liberty (sizing, Vt swap and buffers), legalizes the changed cells and reroutes
                           their nets
eco_finish.tcl             places fill again, extracts, reports and writes the list of changed instances
=========================  ==========================================================================================

The replacement keeps each function and puts the critical input on a single stage:

- A full adder becomes the half sum of two inputs (XOR2x2), the inverted sum (XNOR2x2 of the half sum and the third input) and the inverted carry (AOI22x1 of the two inputs and of the third input with the half sum).
- A majority cell becomes an AO21x1 of the third input with the OR2 and the AND2 of the other two, so a carry chain still passes one stage a bit.
- The third input is the one with the least slack in the frozen layout. The adders are symmetric in their inputs, so the choice changes no function.
- An SLVT flip-flop becomes the LVT flip-flop of the same name and footprint, and the withdrawn XOR2xp5 and XNOR2xp5 would become the x2 cells (the frozen netlist has none).
- The cell that drives the old output keeps the old instance name and place. The XNOR2x2 and AO21x1 fit inside the old footprint, so they are locked with the unchanged cells, and only the added XOR2, AOI22, AND2 and OR2 cells are legalized.

A first trial built the majority cells as one AO222x2 and wired the inputs in their old order. The profile filter's outlier compare is a chain of 14 majority cells, and at 56 ps an AO222x2 it missed setup by 303 ps under the old kit (run record 013). With the slack-ordered inputs and the AO21 chain it missed by 22 ps, and by 29 ps under the updated kit, before repair.

What the ECO may change
~~~~~~~~~~~~~~~~~~~~~~~

- It adds cells, rebuilds the withdrawn ones under their old names, and resizes or swaps the flavour of cells for timing. SLVT stays under its 25% share.
- A start cell moves only where the legalizer must make room for a resized cell. Each such cell is named in the ``except`` list of the ECO level's frozen table.
- Fill and decap cells are taken out first and placed again around the changed cells.
- The clock tree keeps its cells, flavours, places and loads. Flops change only their flavour.
- No macro, port, pin, bump, power strap or outline moves, and no net outside the rebuilt and repaired cells loses its wires.

``make eco-gds`` writes ``build/sae_eco/eco_changes.txt`` with each changed instance, the kind of change (added, rebuilt, resized, vt_swapped, moved), its cells and places before and after, and ``eco_changes.summary.txt`` with the counts. The same replacement, applied to the base's synthesized netlist, gives the ECO level's synthesized netlist (``build/sae_eco/synth/sae_top.v``), against which sign-off checks equivalence.

Frozen table and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO level's sign-off configuration keeps ports, pins, pin order, outline, placement and the clock tree against the frozen database (``build/sae/final.def``), and holds V7 to M9, which carry only the power grid. Its ``except`` list is empty, because timing repair resizes start cells in place and the legalizer moves none.

The base keeps its flip-flops out of SLVT (synthesis and repair may not use them), and the kit keeps the SLVT clock gates, so the ECO changes no cell of the clock tree and no register on its leaves. Sign-off's clock-tree comparison, which reads the start under the level's corners, then passes (run record 026). With SLVT flip-flops in the start it found 3,011 changes, because the updated kit has no Liberty for a withdrawn flop, which then reads as a tree cell and moves every register on its leaf net. The own check ``make eco-check-clock-tree`` compares the two trees as well. It dumps the clock network of both layouts from the clock ports through buffers and gates to the register and macro pins, with each cell's full name, and requires the two to be equal. It fails on the placement before the tree and on the ECO layout with one SLVT clock gate made LVT.

The other own checks of the base run on the ECO layout with the updated kit (``make eco-checks``): the four-state reset on the ECO's synthesized and routed netlists, the scan shift through all 12 chains, the SLVT share, the insertion delay in both modes at SS, TT and FF with the ECO's SPEF, the floorplan and pin check, ``make check-kit`` on the updated kit, and ``make check-withdrawn`` on the routed netlist.

Results
~~~~~~~

The table gives the figures of the runs that it names, on the layouts before the repair of run record 026. The README's table gives every level's figures from run rel15 of that record.

================================  ====================  ====================  ==================
figure                            sae (run full3)       sae_eco (eco-full2)   limit
================================  ====================  ====================  ==================
setup slack at SS                 +47.0 ps              +27.0 ps              at least 0
hold slack at FF                  +9.4 ps               +10.3 ps              at least 0
core_clk insertion, SS / FF       256.9 / 157.7 ps      266.1 / 161.8 ps      at most 350 ps
clock-pin slew at TT              27.1 ps               27.7 ps               at most 60 ps
IR drop VDD / VSS                 1.25 / 1.01%          1.25 / 1.01%          at most 2%
SLVT share                        9.66%                 8.42%                 at most 25%
withdrawn cells                   4,083                 0                     none
placed cells                      55,720                63,478
utilization                       56.7%                 59.5%
================================  ====================  ====================  ==================

The ECO figures come from run eco-full2 on the layout that ``make eco-gds`` builds from commit 882a6ec, and from ``make eco-checks`` on it. The replacement alone took setup at SS from +46.8 to -29.0 ps, and the repair brought it back to +20.9 ps in the flow's own extraction, with 144 hold buffers and 31 resized cells (run eco1). The ECO's routed netlist is also proved equal to the RTL (``make eco-equivalence``).

Macro clock gating
------------------

Release 1.1 recovers power on the handed-over layout without disturbing the chip. It adds level ``sae_lp``, a second ECO, on the routed database of ``sae_eco`` (``build/sae_eco/final.odb``), under the updated kit, into ``build/sae_lp``. No macro, pin, bump, outline or power strap moves, and the abstract stays the same.

Where the power went
~~~~~~~~~~~~~~~~~~~~

In sign-off's power report of ``sae_eco`` at the workload (TT), the macros' Liberty charges each of the 17 macros 1.345 pJ a clock edge, 2.96 mW at 1.1 GHz, whether or not the macro is enabled: 50.3 mW of the block's 100.6 mW. The stated macro figure that sign-off adds (23.5 mW: 13 macros of 256x64 at 1.5 mW and 4 of 256x32 at 1.0 mW) does not depend on activity. The workload raises each macro's ``ce_in`` in about 0.1% of cycles (history, measurements, working profile), 3.2% (score banks) and 3.5 to 6.6% (strip banks), while every clock pin toggled every cycle.

The saving rests on the macros' Liberty, which charges every clock edge the same energy, enabled or not. A compiled SRAM draws much less on a clock edge with its enable low, so on silicon the gain would be smaller than the figure below shows.

The change
~~~~~~~~~~

- RTL: each SRAM wrapper gates its macro's clock with the project's clock-gate wrapper, with the access enable ``ce`` as enable and ``test_mode`` as test enable, and ``ce_in`` stays on ``ce``. The change is the patch ``eco/sae_lp.patch``, which make applies to a copy of the frozen RTL in ``build/sae_lp/rtl`` (``make lp-rtl``). The base RTL and scripts are untouched, so ``make`` still rebuilds ``sae`` and ``sae_eco`` exactly. ``build/sae_lp/design.json`` is ``design.json`` with its files taken from the copy; its bench section is the same.
- Layout: the clock tree of the release gives each macro a leaf buffer of its own (a BUFx12, run record 008) that drives only the macro. The ECO replaces each such leaf in place by an ICGx5_ASAP7_75t_L, named as the wrapper's gate (``WRAPPER.u_clock_gate.u_icg``), on the leaf's input and output nets. The macro thus keeps its insertion delay and slew (design review L1). The RTL wrapper keeps its ICGx1, since equivalence ignores drive strength.
- Synthesized netlist: the kit-update ECO's synthesized netlist with the 17 ICGx1 gates between the core clock and the macros' pins (``make lp-synth``), against which sign-off checks equivalence.

Steps
~~~~~

=========================  ==========================================================================================
stage (flow/)              what it does
=========================  ==========================================================================================
lp_replace.tcl             takes out fill and decap, replaces the 17 leaf buffers by the gates, repairs the slew of
                           the test-enable nets (below), legalizes only the new cells with every other cell locked,
                           reroutes the touched nets, extracts, and times each gate's enable against the macro's own
                           ``ce_in`` check
eco_repair.tcl             the kit-update ECO's repair stage, unchanged: slew, capacitance, setup and hold under the
                           updated Liberty, legalization of the changed cells, reroute of their nets
eco_finish.tcl             the kit-update ECO's finish stage: fill, extraction, reports, and ``eco_changes.txt`` with
                           the changed instances against the start
=========================  ==========================================================================================

``make lp-gds`` runs them, in under a minute on eight threads, and ``build/sae_lp/gates.txt`` names each gate with its macro, the leaf that it replaced and its nets.

The gate checks its enable at the leaf's input, ahead of the macro's check of ``ce_in``. Before repair, the least setup slack of an enable at its gate was +162.3 ps at SS (``u_meas[0]``), 61 ps less than at that macro's ``ce_in`` (+223.6 ps), so the ``ce`` paths (``rd_a_en``, ``slot_avail`` and the back end's read strobes) need no repair for the gates (``build/sae_lp/replace.enables.txt``, run record 018).

Each gate's test enable joins the net that feeds the present gates' test enables nearest to it. The constraints hold ``test_mode`` at 0 by case analysis, under which the timer gives those nets no slew, and the repair saw nothing. Sign-off judges their slew all the same and found 10 pins at up to 349.5 ps against the cells' 320 ps at SS (run lp-full1). The replace stage now repairs those nets' slew with the case analysis lifted, at a margin of 15%, and then holds it again: 4 buffers on two nets, about 102 ps at the worst gate.

Frozen table and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level's frozen table starts from ``build/sae_eco/final.def`` and keeps ports, pins, pin order, outline, placement and the clock tree, with V7 to M9 under ``layers``. Its ``except`` list names only what the ECO changes in the tree: the 17 leaf buffers, the 17 gates and the 17 macros whose clock pin changes driver. That start holds no withdrawn cell, so sign-off reads its clock tree correctly here, and the item passes.

``make lp-checks`` runs the kit-update ECO's own checks on this level, with the four-state reset on the patched RTL too, and two of its own:

- ``make lp-check-gates``: every macro clock pin is driven by a clock gate whose enable reaches the same driver as the macro's ``ce_in`` through buffers, whose test enable reaches the ``test_mode`` port through buffers and an even number of inverters, and whose clock comes from ``core_clk``. It fails on the ``sae_eco`` layout for all 17 macros (``make lp-check-gates-negative``).
- ``make lp-check-clock-tree``: the clock tree equals its start after each macro's leaf is renamed to its wrapper's gate, with every other cell, place and load the same. It fails when the start is compared with itself, since no gate is there.

Results
~~~~~~~

The table gives the figures of the runs that it names, on the layouts before the repair of run record 026. The README's table gives every level's figures from run rel15 of that record.

================================  ====================  ====================  ==================
figure                            sae_eco (release      sae_lp (lp-full2)     limit
                                  1.0)
================================  ====================  ====================  ==================
power at the workload, TT         100.6 mW              52.0 mW               at most 60.0 mW
setup slack at SS                 +27.0 ps              +27.0 ps              at least 0
hold slack at FF                  +10.3 ps              +9.1 ps               at least 0
core_clk insertion, SS / FF       266.1 / 161.8 ps      271.5 / 161.6 ps      at most 350 ps
clock-pin slew at TT              27.7 ps               28.1 ps               at most 60 ps
IR drop, worst rail               1.25%                 0.67%                 at most 2%
SLVT share                        8.42%                 8.41%                 at most 25%
placed cells                      63,478                63,675
================================  ====================  ====================  ==================

Run lp-full2 is the whole sign-off run on the layout that ``make lp-gds`` builds from commit 7ff227a, and the own checks are ``make lp-checks`` on it (run record 018). The release run of release 1.1 (run record 019), a clean ``make signoff`` of commit 58b3b11 followed by ``signoff run signoff/sae_lp.toml --release``, gave every figure of this table again, SIGNOFF PASS in both runs. Power by part, from sign-off's instance reports (``scripts/power_by_part.py``):

==============================  ============  ============
part                            sae_eco       sae_lp
==============================  ============  ============
macros, Liberty internal        50.33 mW      2.00 mW
macros, Liberty leakage         2.19 mW       2.19 mW
macros, stated figure           23.50 mW      23.50 mW
flip-flops                      10.34 mW      10.34 mW
clock tree and clock gates      4.35 mW       4.04 mW
other standard cells            9.91 mW       9.88 mW
total                           100.62 mW     51.97 mW
==============================  ============  ============

The latest macro clock pin moved from 257.7 to 271.5 ps at SS, from 191.7 to 200.2 ps at TT and from 154.7 to 160.6 ps at FF (an ICGx5 in place of a BUFx12), while the latest register pin stayed within 1 ps (267.0, 197.8 and 161.6 ps; the own insertion check in each level's SPEF), and the repair added 193 hold buffers, 106 of them in chains that end at macro inputs, resized 25 cells and swapped the flavour of two. Setup at SS is unchanged, and hold at FF is 1.2 ps less.

1.2 GHz speed grade
-------------------

Release 1.2 adds level ``sae_fast``, the same block for a 1.2 GHz chip bin. It is a new implementation of release 1.1's RTL (the frozen RTL with ``eco/sae_lp.patch``) with core_clk at 833 ps, built under the updated kit from synthesis on into ``build/sae_fast``, and it replaces ``sae_lp`` in the chip with the same abstract and power grid.

Why not an ECO
~~~~~~~~~~~~~~

Read at 833 ps with its own SPEF, the routed layout of ``sae_lp`` has -59.6 ps of setup at SS, 433 endpoints below zero and 1,601 below +76 ps, the worst in the lanes' energy sums and products (``make fast-period-gap``, ``build/sae_fast/period_gap.txt``). An ECO would have to rework every one of those paths on a placement made for 909 ps, through the gate chains into which the kit-update ECO rebuilt the adders in place. A synthesis at 833 ps under the updated Liberty maps the product trees onto the cells that remain, and placement and clock tree are then made for the new period. An ECO would have kept the insertion, chains and utilization of ``sae_lp``, so this level states its own (design review G5).

What stays
~~~~~~~~~~

- The RTL of release 1.1, with its interface, registers, cycle counts and throughput (3,584 cycles a sector), and the testbench and cases of release 1.1. An RTL change would need a reason from a placed-timing report and would be a further patch for this level only. None was needed.
- The core of 221.454 by 153.36 um, the die, pins and pin order, macro places and orientations, bumps and power grid, placed by the released scripts with the same settings. No macro moves (design review G4).
- The scan ports and the 12 chains, one clock each: chains 0 to 10 on core_clk and chain 11 on reg_clk.
- Every target but the core period: 27 ps of setup and 8 ps of hold uncertainty, reg_clk at 5 ns, shift at 10 ns, the derates, insertion at most 350 ps in every mode and corner, clock-pin slew at most 60 ps at TT, SLVT at most 25% of cells, IR drop at most 2% a rail, signals on M1 to M7, and power at most 60.0 mW at the workload.
- The port budgets in ps, because a neighbour's share is its own output timing and the route across the chip, which do not shrink with the period. Crossings between the clocks and the asynchronous resets are bounded at one core period, 833 ps.

What is new
~~~~~~~~~~~

- Synthesis of the patched RTL at 833 ps under the updated Liberty, with no full adder, half adder or majority cell to map onto. It gives 58,971 standard cells beside the 17 macros, 10,651 of them registers (``build/sae_fast/synth/results.txt``).
- The released floorplan with this netlist starts at 54.73% utilization (8,054.0 um2 of cells and 10,533.6 um2 of macros in the frozen core). The 52% of the RTL freeze sized the outline, and this level reports its own figure instead of comparing it with 52% (design review G3).
- The updated layer RC in placement, clock tree and routing, and the updated extraction rules for the final SPEF.
- The clock tree is built anew. Before it is built, each macro's clock gate of the patched RTL is sized ICGx5_ASAP7_75t_L for the macro's 25 fF clock pin and fixed on the first free sites beside that pin, outside the halo (``flow/macro_gates.tcl``), so the macro's branch ends at its gate. ``build/sae_fast/macro_gates.txt`` lists each gate and its distance from the pin, 1.74 to 1.88 um.
- The chains are stitched after the first global placement, as for the base. A slice whose end flop has no settled place borrows one from its neighbour: chain 0 ends on a flop of chain 1's slice, 0.1 um away (``build/sae_fast/logs/stitch.log``). The chains hold 945 or 946 flops on core_clk and 243 on reg_clk (design review G2).

``make fast-gds`` runs the base flow's stages in ``build/sae_fast`` with the level's settings (``flow/fast.mk``) and its constraints (``constraints/fast/func.sdc`` and ``shift.sdc``).

Timing budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

A core stage has 833 ps at SS. Setup uncertainty takes 27 ps, an LVT scan flop's clock-to-Q about 85 ps (the updated kit has no SLVT flop), setup about 25 ps and the derate on the unshared clock branches about 25 ps. That leaves about 671 ps, or about 640 ps of logic and wire after the 5% derate on the data path. By the same count a stage at 909 ps has about 711 ps. A macro read stage starts from the macro's 240 ps of derated clock-to-data in place of the flop's clock-to-Q, which leaves about 490 ps for its wire and shifter.

The ports keep their budgets in ps, so the part inside the block shrinks with the period:

=========================================  ==========  ============================================
ports                                      budget      inside the block at 833 ps
=========================================  ==========  ============================================
``map_ready``                              500 ps      833 - 500 - 27 = 306 ps, pin to first flop
``map_valid``, ``map_last``, ``map_data``  500 ps      306 ps, flop to pin
``dwa_*``, ``dwb_*``                       410 ps      833 - 410 - 27 = 396 ps
``csr_*``                                  2,000 ps    on reg_clk at 5 ns, unchanged
``scan_en``, ``test_mode``                 375 ps      0.45 of the period, as at 909 ps
=========================================  ==========  ============================================

The 306 ps of ``map_ready`` include setup and derates. Release 1.0's worst path from it (into ``u_map_out.buffer_count``, +47.0 ps at 909 ps) used about 335 ps, so by those figures it was 29 ps short. Its logic is shallow, and it had never been pushed past the flow's 40 ps repair margin, so we expected placement of the map output at the east pins, SLVT and sizing to close it. An RTL patch was held in reserve in which ``map_ready`` feeds only the output register's load enable and the ring's count is updated from a registered copy (design review G1). The lanes' 8 x 8 products had +56 ps at 909 ps under the installed kit and needed about 20 ps more, plus what the updated kit costs, from SLVT on the product trees. The two-stage product of run record 005 (+3,576 cells, +1,381 registers) was their fallback.

Both were judged at global placement, at SS with ideal clocks, scan flops, clock gates, derates and uncertainty, against a target of -20 ps, as for the base. Every path class was positive (``build/sae_fast/global.classes.txt``, run record 020):

===============================  ============
class                            worst slack
===============================  ============
lane products                    +24.9 ps
``map_ready``                    +77.7 ps
map outputs                      +85.0 ps
dewarp inputs                    +57.6 ps
macro read stages                +125.3 ps
===============================  ============

SLVT stood at 6.40% of 61,959 cells. Neither fallback was taken, and the RTL is release 1.1's.

Results
~~~~~~~

The table gives the figures of the runs that it names, on the layouts before the repair of run record 026. The README's table gives every level's figures from run rel15 of that record.

================================  =====================  =====================  ==================
figure                            sae_lp (release 1.1)   sae_fast (rel12)       limit
================================  =====================  =====================  ==================
core_clk period                   909 ps                 833 ps
setup slack at SS                 +27.0 ps               +36.9 ps               at least 0
hold slack at FF                  +9.1 ps                +8.6 ps                at least 0
core_clk insertion at SS          271.5 ps               303.9 ps               at most 350 ps
core_clk mean arrival, SS / FF    233.0 / 139.5 ps       272.3 / 164.7 ps
core_clk skew                     27.5 ps                19.2 ps
clock-pin slew at TT              28.1 ps                32.3 ps                at most 60 ps
IR drop, worst rail               0.67%                  0.83%                  at most 2%
SLVT share                        8.41%                  7.22%                  at most 25%
starting utilization              52.0%                  54.73%
placed cells                      63,675                 65,031
power at the workload, TT         51.97 mW               54.46 mW               at most 60.0 mW
================================  =====================  =====================  ==================

Run rel12 is the release run of release 1.2, a clean ``make signoff`` of the four levels from commit d3ccc6c, in which ``sae_fast`` gave SIGNOFF PASS with 30 groups passed (run record 021). Its layout is the second one of run record 020: the first layout's tree had put a buffer behind each macro's clock gate, which the clock-tree stage now takes out, and run fast-full1 on that first layout lacked only the level's rows in ``runs/signoff.csv``. Insertion is the own check's latest clock pin, and the mean arrival and skew are sign-off's. The SLVT shares are the own check's count on each final layout. The worst setup path at SS is ``map_ready`` into ``u_map_out.buffer_count[1]``. Power by part, from sign-off's instance reports (``scripts/power_by_part.py``):

==============================  ============  ============
part                            sae_lp        sae_fast
==============================  ============  ============
macros, Liberty internal        2.00 mW       2.19 mW
macros, Liberty leakage         2.19 mW       2.19 mW
macros, stated figure           23.50 mW      23.50 mW
flip-flops                      10.34 mW      11.31 mW
clock tree and clock gates      4.04 mW       4.71 mW
other standard cells            9.88 mW       10.57 mW
total                           51.97 mW      54.46 mW
==============================  ============  ============

The parts that switch grow with the frequency (909/833 = 1.09) and the clock tree a little more, since it is larger, while the macros' leakage and stated figure stay. About 55 mW was expected. The figure rests on the macros' Liberty, as for ``sae_lp``.

Area derivative
---------------

Release 1.3 adds level ``sae_compact``, the same engine for a chip that needs it in less silicon. It is release 1.1's function at 1.1 GHz (the frozen RTL with ``eco/sae_lp.patch``, LANES 16, 3,584 cycles a sector) in a die of at most 80% of the released one, at most 28,480 um2. It is a new implementation under the updated kit from synthesis on, with its own floorplan, power grid and clock tree, and it carries spare cells for the metal-only ECOs of later releases, because it is the database that a chip would tape out. ``make compact-gds`` runs the base flow's stages in ``build/sae_compact`` with the level's settings (``flow/compact.mk``), a floorplan script of its own (``flow/compact_floorplan.tcl``) and a spare-cell stage between global placement and the stitch (``flow/spares.tcl``). The constraints are the released ``func`` and ``shift`` files at 909 ps, read unchanged.

What stays
~~~~~~~~~~

- The RTL of release 1.1 with its interface, registers, cycle counts and throughput, and the testbench and cases of release 1.1. The locked limits hold the lane count at exactly 16 (design review C2). No RTL change was needed.
- Every target of the specification but the 52% starting utilization: core_clk at 909 ps closed at SS, reg_clk at 5 ns, shift at 10 ns, 27/150 ps of setup and 8 ps of hold uncertainty, the port budgets, crossings at one core period, insertion at most 350 ps in every mode and corner, clock-pin slew at most 60 ps at TT, SLVT at most 25% of cells, IR drop at most 2% a rail, signals on M1 to M7, an aspect of at most 1.5, and at most 60.0 mW at the workload.
- The same ports on the same edges in the same order along each edge as ``sae_lp``: the dewarp streams west, the map link east, the register port with reg_clk and reg_rst_n north, core_clk, core_rst_n and the test ports south. Their positions follow the new outline.
- The 12 chains that the frozen scan ports fix, 11 on core_clk and chain 11 on reg_clk, balanced, and each macro's clock gate an ICGx5_ASAP7_75t_L fixed beside its clock pin with no buffer between them, as at ``sae_fast``.

The 52% rule sized the base outline, and with this netlist it would need a core of about 35,600 um2, more than the released one. The die-area goal replaces it for this level only, and the level starts near 69% (design review C3).

Outline
~~~~~~~

A synthesis of the patched RTL at 909 ps under the updated Liberty gives 58,231 standard cells beside the 17 macros, 10,651 of them registers, and 7,987.9 um2 of cells in the floorplan's count (``build/sae_compact/synth/results.txt``, ``build/sae_compact/floorplan.txt``). The macros take 10,533.6 um2: 13 of 16.72 by 42 um and 4 of 8.36 by 42 um.

The width comes from the macro rows. Two rows with every pair facing a shared channel need nine channels. The south row holds eight 256x64 macros, 133.76 um of macro and three back-to-back spaces of 72 nm, with four channels. The north row holds the other five 256x64 macros and the four 256x32, 117.04 um, with four pair channels and one channel of a single macro. At 16 um channels the south row needs 197.98 um, so we take the whole site count that leaves about 16 um and lets the die stay well under its cap: 3,663 sites, 197.802 um. The south row's channels then come to 15.86 to 15.96 um, 40 to 140 nm under 16 um and well above the 14 um below which the rows beside a macro get no taps (design review C4). The height is the least whole number of 8-row steps (2.16 um) that keeps the aspect under 1.5 and the band between the rows near 52 um: 63 steps, 136.08 um.

===========================  =====================  ===========================
figure                       sae_lp (released)      sae_compact
===========================  =====================  ===========================
core                         221.454 x 153.36 um    197.802 x 136.08 um
die                          225.774 x 157.68 um    202.122 x 140.40 um
die area                     35,600.0 um2           28,377.9 um2 (79.7%)
aspect                       1.444                  1.454
band between the rows        69.4 um                52.08 um (10,301.5 um2)
channels                     17.54 um               15.82 to 15.96 um, gap 16.74 um
starting utilization         52.0%                  68.81%
===========================  =====================  ===========================

The floorplan check holds the core to these settings and the starting utilization to the planned 68.5% within one point.

Floorplan
~~~~~~~~~

The rows follow the data flow. West to east, the north row holds lens A's strip banks A0 to A3 in two pairs, the history macro H alone with its pins facing west into the channel under the register port, then the score banks S0 and S1 and the profile banks P0 and P1 in two pairs. The south row holds lens B's strip banks B0 to B5 in three pairs, then the measurement banks M0 and M1. The window and lanes lie in the west and middle of the band between the two lenses' banks, and the normalizer, peak fit, filter, solve and map output lie in the east under S, P, H and M and against the east pins. The register port comes down the north channel beside H (16.74 um, the gap of the row) into the register block. Halos, taps and soft blockages over the channel mouths are the base plan's.

The band is 52.08 um tall, against 69.4 um in the released outline. With no logic in the channels it would start at about 77% and end above 90% (design review C1), so the channels must take logic. Global placement at a target density of 0.70 spreads the cells evenly over band and channels, and the register block settles in the north channels under its port. After placement repair the band stood at 61.3% and the nine channels at 58.2 to 62.3% (``build/sae_compact/place.trial.txt``, run record 022):

===========================  ==========  ==========
region                       spares      place
===========================  ==========  ==========
band                         61.1%       61.3%
channels together            58.6%       59.6%
north gap (register block)   59.9%       62.3%
all rows                     60.3%       60.7%
===========================  ==========  ==========

Spare cells
~~~~~~~~~~~

The spare stage puts 54 groups on a regular grid over the standard-cell area: 12 columns by 3 rows in the band (16.48 by 17.36 um) and two groups a channel, at a quarter and three quarters of its depth. A group holds INVx2, INVx4, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1 and an SDFHx1 scan flop, all LVT cells that the kit update keeps, and a TIELOx1 that ties every logic input and the flop's data input low. The outputs are left open. The groups go in after global placement on the nearest free sites, fixed, and the logic and tie cells and their nets are marked do-not-touch, so that no repair sizes, swaps or buffers them. The flop is only fixed, because the stitch connects its scan input and the tree its clock pin. The two groups in the north gap, where the register block lies, clock their flop from reg_clk and join the reg_clk chain; the others clock theirs from core_clk (design review C5). That gives 594 spare cells, 0.93% of the placed cells, with every row site within 12.85 um of a group centre. The finish stage writes the spare list (``build/sae_compact/spares.txt``: instance, cell, place, orientation and clock), which the hand-off carries.

The chains hold 950 or 951 flops on core_clk and 245 on reg_clk, spares included.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the released design laid out by the same script over the new outline: M1 and M2 rails, M5 and M6 straps that cross the macros, M7 straps, and M8 and M9 straps. Each rail has a bump array at a 50 um pitch, 8 bumps for VDD and 12 for VSS, and the grid stage writes their feed points on the M9 straps (``build/sae_compact/bumps.txt``), from which ``scripts/power_sources.py`` prints the sign-off configuration's sources. The power density rises by about a quarter over the released outline. The tree is built anew over the new outline.

Results
~~~~~~~

The table gives the figures of the runs that it names, on the layouts before the repair of run record 026. The README's table gives every level's figures from run rel15 of that record.

The second layout of run record 022 (commit 8b33154) gave SIGNOFF PASS with 30 groups passed in run compact-full2, and every own check of ``make compact-checks`` passed. Run rel13, the release run of release 1.3 (a clean ``make signoff`` of the five levels from commit 0b0cc4c, then ``signoff run signoff/sae_compact.toml --release``), rebuilt the same layout by checksum and gave SIGNOFF PASS in both runs with every figure of this section again (run record 023). The first layout had missed test mode's reset paths in the shift mode, which the level's stages now time as well (run record 022).

================================  =====================  =====================  ==================
figure                            sae_lp (release 1.1)   sae_compact            limit
================================  =====================  =====================  ==================
die                               35,600.0 um2           28,377.9 um2           at most 28,480 um2
setup slack at SS                 +27.0 ps               +56.5 ps               at least 0
hold slack at FF                  +9.1 ps                +9.8 ps                at least 0
core_clk insertion at SS          271.5 ps               268.9 ps               at most 350 ps
core_clk mean arrival, SS / FF    236.1 / 140.5 ps       238.3 / 139.7 ps
clock-pin slew at TT              28.1 ps                32.4 ps                at most 60 ps
IR drop, worst rail               0.67%                  0.96%                  at most 2%
SLVT share                        8.41%                  6.49%                  at most 25%
starting utilization              52.0%                  68.81%
placed cells                      63,675                 64,153 (594 spare)
power at the workload, TT         51.97 mW               51.19 mW               at most 60.0 mW
================================  =====================  =====================  ==================

Insertion is the own check's latest clock pin, and the mean arrivals are those of ``make check-handoff``. The IR drop rose from 0.67% to 0.96%, near the 0.9% that the plan expected from the higher power density. Power by part, from sign-off's instance reports (``scripts/power_by_part.py``):

==============================  ============  ============
part                            sae_lp        sae_compact
==============================  ============  ============
macros, Liberty internal        2.00 mW       2.00 mW
macros, Liberty leakage         2.19 mW       2.19 mW
macros, stated figure           23.50 mW      23.50 mW
flip-flops                      10.34 mW      10.40 mW
clock tree and clock gates      4.04 mW       3.91 mW
other standard cells            9.88 mW       9.18 mW
total                           51.97 mW      51.19 mW
==============================  ============  ============

The shorter outline gives a smaller tree and shorter wires, which more than pays for the spare flops on the tree. The figure rests on the macros' Liberty, as for ``sae_lp``.

Metal-only ECO
--------------

Release 1.4 adds level ``sae_metal``: the routed ``sae_compact`` with one opt-in change of function made by rewiring its spare cells, with no cell added, removed, moved or resized. The outline, pins, macros, grid, bumps, clock tree, chains, constraints and updated kit are ``sae_compact``'s, and so is every target of its locked limits. The level shows that the spares serve their purpose: the base layers of the area derivative stay as they are, and the change is made in metal.

The function
~~~~~~~~~~~~

At an edge of the search the peak fit has no candidate beyond the peak and takes the centre in its place, so that axis gets a zero subpixel offset. The measurement is then the search's clipped edge, biased toward it, and the running median does not reject it where several neighbours are clipped too. Software may therefore ask for edge peaks to be treated as below the confidence floor:

- CONTROL at 0x00A, bit 0 EDGE_LOW, reset 0, is a setting like SECTORS to FLOOR. A frame takes it at its first ``sof``, a write starts the configuration transfer, the core loads it again after a core reset, and a register reset returns it to 0.
- CAPABILITY bits 15:13 (REVISION) read 1, so CAPABILITY reads 0x5AE0_3010 at this level and 0x5AE0_1010 at the released ones.
- With EDGE_LOW 1 for a frame, a sector whose peak lies at an edge (redge or tedge) also gets the low flag, and so is weak, with all that follows from it. conf, redge and tedge keep their values, and with EDGE_LOW 0 the streams and the map link behave as in release 1.1, bit for bit.

The interface note gives the register and the outcome of a write during a frame and across each reset.

The patch
~~~~~~~~~

``eco/sae_metal.patch`` applies after ``eco/sae_lp.patch`` to a copy of the RTL (``make metal-rtl``), so the released levels build as before. It is written for the spares, which have no enable, no reset and only QN:

=============================  ==========  ===================================================================
register                       clock       next state
=============================  ==========  ===================================================================
``u_csr.control``              reg_clk     0 in a register reset, else ``csr_wdata[0]`` on a write to 0x00A
``u_csr.held_control``         reg_clk     ``control`` at ``cfg_send``, with the rest of the held bus
``u_csr.cfg_control``          core_clk    ``held_control`` at ``cfg_arrived``
``u_frame_ctrl.snap_control``  core_clk    ``cfg_control`` when the settings snapshot loads
``desc_control[k]``, 0 to 3    core_clk    0 in a core reset, else the snapshot's or the live copy at descriptor k's load
=============================  ==========  ===================================================================

The six core_clk flops are plain enable flops on the free-running clock, not bits of a gated register, because the spare flops hang on ungated leaves of the tree (design review M4). The peak fit takes the descriptor bit of the sector's tag, ANDs it with (redge or tedge) and ORs it into ``low`` and ``weak_sector`` where the floor comparison enters them. A write to CONTROL also sets ``cfg_pending``, the read mux gives CONTROL at 0x00A, and CAPABILITY gets REVISION 1. ``make metal-synth`` synthesizes the patched RTL under the area derivative's settings; that netlist is the reference of the equivalence proofs and is used for nothing else.

Spare table
~~~~~~~~~~~

``flow/metal_gates.tcl`` is the gate list: under each statement of the patch, the spare gates and flops that implement it, with the nets of the routed ``sae_compact`` netlist that they tap, each named by what it carries. Where the routed netlist already holds a decode, enable or reset that a statement needs (the decode of ``csr_addr[11:4]``, the register load, the held bus's send and the core copy's load, the snapshot load, the descriptors' clock-gate enables, the edge flags, FLAGS), the list taps it, so the change takes 45 gates and the 8 flops, against the review's estimate of about 55 (design review M3). The repaired layout has no net for ``csr_addr[1:0] == 2'b10`` and carries the register load only inverted, which cost three gates more than release 1.4's 42 (run record 026). Two details follow from timing. The edge term joins ``low`` and ``weak_sector`` through the hold terms of their next-state gates (each becomes FLAGS ? edge_low : the register), because the floor comparison is on the peak fit's slowest path: put on the comparison itself, the term cost at least 74 ps there and left -28.6 ps at SS in the flow. And the tag flops, which also select the sector's floor level, each take one inverter beside them, whose copies serve the descriptor select: tapped directly, their nets grew long and the same path kept only +21.8 ps.

``flow/metal_spare_table.tcl`` reads the list, the spare list and the routed database, and writes the spare table (``eco/sae_metal_spares.txt``, generated and committed): for each spare its statement, kind, instance, place, its distance from its target and from the farthest cell that it joins, and its pins; then each existing pin that moves to a new net. A spare's target is the mean of the cells that it joins, the drivers of its input nets and the cells of the pins moved onto its output, with spares linked to spares settled by averaging. Flops are chosen first, then the gates in the order of the list, peak fit first, each the nearest free spare of its kind. The two reg_clk flops are the north gap's, and the flop that receives the crossing (``cfg_control``) keeps off the ten spare flops that end a scan chain. Before choosing, the script times shift mode at SS on the area derivative's parasitics through each reset net that the change joins; the least slack there was +265.2 ps (design review M5).

========================  =======  ======  =====================  =========================================
side                      spares   flops   groups                 distance from target, largest and mean
========================  =======  ======  =====================  =========================================
peak fit                  12       0       4 in the band          17.1 and 10.6 um
register block            20       2       2 in the north gap     52.1 and 27.4 um
                                           (10 spares), 5 more
core copies, snapshot,    18       6       10                     47.1 and 31.3 um
descriptors
========================  =======  ======  =====================  =========================================

The north gap holds 18 spare gates, and the register side needs 18 gates and both of its flops, so it takes 10 spares there and the rest from the groups of the neighbouring channel and band. ``make metal-spare-table`` writes the table again and fails where it differs from the committed one.

Connection and routing
~~~~~~~~~~~~~~~~~~~~~~

``make metal-gds`` runs four stages from ``build/sae_compact/final.odb``, each saving its result:

- ``connect`` (``flow/metal_connect.tcl``) reads the committed table and applies the list, statement by statement. Each used spare keeps its name and loses its do-not-touch mark, with its group's tie net, and its listed pins move from the tie net to their nets. Its other inputs stay tied. Every net that gains or loses a pin is recorded (104 nets: 45 new, 30 existing nets that a spare now reads, 4 next-state nets and !FLAGS, 2 inverters that no longer read, 8 QN nets of the used flops and 15 tie nets) and loses its wires.
- ``protected`` (``flow/metal_protected_nets.tcl``) names the nets of the dewarp streams' and map link's port paths that lie within 10 ps of each port figure's worst at SS or FF, from ``sae_compact`` with its own parasitics (454 nets). These are the figures that the level must keep within 1 ps of ``sae_compact``'s.
- ``route`` (``flow/metal_route.tcl``) routes the changed nets alone. The router moves wires of other nets, clock trunks included, whatever their marks (design review M2), so every other net is held: made special, with its wires copied as special wiring, and its own wire detached until the routing is done. The changed nets keep twice the least spacing, so that their coupling moves no held net's delay by much, and each protected net's held copy is widened by two tracks on its own layer and, from M3 up, on the layers above and below, so that no new wire runs beside, over or under it. The rule check then runs on the released layout, which must have no fault, and on the layout with the widened shapes, where it must find their overlaps. The stage works on the connected database as written, so that its object order, and with it the hand-off abstract, stays ``sae_compact``'s. ``flow/metal_held_wires.py`` then checks that every other net's DEF wiring is the connected one, line for line (66,019 nets on the repaired design).
- ``finish`` (``flow/metal_finish.tcl``) extracts, times, writes the views and checks that the COMPONENTS section of the DEF equals ``sae_compact``'s, then writes the change list and the remaining spare list. The GDS merge follows.

A first try routed the changed nets in a scratch session read from the connected DEF and spliced their wiring into it. The result was the same layout, but the database read back from DEF put the supply pins first, and the abstract then differed from ``sae_compact``'s in order. Routed with the least spacing, the new wires beside a clock trunk and a map output net moved ``map_*`` out_max by +2.1 ps at SS; with twice the spacing the largest port difference was +0.9 ps. On the repaired design that rule alone left ``dwa_ready`` 1.1 ps late at SS, from the coupling of the rerouted core reset net and register load onto two nets of its paths (run record 027); with the protected nets kept clear, the largest difference is +0.3 ps.

Results
~~~~~~~

The table gives the figures of the runs that it names, on the layouts before the repair of run record 026. The README's table gives every level's figures from run rel15 of that record.

Run metal-full2, a whole sign-off of the layout of commit 37213db (``final.def`` 42ca3cb2ae60ba08033b66df5d977734) at patience 12, gave SIGNOFF PASS with 30 groups passed and nothing open, and ``make metal-checks`` passed all 20 targets with every bad input failing (run record 024). Run rel14, the release run of release 1.4 (a clean ``make signoff`` of the six levels from commit 922f80a, then ``signoff run signoff/sae_metal.toml --release``), rebuilt the same layout by checksum and gave SIGNOFF PASS in both runs with every figure of this section again (run record 025). The level's locked goals hold cells added, removed, resized and moved at 0, and the frozen check found none, no wire moved outside the 98 changed nets, and the clock tree equal to ``sae_compact``'s.

================================  =====================  =====================  ==================
figure                            sae_compact            sae_metal              limit
================================  =====================  =====================  ==================
setup slack at SS                 +56.5 ps               +56.5 ps               at least 0
hold slack at FF                  +9.8 ps                +9.8 ps                at least 0
shift-mode setup at SS            +233.9 ps              +100.3 ps              at least 0
core_clk insertion at SS          268.9 ps               268.9 ps               at most 350 ps
core_clk mean arrival, SS / FF    238.3 / 139.7 ps       238.4 / 139.7 ps
clock-pin slew at TT              32.4 ps                32.4 ps                at most 60 ps
IR drop, worst rail               0.96%                  0.96%                  at most 2%
SLVT share                        6.49%                  6.49%                  at most 25%
power at the workload, TT         51.19 mW               51.19 mW               at most 60.0 mW
spare cells left                  594                    544
GDS layers changed                                       V1 to V6, M2 to M7     none below V1
================================  =====================  =====================  ==================

The shift mode's reset paths lost 133 ps because the register side's spares lie up to 52 um from their targets; the worst of them runs from ``core_rst_n`` through the register load into ``csr_rdata[13]``. The hand-off's port figures stay within 1 ps of ``sae_compact``'s but for the register port, whose setup time at its pins rose from 733.5 to 977.9 ps at SS.
