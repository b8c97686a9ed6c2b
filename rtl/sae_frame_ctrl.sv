// Frame control for descriptors, lens pairing, strip slots and sector jobs.
module sae_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfg_loaded,
  input  logic [9:0]  cfg_sectors,
  input  logic [4:0]  cfg_sweeps,
  input  logic [7:0]  cfg_weight_l,
  input  logic [7:0]  cfg_weight_m,
  input  logic [15:0] cfg_outlier,
  input  logic [14:0] cfg_floor,

  output logic [9:0]  sectors_a,
  output logic        slot_avail_a,
  output logic [3:0]  slot_free_a,
  input  logic        slot_take_a,
  input  logic        sector_done_a,
  input  logic [3:0]  sector_slot_a,
  input  logic        sof_seen_a,
  input  logic        sof_wait_a,
  input  logic [1:0]  wait_frame_a,
  input  logic [1:0]  sof_frame_a,
  output logic        start_ok_a,
  output logic        sof_drop_a,
  input  logic        frame_start_a,
  input  logic        short_frame_a,
  input  logic        long_frame_a,

  output logic [9:0]  sectors_b,
  output logic        slot_avail_b,
  output logic [3:0]  slot_free_b,
  input  logic        slot_take_b,
  input  logic        sector_done_b,
  input  logic [3:0]  sector_slot_b,
  input  logic        sof_seen_b,
  input  logic        sof_wait_b,
  input  logic [1:0]  wait_frame_b,
  input  logic [1:0]  sof_frame_b,
  output logic        start_ok_b,
  output logic        sof_drop_b,
  input  logic        frame_start_b,
  input  logic        short_frame_b,
  input  logic        long_frame_b,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [8:0]  job_sector,
  output logic [3:0]  job_slot_a,
  output logic [3:0]  job_slot_prev,
  output logic [3:0]  job_slot_this,
  output logic [3:0]  job_slot_next,
  output logic        job_first,
  output logic        job_last,
  output logic [1:0]  job_tag,
  input  logic        job_done,

  output logic [39:0] desc_sectors,
  output logic [19:0] desc_sweeps,
  output logic [31:0] desc_weight_l,
  output logic [31:0] desc_weight_m,
  output logic [63:0] desc_outlier,
  output logic [59:0] desc_floor,
  output logic [3:0]  desc_error,
  input  logic        frame_retire,
  input  logic [1:0]  frame_retire_tag,

  output logic [23:0] stat_errors
);

  localparam logic [1:0] B_FIRST = 2'd0;          // next pop is B(0) of a frame
  localparam logic [1:0] B_SECOND = 2'd1;         // next pop is B(1)
  localparam logic [1:0] B_NEXT = 2'd2;           // next pop is B(s+1)

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (mask[k]) begin
        lowest = 4'(k);
      end
    end
  endfunction

  function automatic logic [15:0] decode(input logic [3:0] slot);
    decode = 16'd1 << slot;
  endfunction

  logic        in_step;
  logic        in_step_next;
  logic        pair_check;
  logic [1:0]  frame_gap;
  logic [1:0]  lens_tag_a;
  logic [1:0]  lens_tag_b;
  logic [1:0]  new_tag_a;
  logic [1:0]  new_tag_b;
  logic [1:0]  next_tag;
  logic [1:0]  lens_tag_a_next;
  logic [1:0]  lens_tag_b_next;
  logic [1:0]  next_tag_next;
  logic [3:0]  desc_busy_next;
  logic        start_ready_a;
  logic        start_ready_b;
  logic        capture_a;
  logic        capture_b;
  logic        capture;
  logic        join_a;
  logic        join_b;
  logic        mismatch_a;
  logic        mismatch_b;
  logic        mismatch_both;
  logic [1:0]  capture_frame;
  logic        pending_a;
  logic        pending_b;
  logic [2:0]  started_a;
  logic [2:0]  started_b;
  logic [2:0]  entered_a;
  logic [2:0]  entered_b;
  logic [2:0]  lead_a;
  logic [2:0]  lead_b;
  logic        first_a;
  logic        first_b;
  logic        snap_want;
  logic        snap_have;
  logic [61:0] snap;
  logic [61:0] settings;
  logic [3:0]  desc_busy;
  logic [7:0]  desc_frame;
  logic [7:0]  framing_a;
  logic [7:0]  framing_b;
  logic [7:0]  pairing;
  logic [1:0]  slot_take;
  logic [1:0]  sector_done;
  logic [7:0]  sector_slot;
  logic [31:0] release_mask;
  logic [1:0]  queue_pop;
  logic [1:0]  queue_ready;
  logic [7:0]  queue_head;
  logic [1:0]  slot_avail;
  logic [7:0]  slot_free;
  logic [8:0]  frame_last;
  logic        need_a0;
  logic        a_have;
  logic        b_have;
  logic [1:0]  b_stage;
  logic [3:0]  hold_a0;
  logic [3:0]  hold_b0;
  logic [3:0]  hold_b1;
  logic        job_take;
  logic [1:0]  jobs_open;
  logic        open_write;
  logic        open_read;
  logic [1:0]  take_mode;
  logic [17:0] oldest;

  // LENS PAIRING
  // After a core reset both sof beats wait at their ports. Where their frame numbers differ
  // the older lens drops its sof, and a gap of 2 counts lens A as the older one.
  assign pair_check = !in_step & cfg_loaded & sof_wait_a & sof_wait_b;
  assign frame_gap = wait_frame_b - wait_frame_a;
  assign sof_drop_a = pair_check & ((frame_gap == 2'd1) | (frame_gap == 2'd2));
  assign sof_drop_b = pair_check & (frame_gap == 2'd3);

  assign in_step_next = in_step | (pair_check & (frame_gap == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_step <= 1'b0;
    end else begin
      in_step <= in_step_next;
    end
  end

  // FRAME START
  // The first sof of a frame on either lens takes the next descriptor tag, and the
  // other lens joins that tag at its own sof.
  assign new_tag_a = lens_tag_a + 2'd1;
  assign new_tag_b = lens_tag_b + 2'd1;
  assign capture_a = frame_start_a & (new_tag_a == next_tag);
  assign capture_b = frame_start_b & (new_tag_b == next_tag);
  assign capture = capture_a | capture_b;
  assign capture_frame = capture_a ? sof_frame_a : sof_frame_b;
  assign join_a = frame_start_a & !capture_a;
  assign join_b = frame_start_b & !capture_b;
  assign mismatch_a = join_a & (sof_frame_a != desc_frame[2*new_tag_a +: 2]);
  assign mismatch_b = join_b & (sof_frame_b != desc_frame[2*new_tag_b +: 2]);
  assign mismatch_both = capture_a & capture_b & (sof_frame_a != sof_frame_b);

  // SETTINGS SNAPSHOT
  // In step, the settings are taken when a frame's first sof is seen at the port, which can
  // be long before that frame starts while the lens waits for a slot. A lens joins the frame
  // of the other where it has entered fewer frames. The counts are three bits wide because
  // one lens can lead by two frames, counting a sof that waits at its port.
  assign entered_a = started_a + {2'd0, pending_a};
  assign entered_b = started_b + {2'd0, pending_b};
  assign lead_a = entered_a - entered_b;
  assign lead_b = entered_b - entered_a;
  assign first_a = sof_seen_a & in_step & !lead_a[2];
  assign first_b = sof_seen_b & in_step & !lead_b[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_a <= 3'd0;
      started_b <= 3'd0;
      pending_a <= 1'b0;
      pending_b <= 1'b0;
    end else begin
      started_a <= started_a + {2'd0, frame_start_a};
      started_b <= started_b + {2'd0, frame_start_b};
      pending_a <= (pending_a | sof_seen_a) & !frame_start_a & !(sof_wait_a & sof_drop_a);
      pending_b <= (pending_b | sof_seen_b) & !frame_start_b & !(sof_wait_b & sof_drop_b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_want <= 1'b0;
      snap_have <= 1'b0;
    end else if (capture) begin
      snap_want <= 1'b0;
      snap_have <= 1'b0;
    end else if ((first_a | first_b | snap_want) & cfg_loaded) begin
      snap_want <= 1'b0;
      snap_have <= 1'b1;
    end else if (first_a | first_b) begin
      snap_want <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((first_a | first_b | snap_want) & cfg_loaded & !capture) begin
      snap <= {cfg_floor, cfg_outlier, cfg_weight_m, cfg_weight_l, cfg_sweeps, cfg_sectors};
    end
  end

  // Out of step, the frame that the pairing lets through takes the settings as it starts.
  assign settings = snap_have ? snap : {cfg_floor, cfg_outlier, cfg_weight_m, cfg_weight_l, cfg_sweeps, cfg_sectors};

  // tag of each lens
  assign lens_tag_a_next = frame_start_a ? new_tag_a : lens_tag_a;
  assign lens_tag_b_next = frame_start_b ? new_tag_b : lens_tag_b;
  assign next_tag_next = next_tag + {1'b0, capture};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lens_tag_a <= 2'd3;
      lens_tag_b <= 2'd3;
      next_tag <= 2'd0;
    end else begin
      lens_tag_a <= lens_tag_a_next;
      lens_tag_b <= lens_tag_b_next;
      next_tag <= next_tag_next;
    end
  end

  // start permission
  // It is registered from the next state, so that it leaves on a short path into the
  // intake's write request. A lens that would take a new tag needs it to be free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready_a <= 1'b0;
      start_ready_b <= 1'b0;
    end else begin
      start_ready_a <= in_step_next & ((lens_tag_a_next + 2'd1 != next_tag_next) | !desc_busy_next[next_tag_next]);
      start_ready_b <= in_step_next & ((lens_tag_b_next + 2'd1 != next_tag_next) | !desc_busy_next[next_tag_next]);
    end
  end

  assign start_ok_a = start_ready_a & cfg_loaded;
  assign start_ok_b = start_ready_b & cfg_loaded;

  // DESCRIPTORS
  for (genvar k = 0; k < 4; k++) begin : g_desc
    logic        desc_clk;
    logic        load;
    logic [63:0] entry;
    logic        error_set;

    assign load = capture & (next_tag == k);

    sae_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | !rst_n),
      .test_mode (test_mode),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      if (!rst_n) begin
        entry <= 64'd0;
      end else begin
        entry <= {capture_frame, settings};
      end
    end

    assign desc_sectors[10*k +: 10] = entry[9:0];
    assign desc_sweeps[5*k +: 5] = entry[14:10];
    assign desc_weight_l[8*k +: 8] = entry[22:15];
    assign desc_weight_m[8*k +: 8] = entry[30:23];
    assign desc_outlier[16*k +: 16] = entry[46:31];
    assign desc_floor[15*k +: 15] = entry[61:47];
    assign desc_frame[2*k +: 2] = entry[63:62];

    assign error_set = (short_frame_a & (lens_tag_a == k))
                     | (short_frame_b & (lens_tag_b == k))
                     | (mismatch_a & (new_tag_a == k))
                     | (mismatch_b & (new_tag_b == k));

    assign desc_busy_next[k] = load | (desc_busy[k] & !(frame_retire & (frame_retire_tag == k)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_busy[k] <= 1'b0;
        desc_error[k] <= 1'b0;
      end else begin
        desc_busy[k] <= desc_busy_next[k];
        if (load) begin
          desc_error[k] <= mismatch_both;
        end else if (error_set) begin
          desc_error[k] <= 1'b1;
        end
      end
    end
  end

  // N for each intake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sectors_a <= 10'd0;
      sectors_b <= 10'd0;
    end else begin
      sectors_a <= desc_sectors[10*lens_tag_a +: 10];
      sectors_b <= desc_sectors[10*lens_tag_b +: 10];
    end
  end

  // ERROR COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_a <= 8'd0;
      framing_b <= 8'd0;
      pairing <= 8'd0;
    end else begin
      if ((short_frame_a | long_frame_a) & (framing_a != 8'hff)) begin
        framing_a <= framing_a + 8'd1;
      end
      if ((short_frame_b | long_frame_b) & (framing_b != 8'hff)) begin
        framing_b <= framing_b + 8'd1;
      end
      if ((mismatch_a | mismatch_b | mismatch_both) & (pairing != 8'hff)) begin
        pairing <= pairing + 8'd1;
      end
    end
  end

  assign stat_errors = {pairing, framing_b, framing_a};

  // SLOTS AND BANKED SECTORS
  // Each lens offers its lowest free slot from a register. A take is reported a cycle
  // late with the slot that was taken, so the offer stays stale for two cycles. That
  // is harmless because a lens takes a slot at most once every 64 cycles.
  assign slot_take = {slot_take_b, slot_take_a};
  assign sector_done = {sector_done_b, sector_done_a};
  assign sector_slot = {sector_slot_b, sector_slot_a};

  for (genvar lens = 0; lens < 2; lens++) begin : g_lens
    logic [15:0] free;
    logic [15:0] take_mask;
    logic [3:0]  queue [16];
    logic [3:0]  write_ptr;
    logic [3:0]  read_ptr;
    logic [4:0]  count;

    assign take_mask = slot_take[lens] ? decode(sector_slot[4*lens +: 4]) : 16'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free <= 16'hffff;
        slot_avail[lens] <= 1'b0;
        slot_free[4*lens +: 4] <= 4'd0;
      end else begin
        free <= (free & ~take_mask) | release_mask[16*lens +: 16];
        slot_avail[lens] <= free != 16'd0;
        slot_free[4*lens +: 4] <= lowest(free);
      end
    end

    // banked sector queue
    always_ff @(posedge clk) begin
      if (sector_done[lens]) begin
        queue[write_ptr] <= sector_slot[4*lens +: 4];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 4'd0;
        read_ptr <= 4'd0;
        count <= 5'd0;
      end else begin
        write_ptr <= write_ptr + {3'd0, sector_done[lens]};
        read_ptr <= read_ptr + {3'd0, queue_pop[lens]};
        count <= count + {4'd0, sector_done[lens]} - {4'd0, queue_pop[lens]};
      end
    end

    assign queue_ready[lens] = count != 5'd0;
    assign queue_head[4*lens +: 4] = queue[read_ptr];
  end

  assign slot_avail_a = slot_avail[0];
  assign slot_avail_b = slot_avail[1];
  assign slot_free_a = slot_free[3:0];
  assign slot_free_b = slot_free[7:4];

  // JOB SCHEDULER
  // Slots leave the queues in banking order. A(0), B(0) and B(1) are set aside at the
  // start of a frame for sector 0, which runs last.
  assign job_take = job_valid & job_ready;
  assign job_valid = a_have & b_have & (jobs_open != 2'd2);

  assign queue_pop[0] = !a_have & !job_last & queue_ready[0];
  assign queue_pop[1] = !b_have & queue_ready[1] & ((b_stage != B_NEXT) | ((job_sector != frame_last) & !job_last));

  // sector order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last <= 9'd0;
    end else begin
      frame_last <= 9'(desc_sectors[10*job_tag +: 10] - 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_tag <= 2'd0;
      job_sector <= 9'd1;
      job_first <= 1'b1;
      job_last <= 1'b0;
    end else if (job_take) begin
      job_first <= job_last;
      if (job_last) begin
        job_tag <= job_tag + 2'd1;
        job_sector <= 9'd1;
        job_last <= 1'b0;
      end else if (job_sector == frame_last) begin
        job_sector <= 9'd0;
        job_last <= 1'b1;
      end else begin
        job_sector <= job_sector + 9'd1;
      end
    end
  end

  // lens A slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_a0 <= 1'b1;
      a_have <= 1'b0;
      hold_a0 <= 4'd0;
      job_slot_a <= 4'd0;
    end else if (job_take) begin
      a_have <= 1'b0;
      if (job_last) begin
        need_a0 <= 1'b1;
      end
    end else if (!a_have) begin
      if (job_last) begin
        job_slot_a <= hold_a0;
        a_have <= 1'b1;
      end else if (queue_ready[0]) begin
        if (need_a0) begin
          hold_a0 <= queue_head[3:0];
          need_a0 <= 1'b0;
        end else begin
          job_slot_a <= queue_head[3:0];
          a_have <= 1'b1;
        end
      end
    end
  end

  // lens B slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_stage <= B_FIRST;
      b_have <= 1'b0;
      hold_b0 <= 4'd0;
      hold_b1 <= 4'd0;
      job_slot_prev <= 4'd0;
      job_slot_this <= 4'd0;
      job_slot_next <= 4'd0;
    end else if (job_take) begin
      b_have <= 1'b0;
      job_slot_prev <= job_slot_this;
      job_slot_this <= job_slot_next;
      if (job_last) begin
        b_stage <= B_FIRST;
      end
    end else if (!b_have) begin
      case (b_stage)
        B_FIRST: begin
          if (queue_ready[1]) begin
            hold_b0 <= queue_head[7:4];
            job_slot_prev <= queue_head[7:4];
            b_stage <= B_SECOND;
          end
        end
        B_SECOND: begin
          if (queue_ready[1]) begin
            hold_b1 <= queue_head[7:4];
            job_slot_this <= queue_head[7:4];
            b_stage <= B_NEXT;
          end
        end
        default: begin
          if (job_sector == frame_last) begin
            job_slot_next <= hold_b0;
            b_have <= 1'b1;
          end else if (job_last) begin
            job_slot_next <= hold_b1;
            b_have <= 1'b1;
          end else if (queue_ready[1]) begin
            job_slot_next <= queue_head[7:4];
            b_have <= 1'b1;
          end
        end
      endcase
    end
  end

  // JOBS IN FLIGHT
  // A job frees A(s) when done, and B(s-1) from sector 3 on. Sector 0 also frees
  // B(N-1), B(0) and B(1), which no later sector of the frame reads.
  assign take_mode = {job_last, job_last | (job_sector > 9'd2)};

  for (genvar k = 0; k < 2; k++) begin : g_open
    logic [17:0] record;

    always_ff @(posedge clk) begin
      if (job_take & (open_write == k)) begin
        record <= {take_mode, job_slot_a, job_slot_prev, job_slot_this, job_slot_next};
      end
    end
  end

  assign oldest = open_read ? g_open[1].record : g_open[0].record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_open <= 2'd0;
      open_write <= 1'b0;
      open_read <= 1'b0;
    end else begin
      jobs_open <= jobs_open + {1'b0, job_take} - {1'b0, job_done};
      open_write <= open_write ^ job_take;
      open_read <= open_read ^ job_done;
    end
  end

  // slot release
  always_comb begin
    release_mask = 32'd0;
    if (job_done) begin
      release_mask[15:0] = decode(oldest[15:12]);
      if (oldest[16]) begin
        release_mask[31:16] = release_mask[31:16] | decode(oldest[11:8]);
      end
      if (oldest[17]) begin
        release_mask[31:16] = release_mask[31:16] | decode(oldest[7:4]) | decode(oldest[3:0]);
      end
    end
  end

endmodule
