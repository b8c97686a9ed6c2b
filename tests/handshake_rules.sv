`timescale 1ns/1ps

// STATUS SNAPSHOT
module sae_snapshot_rules (
  input logic        reg_clk,
  input logic        reg_link_rst_n,
  input logic        snap_request,
  input logic        snap_answer_seen,
  input logic [31:0] frames,
  input logic [23:0] errors,
  input logic [1:0]  status,
  input logic [31:0] snap_frames,
  input logic [23:0] snap_errors,
  input logic [1:0]  snap_status
);

  logic [57:0] shown;      // FRAMES, ERRORS and STATUS on the register side
  logic [57:0] offered;    // the core's snapshot, held on core_clk
  logic [57:0] shown_before;
  logic        linked_before;
  logic        request_before;
  logic        answer_before;
  int          requests;
  int          answers;
  int          requests_sent;
  int          answers_seen;
  int          copies;

  assign shown = {frames, errors, status};
  assign offered = {snap_frames, snap_errors, snap_status};

  initial copies = 0;

  // A change made while the link reset was low is the clear, not a copy
  always @(posedge reg_clk) begin
    if (linked_before && shown !== shown_before)
      copies++;
    shown_before = shown;
    linked_before = reg_link_rst_n === 1'b1;
  end

  // TOGGLES COUNTED
  // Requests are sent every few reg_clk cycles, so an answer two requests old gives the same toggle
  // value as the current one. Requests and answers are therefore counted from the link reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_link_rst_n) begin
      request_before <= 1'b0;
      answer_before <= 1'b0;
      requests <= 0;
      answers <= 0;
    end else begin
      request_before <= snap_request;
      answer_before <= snap_answer_seen;
      requests <= requests + int'(snap_request != request_before);
      answers <= answers + int'(snap_answer_seen != answer_before);
    end
  end

  assign requests_sent = requests + int'(snap_request != request_before);
  assign answers_seen = answers + int'(snap_answer_seen != answer_before);

  // RULES
  // The core's words are only qualified once the answer toggle of the current request has come
  // back through the synchronizer, so a copy before that can take words that are still changing.
  assert property (@(posedge reg_clk) $past(reg_link_rst_n) && shown != $past(shown) |-> $past(answers_seen == requests_sent))
    else $error("SNAPSHOT copy at %0t after %0d requests and only %0d answers",
                $realtime, $past(requests_sent), $past(answers_seen));

  assert property (@(posedge reg_clk) $past(reg_link_rst_n) && shown != $past(shown) |-> $past(offered, 1) == $past(offered, 2))
    else $error("SNAPSHOT copy at %0t took core words that changed in the reg_clk cycle before it", $realtime);

  final
    $display("COVER snapshot copies %0d", copies);

endmodule

// CORRELATOR PREFETCH
module sae_prefetch_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       launch,
  input logic       prefetch_last,
  input logic [3:0] rd_a_en,
  input logic [5:0] rd_b_en
);

  logic prefetch_held;     // next column fetched, its launch waits for a score bank
  int   waits;
  int   held_cycles;

  initial begin
    waits = 0;
    held_cycles = 0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_held <= 1'b0;
    end else if (launch) begin
      prefetch_held <= 1'b0;
    end else if (prefetch_last) begin
      prefetch_held <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && prefetch_last === 1'b1 && launch === 1'b0)
      waits++;
    if (rst_n === 1'b1 && prefetch_held === 1'b1)
      held_cycles++;
  end

  // A column's first three lens-B words wait in the prefetch buffer until the column launches,
  // and the only wait is for a score bank at a sector's end, with the sequencer stopped. Any strip
  // read in that wait fetches words the buffer already holds, and takes macro cycles from the
  // lens-B intake, whose writes yield to the correlator's reads.
  assert property (@(posedge clk) disable iff (!rst_n) prefetch_held |=> rd_a_en == '0 && rd_b_en == '0)
    else $error("PREFETCH strip read at %0t while the fetched column waited for its score bank (lens A %b, lens B %b)",
                $realtime, rd_a_en, rd_b_en);

  final
    $display("COVER prefetch waits %0d, held cycles %0d", waits, held_cycles);

endmodule

// CONFIGURATION HELD FOR THE CROSSING
// The held bus may change only at the reg_clk edge after cfg_send, so that the core, which loads it when
// the request toggle arrives, never takes a word that moved during the transfer.
module sae_config_rules (
  input logic        reg_clk,
  input logic        cfg_send,
  input logic [9:1]  held_sectors,
  input logic [4:0]  held_sweeps,
  input logic [7:0]  held_weight_l,
  input logic [7:0]  held_weight_m,
  input logic [15:0] held_outlier,
`ifdef SAE_REVISION
  input logic        held_control,
`endif
  input logic [14:0] held_floor
);

  logic [62:0] held;
  int          sends;
  int          sends_in_flight;

`ifdef SAE_REVISION
  assign held = {held_control, held_sectors, held_sweeps, held_weight_l, held_weight_m, held_outlier, held_floor};
`else
  assign held = {1'b0, held_sectors, held_sweeps, held_weight_l, held_weight_m, held_outlier, held_floor};
`endif

  initial
    sends = 0;

  always @(posedge reg_clk)
    if (cfg_send === 1'b1)
      sends++;

  // Judged from the edge after the first send, since the bus has no reset and starts unknown
  assert property (@(posedge reg_clk) sends > 1 && held !== $past(held) |-> $past(cfg_send) === 1'b1)
    else $error("CONFIG held bus changed at %0t without cfg_send", $realtime);

  final
    $display("COVER config sends %0d", sends);

endmodule

bind sae_csr sae_snapshot_rules u_snapshot_rules (.*);
bind sae_csr sae_config_rules u_config_rules (.*);
bind sae_corr_ctrl sae_prefetch_rules u_prefetch_rules (.*);
