Unit boundaries
===============

``sae_top`` instantiates two reset synchronizers, the register block, the two intakes, the strip banks, the frame controller, the correlation array (``sae_corr_ctrl``) and the back end (``sae_backend``). This note gives the signals between them. Every unit runs on core_clk unless stated, takes a synchronous active-low reset ``rst_n`` from the core's reset synchronizer, and takes ``test_mode`` for its clock gates. A pulse is one core_clk cycle wide. Buses that carry one field per macro, lane or tag are flattened with element k at bits [W(k+1)-1 : Wk].

Reset synchronizers
-------------------

=================== ====================================================================
instance            output
=================== ====================================================================
u_core_reset_sync   ``core_rst_sync_n``: core_rst_n, released on core_clk
u_reg_reset_sync    ``reg_rst_sync_n``: reg_rst_n, released on reg_clk
=================== ====================================================================

``sae_reset_sync`` has ports ``clk``, ``rst_n`` (asynchronous), ``test_mode`` and ``rst_sync_n``. With ``test_mode`` at 1 the output follows ``rst_n`` directly. The register block synchronizes each domain's reset into the other itself.

Configuration and status
------------------------

From ``sae_csr`` to the core, on core_clk:

=================== ===== =========================================================
signal              bits  meaning
=================== ===== =========================================================
cfg_loaded          1     the fields below hold a complete load from the registers
cfg_sectors         10    N
cfg_sweeps          5     K
cfg_weight_l        8     L
cfg_weight_m        8     M
cfg_outlier         16    outlier limit
cfg_floor           15    confidence floor
=================== ===== =========================================================

``cfg_loaded`` is 0 from a core reset, and from the arrival of a register reset, until the next complete load. The fields change only together, on one cycle, and only while ``cfg_loaded`` is 1 or on the cycle that sets it.

From the core to ``sae_csr``, on core_clk: ``stat_frames[31:0]`` (from the back end), ``stat_errors[23:0]`` as {pairing, lens B, lens A} saturating counts (from the frame controller) and ``stat_busy`` (from the back end).

Window reads
------------

From ``sae_csr`` to ``sae_backend``, on core_clk: ``win_req`` (held until ``win_ack``), ``win_hist`` (0: measurement window, 1: history window) and ``win_word[9:0]`` (measurement: {sector, high half}; history: sector). Back: ``win_ack`` (pulse) and ``win_data[31:0]``, valid with ``win_ack``. The register block drops ``win_req`` in the cycle after ``win_ack``.

Strip streams and banks
-----------------------

The intakes take the stream ports directly. ``sae_strip_banks`` holds ``u_bank_a[0:3]`` and ``u_bank_b[0:5]`` and gives the correlator one read port a macro:

=================== ===== =========================================================
signal              bits  meaning
=================== ===== =========================================================
rd_a_en             4     read lens-A macro m this cycle
rd_a_addr           4x8   its address {slot, column, block bit 0}
rd_a_data           4x64  its word, in the cycle after the read
rd_b_en             6     read lens-B macro m this cycle
rd_b_addr           6x8   its address
rd_b_data           6x64  its word, in the cycle after the read
=================== ===== =========================================================

The addresses come from registers in the correlator and reach the macro pins through the write/read multiplexer alone. Read data comes straight from the macros, so the correlator takes it only in the cycle after its own read.

Sector jobs
-----------

From ``sae_frame_ctrl`` to ``sae_corr_ctrl``:

=================== ===== =========================================================
signal              bits  meaning
=================== ===== =========================================================
job_valid           1     a sector is ready to start
job_ready           1     (back) the correlator takes it in this cycle
job_sector          9     sector index s
job_slot_a          4     slot of A(s)
job_slot_prev       4     slot of B(s-1)
job_slot_this       4     slot of B(s)
job_slot_next       4     slot of B(s+1)
job_first           1     first sector of its frame (s = 1)
job_last            1     last sector of its frame (s = 0)
job_tag             2     descriptor tag of its frame
job_done            1     (back) pulse: the sector's last strip read has been made
=================== ===== =========================================================

The correlator takes the next job while the current one runs, so that it can fetch ahead. ``job_done`` comes in the order the jobs were taken, and the frame controller frees a slot at the ``job_done`` of its last user.

Descriptors
-----------

The frame controller keeps four descriptor entries, allocated in turn, and gives all four as flattened buses, tag k in element k: ``desc_sectors`` (4x10), ``desc_sweeps`` (4x5), ``desc_weight_l`` (4x8), ``desc_weight_m`` (4x8), ``desc_outlier`` (4x16), ``desc_floor`` (4x15) and ``desc_error`` (4x1). An entry stays unchanged from its capture until the back end retires it, except ``desc_error``, which can rise until the frame's last sector starts. ``frame_retire`` (pulse) and ``frame_retire_tag[1:0]`` come back from the back end once a frame's last map beat has left and its history is written.

Scores
------

From ``sae_corr_ctrl`` to ``sae_backend``, which holds ``u_score[0:1]``:

=================== ===== =========================================================
signal              bits  meaning
=================== ===== =========================================================
sc_we               1     write a score
sc_bank             1     score bank
sc_addr             8     i + 32j
sc_wdata            32    {15'b0, flat, score[15:0]}
sc_bank_free        2     (back) bank k may be written
sc_done             1     pulse: the sector's 224 scores are written
sc_done_bank        1     its bank
sc_done_sector      9     its sector index
sc_done_best        8     address of its best candidate
sc_done_first       1     first sector of its frame
sc_done_last        1     last sector of its frame
sc_done_tag         2     descriptor tag
=================== ===== =========================================================

Sectors use banks 0 and 1 in turn from reset. The normalizer starts a sector's writes to bank k only while ``sc_bank_free[k]`` is 1. The back end clears ``sc_bank_free[k]`` at the first write to bank k and sets it again once the peak fit has read the bank for the last time. While the next bank is not free, the correlator stops at a pass boundary.
