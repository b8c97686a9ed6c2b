// Lens-B search window with its prefetch buffer, and the lens-A pair broadcast to the lanes.
module sae_window #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic [255:0]           rd_a_data,
  input  logic [383:0]           rd_b_data,
  input  logic [3:0]             a_select,          // lens-A macro whose word arrives
  input  logic [5:0]             b_select,          // lens-B macro whose word arrives
  input  logic                   prefetch_capture,
  input  logic [1:0]             prefetch_word,
  input  logic                   window_load,
  input  logic                   straddle,          // the two new rows lie in two words
  output logic [7:0]             a_even,
  output logic [7:0]             a_odd,
  output logic [(LANES+1)*8-1:0] samples
);

  localparam int PREFETCH_WORDS = LANES / 8 + 1;
  localparam int WINDOW_BITS = (LANES + 1) * 8;

  // READ DATA SELECTION
  // Macro outputs are valid only in the cycle after their own read, so the
  // delayed read enables pick the word and mask the others.
  logic [63:0] a_word_in;
  logic [63:0] b_word_in;

  always_comb begin
    a_word_in = '0;
    for (int macro = 0; macro < 4; macro++) begin
      if (a_select[macro]) begin
        a_word_in = a_word_in | rd_a_data[64*macro +: 64];
      end
    end
  end

  always_comb begin
    b_word_in = '0;
    for (int macro = 0; macro < 6; macro++) begin
      if (b_select[macro]) begin
        b_word_in = b_word_in | rd_b_data[64*macro +: 64];
      end
    end
  end

  // LENS-A BROADCAST
  logic [63:0] a_word;

  always_ff @(posedge clk) begin
    if (a_select != 4'd0) begin
      a_word <= a_word_in;
    end else begin
      a_word <= {16'd0, a_word[63:16]};
    end
  end

  assign a_even = a_word[7:0];
  assign a_odd = a_word[15:8];

  // PREFETCH BUFFER
  logic [PREFETCH_WORDS*64-1:0] prefetch;

  always_ff @(posedge clk) begin
    for (int word = 0; word < PREFETCH_WORDS; word++) begin
      if (prefetch_capture && prefetch_word == 2'(word)) begin
        prefetch[64*word +: 64] <= b_word_in;
      end
    end
  end

  // LENS-B WINDOW
  // The feed holds the rows of the newest word that have not yet entered the window.
  // Window and feed shift in every cycle but a load, because a column always starts
  // with a load and what they hold between columns is never used.
  logic [55:0] feed;

  always_ff @(posedge clk) begin
    if (window_load) begin
      samples <= prefetch[WINDOW_BITS-1:0];
      feed <= prefetch[PREFETCH_WORDS*64-1 -: 56];
    end else begin
      samples <= {straddle ? b_word_in[7:0] : feed[15:8], feed[7:0], samples[WINDOW_BITS-1:16]};
      feed <= straddle ? b_word_in[63:8] : {16'd0, feed[55:16]};
    end
  end

endmodule
