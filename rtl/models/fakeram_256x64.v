// Behavioural model of the kit's 256x64 single-port macro, with writes that replace the word.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer    j;

  // An unknown address or write enable while enabled, or an unknown enable that may
  // write, sets every word to X, so that four-state simulation shows the misuse. A word
  // that was never written also reads as X.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (j = 0; j < 256; j = j + 1)
          mem[j] <= {64{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (j = 0; j < 256; j = j + 1)
          mem[j] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
