// One correlation lane: two products and two squares a cycle into three accumulators.
module sae_lane (
  input  logic        clk,
  input  logic [7:0]  a_even,
  input  logic [7:0]  a_odd,
  input  logic [7:0]  b_even,           // window sample k
  input  logic [7:0]  b_odd_q,          // operand k+1, registered by the lane above
  input  logic [15:0] square_odd,       // its square, from the lane above
  output logic [7:0]  b_even_q,
  output logic [15:0] square_even,
  input  logic        restart,          // first cycle of a pass
  input  logic        transfer,         // last cycle of a pass
  input  logic        shift,            // the normalizer takes the hold of lane 0
  input  logic [24:0] hold_correlation_in,
  input  logic [16:0] hold_sum_in,
  input  logic [24:0] hold_energy_in,
  output logic [24:0] hold_correlation,
  output logic [16:0] hold_sum,
  output logic [24:0] hold_energy
);

  // OPERANDS
  // Window sample k+1 is the odd operand here and the even one of the lane above, so
  // each lane registers and squares only its even sample and passes both down.
  logic [7:0] a_even_q;
  logic [7:0] a_odd_q;

  always_ff @(posedge clk) begin
    a_even_q <= a_even;
    a_odd_q <= a_odd;
    b_even_q <= b_even;
  end

  // PRODUCTS AND SQUARES
  logic [15:0] product_even;
  logic [15:0] product_odd;
  logic [8:0]  pair_sum;

  always_ff @(posedge clk) begin
    product_even <= 16'(a_even_q) * 16'(b_even_q);
    product_odd <= 16'(a_odd_q) * 16'(b_odd_q);
    square_even <= 16'(b_even_q) * 16'(b_even_q);
    pair_sum <= 9'(b_even_q) + 9'(b_odd_q);
  end

  // ACCUMULATORS
  logic [24:0] correlation;
  logic [16:0] sum;
  logic [24:0] energy;
  logic [24:0] correlation_next;
  logic [16:0] sum_next;
  logic [24:0] energy_next;

  always_comb begin
    correlation_next = (restart ? 25'd0 : correlation) + 25'(product_even) + 25'(product_odd);
    sum_next = (restart ? 17'd0 : sum) + 17'(pair_sum);
    energy_next = (restart ? 25'd0 : energy) + 25'(square_even) + 25'(square_odd);
  end

  // A pass has no gap inside, so the sums need no enable. Between passes they run
  // on freely until the first product of the next pass restarts them.
  always_ff @(posedge clk) begin
    correlation <= correlation_next;
    sum <= sum_next;
    energy <= energy_next;
  end

  // HOLD CHAIN
  always_ff @(posedge clk) begin
    if (transfer) begin
      hold_correlation <= correlation_next;
      hold_sum <= sum_next;
      hold_energy <= energy_next;
    end else if (shift) begin
      hold_correlation <= hold_correlation_in;
      hold_sum <= hold_sum_in;
      hold_energy <= hold_energy_in;
    end
  end

endmodule
