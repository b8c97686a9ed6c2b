// Template sum and energy, accumulated on the lens-A broadcast of a sector's first pass.
module sae_template_stats (
  input  logic        clk,
  input  logic [7:0]  a_even,
  input  logic [7:0]  a_odd,
  input  logic        restart,
  input  logic        transfer,
  output logic [16:0] template_sum,
  output logic [24:0] template_energy
);

  // OPERANDS
  logic [7:0] a_even_q;
  logic [7:0] a_odd_q;

  always_ff @(posedge clk) begin
    a_even_q <= a_even;
    a_odd_q <= a_odd;
  end

  // SQUARES
  logic [15:0] square_even;
  logic [15:0] square_odd;
  logic [8:0]  pair_sum;

  always_ff @(posedge clk) begin
    square_even <= 16'(a_even_q) * 16'(a_even_q);
    square_odd <= 16'(a_odd_q) * 16'(a_odd_q);
    pair_sum <= 9'(a_even_q) + 9'(a_odd_q);
  end

  // ACCUMULATORS
  logic [16:0] sum;
  logic [24:0] energy;
  logic [16:0] sum_next;
  logic [24:0] energy_next;

  always_comb begin
    sum_next = (restart ? 17'd0 : sum) + 17'(pair_sum);
    energy_next = (restart ? 25'd0 : energy) + 25'(square_even) + 25'(square_odd);
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
    energy <= energy_next;
  end

  // HELD PAIR
  // The sums restart with every pass but are kept only at the end of the first one.
  // The pair then stays for the normalizer while the sector's other passes run.
  always_ff @(posedge clk) begin
    if (transfer) begin
      template_sum <= sum_next;
      template_energy <= energy_next;
    end
  end

endmodule
