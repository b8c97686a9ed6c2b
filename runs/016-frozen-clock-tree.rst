Frozen clock tree of the ECO level
==================================

Release 1.0 signed off ``sae_eco`` with a frozen table that kept ports, pins, pin order, outline and placement, and left the clock tree to the own check ``make eco-check-clock-tree``. We ran sign-off's ``clock_tree`` item again on the release layout (commit 854f798, the same ``build/sae/final.def`` and ``build/sae_eco/final.def`` as the release clone, by checksum), to see whether the 3,039 changes of run eco-try came from the tree or from the way it is read. Every run was ``--only frozen`` at four threads, on a scratch copy of ``signoff/sae_eco.toml`` under ``build/``.

==================  ============================================================  ================================================
run                 configuration                                                 clock_tree
==================  ============================================================  ================================================
ct-try              level's corners (updated kit), ``clock_tree`` kept             fail, 3,039 changes on clock buffers
ct-try-oldkit       the same with the ``[[corner]]`` tables removed (kit as        fail, 12 changes, each an SLVT clock gate
                    installed)                                                    swapped to LVT in place
ct-try-oldkit2      as ct-try-oldkit, the 12 clock gates under ``except``          pass, 7 of 7 items
ct-try2             level's corners, the 12 clock gates under ``except``           fail, 3,027 changes
layers-try          level's corners, ``layers = V7, M8, V8, M9``                   V7 to M9: 0 changes each
==================  ============================================================  ================================================

Under the installed kit, the only changes in the tree are the twelve clock gates that the kit update withdraws::

    fail clock_tree: 12 changes: u_backend.u_map_out.u_clock_gate.u_icg (was ICGx4_ASAP7_75t_SL on
      clkbuf_leaf_7_core_clk.Y at 205.74 65.34 R0, is ICGx4_ASAP7_75t_L on clkbuf_leaf_7_core_clk.Y at
      205.74 65.34 R0), ...

Under the updated kit, the start's SLVT gates have no Liberty. The item then reads each such gate's clock pin as a sink of the start, and the whole branch above it as changed, although the buffers keep their cells, places and drivers::

    fail clock_tree: 3027 changes: clkbuf_3_10__f_core_clk (was BUFx12_ASAP7_75t_L on
      clkbuf_leaf_5_core_clk.Y+u_backend.u_peak_fit.u_clock_gate.u_icg.CLK at 165.132 50.22 R0, is
      BUFx12_ASAP7_75t_L on clkbuf_leaf_5_core_clk.Y at 165.132 50.22 R0), ...

The tree keeps its structure, so the fault is in how sign-off reads the start, not in the layout. A level's corners must be the updated kit, so the item can't be read correctly at this level.

Change
------

- ``signoff/sae_eco.toml`` keeps ``clock_tree`` and lists the twelve clock gates under ``except`` with the ECO's other changed instances. It also holds V7, M8, V8 and M9 against the start, which shows that no power strap above M7 moved.
- ``signoff/pending`` carries ``sae_eco:frozen:clock_tree`` with a reason that starts with ``tool:``. The own check ``make eco-check-clock-tree`` stands in.
- The ECO level's whole run is therefore SIGNOFF OPEN, not PASS, until sign-off can read a frozen start under the start's own kit.

Run ct-pending (the committed configuration, ``--only frozen``) gave::

    OPEN  frozen       6 of 7 items passed, 70 s
        note: clock_tree: frozen.except allows 13 changes
