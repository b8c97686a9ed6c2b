// Subpixel fit of each sector's best candidate into the measurement FIFO.
module sae_peak_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sc_done,
  input  logic        sc_done_bank,
  input  logic [8:0]  sc_done_sector,
  input  logic [7:0]  sc_done_best,
  input  logic        sc_done_first,
  input  logic        sc_done_last,
  input  logic [1:0]  sc_done_tag,
  input  logic [59:0] desc_floor,
  output logic        score_read,
  output logic        score_bank,
  output logic [7:0]  score_addr,
  input  logic [63:0] score_rdata,    // {u_score[1], u_score[0]}
  output logic        bank_release,   // score_bank is read for the last time
  output logic        meas_valid,
  output logic [63:0] meas_word,
  output logic        meas_last,
  output logic [1:0]  meas_tag,
  input  logic        meas_pop
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CURVE,
    SETUP,
    DIVIDE,
    OFFSET,
    FLAGS,
    PUSH
  } state_t;

  state_t     state;
  logic [2:0] fifo_count;
  logic       next_bank;
  logic [1:0] pending;
  logic       begin_fit;
  logic       gated_clk;

  assign begin_fit = state == IDLE && pending[next_bank] && fifo_count != 3'd4;

  // CLOCK GATE
  sae_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sc_done | meas_pop | begin_fit | state != IDLE | !rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // SECTORS WAITING IN THE BANKS
  logic [8:0] pending_sector [2];
  logic [7:0] pending_best [2];
  logic       pending_first [2];
  logic       pending_last [2];
  logic [1:0] pending_tag [2];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      next_bank <= 1'b0;
    end else begin
      if (sc_done) begin
        pending[sc_done_bank] <= 1'b1;
      end
      if (bank_release) begin
        pending[score_bank] <= 1'b0;
      end
      if (begin_fit) begin
        next_bank <= !next_bank;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sc_done) begin
      pending_sector[sc_done_bank] <= sc_done_sector;
      pending_best[sc_done_bank] <= sc_done_best;
      pending_first[sc_done_bank] <= sc_done_first;
      pending_last[sc_done_bank] <= sc_done_last;
      pending_tag[sc_done_bank] <= sc_done_tag;
    end
  end

  // SECTOR UNDER FIT
  logic [8:0] sector;
  logic [4:0] best_i;
  logic [2:0] best_j;
  logic       first;
  logic       last;
  logic [1:0] tag;
  logic       edge_radial;
  logic       edge_tangential;

  always_ff @(posedge gated_clk) begin
    if (begin_fit) begin
      sector <= pending_sector[next_bank];
      best_i <= pending_best[next_bank][4:0];
      best_j <= pending_best[next_bank][7:5];
      first <= pending_first[next_bank];
      last <= pending_last[next_bank];
      tag <= pending_tag[next_bank];
    end
  end

  assign edge_radial = best_i == 5'd0 || best_i == 5'd31;
  assign edge_tangential = best_j == 3'd0 || best_j == 3'd6;

  // SCORE READS
  // The centre is read first, then best-1, best+1, best-32 and best+32. Neighbours across an
  // edge are replaced by the centre, which gives zero curvature and so a zero offset.
  logic [2:0]         read_step;
  logic               arrive_valid;
  logic [2:0]         arrive_step;
  logic [31:0]        arrive_word;
  logic signed [15:0] centre;
  logic               flat;
  logic signed [15:0] radial_minus;
  logic signed [15:0] radial_plus;
  logic signed [15:0] tangential_minus;
  logic signed [15:0] tangential_plus;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      score_read <= 1'b0;
      bank_release <= 1'b0;
    end else begin
      score_read <= begin_fit || (state == READ && read_step != 3'd4);
      bank_release <= state == READ && read_step == 3'd4;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      score_bank <= 1'b0;
    end else if (begin_fit) begin
      score_bank <= next_bank;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (begin_fit) begin
      score_addr <= pending_best[next_bank];
    end else if (state == READ) begin
      case (read_step)
        3'd0: score_addr <= {best_j, best_i} - 8'd1;
        3'd1: score_addr <= {best_j, best_i} + 8'd1;
        3'd2: score_addr <= {best_j, best_i} - 8'd32;
        default: score_addr <= {best_j, best_i} + 8'd32;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= score_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    arrive_step <= read_step;
  end

  assign arrive_word = score_bank ? score_rdata[63:32] : score_rdata[31:0];

  always_ff @(posedge gated_clk) begin
    if (arrive_valid) begin
      case (arrive_step)
        3'd0: begin
          centre <= arrive_word[15:0];
          flat <= arrive_word[16];
        end
        3'd1: radial_minus <= edge_radial ? centre : arrive_word[15:0];
        3'd2: radial_plus <= edge_radial ? centre : arrive_word[15:0];
        3'd3: tangential_minus <= edge_tangential ? centre : arrive_word[15:0];
        default: tangential_plus <= edge_tangential ? centre : arrive_word[15:0];
      endcase
    end
  end

  // PARABOLIC OFFSET
  // One divider serves both directions, radial first. The quotient cannot pass 128 because the
  // centre is the highest score, so eight quotient bits are enough. The step count wraps back to
  // 7 at the end of each division.
  logic               tangential;
  logic signed [17:0] curvature;
  logic signed [16:0] slope;
  logic [16:0]        divisor;
  logic [23:0]        remainder;
  logic [24:0]        trial;
  logic [7:0]         quotient;
  logic               negate;
  logic [2:0]         divide_step;
  logic signed [15:0] whole_radial;
  logic signed [15:0] whole_tangential;
  logic signed [15:0] offset;
  logic signed [15:0] fit_radial;
  logic signed [15:0] fit_tangential;

  assign trial = {1'b0, remainder} - ({8'd0, divisor} << divide_step);
  assign whole_radial = (16'(best_i) - 16'd16) << 8;
  assign whole_tangential = (16'(best_j) - 16'd3) << 8;
  assign offset = negate ? -$signed({8'd0, quotient}) : $signed({8'd0, quotient});

  always_ff @(posedge gated_clk) begin
    case (state)
      CURVE: begin
        if (tangential) begin
          curvature <= 18'(tangential_minus) + 18'(tangential_plus) - 18'(centre) - 18'(centre);
          slope <= 17'(tangential_minus) - 17'(tangential_plus);
        end else begin
          curvature <= 18'(radial_minus) + 18'(radial_plus) - 18'(centre) - 18'(centre);
          slope <= 17'(radial_minus) - 17'(radial_plus);
        end
      end
      SETUP: begin
        divisor <= 17'(-curvature);
        remainder <= slope[16] ? 24'(-slope) << 7 : 24'(slope) << 7;
        negate <= slope > 0;
        quotient <= 8'd0;
      end
      DIVIDE: begin
        if (!trial[24]) begin
          remainder <= trial[23:0];
          quotient[divide_step] <= 1'b1;
        end
      end
      OFFSET: begin
        if (tangential) begin
          fit_tangential <= whole_tangential + offset;
        end else begin
          fit_radial <= whole_radial + offset;
        end
      end
      default: begin
      end
    endcase
  end

  // WEAK SECTORS
  // A weak sector takes the last strong displacement of its frame, or zero before the first.
  logic [14:0]        floor_level;
  logic [14:0]        positive_score;
  logic [14:0]        confidence;
  logic               low;
  logic               weak_sector;
  logic signed [15:0] base_radial;
  logic signed [15:0] base_tangential;
  logic signed [15:0] good_radial;
  logic signed [15:0] good_tangential;
  logic signed [15:0] out_radial;
  logic signed [15:0] out_tangential;

  assign floor_level = desc_floor[15*tag +: 15];
  assign positive_score = centre[15] ? 15'd0 : centre[14:0];
  assign base_radial = first ? 16'sd0 : good_radial;
  assign base_tangential = first ? 16'sd0 : good_tangential;
  assign out_radial = weak_sector ? base_radial : fit_radial;
  assign out_tangential = weak_sector ? base_tangential : fit_tangential;

  always_ff @(posedge gated_clk) begin
    if (state == FLAGS) begin
      confidence <= positive_score;
      low <= positive_score < floor_level;
      weak_sector <= flat || positive_score == 15'd0 || positive_score < floor_level;
    end
    if (state == PUSH) begin
      good_radial <= out_radial;
      good_tangential <= out_tangential;
    end
  end

  // CONTROL
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_step <= 3'd0;
      divide_step <= 3'd7;
      tangential <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_fit) begin
            state <= READ;
            read_step <= 3'd0;
          end
        end
        READ: begin
          read_step <= read_step + 3'd1;
          if (read_step == 3'd4) begin
            state <= CURVE;
            tangential <= 1'b0;
          end
        end
        CURVE: begin
          state <= SETUP;
        end
        SETUP: begin
          state <= curvature[17] ? DIVIDE : OFFSET;
        end
        DIVIDE: begin
          divide_step <= divide_step - 3'd1;
          if (divide_step == 3'd0) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          tangential <= !tangential;
          state <= tangential ? FLAGS : CURVE;
        end
        FLAGS: begin
          state <= PUSH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MEASUREMENT FIFO
  // Entry: {tag, last, tedge, redge, low, flat, sector, confidence, tan, rad}.
  logic [62:0] fifo_entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [62:0] head;

  assign head = fifo_entry[read_pointer];
  assign meas_valid = fifo_count != 3'd0;
  assign meas_tag = head[62:61];
  assign meas_last = head[60];
  assign meas_word = {2'b00, head[59:58], 1'b0, head[57:56], head[55:47], 1'b0, head[46:0]};

  always_ff @(posedge gated_clk) begin
    if (state == PUSH) begin
      fifo_entry[write_pointer] <= {tag, last, edge_tangential, edge_radial, low, flat, sector,
                                    confidence, out_tangential, out_radial};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (state == PUSH) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (meas_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      case ({state == PUSH, meas_pop})
        2'b10: fifo_count <= fifo_count + 3'd1;
        2'b01: fifo_count <= fifo_count - 3'd1;
        default: begin
        end
      endcase
    end
  end

endmodule
