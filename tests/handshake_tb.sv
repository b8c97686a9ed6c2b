`timescale 1ns/1ps

module handshake_tb;

  localparam int STRIP_DEPTH = 16384;
  localparam int MAP_DEPTH = 1024;

  `include "sae_harness.svh"

  localparam int HOLD_CYCLES = 40000;    // longer than the six sector times that the FIFO and score banks cover
  localparam int SNAPSHOT_AGE = 66;      // 64 reg_clk cycles, and two for the request and acknowledge
  localparam real LONG_RESET_NS = 600.0; // longer than the snapshot age

  // FRAMES OUT AT THE MAP PORT
  int frames_out [SNAPSHOT_AGE + 1];     // map_last count at the last reg_clk edges, newest first
  int frames_expected;
  bit reading;

  initial
    foreach (frames_out[k])
      frames_out[k] = 0;

  always @(posedge reg_clk) begin
    for (int k = SNAPSHOT_AGE; k > 0; k--)
      frames_out[k] = frames_out[k - 1];
    frames_out[0] = u_map.last_count;
  end

  // FRAMES must lie between the frames out one snapshot age ago and those out now
  task automatic read_frames(input string what);
    logic [31:0] value;
    reg_read(ADDR_FRAMES, value);
    if (value > frames_out[0] || value < frames_out[SNAPSHOT_AGE])
      error($sformatf("FRAMES %0d %s, with %0d frames out now and %0d one snapshot age ago",
                      value, what, frames_out[0], frames_out[SNAPSHOT_AGE]));
  endtask

  task automatic hold_output(input int beat, input string what);
    wait_beats(beat, 400000, what);
    u_map.hold = 1;
    repeat (HOLD_CYCLES) @(posedge core_clk);
    u_map.hold = 0;
    $display("map_ready held low for %0d cycles %s", HOLD_CYCLES, what);
  endtask

  // FRAMES WITH THE OUTPUT HELD
  task automatic run_frames();
    logic [31:0] value;
    int reads = 0;

    load_case("workload");
    release_initial_reset();
    u_map.expect_range(0, case_words[3]);
    reading = 1;
    fork
      play(0, frames - 1);
      begin
        hold_output(rec(0, REC_MAP_START) + 1, "in the output of frame 0");
        hold_output(rec(1, REC_MAP_START) + 1, "in the output of frame 1");
      end
      while (reading) begin
        read_frames("while frames complete");
        reg_read(ADDR_STATUS, value);
        reg_read(ADDR_ERRORS, value);
        if (value !== 0)
          error($sformatf("ERRORS %08h while frames complete", value));
        reads++;
      end
      begin
        wait_frame(frames - 1);
        reading = 0;
      end
    join
    $display("%0d rounds of FRAMES, STATUS and ERRORS reads while %0d frames completed", reads, frames);
    check_counts(frames, 0, "after the frames");
  endtask

  // RESETS
  // Each reset starts a few core cycles later against reg_clk than the one before, so that the
  // snapshot handshake is caught in different states, and the first request follows at once.
  task automatic reset_and_read(input int kind, input int step);
    string names [3] = '{"core reset", "register reset", "both resets"};
    string what = $sformatf("%s %0d", names[kind], step);
    logic [31:0] value;

    @(posedge reg_clk);
    repeat (step) @(posedge core_clk);
    random_delay();
    if (kind != 1)
      pulse_core_reset(LONG_RESET_NS + step * reg_period);
    if (kind != 0)
      pulse_reg_reset(RESET_NS);
    #(1.0);
    wait (core_rst_n === 1'b1 && reg_rst_n === 1'b1);

    reg_read(ADDR_FRAMES, value);
    if (kind != 1 && value !== 0)
      error($sformatf("FRAMES %0d in the first request after %s", value, what));
    if (kind == 1 && value !== 0 && value !== frames_expected)
      error($sformatf("FRAMES %0d in the first request after %s, expected 0 or %0d", value, what, frames_expected));
    reg_read(ADDR_ERRORS, value);
    if (value !== 0)
      error($sformatf("ERRORS %08h after %s", value, what));
    reg_read(ADDR_STATUS, value);
    if (value[31:1] !== 0)
      error($sformatf("STATUS %08h after %s, with the back end empty", value, what));
    wait_loaded(what);
    if (kind != 1)
      frames_expected = 0;
    wait_snapshot();
    reg_expect(ADDR_FRAMES, frames_expected, {"FRAMES settled after ", what});
  endtask

  task automatic run_resets();
    frames_expected = frames;
    for (int step = 0; step < 4; step++)
      reset_and_read(1, step);
    for (int step = 0; step < 8; step++)
      reset_and_read(0, step);
    for (int step = 0; step < 4; step++)
      reset_and_read(2, step);
    $display("16 resets, each followed at once by reads of FRAMES, ERRORS and STATUS");
  endtask

  // SETTINGS WRITTEN BACK TO BACK
  // Each FLOOR write starts a transfer, and the write that follows it at once finds that transfer in
  // flight, so the held bus must wait for the next send. At revision 1 the second write is CONTROL.
  task automatic run_config_writes();
    for (int step = 0; step < 8; step++) begin
      reg_write(ADDR_FLOOR, 15'h0800 + step);
`ifdef SAE_REVISION
      reg_write(ADDR_CONTROL, step % 2 == 0);
`else
      reg_write(ADDR_OUTLIER, 16'h0300 + step);
`endif
    end
    wait_loaded("after the settings written back to back");
    $display("8 pairs of settings written back to back");
  endtask

  // RUN
  initial begin
    #0.001;
    run_frames();
    run_resets();
    run_config_writes();
    finish_run();
  end

endmodule
