`timescale 1ns/1ps

module four_state_tb;

  parameter int LANES = 16;
  parameter int SCAN_CHAINS = 10;
  parameter int CHECK_CYCLES = 1000;     // core cycles watched after both resets end

  localparam real CORE_HIGH_NS = 0.455;
  localparam real CORE_LOW_NS = 0.454;
  localparam real REG_HALF_NS = 2.5;
  localparam real REG_PHASE_NS = 1.37;   // keeps reg_clk edges off the core_clk edges
  localparam real RESET_START_NS = 3.0;
  localparam real RESET_NS = 100.0;
  localparam int OUTPUTS = 6;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  always begin
    #(CORE_LOW_NS) core_clk = 1'b1;
    #(CORE_HIGH_NS) core_clk = 1'b0;
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_HALF_NS) reg_clk = 1'b1;
      #(REG_HALF_NS) reg_clk = 1'b0;
    end
  end

  // Both resets start unknown, so that the synchronizers also begin from X.
  initial begin
    core_rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #(RESET_START_NS);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

  // DESIGN WITH IDLE INPUTS
  logic                   dwa_ready;
  logic                   dwb_ready;
  logic                   map_valid;
  logic                   map_last;
  logic [63:0]            map_data;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

`ifdef GATE
  sae_top dut (
`else
  sae_top #(
    .LANES       (LANES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) dut (
`endif
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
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
    .map_ready  (1'b0),                // a stuck map_valid cannot clear itself by a handshake
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (12'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // SAMPLING
  // Each output is sampled half a cycle after every edge of its clock, from the first edge of the reset on.
  // Counts are kept apart for the reset (phase 0) and the time after its release (phase 1).
  string names [OUTPUTS] = '{"dwa_ready", "dwb_ready", "map_valid", "map_last", "scan_out", "csr_ack"};
  int samples [2][OUTPUTS];
  int unknown [2][OUTPUTS];
  real first_unknown [2][OUTPUTS];
  logic [SCAN_CHAINS-1:0] unknown_bits [2][OUTPUTS];
  logic [31:0] core_signature = 32'h1;
  logic [31:0] reg_signature = 32'h1;
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  int phase = 0;

  function automatic void sample(input int index, input logic [SCAN_CHAINS-1:0] value);
    samples[phase][index]++;
    if ($isunknown(value)) begin
      if (unknown[phase][index] == 0)
        first_unknown[phase][index] = $realtime;
      unknown[phase][index]++;
      for (int bit_index = 0; bit_index < SCAN_CHAINS; bit_index++)
        if ($isunknown(value[bit_index]))
          unknown_bits[phase][index][bit_index] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] next_signature(input logic [31:0] previous, input logic [4:0] value);
    return {previous[30:0], 1'b0} ^ (previous[31] ? 32'h04C1_1DB7 : 32'h0) ^ {27'd0, value};
  endfunction

  // map_last and scan_out have no stated value in reset, so they join the signature at the release.
  always @(negedge core_clk) begin
    if (core_watch) begin
      sample(0, dwa_ready);
      sample(1, dwb_ready);
      sample(2, map_valid);
      sample(3, map_last);
      sample(4, scan_out);
      core_signature = next_signature(core_signature,
                                      {phase ? ^scan_out : 1'b0, phase ? map_last : 1'b0, map_valid, dwb_ready, dwa_ready});
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch) begin
      sample(5, csr_ack);
      reg_signature = next_signature(reg_signature, {4'd0, csr_ack});
    end
  end

  // RUN
  initial begin
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < OUTPUTS; i++) begin
        samples[p][i] = 0;
        unknown[p][i] = 0;
        first_unknown[p][i] = -1.0;
        unknown_bits[p][i] = '0;
      end

    wait (core_rst_n === 1'b0);
    fork
      begin
        @(posedge core_clk);
        core_watch = 1'b1;
      end
      begin
        @(posedge reg_clk);
        reg_watch = 1'b1;
      end
    join

    wait (core_rst_n === 1'b1 && reg_rst_n === 1'b1);
    phase = 1;
    $display("reset released at %0.3f ns", $realtime);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    for (int p = 0; p < 2; p++)
      for (int i = 0; i < OUTPUTS; i++)
        $display("OUTPUT %s %s samples %0d unknown %0d first_ns %0.3f bits %b", names[i], p ? "after" : "reset",
                 samples[p][i], unknown[p][i], first_unknown[p][i], unknown_bits[p][i]);
    $display("SIGNATURE core %08h reg %08h", core_signature, reg_signature);
    $display("END %0.3f", $realtime);
    $finish;
  end

endmodule
