// Seam alignment engine: strip intake, correlation array, back end and register block.
module sae_top #(
  parameter int LANES = 16,
  parameter int SCAN_CHAINS = 12
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   dwa_valid,
  input  logic                   dwa_sof,
  input  logic [1:0]             dwa_frame,
  input  logic [63:0]            dwa_data,
  output logic                   dwa_ready,

  input  logic                   dwb_valid,
  input  logic                   dwb_sof,
  input  logic [1:0]             dwb_frame,
  input  logic [63:0]            dwb_data,
  output logic                   dwb_ready,

  output logic                   map_valid,
  output logic                   map_last,
  output logic [63:0]            map_data,
  input  logic                   map_ready,

  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [11:0]            csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS

  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  sae_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  sae_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // Scan chains are stitched after placement, which replaces these ties.
  assign scan_out = '0;

  // REGISTER BLOCK

  logic        cfg_loaded;
  logic [9:0]  cfg_sectors;
  logic [4:0]  cfg_sweeps;
  logic [7:0]  cfg_weight_l;
  logic [7:0]  cfg_weight_m;
  logic [15:0] cfg_outlier;
  logic [14:0] cfg_floor;
  logic [31:0] stat_frames;
  logic [23:0] stat_errors;
  logic        stat_busy;
  logic        win_req;
  logic        win_hist;
  logic [9:0]  win_word;
  logic        win_ack;
  logic [31:0] win_data;

  sae_csr #(
    .LANES (LANES)
  ) u_csr (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .test_mode    (test_mode),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .cfg_loaded   (cfg_loaded),
    .cfg_sectors  (cfg_sectors),
    .cfg_sweeps   (cfg_sweeps),
    .cfg_weight_l (cfg_weight_l),
    .cfg_weight_m (cfg_weight_m),
    .cfg_outlier  (cfg_outlier),
    .cfg_floor    (cfg_floor),
    .stat_frames  (stat_frames),
    .stat_errors  (stat_errors),
    .stat_busy    (stat_busy),
    .win_req      (win_req),
    .win_hist     (win_hist),
    .win_word     (win_word),
    .win_ack      (win_ack),
    .win_data     (win_data)
  );

  // STRIP INTAKE

  logic [3:0]  wr_a_req;
  logic [7:0]  wr_a_addr;
  logic [63:0] wr_a_data;
  logic        wr_a_grant;
  logic [9:0]  sectors_a;
  logic        slot_avail_a;
  logic [3:0]  slot_free_a;
  logic        slot_take_a;
  logic        sector_done_a;
  logic [3:0]  sector_slot_a;
  logic        sof_seen_a;
  logic        sof_wait_a;
  logic [1:0]  wait_frame_a;
  logic [1:0]  sof_frame_a;
  logic        start_ok_a;
  logic        sof_drop_a;
  logic        frame_start_a;
  logic        short_frame_a;
  logic        long_frame_a;

  sae_intake #(
    .BLOCKS (8)
  ) u_intake_a (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .strip_valid  (dwa_valid),
    .strip_sof    (dwa_sof),
    .strip_frame  (dwa_frame),
    .strip_data   (dwa_data),
    .strip_ready  (dwa_ready),
    .wr_req       (wr_a_req),
    .wr_addr      (wr_a_addr),
    .wr_data      (wr_a_data),
    .wr_grant     (wr_a_grant),
    .sectors      (sectors_a),
    .slot_avail   (slot_avail_a),
    .slot_free    (slot_free_a),
    .slot_take    (slot_take_a),
    .sector_done  (sector_done_a),
    .sector_slot  (sector_slot_a),
    .sof_seen     (sof_seen_a),
    .sof_wait     (sof_wait_a),
    .wait_frame   (wait_frame_a),
    .sof_frame    (sof_frame_a),
    .start_ok     (start_ok_a),
    .sof_drop     (sof_drop_a),
    .frame_start  (frame_start_a),
    .short_frame  (short_frame_a),
    .long_frame   (long_frame_a)
  );

  logic [5:0]  wr_b_req;
  logic [7:0]  wr_b_addr;
  logic [63:0] wr_b_data;
  logic        wr_b_grant;
  logic [9:0]  sectors_b;
  logic        slot_avail_b;
  logic [3:0]  slot_free_b;
  logic        slot_take_b;
  logic        sector_done_b;
  logic [3:0]  sector_slot_b;
  logic        sof_seen_b;
  logic        sof_wait_b;
  logic [1:0]  wait_frame_b;
  logic [1:0]  sof_frame_b;
  logic        start_ok_b;
  logic        sof_drop_b;
  logic        frame_start_b;
  logic        short_frame_b;
  logic        long_frame_b;

  sae_intake #(
    .BLOCKS (12)
  ) u_intake_b (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .strip_valid  (dwb_valid),
    .strip_sof    (dwb_sof),
    .strip_frame  (dwb_frame),
    .strip_data   (dwb_data),
    .strip_ready  (dwb_ready),
    .wr_req       (wr_b_req),
    .wr_addr      (wr_b_addr),
    .wr_data      (wr_b_data),
    .wr_grant     (wr_b_grant),
    .sectors      (sectors_b),
    .slot_avail   (slot_avail_b),
    .slot_free    (slot_free_b),
    .slot_take    (slot_take_b),
    .sector_done  (sector_done_b),
    .sector_slot  (sector_slot_b),
    .sof_seen     (sof_seen_b),
    .sof_wait     (sof_wait_b),
    .wait_frame   (wait_frame_b),
    .sof_frame    (sof_frame_b),
    .start_ok     (start_ok_b),
    .sof_drop     (sof_drop_b),
    .frame_start  (frame_start_b),
    .short_frame  (short_frame_b),
    .long_frame   (long_frame_b)
  );

  // STRIP BANKS

  logic [3:0]   rd_a_en;
  logic [31:0]  rd_a_addr;
  logic [255:0] rd_a_data;
  logic [5:0]   rd_b_en;
  logic [47:0]  rd_b_addr;
  logic [383:0] rd_b_data;

  sae_strip_banks u_strip_banks (
    .clk        (core_clk),
    .rd_a_en    (rd_a_en),
    .rd_a_addr  (rd_a_addr),
    .rd_a_data  (rd_a_data),
    .rd_b_en    (rd_b_en),
    .rd_b_addr  (rd_b_addr),
    .rd_b_data  (rd_b_data),
    .wr_a_req   (wr_a_req),
    .wr_a_addr  (wr_a_addr),
    .wr_a_data  (wr_a_data),
    .wr_a_grant (wr_a_grant),
    .wr_b_req   (wr_b_req),
    .wr_b_addr  (wr_b_addr),
    .wr_b_data  (wr_b_data),
    .wr_b_grant (wr_b_grant)
  );

  // FRAME CONTROL

  logic        job_valid;
  logic        job_ready;
  logic [8:0]  job_sector;
  logic [3:0]  job_slot_a;
  logic [3:0]  job_slot_prev;
  logic [3:0]  job_slot_this;
  logic [3:0]  job_slot_next;
  logic        job_first;
  logic        job_last;
  logic [1:0]  job_tag;
  logic        job_done;
  logic [39:0] desc_sectors;
  logic [19:0] desc_sweeps;
  logic [31:0] desc_weight_l;
  logic [31:0] desc_weight_m;
  logic [63:0] desc_outlier;
  logic [59:0] desc_floor;
  logic [3:0]  desc_error;
  logic        frame_retire;
  logic [1:0]  frame_retire_tag;

  sae_frame_ctrl u_frame_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_mode        (test_mode),
    .cfg_loaded       (cfg_loaded),
    .cfg_sectors      (cfg_sectors),
    .cfg_sweeps       (cfg_sweeps),
    .cfg_weight_l     (cfg_weight_l),
    .cfg_weight_m     (cfg_weight_m),
    .cfg_outlier      (cfg_outlier),
    .cfg_floor        (cfg_floor),
    .sectors_a        (sectors_a),
    .slot_avail_a     (slot_avail_a),
    .slot_free_a      (slot_free_a),
    .slot_take_a      (slot_take_a),
    .sector_done_a    (sector_done_a),
    .sector_slot_a    (sector_slot_a),
    .sof_seen_a       (sof_seen_a),
    .sof_wait_a       (sof_wait_a),
    .wait_frame_a     (wait_frame_a),
    .sof_frame_a      (sof_frame_a),
    .start_ok_a       (start_ok_a),
    .sof_drop_a       (sof_drop_a),
    .frame_start_a    (frame_start_a),
    .short_frame_a    (short_frame_a),
    .long_frame_a     (long_frame_a),
    .sectors_b        (sectors_b),
    .slot_avail_b     (slot_avail_b),
    .slot_free_b      (slot_free_b),
    .slot_take_b      (slot_take_b),
    .sector_done_b    (sector_done_b),
    .sector_slot_b    (sector_slot_b),
    .sof_seen_b       (sof_seen_b),
    .sof_wait_b       (sof_wait_b),
    .wait_frame_b     (wait_frame_b),
    .sof_frame_b      (sof_frame_b),
    .start_ok_b       (start_ok_b),
    .sof_drop_b       (sof_drop_b),
    .frame_start_b    (frame_start_b),
    .short_frame_b    (short_frame_b),
    .long_frame_b     (long_frame_b),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_sector       (job_sector),
    .job_slot_a       (job_slot_a),
    .job_slot_prev    (job_slot_prev),
    .job_slot_this    (job_slot_this),
    .job_slot_next    (job_slot_next),
    .job_first        (job_first),
    .job_last         (job_last),
    .job_tag          (job_tag),
    .job_done         (job_done),
    .desc_sectors     (desc_sectors),
    .desc_sweeps      (desc_sweeps),
    .desc_weight_l    (desc_weight_l),
    .desc_weight_m    (desc_weight_m),
    .desc_outlier     (desc_outlier),
    .desc_floor       (desc_floor),
    .desc_error       (desc_error),
    .frame_retire     (frame_retire),
    .frame_retire_tag (frame_retire_tag),
    .stat_errors      (stat_errors)
  );

  // CORRELATION ARRAY

  logic        sc_we;
  logic        sc_bank;
  logic [7:0]  sc_addr;
  logic [31:0] sc_wdata;
  logic [1:0]  sc_bank_free;
  logic        sc_done;
  logic        sc_done_bank;
  logic [8:0]  sc_done_sector;
  logic [7:0]  sc_done_best;
  logic        sc_done_first;
  logic        sc_done_last;
  logic [1:0]  sc_done_tag;

  sae_corr_ctrl #(
    .LANES (LANES)
  ) u_corr (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_sector     (job_sector),
    .job_slot_a     (job_slot_a),
    .job_slot_prev  (job_slot_prev),
    .job_slot_this  (job_slot_this),
    .job_slot_next  (job_slot_next),
    .job_first      (job_first),
    .job_last       (job_last),
    .job_tag        (job_tag),
    .job_done       (job_done),
    .rd_a_en        (rd_a_en),
    .rd_a_addr      (rd_a_addr),
    .rd_a_data      (rd_a_data),
    .rd_b_en        (rd_b_en),
    .rd_b_addr      (rd_b_addr),
    .rd_b_data      (rd_b_data),
    .sc_we          (sc_we),
    .sc_bank        (sc_bank),
    .sc_addr        (sc_addr),
    .sc_wdata       (sc_wdata),
    .sc_bank_free   (sc_bank_free),
    .sc_done        (sc_done),
    .sc_done_bank   (sc_done_bank),
    .sc_done_sector (sc_done_sector),
    .sc_done_best   (sc_done_best),
    .sc_done_first  (sc_done_first),
    .sc_done_last   (sc_done_last),
    .sc_done_tag    (sc_done_tag)
  );

  // BACK END

  sae_backend u_backend (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_mode        (test_mode),
    .sc_we            (sc_we),
    .sc_bank          (sc_bank),
    .sc_addr          (sc_addr),
    .sc_wdata         (sc_wdata),
    .sc_bank_free     (sc_bank_free),
    .sc_done          (sc_done),
    .sc_done_bank     (sc_done_bank),
    .sc_done_sector   (sc_done_sector),
    .sc_done_best     (sc_done_best),
    .sc_done_first    (sc_done_first),
    .sc_done_last     (sc_done_last),
    .sc_done_tag      (sc_done_tag),
    .desc_sectors     (desc_sectors),
    .desc_sweeps      (desc_sweeps),
    .desc_weight_l    (desc_weight_l),
    .desc_weight_m    (desc_weight_m),
    .desc_outlier     (desc_outlier),
    .desc_floor       (desc_floor),
    .desc_error       (desc_error),
    .frame_retire     (frame_retire),
    .frame_retire_tag (frame_retire_tag),
    .win_req          (win_req),
    .win_hist         (win_hist),
    .win_word         (win_word),
    .win_ack          (win_ack),
    .win_data         (win_data),
    .stat_frames      (stat_frames),
    .stat_busy        (stat_busy),
    .map_valid        (map_valid),
    .map_last         (map_last),
    .map_data         (map_data),
    .map_ready        (map_ready)
  );

endmodule
