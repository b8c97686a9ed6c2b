// Median of nine signed words by an odd/even transposition network, two stages a clock.
module sae_median9 (
  input  logic         clk,
  input  logic [143:0] window,   // word k at bits 16k+15 to 16k
  output logic [15:0]  median
);

  // COMPARE AND SWAP
  // Stages count from 0. A stage swaps each pair (p, p+1) with p of its own parity, leaving the
  // smaller word at p, and nine stages sort the window ("Design and Implementation of a General
  // Purpose Median Filter Unit in VLSI", section 3.1).
  function automatic logic [143:0] sort_stage(input logic [143:0] words, input logic odd);
    logic [143:0] result;
    logic signed [15:0] lower;
    logic signed [15:0] upper;
    result = words;
    for (int p = 0; p < 8; p++) begin
      if (p[0] == odd) begin
        lower = words[16*p +: 16];
        upper = words[16*(p+1) +: 16];
        if (lower > upper) begin
          result[16*p +: 16] = upper;
          result[16*(p+1) +: 16] = lower;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] smaller(input logic signed [15:0] a, input logic signed [15:0] b);
    return (a > b) ? b : a;
  endfunction

  function automatic logic [15:0] larger(input logic signed [15:0] a, input logic signed [15:0] b);
    return (a > b) ? a : b;
  endfunction

  // STAGES 0 TO 5
  logic [143:0] after_stage1;
  logic [143:0] after_stage3;
  logic [143:0] after_stage5;
  logic [95:0]  middle_six;      // words 2 to 7 after stage 5

  assign after_stage5 = sort_stage(sort_stage(after_stage3, 1'b0), 1'b1);

  always_ff @(posedge clk) begin
    after_stage1 <= sort_stage(sort_stage(window, 1'b0), 1'b1);
    after_stage3 <= sort_stage(sort_stage(after_stage1, 1'b0), 1'b1);
    middle_six <= after_stage5[127:32];
  end

  // STAGES 6 AND 7
  // Only words 3 to 6 of stage 6 and words 4 and 5 of stage 7 reach the median.
  logic [15:0] stage6_word3;
  logic [15:0] stage6_word4;
  logic [15:0] stage6_word5;
  logic [15:0] stage6_word6;
  logic [15:0] stage7_word4;
  logic [15:0] stage7_word5;

  assign stage6_word3 = larger(middle_six[15:0], middle_six[31:16]);
  assign stage6_word4 = smaller(middle_six[47:32], middle_six[63:48]);
  assign stage6_word5 = larger(middle_six[47:32], middle_six[63:48]);
  assign stage6_word6 = smaller(middle_six[79:64], middle_six[95:80]);

  always_ff @(posedge clk) begin
    stage7_word4 <= larger(stage6_word3, stage6_word4);
    stage7_word5 <= smaller(stage6_word5, stage6_word6);
  end

  // STAGE 8
  always_ff @(posedge clk) begin
    median <= smaller(stage7_word4, stage7_word5);
  end

endmodule
