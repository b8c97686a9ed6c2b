module sram_rewrite_tb;

  logic        clk = 1'b0;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata_wide;
  logic [31:0] wdata_narrow;
  logic [63:0] rdata_wide;
  logic [31:0] rdata_narrow;
  int          errors = 0;

  always #5 clk = ~clk;

  sae_sram_256x64 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata_wide),
    .rdata (rdata_wide)
  );

  sae_sram_256x32 u_narrow (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata_narrow),
    .rdata (rdata_narrow)
  );

  task automatic access(input logic write, input logic [63:0] word);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    wdata_wide = word;
    wdata_narrow = word[31:0];
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  // The second word has ones only where the first has zeros, so a write that
  // merges into the old word instead of replacing it reads back as all ones.
  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = 8'h5a;
    access(1'b1, 64'hf0f0_f0f0_f0f0_f0f0);
    access(1'b1, 64'h0f0f_0f0f_0f0f_0f0f);
    @(negedge clk);
    ce = 1'b1;
    @(posedge clk);
    #1;
    if (rdata_wide !== 64'h0f0f_0f0f_0f0f_0f0f) begin
      $error("256x64 read back %h after a rewrite with 0f0f0f0f0f0f0f0f", rdata_wide);
      errors++;
    end
    if (rdata_narrow !== 32'h0f0f_0f0f) begin
      $error("256x32 read back %h after a rewrite with 0f0f0f0f", rdata_narrow);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
