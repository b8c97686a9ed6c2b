`timescale 1ns/1ps

module scan_shift_tb;

  parameter int SCAN_CHAINS = 10;
  parameter int CYCLES = 1100;

  localparam real HALF_PERIOD_NS = 5.0;

  // Both clocks share one 10 ns waveform. Every chain holds flops of one clock only, so the phase between
  // the two clocks does not matter for a shift.
  logic clk = 1'b0;

  always #(HALF_PERIOD_NS) clk = ~clk;

  logic [SCAN_CHAINS-1:0] stimulus [CYCLES];
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   dwa_ready;
  logic                   dwb_ready;
  logic                   map_valid;
  logic                   map_last;
  logic [63:0]            map_data;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;

  sae_top dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .dwa_valid  (1'b0),
    .dwa_sof    (1'b0),
    .dwa_frame  (2'b00),
    .dwa_data   (64'd0),
    .dwa_ready  (dwa_ready),
    .dwb_valid  (1'b0),
    .dwb_sof    (1'b0),
    .dwb_frame  (2'b00),
    .dwb_data   (64'd0),
    .dwb_ready  (dwb_ready),
    .map_valid  (map_valid),
    .map_last   (map_last),
    .map_data   (map_data),
    .map_ready  (1'b0),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (12'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // The line printed after edge N holds scan_out as the flops left it, before the next input is applied.
  initial begin
    string path;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "no +stimulus file given");
    $readmemb(path, stimulus);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d %b", cycle + 1, scan_out);
    end
    $display("END");
    $finish;
  end

endmodule
