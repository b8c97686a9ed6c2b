Monarch-SAE interface
=====================

The seam alignment engine takes two polar luma strips a sector from the dewarp engine, one from each lens, and returns one displacement beat a sector to the projection-map generator. Software sets it up through a request/acknowledge register port on its own clock. This note gives what is seen at the ports and registers, with the outcome wherever two requests can meet on one address or resource. Numbers given here are the ones that verification uses.

Ports
-----

=================== ===== ===== =========== ====== ==============================================
port                dir   bits  clock       edge   use
=================== ===== ===== =========== ====== ==============================================
``core_clk``        in    1                 south  core clock, 1.1 GHz
``core_rst_n``      in    1                 south  core reset, active low, asynchronous assertion
``reg_clk``         in    1                 north  register clock, 200 MHz
``reg_rst_n``       in    1                 north  register reset, active low
``dwa_valid``       in    1     core_clk    west   lens-A beat valid
``dwa_sof``         in    1     core_clk    west   first beat of sector 0 of a frame
``dwa_frame``       in    2     core_clk    west   frame number, read with ``dwa_sof``
``dwa_data``        in    64    core_clk    west   eight 8-bit samples
``dwa_ready``       out   1     core_clk    west   lens-A beat accepted
``dwb_*``           ..    ..    core_clk    west   lens-B stream, as lens A
``map_valid``       out   1     core_clk    east   displacement beat valid
``map_last``        out   1     core_clk    east   beat of sector N-1
``map_data``        out   64    core_clk    east   displacement beat
``map_ready``       in    1     core_clk    east   beat accepted
``csr_req``         in    1     reg_clk     north  register request, held until ``csr_ack``
``csr_we``          in    1     reg_clk     north  write
``csr_addr``        in    12    reg_clk     north  word address
``csr_wdata``       in    32    reg_clk     north  write data
``csr_ack``         out   1     reg_clk     north  one-cycle acknowledge
``csr_rdata``       out   32    reg_clk     north  read data, valid with ``csr_ack``
``scan_en``         in    1                 south  scan shift enable
``test_mode``       in    1                 south  test mode: reset synchronizers bypassed, clock gates open
``scan_in``         in    12                south  scan chain inputs
``scan_out``        out   12                south  scan chain outputs
=================== ===== ===== =========== ====== ==============================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. Scan chain 11 is clocked by reg_clk and chains 0 to 10 by core_clk.

Strip streams
-------------

Both streams are valid/ready: a beat moves on a rising edge of core_clk where valid and ready are both 1. Valid must not fall, and the beat must not change, until it has moved. Ready may change in any cycle and depends on no input in the same cycle, except ``core_rst_n``, whose assertion takes it to 0 at once. Ready rises only for a beat that was already valid at an earlier edge, so each stream moves at most one beat in three cycles.

A frame on a stream is N sectors in order 0 to N-1. A lens-A sector is 64 beats: 8 columns of 8 beats, column 0 first. A lens-B sector is 96 beats, 8 columns of 12 beats. Within a column, beat k carries radial samples 8k to 8k+7, sample r in ``data[8(r mod 8)+7 : 8(r mod 8)]``. Samples are unsigned. ``sof`` is 1 on the first beat of sector 0 and 0 on every other beat. ``frame`` counts frames modulo 4 and is read only on the ``sof`` beat. The two streams are independent: the block holds up to 16 sectors of each lens, and lens A can run ahead of lens B by that much.

The frame's N and every other setting are taken from the registers once a frame, when the first ``sof`` beat of either lens arrives at its port. A register write after that moment applies to the next frame.

Framing
~~~~~~~

A ``sof`` beat is taken only when its frame can start at once, that is when the lens's previous frame is complete, a strip slot is free, the configuration has been loaded and the lenses are in step. Until then it waits at the port with ready 0, so one lens is never more than one frame ahead of the other.

A frame that is short on one lens (``sof`` arrives before N sectors have arrived) is completed with zero samples. The ``sof`` beat waits at the port while the block writes the missing beats, at most one beat a cycle, and then starts the next frame. A frame that is long on one lens (the beat after its last is not a ``sof`` beat) has its extra beats accepted and dropped up to the next ``sof``. Each event adds one to that lens's framing count. A short frame is output with the frame-error flag on all its beats.

The frame numbers of the two lenses must agree. Where the second lens's ``sof`` carries a number other than the first's, the frame-pairing count is incremented, the frame-error flag is set on that frame's beats, and the frame is processed as paired.

After a core reset both intakes are out of step. Each discards beats until a ``sof`` beat, which waits at the port until the other lens also presents a ``sof`` beat and the configuration has been loaded from the registers. Where the two frame numbers are equal, both frames start. Otherwise the lens whose number is older (the other's number minus its own, modulo 4, is 1 or 2) takes its ``sof`` beat and drops it with every beat up to its next ``sof``, and the other keeps waiting. A difference of 2 makes lens A the older one. It does not arise from legal streams, because a core reset loses only frames that have started, never a ``sof`` beat waiting at the port. Beats discarded before the first ``sof`` and frames dropped in this pairing are not counted as errors.

Map link
--------

The map link is valid/ready with the same rules. A frame gives N beats in sector order 0 to N-1, and ``map_last`` is 1 on sector N-1. Beats of one frame are never interleaved with another's, and frames leave in the order in which they arrived.

=========== ===== =========================================================================
bits        field meaning
=========== ===== =========================================================================
15:0        rad   radial displacement of lens B against lens A, signed, 1/256 pixel
31:16       tan   tangential displacement, signed, 1/256 pixel
46:32       conf  confidence: the peak score, 0 to 16384 (1.0)
47          --    0
56:48       sect  sector index
57          flat  the peak candidate has no variance
58          low   confidence below the floor, or an edge peak with EDGE_LOW set
59          out   replaced as an outlier by the running median
60          redge peak at the radial edge of the search
61          tedge peak at the tangential edge of the search
62          ferr  frame error: short frame or unpaired frame numbers
63          hist  last frame's profile was valid for this frame, whatever K and M
=========== ===== =========================================================================

A sector with the flat flag, the low flag or a confidence of 0 is weak. Its measured displacement is replaced with the last non-weak displacement of the frame, in processing order, before filtering. The arithmetic is given in the plan, and the reference model is bit-exact to it.

A frame that takes EDGE_LOW at 1 (CONTROL bit 0) also sets the low flag on every sector whose peak lies at an edge of the search, that is with redge or tedge set. Such a sector is then weak like any other with the low flag. Its displacement is replaced as above, the filter treats it as weak, the solve gives it weight class 1, and its beat and measurement word carry the low bit. conf, redge, tedge and the other fields keep their values. With EDGE_LOW at 0, and at revision 0, the low flag is the floor comparison alone, and both streams and the map link behave exactly as without CONTROL.

Register port
-------------

A request is held, with its address, direction and data, until ``csr_ack``. ``csr_ack`` is 1 for exactly one cycle, and ``csr_rdata`` is valid in that cycle. The next request may be raised in the cycle after ``csr_ack``. Addresses count 32-bit words. A write to a read-only or unused address is acknowledged and has no effect. A read of an unused address returns 0.

Registers
~~~~~~~~~

======= ============= ====== ========== ===============================================================
address name          access reset      fields
======= ============= ====== ========== ===============================================================
0x000   CAPABILITY    RO     see fields [4:0] LANES, [12:8] slots a lens (16), [15:13] REVISION, [31:16] 0x5AE0
0x001   SECTORS       RW     16         [9:0] sector count N, even, 16 to 512
0x002   SWEEPS        RW     4          [4:0] red-black sweep count K
0x003   WEIGHTS       RW     0x0408     [7:0] neighbour weight L, [15:8] history weight M
0x004   OUTLIER       RW     0x0300     [15:0] outlier limit, 1/256 pixel
0x005   FLOOR         RW     0x0800     [14:0] confidence floor
0x006   FRAMES        RO     0          [31:0] frames output since the core reset
0x007   ERRORS        RO     0          [7:0] lens-A framing count, [15:8] lens-B framing count, [23:16] pairing count
0x008   STATUS        RO     0          [0] core out of reset and configuration loaded, [1] back end busy, from a frame's filter start until its last map beat has left and its history is written
0x009   REG_ERRORS    RW1C   0          [0] rejected SECTORS write, [1] window read during core reset
0x00A   CONTROL       RW     0          [0] EDGE_LOW, revision 1 only
0x400   MEASUREMENT   RO     --         0x400 to 0x7FF: measurement of sector s, low word at 0x400 + 2s
0x800   HISTORY       RO     --         0x800 to 0x9FF: history profile of sector s at 0x800 + s
======= ============= ====== ========== ===============================================================

Unused fields read 0. The counts in ERRORS saturate at 255 and are cleared by the core reset only.

REVISION tells software which registers exist. It is 0 at the released levels, where CAPABILITY reads 0x5AE0_1010 with 16 lanes and 0x00A is an unused address. It is 1 at level ``sae_metal``, where CAPABILITY reads 0x5AE0_3010 and 0x00A holds CONTROL. Bits 31:1 of CONTROL read 0 and ignore writes.

CONTROL is a setting like SECTORS to FLOOR. A write to it starts the configuration transfer to the core as a write to any of them does, and a frame takes it with the others at its first ``sof``. A write after that moment applies to the next frame, and the frames in flight keep the EDGE_LOW that they took.

A write to SECTORS whose 32-bit value is odd or outside 16 to 512 is ignored, and sets REG_ERRORS bit 0. The other fields take any value. With L and M both 0 the solve leaves the filtered measurement unchanged.

FRAMES, ERRORS and STATUS are snapshots of the core's counters. A snapshot is taken at least once every 64 reg_clk cycles, so a read shows a value no older than that. After a core reset FRAMES and ERRORS read 0 within 64 reg_clk cycles of the reset's end, and STATUS bit 0 reads 1 once the configuration has been loaded. After a register reset FRAMES, ERRORS and STATUS read 0 until the first snapshot, within 64 reg_clk cycles of the reset's end, and then the core's values, which a register reset does not clear.

The measurement window reads the two measurement macros. The low word holds rad and tan, the high word conf, sect and the flags, in the map beat's layout with bits 62 and 63 at 0. The history window reads the history macro: rad in bits 15:0 and tan in 31:16 of the profile that the last complete frame sent. A window read is served in a free macro cycle. It waits up to N + 40 core_clk cycles in the core while the filter walks the ring, and the two crossings add at most 8 reg_clk cycles from ``csr_req`` to ``csr_ack``. What it returns while a frame is being filtered or solved is whichever value the macro holds at that cycle, raw or filtered, so software reads it between frames. A window read of a sector at or beyond the N of the last frame whose measurements entered the macros, or of the history before any frame has completed, returns whatever the macro holds. After a core reset, until a frame has completed, both windows return whatever the macros hold. A window read while the core is in reset is acknowledged at once with 0xDEAD0000 and sets REG_ERRORS bit 1. A window read still waiting in the core when a core reset begins is answered with its data if the core had served it, or else with 0xDEAD0000, which sets REG_ERRORS bit 1.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Each must be held low for at least 100 ns, which covers 8 reg_clk cycles, the core's 110 cycles, both synchronizers and every pipeline and handshake that it clears. The two can be asserted together or alone, in any order. After power-up both resets must have been applied before the first ``sof`` beat. A frame started earlier takes undefined settings.

A core reset alone empties every intake, strip slot, correlator, score bank and back-end stage, and loses the frames in flight. Both strip readies and ``map_valid`` fall as the reset is asserted, so no beat moves at a core_clk edge while ``core_rst_n`` is low. The history is marked invalid, so the next frame uses none. FRAMES and ERRORS restart from 0. The registers keep their values, CONTROL included, and the core loads them again when its reset ends, so the first frame after the reset takes the EDGE_LOW that was written before it. No frame starts until that load has completed and both lenses are in step, as given under Framing. The first frame after a core reset takes the settings when it starts, once the load has completed and both lenses are in step. A register request made during a core reset is answered as usual, except for the window reads above.

A register reset alone returns every register to its reset value, CONTROL to 0 among them, and drops a request in progress without an acknowledgement. ``csr_ack`` falls as the reset is asserted, so no request completes at a reg_clk edge while ``reg_rst_n`` is low. The core is told through a synchronized copy of the reset, clears its side of every crossing, and loads the configuration again once the register side is out of reset. Frames already started keep the settings that they took at their ``sof``, EDGE_LOW included, and the next frame takes the reset values. A frame whose first ``sof`` arrives before the reload has completed waits for it. A window read in progress in the core is finished and its result discarded.

The first request after either reset may be raised in the first reg_clk cycle after ``reg_rst_n`` rises, and is acknowledged normally. The register side learns that a core reset has ended through a synchronizer, so a window read raised within 8 reg_clk cycles after ``core_rst_n`` rises can still be answered with 0xDEAD0000 and set REG_ERRORS bit 1.

Where requests meet
-------------------

- A register write and the frame start: the setting applies to a frame exactly when the write's acknowledgement comes before the reload that the frame's first ``sof`` takes. Writes are acknowledged once they are in the register. The core's copy follows within 20 core_clk cycles plus 4 reg_clk cycles. A frame that starts in that interval takes either the old or the new value of the whole configuration, CONTROL included, never a mix.
- A window read and the back end: the back end has priority, and the read waits for a free cycle of that macro. The value returned is as given above.
- The two strip streams and the correlator: the correlator's reads have priority on the strip macros, and a beat waits (ready 0) for a cycle in which its macro is free.
- A ``sof`` on both lenses in one cycle: both are taken as one frame, with one descriptor.
