// Strip banks of both lenses, with the correlator's reads ahead of intake writes.
module sae_strip_banks (
  input  logic         clk,

  input  logic [3:0]   rd_a_en,
  input  logic [31:0]  rd_a_addr,
  output logic [255:0] rd_a_data,
  input  logic [5:0]   rd_b_en,
  input  logic [47:0]  rd_b_addr,
  output logic [383:0] rd_b_data,

  input  logic [3:0]   wr_a_req,
  input  logic [7:0]   wr_a_addr,
  input  logic [63:0]  wr_a_data,
  output logic         wr_a_grant,
  input  logic [5:0]   wr_b_req,
  input  logic [7:0]   wr_b_addr,
  input  logic [63:0]  wr_b_data,
  output logic         wr_b_grant
);

  logic [3:0]  bank_a_ce;
  logic [3:0]  bank_a_we;
  logic [31:0] bank_a_addr;
  logic [5:0]  bank_b_ce;
  logic [5:0]  bank_b_we;
  logic [47:0] bank_b_addr;

  // LENS A
  assign bank_a_ce = rd_a_en | wr_a_req;
  assign bank_a_we = wr_a_req & ~rd_a_en;
  assign wr_a_grant = |bank_a_we;

  for (genvar m = 0; m < 4; m++) begin : g_addr_a
    assign bank_a_addr[8*m +: 8] = rd_a_en[m] ? rd_a_addr[8*m +: 8] : wr_a_addr;
  end

  sae_sram_256x64 u_bank_a [3:0] (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (wr_a_data),
    .rdata (rd_a_data)
  );

  // LENS B
  assign bank_b_ce = rd_b_en | wr_b_req;
  assign bank_b_we = wr_b_req & ~rd_b_en;
  assign wr_b_grant = |bank_b_we;

  for (genvar m = 0; m < 6; m++) begin : g_addr_b
    assign bank_b_addr[8*m +: 8] = rd_b_en[m] ? rd_b_addr[8*m +: 8] : wr_b_addr;
  end

  sae_sram_256x64 u_bank_b [5:0] (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (wr_b_data),
    .rdata (rd_b_data)
  );

endmodule
