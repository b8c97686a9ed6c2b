// Score normalizer: one pipeline with a shared multiplier, score writes and the best candidate.
module sae_normalize #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // PASS HAND-OVER
  input  logic        drain_start,
  input  logic [7:0]  drain_base,             // 32 j + LANES g
  input  logic        drain_first_pass,
  input  logic        drain_last_pass,
  input  logic        drain_bank,
  input  logic [8:0]  drain_sector,
  input  logic        drain_sector_first,
  input  logic        drain_sector_last,
  input  logic [1:0]  drain_tag,
  input  logic [24:0] head_correlation,
  input  logic [16:0] head_sum,
  input  logic [24:0] head_energy,
  input  logic [16:0] template_sum,
  input  logic [24:0] template_energy,
  output logic        take,
  output logic        items_pending,
  output logic        busy,

  // SCORES
  output logic        sc_we,
  output logic        sc_bank,
  output logic [7:0]  sc_addr,
  output logic [31:0] sc_wdata,
  output logic        sc_done,
  output logic        sc_done_bank,
  output logic [8:0]  sc_done_sector,
  output logic [7:0]  sc_done_best,
  output logic        sc_done_first,
  output logic        sc_done_last,
  output logic [1:0]  sc_done_tag
);

  localparam int INDEX_BITS = $clog2(LANES);
  localparam logic [INDEX_BITS:0] LANE_COUNT = (INDEX_BITS + 1)'(LANES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(LANES - 1);

  // FRAME SCHEDULE
  // A frame is 15 cycles. Phase A of one item (window variance to its reciprocal root)
  // runs beside phase B of the item before it (numerator, scale, score), and the
  // multiplier slots of the two phases never meet. A product is ready two cycles
  // after its slot. The template and 16 items take 17 frames, 255 cycles, so a drain
  // that starts up to one frame late still takes its last item before the next pass
  // hands over its hold registers.
  localparam int FRAME_CYCLES = 15;
  localparam int SLOT_VARIANCE = 0;     // S * S
  localparam int SLOT_MEANS = 1;        // Sa * Sb
  localparam int SLOT_SCALE = 2;        // ma * mb
  localparam int SLOT_SCORE_LOW = 5;    // numerator bits 16:0 * scale
  localparam int SLOT_GUESS = 6;        // y * y
  localparam int SLOT_SCORE_HIGH = 7;   // numerator bits 34:17 * scale
  localparam int SLOT_NEWTON_LOW = 8;   // (x >> 15) * (y^2 bits 14:0)
  localparam int SLOT_NEWTON_HIGH = 9;  // (x >> 15) * (y^2 bits 29:15)
  localparam int SLOT_ROOT = 12;        // y * (98304 - p)
  localparam int STEP_EXPONENT = 3;
  localparam int STEP_NORMALIZE = 4;
  localparam int STEP_TABLE = 5;
  localparam int STEP_SHIFT = 10;
  localparam int STEP_CLAMP = 11;
  localparam int STEP_BEST = 12;

  // 98304 - floor(z / 2^15) equals floor((98304 * 2^15 + 2^15 - 1 - z) / 2^15), so each
  // of the two Newton partial products needs one subtraction from this constant.
  localparam logic [31:0] NEWTON_BIAS = 32'hC000_7FFF;

  typedef struct packed {
    logic [7:0] base;
    logic       first_pass;
    logic       last_pass;
    logic       bank;
    logic [8:0] sector;
    logic       sector_first;
    logic       sector_last;
    logic [1:0] tag;
  } pass_context_t;

  function automatic logic [14:0] guess_table(input logic [5:0] index);
    case (index)
      6'd16: guess_table = 15'd32268;
      6'd17: guess_table = 15'd31332;
      6'd18: guess_table = 15'd30474;
      6'd19: guess_table = 15'd29682;
      6'd20: guess_table = 15'd28949;
      6'd21: guess_table = 15'd28268;
      6'd22: guess_table = 15'd27632;
      6'd23: guess_table = 15'd27038;
      6'd24: guess_table = 15'd26481;
      6'd25: guess_table = 15'd25956;
      6'd26: guess_table = 15'd25462;
      6'd27: guess_table = 15'd24994;
      6'd28: guess_table = 15'd24552;
      6'd29: guess_table = 15'd24132;
      6'd30: guess_table = 15'd23733;
      6'd31: guess_table = 15'd23354;
      6'd32: guess_table = 15'd22992;
      6'd33: guess_table = 15'd22646;
      6'd34: guess_table = 15'd22315;
      6'd35: guess_table = 15'd21999;
      6'd36: guess_table = 15'd21695;
      6'd37: guess_table = 15'd21404;
      6'd38: guess_table = 15'd21124;
      6'd39: guess_table = 15'd20855;
      6'd40: guess_table = 15'd20596;
      6'd41: guess_table = 15'd20346;
      6'd42: guess_table = 15'd20106;
      6'd43: guess_table = 15'd19873;
      6'd44: guess_table = 15'd19649;
      6'd45: guess_table = 15'd19431;
      6'd46: guess_table = 15'd19221;
      6'd47: guess_table = 15'd19018;
      6'd48: guess_table = 15'd18821;
      6'd49: guess_table = 15'd18630;
      6'd50: guess_table = 15'd18444;
      6'd51: guess_table = 15'd18264;
      6'd52: guess_table = 15'd18090;
      6'd53: guess_table = 15'd17920;
      6'd54: guess_table = 15'd17755;
      6'd55: guess_table = 15'd17594;
      6'd56: guess_table = 15'd17438;
      6'd57: guess_table = 15'd17285;
      6'd58: guess_table = 15'd17137;
      6'd59: guess_table = 15'd16992;
      6'd60: guess_table = 15'd16851;
      6'd61: guess_table = 15'd16714;
      6'd62: guess_table = 15'd16579;
      6'd63: guess_table = 15'd16448;
      default: guess_table = 15'd0;
    endcase
  endfunction

  function automatic logic [4:0] leading_pair(input logic [33:0] value);
    leading_pair = 5'd0;
    for (int pair = 0; pair < 17; pair++) begin
      if (value[2*pair +: 2] != 2'd0) begin
        leading_pair = 5'(pair);
      end
    end
  endfunction

  // FRAME CONTROL
  // The frame position is one-hot, so that each step and multiplier slot is
  // selected by a single register. It is zero between frames.
  logic [FRAME_CYCLES-1:0] phase;
  logic                  running;
  logic [INDEX_BITS:0]   pending_items;
  logic                  pending_template;
  pass_context_t         pending_context;
  logic                  a_valid;
  logic                  a_template;
  logic [INDEX_BITS-1:0] a_index;
  pass_context_t         a_context;
  logic                  b_valid;
  logic [INDEX_BITS-1:0] b_index;
  pass_context_t         b_context;
  logic                  boundary;
  logic                  take_template;

  assign running = phase != '0;
  assign boundary = running ? phase[FRAME_CYCLES-1] : (pending_template || pending_items != '0);
  assign take_template = boundary && pending_template;
  assign take = boundary && !pending_template && pending_items != '0;
  assign items_pending = pending_items != '0;
  assign busy = running || pending_template || items_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      pending_items <= '0;
      pending_template <= 1'b0;
      a_valid <= 1'b0;
      a_template <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (boundary) begin
        phase <= FRAME_CYCLES'(take_template || take || (a_valid && !a_template));
        a_valid <= take_template || take;
        a_template <= take_template;
        b_valid <= a_valid && !a_template;
      end else begin
        phase <= phase << 1;
      end

      if (drain_start) begin
        pending_items <= LANE_COUNT;
        pending_template <= drain_first_pass;
      end else if (take_template) begin
        pending_template <= 1'b0;
      end else if (take) begin
        pending_items <= pending_items - 1'b1;
      end
    end
  end

  // MULTIPLIER
  // Signed 18 x unsigned 17 bits in two stages: three partial products of
  // six-bit digits, then their sum.
  logic signed [17:0] multiplicand;
  logic [16:0]        multiplier;
  logic signed [24:0] partial_low;
  logic signed [24:0] partial_middle;
  logic signed [23:0] partial_high;
  logic signed [35:0] result;

  // phase A registers
  logic [16:0]        a_sum;
  logic [24:0]        a_energy;
  logic [24:0]        a_correlation;
  logic [33:0]        a_variance;
  logic [4:0]         a_exponent;
  logic               a_flat;
  logic [16:0]        a_mantissa;
  logic [14:0]        a_guess;
  logic [14:0]        a_square_high;
  logic [31:0]        a_newton_low;
  logic [16:0]        a_correction;

  // phase B registers
  logic [24:0]        b_correlation;
  logic [16:0]        b_sum;
  logic [15:0]        b_root;
  logic [4:0]         b_exponent;
  logic               b_flat;
  logic [5:0]         b_shift;
  logic signed [34:0] b_numerator;
  logic [15:0]        b_scale;
  logic [32:0]        b_low;
  logic signed [35:0] b_high;
  logic signed [52:0] b_shifted;

  // template of the sector in phase B
  logic [16:0]        template_total;
  logic [15:0]        template_root;
  logic [4:0]         template_exponent;
  logic               template_flat;

  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    if (phase[SLOT_VARIANCE]) begin
      multiplicand |= 18'(a_sum);
      multiplier |= a_sum;
    end
    if (phase[SLOT_MEANS]) begin
      multiplicand |= 18'(template_total);
      multiplier |= b_sum;
    end
    if (phase[SLOT_SCALE]) begin
      multiplicand |= 18'(template_root);
      multiplier |= 17'(b_root);
    end
    if (phase[SLOT_SCORE_LOW]) begin
      multiplicand |= 18'(b_numerator[16:0]);
      multiplier |= 17'(b_scale);
    end
    if (phase[SLOT_GUESS]) begin
      multiplicand |= 18'(a_guess);
      multiplier |= 17'(a_guess);
    end
    if (phase[SLOT_SCORE_HIGH]) begin
      multiplicand |= b_numerator[34:17];
      multiplier |= 17'(b_scale);
    end
    if (phase[SLOT_NEWTON_LOW]) begin
      multiplicand |= 18'(a_mantissa);
      multiplier |= 17'(result[14:0]);
    end
    if (phase[SLOT_NEWTON_HIGH]) begin
      multiplicand |= 18'(a_mantissa);
      multiplier |= 17'(a_square_high);
    end
    if (phase[SLOT_ROOT]) begin
      multiplicand |= 18'(a_guess);
      multiplier |= a_correction;
    end
  end

  always_ff @(posedge clk) begin
    partial_low <= 25'(multiplicand) * 25'($signed({1'b0, multiplier[5:0]}));
    partial_middle <= 25'(multiplicand) * 25'($signed({1'b0, multiplier[11:6]}));
    partial_high <= 24'(multiplicand) * 24'($signed({1'b0, multiplier[16:12]}));
    result <= 36'(partial_low) + (36'(partial_middle) <<< 6) + (36'(partial_high) <<< 12);
  end

  // PHASE A: RECIPROCAL SQUARE ROOT
  logic [16:0] normalized;

  assign normalized = 17'({a_variance, 15'd0} >> {a_exponent, 1'b0});

  always_ff @(posedge clk) begin
    if (take_template) begin
      a_sum <= template_sum;
      a_energy <= template_energy;
    end else if (take) begin
      a_sum <= head_sum;
      a_energy <= head_energy;
      a_correlation <= head_correlation;
      a_index <= INDEX_BITS'(LANE_COUNT - pending_items);
      a_context <= pending_context;
    end

    if (drain_start) begin
      pending_context <= {drain_base, drain_first_pass, drain_last_pass, drain_bank, drain_sector,
                          drain_sector_first, drain_sector_last, drain_tag};
    end

    if (phase[SLOT_VARIANCE + 2]) begin
      a_variance <= {a_energy, 9'd0} - result[33:0];
    end
    if (phase[STEP_EXPONENT]) begin
      a_exponent <= leading_pair(a_variance);
      a_flat <= a_variance == 34'd0;
    end
    if (phase[STEP_NORMALIZE]) begin
      a_mantissa <= normalized;
    end
    if (phase[STEP_TABLE]) begin
      a_guess <= guess_table(a_mantissa[16:11]);
    end
    if (phase[SLOT_GUESS + 2]) begin
      a_square_high <= result[29:15];
    end
    if (phase[SLOT_NEWTON_LOW + 2]) begin
      a_newton_low <= NEWTON_BIAS - 32'(result[31:15]);
    end
    if (phase[SLOT_NEWTON_HIGH + 2]) begin
      a_correction <= 17'((33'(a_newton_low) - result[32:0]) >> 15);
    end
  end

  // PHASE B: SCORE
  // The root of phase A is the product of SLOT_ROOT, ready on the frame boundary.
  always_ff @(posedge clk) begin
    if (boundary) begin
      b_correlation <= a_correlation;
      b_sum <= a_sum;
      b_root <= result[31:16];
      b_exponent <= a_exponent;
      b_flat <= a_flat;
      b_index <= a_index;
      b_context <= a_context;
    end

    if (boundary && a_template) begin
      template_total <= a_sum;
      template_root <= result[31:16];
      template_exponent <= a_exponent;
      template_flat <= a_flat;
    end

    if (phase[SLOT_MEANS]) begin
      b_shift <= 6'(template_exponent) + 6'(b_exponent);
    end
    if (phase[SLOT_MEANS + 2]) begin
      b_numerator <= $signed({1'b0, b_correlation, 9'd0}) - $signed({1'b0, result[33:0]});
    end
    if (phase[SLOT_SCALE + 2]) begin
      b_scale <= result[31:16];
    end
    if (phase[SLOT_SCORE_LOW + 2]) begin
      b_low <= result[32:0];
    end
    if (phase[SLOT_SCORE_HIGH + 2]) begin
      b_high <= result + 36'(b_low[32:17]);
    end
    if (phase[STEP_SHIFT]) begin
      b_shifted <= $signed({b_high, b_low[16:0]}) >>> b_shift;
    end
  end

  // SCORE WRITE
  logic               write_slot;
  logic signed [15:0] clamped;
  logic               flat;
  logic [15:0]        score;

  assign write_slot = b_valid && phase[STEP_CLAMP];
  assign flat = template_flat || b_flat;

  always_comb begin
    if (b_shifted > 53'sd16384) begin
      clamped = 16'sd16384;
    end else if (b_shifted < -53'sd16384) begin
      clamped = -16'sd16384;
    end else begin
      clamped = b_shifted[15:0];
    end
    score = flat ? 16'd0 : clamped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_we <= 1'b0;
      sc_bank <= 1'b0;
      sc_addr <= 8'd0;
      sc_wdata <= 32'd0;
    end else begin
      sc_we <= write_slot;
      if (write_slot) begin
        sc_bank <= b_context.bank;
        sc_addr <= b_context.base | 8'(b_index);
        sc_wdata <= {15'd0, flat, score};
      end
    end
  end

  // BEST CANDIDATE
  // Passes run j inside g, so addresses do not arrive in order and a tie is decided
  // by the address. The write in flight is compared in the cycle after its slot.
  logic               best_slot;
  logic               first_item;
  logic               last_item;
  logic               better;
  logic signed [15:0] best_score;
  logic [7:0]         best_address;

  assign best_slot = b_valid && phase[STEP_BEST];
  assign first_item = b_context.first_pass && b_index == '0;
  assign last_item = b_context.last_pass && b_index == LAST_INDEX;
  assign better = first_item
                  || $signed(sc_wdata[15:0]) > best_score
                  || ($signed(sc_wdata[15:0]) == best_score && sc_addr < best_address);

  always_ff @(posedge clk) begin
    if (best_slot && better) begin
      best_score <= sc_wdata[15:0];
      best_address <= sc_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_done <= 1'b0;
      sc_done_bank <= 1'b0;
      sc_done_sector <= 9'd0;
      sc_done_best <= 8'd0;
      sc_done_first <= 1'b0;
      sc_done_last <= 1'b0;
      sc_done_tag <= 2'd0;
    end else begin
      sc_done <= best_slot && last_item;
      if (best_slot && last_item) begin
        sc_done_bank <= b_context.bank;
        sc_done_sector <= b_context.sector;
        sc_done_best <= better ? sc_addr : best_address;
        sc_done_first <= b_context.sector_first;
        sc_done_last <= b_context.sector_last;
        sc_done_tag <= b_context.tag;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
                   drain_start |-> pending_items == '0 && !pending_template);

endmodule
