// Reset synchronizer with a bypass for test mode.
module sae_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic capture;
  logic release_n;

  // These are the only flops of the block with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      release_n <= 1'b0;
    end else begin
      capture <= 1'b1;
      release_n <= capture;
    end
  end

  // The bypass is kept as two terms, because a glitch-free multiplexer adds a term of rst_n and
  // release_n that test_mode does not cut, and the raw reset would then reach the design in
  // functional mode.
  (* keep *) logic functional_n;
  (* keep *) logic bypass_n;

  assign functional_n = release_n & !test_mode;
  assign bypass_n = rst_n & test_mode;
  assign rst_sync_n = functional_n | bypass_n;

endmodule
