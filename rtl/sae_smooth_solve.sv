// Red-black smoothing sweeps over the working profile banks.
module sae_smooth_solve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,     // weights are valid, form the reciprocals
  input  logic         sweep_start,     // profile is seeded
  input  logic [9:0]   sectors,
  input  logic [4:0]   sweeps,
  input  logic [7:0]   weight_l,
  input  logic [7:0]   weight_m,
  input  logic         history,
  output logic         colour,          // 0: even sectors are updated
  output logic         neighbour_read,  // u_prof of the other colour
  output logic [7:0]   neighbour_addr,
  output logic         meas_read,       // u_meas of this colour
  output logic         hist_read,
  output logic [7:0]   meas_addr,       // also the history address
  output logic         prof_write,      // u_prof of this colour
  output logic [7:0]   prof_addr,
  output logic [31:0]  prof_wdata,
  input  logic [63:0]  prof_rdata,      // {u_prof[1], u_prof[0]}
  input  logic [127:0] meas_rdata,      // {u_meas[1], u_meas[0]}
  input  logic [63:0]  hist_rdata,
  output logic         done
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    READ,
    DRAIN
  } state_t;

  state_t state;
  logic   table_busy;
  logic   gated_clk;

  // CLOCK GATE
  sae_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (frame_start | sweep_start | table_busy | state != IDLE | done | !rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // RECIPROCAL TABLE
  // R(w) = 2^20 / (w + 2L + Mh) by restoring division, one quotient bit a clock, 21 bits for
  // each of the 15 classes.
  logic [20:0] reciprocal [15];
  logic        table_ready;
  logic [3:0]  table_weight;
  logic [4:0]  table_bit;
  logic [9:0]  table_base;
  logic [9:0]  divisor;
  logic [9:0]  partial;
  logic [10:0] shifted;
  logic        fits;
  logic [19:0] quotient;
  logic [7:0]  frame_weight_l;
  logic [7:0]  frame_weight_m;

  assign divisor = table_base + {6'd0, table_weight};
  assign shifted = {partial, table_bit == 5'd20};
  assign fits = shifted >= {1'b0, divisor};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_ready <= 1'b0;
    end else if (frame_start) begin
      table_busy <= sweeps != 5'd0;
      table_ready <= 1'b0;
    end else if (table_busy && table_bit == 5'd0 && table_weight == 4'd15) begin
      table_busy <= 1'b0;
      table_ready <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      table_weight <= 4'd1;
      table_bit <= 5'd20;
    end else if (frame_start) begin
      table_weight <= 4'd1;
      table_bit <= 5'd20;
    end else if (table_busy) begin
      if (table_bit == 5'd0) begin
        table_weight <= table_weight + 4'd1;
        table_bit <= 5'd20;
      end else begin
        table_bit <= table_bit - 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_start) begin
      frame_weight_l <= weight_l;
      frame_weight_m <= weight_m;
      table_base <= {1'b0, weight_l, 1'b0} + (history ? {2'b00, weight_m} : 10'd0);
      partial <= 10'd0;
    end else if (table_busy) begin
      partial <= fits ? 10'(shifted - {1'b0, divisor}) : shifted[9:0];
      quotient <= {quotient[18:0], fits};
      if (table_bit == 5'd0) begin
        reciprocal[table_weight - 4'd1] <= {quotient, fits};
        partial <= 10'd0;
      end
    end
  end

  // HALF-SWEEP SEQUENCE
  // A half-sweep reads N/2 neighbour words in ring order, starting with the one left of its first
  // sector, and the meas and history words one clock behind. The next half-sweep starts only once
  // the pipeline has emptied, in the clock of the last write at the earliest.
  logic [8:0] half;
  logic [8:0] step;
  logic [5:0] halves_left;
  logic [5:0] busy_stages;
  logic       arrive_meas;
  logic       drained;

  assign half = sectors[9:1];
  assign drained = busy_stages == 6'd0 && !arrive_meas;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      neighbour_read <= 1'b0;
      meas_read <= 1'b0;
      hist_read <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (sweep_start) begin
            if (sweeps == 5'd0) begin
              done <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (table_ready) begin
            state <= READ;
            neighbour_read <= 1'b1;
          end
        end
        READ: begin
          neighbour_read <= step + 9'd1 < half;
          meas_read <= step < half;
          hist_read <= step < half && history;
          if (step == half) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drained) begin
            if (halves_left == 6'd1) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= READ;
              neighbour_read <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      halves_left <= 6'd0;
      colour <= 1'b0;
      step <= 9'd0;
      neighbour_addr <= 8'd0;
      meas_addr <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          halves_left <= {sweeps, 1'b0};
          colour <= 1'b0;
        end
        WAIT: begin
          step <= 9'd0;
          neighbour_addr <= half[7:0] - 8'd1;
        end
        READ: begin
          step <= step + 9'd1;
          neighbour_addr <= (neighbour_addr == half[7:0] - 8'd1) ? 8'd0 : neighbour_addr + 8'd1;
          meas_addr <= step[7:0];
        end
        default: begin
          if (drained) begin
            halves_left <= halves_left - 6'd1;
            colour <= !colour;
            step <= 9'd0;
            neighbour_addr <= colour ? half[7:0] - 8'd1 : 8'd0;
          end
        end
      endcase
    end
  end

  // NEIGHBOUR WINDOW
  // left and right are x(s-1) and x(s+1) of the update in flight. The first word read is kept
  // and used again as the right neighbour of the last update.
  logic        arrive_neighbour;
  logic        arrive_first;
  logic        arrive_last;
  logic [31:0] arrive_pair;
  logic [63:0] arrive_word;
  logic [31:0] arrive_history;
  logic [31:0] wrap_pair;
  logic [31:0] left_pair;
  logic [31:0] right_pair;
  logic [31:0] own_pair;
  logic [31:0] past_pair;
  logic [14:0] own_confidence;
  logic        own_plain;           // neither outlier, weak nor flat

  assign arrive_pair = colour ? prof_rdata[31:0] : prof_rdata[63:32];
  assign arrive_word = colour ? meas_rdata[127:64] : meas_rdata[63:0];
  assign arrive_history = colour ? hist_rdata[63:32] : hist_rdata[31:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      arrive_neighbour <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last <= 1'b0;
      arrive_meas <= 1'b0;
    end else begin
      arrive_neighbour <= neighbour_read;
      arrive_first <= state == READ && step == 9'd0;
      arrive_last <= state == READ && step == half;
      arrive_meas <= meas_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrive_neighbour || arrive_last) begin
      left_pair <= right_pair;
      right_pair <= arrive_last ? wrap_pair : arrive_pair;
    end
    if (arrive_first) begin
      wrap_pair <= arrive_pair;
    end
    if (arrive_meas) begin
      own_pair <= arrive_word[31:0];
      own_confidence <= arrive_word[46:32];
      own_plain <= !arrive_word[59] && !arrive_word[58] && !arrive_word[57] && arrive_word[46:32] != 15'd0;
      past_pair <= history ? arrive_history : 32'd0;
    end
  end

  // UPDATE PIPELINE
  // x(s) = (w f + L (x(s-1) + x(s+1)) + M h p) R(w) + 2^19, bits 35 to 20. The weighted mean of
  // 16-bit values stays within 16 bits, so the product fits 36 bits and needs no clamp.
  logic signed [16:0] sum_rad;
  logic signed [16:0] sum_tan;
  logic [3:0]         weight;
  logic signed [15:0] own_rad;
  logic signed [15:0] own_tan;
  logic signed [15:0] past_rad;
  logic signed [15:0] past_tan;

  always_ff @(posedge gated_clk) begin
    sum_rad <= 17'($signed(left_pair[15:0])) + 17'($signed(right_pair[15:0]));
    sum_tan <= 17'($signed(left_pair[31:16])) + 17'($signed(right_pair[31:16]));
    own_rad <= own_pair[15:0];
    own_tan <= own_pair[31:16];
    past_rad <= past_pair[15:0];
    past_tan <= past_pair[31:16];
    if (!own_plain || own_confidence[14:10] == 5'd0) begin
      weight <= 4'd1;
    end else if (own_confidence[14]) begin
      weight <= 4'd15;
    end else begin
      weight <= own_confidence[13:10];
    end
  end

  // products
  logic signed [19:0] measured_rad;
  logic signed [19:0] measured_tan;
  logic signed [24:0] neighbour_rad;
  logic signed [24:0] neighbour_tan;
  logic signed [23:0] previous_rad;
  logic signed [23:0] previous_tan;
  logic [20:0]        weight_reciprocal;
  logic [20:0]        product_reciprocal;

  // class 15 is the default arm, so no index can fall outside the table
  always_comb begin
    weight_reciprocal = reciprocal[14];
    for (int k = 1; k < 15; k++) begin
      if (weight == 4'(k)) weight_reciprocal = reciprocal[k-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    measured_rad <= $signed({1'b0, weight}) * own_rad;
    measured_tan <= $signed({1'b0, weight}) * own_tan;
    neighbour_rad <= $signed({1'b0, frame_weight_l}) * sum_rad;
    neighbour_tan <= $signed({1'b0, frame_weight_l}) * sum_tan;
    previous_rad <= $signed({1'b0, frame_weight_m}) * past_rad;
    previous_tan <= $signed({1'b0, frame_weight_m}) * past_tan;
    product_reciprocal <= weight_reciprocal;
  end

  // weighted total
  logic signed [25:0] total_rad;
  logic signed [25:0] total_tan;
  logic [20:0]        total_reciprocal;

  always_ff @(posedge gated_clk) begin
    total_rad <= 26'(measured_rad) + 26'(neighbour_rad) + 26'(previous_rad);
    total_tan <= 26'(measured_tan) + 26'(neighbour_tan) + 26'(previous_tan);
    total_reciprocal <= product_reciprocal;
  end

  // partial products, seven reciprocal bits each
  logic signed [32:0] part_rad [3];
  logic signed [32:0] part_tan [3];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      part_rad[k] <= total_rad * $signed({1'b0, total_reciprocal[7*k +: 7]});
      part_tan[k] <= total_tan * $signed({1'b0, total_reciprocal[7*k +: 7]});
    end
  end

  // rounding and the first two parts
  logic [35:0]        lower_rad;
  logic [35:0]        lower_tan;
  logic signed [32:0] upper_rad;
  logic signed [32:0] upper_tan;
  logic [35:0]        result_rad;
  logic [35:0]        result_tan;

  always_ff @(posedge gated_clk) begin
    lower_rad <= 36'(part_rad[0]) + (36'(part_rad[1]) << 7) + 36'h0_0008_0000;
    lower_tan <= 36'(part_tan[0]) + (36'(part_tan[1]) << 7) + 36'h0_0008_0000;
    upper_rad <= part_rad[2];
    upper_tan <= part_tan[2];
  end

  assign result_rad = lower_rad + (36'(upper_rad) << 14);
  assign result_tan = lower_tan + (36'(upper_tan) << 14);

  // write
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy_stages <= 6'd0;
      prof_write <= 1'b0;
    end else begin
      busy_stages <= {busy_stages[4:0], arrive_meas};
      prof_write <= busy_stages[5];
    end
  end

  always_ff @(posedge gated_clk) begin
    prof_wdata <= {result_tan[35:20], result_rad[35:20]};
  end

  // The address runs one ahead of the first write, which comes back round to 0.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prof_addr <= 8'hff;
    end else if (state == WAIT || (state == DRAIN && drained)) begin
      prof_addr <= 8'hff;
    end else if (busy_stages[5]) begin
      prof_addr <= prof_addr + 8'd1;
    end
  end

endmodule
