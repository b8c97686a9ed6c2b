// Running median around the ring, outlier replacement and profile seeding.
module sae_profile_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [9:0]   sectors,
  input  logic [15:0]  outlier_limit,
  output logic         read_en,
  output logic [8:0]   read_sector,
  input  logic [127:0] meas_rdata,      // {u_meas[1], u_meas[0]}
  output logic         write_en,
  output logic [8:0]   write_sector,
  output logic [63:0]  meas_wdata,
  output logic [31:0]  prof_wdata,
  output logic         done
);

  // CLOCK GATE
  logic running;
  logic gated_clk;

  sae_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | running | done | !rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // RING WALK
  // Element k of the walk is sector k-4 modulo N for k up to N+3, read from the macros, and then
  // sectors 0 to 3 again from registers, because their macro words are filtered by then.
  // Sector s has a full window once element s+8 is in.
  logic       walking;
  logic [9:0] element;
  logic       element_reread;
  logic [9:0] last_element;

  assign last_element = sectors + 10'd7;
  assign element_reread = element >= sectors + 10'd4;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      read_en <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      read_en <= 1'b1;
    end else if (walking) begin
      walking <= element != last_element;
      read_en <= element + 10'd1 < sectors + 10'd4;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      element <= 10'd0;
      read_sector <= 9'd0;
    end else if (start) begin
      element <= 10'd0;
      read_sector <= sectors[8:0] - 9'd4;
    end else if (walking) begin
      element <= element + 10'd1;
      read_sector <= (read_sector == sectors[8:0] - 9'd1) ? 9'd0 : read_sector + 9'd1;
    end
  end

  // ARRIVING ELEMENT
  logic       arrive_valid;
  logic       arrive_reread;
  logic       arrive_capture;
  logic       arrive_full;
  logic       arrive_odd;
  logic [1:0] arrive_index;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= walking;
    end
  end

  always_ff @(posedge gated_clk) begin
    arrive_reread <= element_reread;
    arrive_capture <= element[9:2] == 8'd1;
    arrive_full <= element >= 10'd8;
    arrive_odd <= read_sector[0];
    arrive_index <= element_reread ? element[1:0] - sectors[1:0] : element[1:0];
  end

  // WINDOW
  // Rad and tan of nine sectors, newest at position 8. Confidence and flags are kept only from
  // position 8 down to the centre at position 4.
  logic [63:0] arrive_word;
  logic [31:0] arrive_pair;
  logic [31:0] head_pair [4];     // raw rad and tan of sectors 0 to 3
  logic [31:0] window_pair [9];
  logic [18:0] window_side [4:8]; // {tedge, redge, low, flat, conf}
  logic        window_valid;

  assign arrive_word = arrive_odd ? meas_rdata[127:64] : meas_rdata[63:0];
  assign arrive_pair = arrive_reread ? head_pair[arrive_index] : arrive_word[31:0];

  always_ff @(posedge gated_clk) begin
    if (arrive_valid) begin
      for (int p = 0; p < 8; p++) begin
        window_pair[p] <= window_pair[p+1];
      end
      window_pair[8] <= arrive_pair;
      for (int p = 4; p < 8; p++) begin
        window_side[p] <= window_side[p+1];
      end
      window_side[8] <= {arrive_word[61:60], arrive_word[58:57], arrive_word[46:32]};
    end
    if (arrive_valid && arrive_capture) begin
      head_pair[arrive_index] <= arrive_word[31:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= arrive_valid && arrive_full;
    end
  end

  // MEDIANS
  logic [143:0] window_rad;
  logic [143:0] window_tan;
  logic [15:0]  median_rad;
  logic [15:0]  median_tan;

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      window_rad[16*p +: 16] = window_pair[p][15:0];
      window_tan[16*p +: 16] = window_pair[p][31:16];
    end
  end

  sae_median9 u_median_rad (
    .clk    (gated_clk),
    .window (window_rad),
    .median (median_rad)
  );

  sae_median9 u_median_tan (
    .clk    (gated_clk),
    .window (window_tan),
    .median (median_tan)
  );

  // CENTRE ALONGSIDE THE NETWORK
  logic [50:0] centre_delay [5];  // {side, tan, rad} of the centre sector
  logic [4:0]  median_valid;

  always_ff @(posedge gated_clk) begin
    centre_delay[0] <= {window_side[4], window_pair[4]};
    for (int d = 1; d < 5; d++) begin
      centre_delay[d] <= centre_delay[d-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      median_valid <= 5'd0;
    end else begin
      median_valid <= {median_valid[3:0], window_valid};
    end
  end

  // OUTLIER TEST
  // Each difference less the limit less one is non-negative exactly when that side is over.
  logic signed [18:0] own_rad;
  logic signed [18:0] own_tan;
  logic signed [18:0] middle_rad;
  logic signed [18:0] middle_tan;
  logic signed [18:0] limit;
  logic signed [18:0] rad_above;
  logic signed [18:0] rad_below;
  logic signed [18:0] tan_above;
  logic signed [18:0] tan_below;
  logic               outlier;
  logic               judged_valid;
  logic               judged_outlier;
  logic [50:0]        judged_centre;
  logic [31:0]        judged_median;

  assign own_rad = 19'($signed(centre_delay[4][15:0]));
  assign own_tan = 19'($signed(centre_delay[4][31:16]));
  assign middle_rad = 19'($signed(median_rad));
  assign middle_tan = 19'($signed(median_tan));
  assign limit = {3'b000, outlier_limit};
  assign rad_above = own_rad - middle_rad - limit - 19'sd1;
  assign rad_below = middle_rad - own_rad - limit - 19'sd1;
  assign tan_above = own_tan - middle_tan - limit - 19'sd1;
  assign tan_below = middle_tan - own_tan - limit - 19'sd1;
  assign outlier = !rad_above[18] | !rad_below[18] | !tan_above[18] | !tan_below[18];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      judged_valid <= 1'b0;
    end else begin
      judged_valid <= median_valid[4];
    end
  end

  always_ff @(posedge gated_clk) begin
    judged_outlier <= outlier;
    judged_centre <= centre_delay[4];
    judged_median <= {median_tan, median_rad};
  end

  // WRITE BACK AND SEED
  // A sector is read 13 clocks before its write-back. The odd count puts every write on the
  // other measurement macro from the read of the same cycle.
  logic [18:0] judged_side;
  logic        judged_weak;
  logic [31:0] filtered_pair;
  logic [18:0] filtered_side;
  logic        filtered_outlier;

  assign judged_side = judged_centre[50:32];
  assign judged_weak = judged_side[15] | judged_side[16] | (judged_side[14:0] == 15'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= judged_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) begin
      write_sector <= 9'd0;
    end else if (write_en) begin
      write_sector <= write_sector + 9'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    filtered_pair <= (judged_outlier || judged_weak) ? judged_median : judged_centre[31:0];
    filtered_side <= judged_side;
    filtered_outlier <= judged_outlier;
  end

  assign prof_wdata = filtered_pair;
  assign meas_wdata = {2'b00, filtered_side[18:17], filtered_outlier, filtered_side[16:15],
                       write_sector, 1'b0, filtered_side[14:0], filtered_pair};

  // DONE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= write_en && write_sector == sectors[8:0] - 9'd1;
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

endmodule
