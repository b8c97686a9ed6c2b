// Back end of the engine with its score, measurement, profile and history macros.
module sae_backend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sc_we,
  input  logic        sc_bank,
  input  logic [7:0]  sc_addr,
  input  logic [31:0] sc_wdata,
  output logic [1:0]  sc_bank_free,
  input  logic        sc_done,
  input  logic        sc_done_bank,
  input  logic [8:0]  sc_done_sector,
  input  logic [7:0]  sc_done_best,
  input  logic        sc_done_first,
  input  logic        sc_done_last,
  input  logic [1:0]  sc_done_tag,

  input  logic [39:0] desc_sectors,
  input  logic [19:0] desc_sweeps,
  input  logic [31:0] desc_weight_l,
  input  logic [31:0] desc_weight_m,
  input  logic [63:0] desc_outlier,
  input  logic [59:0] desc_floor,
  input  logic [3:0]  desc_error,
  output logic        frame_retire,
  output logic [1:0]  frame_retire_tag,

  input  logic        win_req,
  input  logic        win_hist,
  input  logic [9:0]  win_word,
  output logic        win_ack,
  output logic [31:0] win_data,

  output logic [31:0] stat_frames,
  output logic        stat_busy,

  output logic        map_valid,
  output logic        map_last,
  output logic [63:0] map_data,
  input  logic        map_ready
);

  // MACRO PORTS
  logic [1:0]   score_ce;
  logic [1:0]   score_we;
  logic [15:0]  score_addr;
  logic [63:0]  score_rdata;
  logic [1:0]   meas_ce;
  logic [1:0]   meas_we;
  logic [15:0]  meas_addr;
  logic [127:0] meas_wdata;
  logic [127:0] meas_rdata;
  logic [1:0]   prof_ce;
  logic [1:0]   prof_we;
  logic [15:0]  prof_addr;
  logic [63:0]  prof_wdata;
  logic [63:0]  prof_rdata;
  logic         hist_ce;
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [63:0]  hist_wdata;
  logic [63:0]  hist_rdata;

  sae_sram_256x32 u_score [1:0] (
    .clk   (clk),
    .ce    (score_ce),
    .we    (score_we),
    .addr  (score_addr),
    .wdata ({sc_wdata, sc_wdata}),
    .rdata (score_rdata)
  );

  sae_sram_256x64 u_meas [1:0] (
    .clk   (clk),
    .ce    (meas_ce),
    .we    (meas_we),
    .addr  (meas_addr),
    .wdata (meas_wdata),
    .rdata (meas_rdata)
  );

  sae_sram_256x32 u_prof [1:0] (
    .clk   (clk),
    .ce    (prof_ce),
    .we    (prof_we),
    .addr  (prof_addr),
    .wdata (prof_wdata),
    .rdata (prof_rdata)
  );

  sae_sram_256x64 u_hist (
    .clk   (clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .rdata (hist_rdata)
  );

  // FRAME SEQUENCE
  // Frames pass through in order. Measurements drain from the FIFO into the macros only while no
  // frame is in the back end, and the drain of a frame's sector 0 starts its filter. The error flag
  // is final by then, because it can only rise before the frame's last sector starts. A sector
  // count of 0 marks the history invalid, since no frame has fewer than 16 sectors.
  typedef enum logic [1:0] {
    COLLECT,
    FILTER,
    SOLVE,
    OUTPUT
  } phase_t;

  phase_t      phase;
  logic [1:0]  frame_tag;
  logic        frame_history;
  logic [9:0]  history_sectors;
  logic        filter_start;
  logic        sweep_start;
  logic        output_start;
  logic        filter_done;
  logic        solve_done;
  logic        output_done;
  logic        meas_valid;
  logic [63:0] meas_word;
  logic        meas_last;
  logic [1:0]  meas_tag;
  logic        meas_pop;
  logic [9:0]  frame_sectors;
  logic [4:0]  frame_sweeps;
  logic [7:0]  frame_weight_l;
  logic [7:0]  frame_weight_m;
  logic [15:0] frame_outlier;
  logic        frame_error;

  assign meas_pop = meas_valid && phase == COLLECT;
  assign frame_sectors = desc_sectors[10*frame_tag +: 10];
  assign frame_sweeps = desc_sweeps[5*frame_tag +: 5];
  assign frame_weight_l = desc_weight_l[8*frame_tag +: 8];
  assign frame_weight_m = desc_weight_m[8*frame_tag +: 8];
  assign frame_outlier = desc_outlier[16*frame_tag +: 16];
  assign stat_busy = phase != COLLECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= COLLECT;
      frame_tag <= 2'd0;
      frame_history <= 1'b0;
      frame_error <= 1'b0;
      history_sectors <= 10'd0;
      filter_start <= 1'b0;
      sweep_start <= 1'b0;
      output_start <= 1'b0;
      frame_retire <= 1'b0;
      frame_retire_tag <= 2'd0;
      stat_frames <= 32'd0;
    end else begin
      filter_start <= 1'b0;
      sweep_start <= 1'b0;
      output_start <= 1'b0;
      frame_retire <= 1'b0;
      case (phase)
        COLLECT: begin
          if (meas_pop && meas_last) begin
            phase <= FILTER;
            frame_tag <= meas_tag;
            frame_history <= desc_sectors[10*meas_tag +: 10] == history_sectors;
            frame_error <= desc_error[meas_tag];
            filter_start <= 1'b1;
          end
        end
        FILTER: begin
          if (filter_done) begin
            phase <= SOLVE;
            sweep_start <= 1'b1;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            phase <= OUTPUT;
            output_start <= 1'b1;
          end
        end
        default: begin
          if (output_done) begin
            phase <= COLLECT;
            frame_retire <= 1'b1;
            frame_retire_tag <= frame_tag;
            stat_frames <= stat_frames + 32'd1;
            history_sectors <= frame_sectors;
          end
        end
      endcase
    end
  end

  // PEAK FIT
  logic       fit_read;
  logic       fit_bank;
  logic [7:0] fit_addr;
  logic       fit_release;

  sae_peak_fit u_peak_fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sc_done        (sc_done),
    .sc_done_bank   (sc_done_bank),
    .sc_done_sector (sc_done_sector),
    .sc_done_best   (sc_done_best),
    .sc_done_first  (sc_done_first),
    .sc_done_last   (sc_done_last),
    .sc_done_tag    (sc_done_tag),
    .desc_floor     (desc_floor),
    .score_read     (fit_read),
    .score_bank     (fit_bank),
    .score_addr     (fit_addr),
    .score_rdata    (score_rdata),
    .bank_release   (fit_release),
    .meas_valid     (meas_valid),
    .meas_word      (meas_word),
    .meas_last      (meas_last),
    .meas_tag       (meas_tag),
    .meas_pop       (meas_pop)
  );

  // PROFILE FILTER
  logic        filter_read;
  logic [8:0]  filter_read_sector;
  logic        filter_write;
  logic [8:0]  filter_write_sector;
  logic [63:0] filter_meas_wdata;
  logic [31:0] filter_prof_wdata;

  sae_profile_filter u_profile_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (filter_start),
    .sectors       (frame_sectors),
    .outlier_limit (frame_outlier),
    .read_en       (filter_read),
    .read_sector   (filter_read_sector),
    .meas_rdata    (meas_rdata),
    .write_en      (filter_write),
    .write_sector  (filter_write_sector),
    .meas_wdata    (filter_meas_wdata),
    .prof_wdata    (filter_prof_wdata),
    .done          (filter_done)
  );

  // SMOOTHNESS SOLVE
  logic        solve_colour;
  logic        solve_neighbour_read;
  logic [7:0]  solve_neighbour_addr;
  logic        solve_meas_read;
  logic        solve_hist_read;
  logic [7:0]  solve_meas_addr;
  logic        solve_write;
  logic [7:0]  solve_write_addr;
  logic [31:0] solve_wdata;

  sae_smooth_solve u_smooth_solve (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .frame_start    (filter_start),
    .sweep_start    (sweep_start),
    .sectors        (frame_sectors),
    .sweeps         (frame_sweeps),
    .weight_l       (frame_weight_l),
    .weight_m       (frame_weight_m),
    .history        (frame_history),
    .colour         (solve_colour),
    .neighbour_read (solve_neighbour_read),
    .neighbour_addr (solve_neighbour_addr),
    .meas_read      (solve_meas_read),
    .hist_read      (solve_hist_read),
    .meas_addr      (solve_meas_addr),
    .prof_write     (solve_write),
    .prof_addr      (solve_write_addr),
    .prof_wdata     (solve_wdata),
    .prof_rdata     (prof_rdata),
    .meas_rdata     (meas_rdata),
    .hist_rdata     (hist_rdata),
    .done           (solve_done)
  );

  // MAP OUTPUT
  logic        output_read;
  logic [8:0]  output_sector;
  logic        output_hist_write;
  logic [7:0]  output_hist_addr;
  logic [63:0] output_hist_wdata;

  sae_map_out u_map_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (output_start),
    .sectors     (frame_sectors),
    .history     (frame_history),
    .frame_error (frame_error),
    .read_en     (output_read),
    .read_sector (output_sector),
    .prof_rdata  (prof_rdata),
    .meas_rdata  (meas_rdata),
    .hist_write  (output_hist_write),
    .hist_addr   (output_hist_addr),
    .hist_wdata  (output_hist_wdata),
    .map_valid   (map_valid),
    .map_last    (map_last),
    .map_data    (map_data),
    .map_ready   (map_ready),
    .done        (output_done)
  );

  // SCORE BANKS
  // The normalizer writes a bank only while it is free, and the peak fit reads it only after its
  // sector is done, so the two never meet on one bank.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      score_we[k] = sc_we && sc_bank == k[0];
      score_ce[k] = score_we[k] || (fit_read && fit_bank == k[0]);
      score_addr[8*k +: 8] = (sc_we && sc_bank == k[0]) ? sc_addr : fit_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_bank_free <= 2'b11;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (sc_we && sc_bank == k[0]) begin
          sc_bank_free[k] <= 1'b0;
        end else if (fit_release && fit_bank == k[0]) begin
          sc_bank_free[k] <= 1'b1;
        end
      end
    end
  end

  // MEASUREMENT MACROS
  // At most one unit is active at a time, except that the filter reads one macro while it writes
  // the other. A window read takes a cycle that leaves its macro free.
  logic [1:0] meas_drain;
  logic [1:0] meas_filter_read;
  logic [1:0] meas_filter_write;
  logic [1:0] meas_solve_read;
  logic [1:0] meas_output_read;
  logic [1:0] meas_busy;
  logic [1:0] meas_window;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      meas_drain[k] = meas_pop && meas_word[48] == k[0];
      meas_filter_read[k] = filter_read && filter_read_sector[0] == k[0];
      meas_filter_write[k] = filter_write && filter_write_sector[0] == k[0];
      meas_solve_read[k] = solve_meas_read && solve_colour == k[0];
      meas_output_read[k] = output_read && output_sector[0] == k[0];
    end
  end

  assign meas_busy = meas_drain | meas_filter_read | meas_filter_write | meas_solve_read | meas_output_read;
  assign meas_ce = meas_busy | meas_window;
  assign meas_we = meas_drain | meas_filter_write;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      meas_addr[8*k +: 8] = ({8{meas_drain[k]}} & meas_word[56:49])
                          | ({8{meas_filter_read[k]}} & filter_read_sector[8:1])
                          | ({8{meas_filter_write[k]}} & filter_write_sector[8:1])
                          | ({8{meas_solve_read[k]}} & solve_meas_addr)
                          | ({8{meas_output_read[k]}} & output_sector[8:1])
                          | ({8{meas_window[k]}} & win_word[9:2]);
      meas_wdata[64*k +: 64] = (phase == COLLECT) ? meas_word : filter_meas_wdata;
    end
  end

  // PROFILE MACROS
  logic [1:0] prof_filter_write;
  logic [1:0] prof_solve_read;
  logic [1:0] prof_solve_write;
  logic [1:0] prof_output_read;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      prof_filter_write[k] = filter_write && filter_write_sector[0] == k[0];
      prof_solve_read[k] = solve_neighbour_read && solve_colour != k[0];
      prof_solve_write[k] = solve_write && solve_colour == k[0];
      prof_output_read[k] = output_read && output_sector[0] == k[0];
      prof_addr[8*k +: 8] = ({8{prof_filter_write[k]}} & filter_write_sector[8:1])
                          | ({8{prof_solve_read[k]}} & solve_neighbour_addr)
                          | ({8{prof_solve_write[k]}} & solve_write_addr)
                          | ({8{prof_output_read[k]}} & output_sector[8:1]);
      prof_wdata[32*k +: 32] = (phase == FILTER) ? filter_prof_wdata : solve_wdata;
    end
  end

  assign prof_ce = prof_filter_write | prof_solve_read | prof_solve_write | prof_output_read;
  assign prof_we = prof_filter_write | prof_solve_write;

  // HISTORY MACRO
  logic hist_busy;
  logic hist_window;

  assign hist_busy = solve_hist_read || output_hist_write;
  assign hist_ce = hist_busy || hist_window;
  assign hist_we = output_hist_write;
  assign hist_addr = ({8{solve_hist_read}} & solve_meas_addr)
                   | ({8{output_hist_write}} & output_hist_addr)
                   | ({8{hist_window}} & win_word[8:1]);
  assign hist_wdata = output_hist_wdata;

  // WINDOW READS
  // The request is held until the acknowledge and dropped in the cycle after it, so no new read
  // starts while one is in flight or being acknowledged.
  logic win_open;
  logic win_wait;

  assign win_open = win_req && !win_wait && !win_ack;
  assign hist_window = win_open && win_hist && !hist_busy;
  assign meas_window[0] = win_open && !win_hist && !win_word[1] && !meas_busy[0];
  assign meas_window[1] = win_open && !win_hist && win_word[1] && !meas_busy[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_wait <= 1'b0;
      win_ack <= 1'b0;
    end else begin
      win_wait <= hist_window || meas_window != 2'b00;
      win_ack <= win_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (win_wait && win_hist) begin
      win_data <= hist_rdata[32*win_word[0] +: 32];
    end else if (win_wait) begin
      win_data <= meas_rdata[32*win_word[1:0] +: 32];
    end
  end

endmodule
