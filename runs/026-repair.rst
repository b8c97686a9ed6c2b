Repair of frame pairing, reset handshakes and the kit update
============================================================

Three faults of the released design were mended together, because each reaches every level: the RTL pairs frames of different numbers after a core reset, a beat or a register acknowledgement moves at the first edge of a reset, and the kit script withdraws cells that the kit update keeps. All six levels were laid out again from the repaired RTL and kit, and signed off in run rel15 (below). The design review rows R1 to R3 give the cases and fixes in short.

Frame pairing after a core reset
--------------------------------

An intake took a ``sof`` beat into its two-beat buffer as soon as it arrived, also when the frame could not start (all 16 strip slots full, or out of step after a core reset while the other lens had no ``sof`` yet), and a core reset empties that buffer. A lens one frame ahead therefore came out of a reset two frames ahead, and each further reset during the wait added one. The two-bit frame numbers cannot tell a gap of 2 from its opposite, nor 4 from 0, so the pairing let lens A's frame f + 4 start with lens B's frame f, with ferr 0 and ERRORS 0.

The intake now raises ready only for a beat that it has seen waiting at the port at an earlier edge (one beat in three cycles at most, against 3,584 cycles a sector), and takes a ``sof`` beat only when its frame can start at once. Otherwise the beat stays at the port. A reset then loses only started frames, and a lens cannot take the ``sof`` of frame f + 2 before the other has started frame f + 1, since its frame's sectors hold every free slot until the other lens's strips arrive. The pairing reads the numbers of the ``sof`` beats waiting at the ports, and a frame's settings are taken when its first ``sof`` arrives at the port, where the released design took them into its buffer.

The bench gained the three cases of the fault (``pairing_slots``, ``pairing_resets`` in ``test=core_reset`` and ``pairing_short`` in ``test=framing``). On the released RTL each fails:

::

    pairing_slots: lens A at beat 2049 took its sof of frame 2 (beat 2048) while frame 1 held all 16 of its slots
    pairing_resets: lens A at beat 4097 took its sof of frame 3 (beat 3072) ...
    pairing_short: lens A at beat 1026 took its sof of frame 2 ...

and each then compares the next frame's 16 beats, all different with ferr 0. The reference model computes each frame from the strips that it is given, so which frames pair is stated by the case generator, which writes the three cases from the restated rules. The runs ``config``, ``edge``, ``core_reset`` and the long bench's crossing run now wait for a ``sof`` beat to be shown at the port instead of taken where its frame may not start at once.

Transfers at the first edge of a reset
--------------------------------------

``strip_ready`` in each intake, ``map_valid`` and ``csr_ack`` were flops with a synchronous reset, so they fell only at the first clock edge after the asynchronous assertion, and a beat or an acknowledgement could move at that edge. Each is now gated with its domain's reset synchronizer output. The bench checks at every core_clk edge of a core reset that no strip or map beat moves and at every reg_clk edge of a register reset that ``csr_ack`` is 0, and places resets 300 ps after successive core_clk edges of strip traffic, after an edge with a map beat about to move, and 1.7 ns after successive reg_clk edges of a read. On the released RTL:

::

    core reset: dwa_ready 1 dwb_ready 1 map_valid 1 at core_clk edge 1 of the reset, a map beat moved
    csr_ack 1 at the reg_clk edge at 43804.449 ns in a register reset

The timer follows a reset through the synchronizers' asynchronous clear only with preset and clear arcs enabled, which the functional constraints now do. The core reset's new paths then keep the one-period bound of the asynchronous inputs, with the ports' output delays counted. The layout flow's figures at SS on the final layouts of run rel15:

==============  ==================  ==================  ==================
output          ``sae``             ``sae_fast``        ``sae_compact``
==============  ==================  ==================  ==================
``dwa_ready``   336.8 of 499 ps     306.1 of 423 ps     415.4 of 499 ps
``dwb_ready``   337.8 of 499 ps     293.5 of 423 ps     380.3 of 499 ps
``map_valid``   248.5 of 409 ps     245.0 of 333 ps     350.3 of 409 ps
==============  ==================  ==================  ==================

The register reset's path to ``csr_ack`` cannot keep that bound, because the port's output delay of 2.0 ns is longer than one core period, and the limits allow no longer set_max_delay. It has a setup false path with its reason, and the bench's monitor holds it. In shift mode the tester captures only ``scan_out``, so the resets' paths to the four handshake outputs are false there. Sign-off's early run of the base passed its constrained, sdc and exceptions groups with these lines.

Two own checks needed new bad inputs. The four-state check's patch removed ``map_valid``'s reset, which is now the output register ``beat_valid``; the new patch removes that register's reset, and the check fails on ``map_valid`` after the release (X in 998 of 999 samples), since the reset itself holds it low. The equivalence checks of ``sae_fast`` and ``sae_compact`` changed their netlist's first XNOR2x1 into an XOR2x1; on the repaired RTL that proof ended INCONCLUSIVE after 584 s, with no trace to a port. They now invert the gate before ``csr_rdata[0]``, which a read shows at once: NOT-EQUIVALENT in 48 s.

The kit update's withdrawn cells
--------------------------------

The kit script withdrew the whole SLVT sequential library: its flip-flops, but also its six latches and ten clock gates. The ECO then swapped the frozen tree's 12 SLVT clock gates to LVT, and sign-off's frozen clock-tree comparison of ``sae_eco``, which reads the start under the level's corners, found 3,027 changes. The row stood on the open list as a fault of the sign-off command.

The new check ``make check-kit`` reads the withdrawn list and the Liberty and requires exactly the adder and majority cells of every Vt, the least XOR2 and XNOR2 of each Vt and the SLVT flip-flops to leave every corner. On the released kit:

::

    FAIL kit withdrawn.txt: DHLx1_ASAP7_75t_SL is withdrawn, a latch, which the update keeps
    FAIL kit withdrawn.txt: 16 faults, 54 cells withdrawn where the update withdraws 38

The kit now withdraws only the cells of the SLVT sequential library that have a flip-flop group (38 cells, 568 left in each corner), and the ECO swaps only flip-flops. The clock-tree item was then tried again:

=============  ====================================================  ====================================================
run            what                                                  result
=============  ====================================================  ====================================================
kit-frozen     the kit mended, on the released base                  clock_tree 3,011 changes: the start's 264 SLVT
                                                                     flip-flops have no Liberty under the updated kit,
                                                                     read as tree cells, and every register on the 92
                                                                     leaf nets that hold one reads as moved
ct-oldkit      the same read under the installed kit (scratch)       passes, no change
ct-flopslib    the level's corners with the SLVT flip-flops'         passes, no change
               Liberty added back (scratch)
eco-frozen     the base with its flip-flops out of SLVT, the ECO     frozen 10 of 10 passed, clock_tree included, with
               on it                                                 an empty except list
=============  ====================================================  ====================================================

The base now keeps flip-flops out of SLVT in synthesis and repair. The ECO then changes no register on the tree's leaves, and nothing in the start lacks Liberty under the updated kit. Adding the withdrawn flops' Liberty to the level's corners would also pass, but the level would then not be signed off under the updated kit. The open row was removed, and ``signoff/pending`` is empty.

The area derivative and its metal-only change
---------------------------------------------

``sae_compact`` is a new synthesis of the repaired RTL, so the nets that ``sae_metal``'s gate list taps have new names. Each was traced again from its registers and ports and checked against the RTL expression in a simulation of the routed netlist. Four had no counterpart (``csr_addr[1:0] == 2'b10``, the register load in true polarity and two reset-gated snapshot selects), so the register side takes three more gates. The change now uses 53 of the 594 spare cells (45 gates and 8 flops) and reroutes 104 nets. On the new layout a spare flop ends the reg_clk chain, and a flop without a reset there left ``scan_out[11]`` unknown after the reset, so the spare table now keeps every new flop without a reset off the chain ends. Release 1.4's gate list and spare table stay in ``eco/release-1.4``; they run at commit 922f80a.

A surviving mutant
------------------

Sign-off's mutant testing of the repaired RTL (run function, 28 of 30 and 18 of 20) left mutant 26 alive: ``!strip_sof`` inverted in lens A's ``long_event``, which loses the count of a long frame whose extra beats arrive after the frame's last beat has been written. The bench sent every extra beat right behind the last one. ``test=framing`` now ends with a long frame on each lens whose extra beats come 100 core cycles later, and fails on a copy of the RTL with the mutant in lens A alone:

::

    ERROR ERRORS after lens A's extra beats of frame 0, 100 cycles behind its last beat: expected 00000001, read 00000000

Run rel15
---------

The six layouts were built by ``make signoff-layouts`` from a clone of commit 4cd0e2b with an empty build folder and an empty HOME, at eight threads (18:36 to 18:41 UTC on 2026-12-25). Commit d7634fa, at which the lanes ran, adds only the bench's last case and notes. Each level's own checks and a whole sign-off run with ``--record`` then ran as the lanes of ``make signoff`` run them, two levels a lane at five threads, from three clones of the same commit that shared the build, so that each wrote its own rows of ``runs/signoff.csv``. ``--record`` renews those rows, whose figures moved with the new layouts.

Two runs failed and were stopped, and each level ran again from a clone of its own, beside the lanes:

- ``sae_fast`` (stopped at 1,025 s): electrical, an INVx1 on ``test_mode`` driving four inverters at 335 ps against the cells' 320 ps at SS, which the flow did not see with ``test_mode`` held low; and crossings, 130 from ``u_reg_reset_sync.release_n`` into core_clk registers, through ``reg_running``'s test-mode multiplexer, which this level's synthesis builds from the register side's reset net. Commit 3ed5d06 lets the level's stages time test mode, as ``sae_compact``'s do, and lists that source as a crossing of scheme ``other`` with its reason. The layout was built again at eight threads, and its own checks and sign-off run at four.
- ``sae_lp`` (stopped after frozen failed): the except list still named the released tree's 17 leaf buffers, of which 7 match on the new ``sae_eco`` tree. Commit 5f634cf names the leaves that ``gates.txt`` lists; the own checks of the lane had passed.

The base's own checks (``make checks check-negative``) ended with status 2: the withdrawn-cell check's bad input still expected an SLVT scan flop in the frozen netlist, which the base no longer has, and the target stopped before the assertion bench's bad inputs. Commit 681f545 drops that expectation, and ``make check-negative`` then passed on the same layout. Every other own-check target of the six levels passed, each bad input failing as it must. ``make handoff check-handoff`` (commit 50e2dfb, which mends the read-back's search for the core period past the resets' unclocked paths) passed for five levels, and for ``sae_metal`` it found ``dwa_ready``'s latest arrival at SS 1.1 ps later than ``sae_compact``'s, against its 1.0 ps. The cause given here was that the change loads the core reset's released net, which now also gates ``dwa_ready``; measured later, it was the coupling of the change's new wires onto two nets of ``dwa_ready``'s paths, and a new route of the level meets the bound (run record 027).

=================  ==========  ======================  ==============================================
level              commit      own checks, sign-off    verdict
=================  ==========  ======================  ==============================================
``sae``            d7634fa     5 min, 56 min           SIGNOFF PASS, 28 passed
``sae_eco``        d7634fa     7 min, 59 min           SIGNOFF PASS, 29 passed
``sae_lp``         5f634cf     7 min, 59 min           SIGNOFF PASS, 29 passed
``sae_fast``       3ed5d06     9 min, 71 min           SIGNOFF PASS, 29 passed
``sae_compact``    d7634fa     6 min, 53 min           SIGNOFF PASS, 29 passed
``sae_metal``      d7634fa     13 min, 64 min          SIGNOFF PASS, 29 passed
=================  ==========  ======================  ==============================================

The group lines and verdicts of the six runs, and the failing lines of the two stopped ones, are in ``026-rel15-verdicts.txt`` beside this record. ``record`` is not applicable in a run with ``--record``; the rows are committed in ``runs/signoff.csv``. Up to four sign-off runs went side by side, and the most memory seen in the samples taken was 30 GB of the 47. The figures of each level are in the README's table. ``make test`` on a clean clone of commit d2fe159 with an empty HOME, beside the last two sign-off runs (run ci18): 15 passed, 0 failed in 923 s.
