// Correlation array: sector jobs, pass and column sequencing, strip reads, lanes and scores.
module sae_corr_ctrl #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SECTOR JOBS
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [8:0]   job_sector,
  input  logic [3:0]   job_slot_a,
  input  logic [3:0]   job_slot_prev,
  input  logic [3:0]   job_slot_this,
  input  logic [3:0]   job_slot_next,
  input  logic         job_first,
  input  logic         job_last,
  input  logic [1:0]   job_tag,
  output logic         job_done,

  // STRIP BANK READS
  output logic [3:0]   rd_a_en,
  output logic [31:0]  rd_a_addr,
  input  logic [255:0] rd_a_data,
  output logic [5:0]   rd_b_en,
  output logic [47:0]  rd_b_addr,
  input  logic [383:0] rd_b_data,

  // SCORES
  output logic         sc_we,
  output logic         sc_bank,
  output logic [7:0]   sc_addr,
  output logic [31:0]  sc_wdata,
  input  logic [1:0]   sc_bank_free,
  output logic         sc_done,
  output logic         sc_done_bank,
  output logic [8:0]   sc_done_sector,
  output logic [7:0]   sc_done_best,
  output logic         sc_done_first,
  output logic         sc_done_last,
  output logic [1:0]   sc_done_tag
);

  localparam int GROUPS = 32 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PREFETCH_WORDS = LANES / 8 + 1;
  localparam int LANES_PER_GATE = 4;
  localparam int LANE_GATES = LANES / LANES_PER_GATE;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [4:0] PREFETCH_STEP = 5'(32 - PREFETCH_WORDS);
  localparam logic [1:0] PREFETCH_LAST = 2'(PREFETCH_WORDS - 1);
  localparam logic [3:0] STREAM_WORD = 4'(PREFETCH_WORDS - 1);

  // JOB QUEUE
  logic       queued_valid;
  logic       queue_next;
  logic [8:0] queued_sector;
  logic [3:0] queued_slot_a;
  logic [3:0] queued_slot_prev;
  logic [3:0] queued_slot_this;
  logic [3:0] queued_slot_next;
  logic       queued_first;
  logic       queued_last;
  logic [1:0] queued_tag;
  logic [8:0] active_sector;
  logic [3:0] active_slot_a;
  logic [3:0] active_slot_prev;
  logic [3:0] active_slot_this;
  logic [3:0] active_slot_next;
  logic       active_first;
  logic       active_last;
  logic [1:0] active_tag;
  logic       active_bank;

  // SEQUENCER
  // The sequencer picks the reads of step u of a column three cycles before the window
  // holds rows 2u to 2u+LANES of the pass. Passes run j from 0 to 6 within each lane
  // group g, and a column is 32 steps.
  logic                  running;
  logic [4:0]            step;
  logic [2:0]            column;
  logic [2:0]            tangential;
  logic [GROUP_BITS-1:0] group;
  logic                  prefetch_busy;
  logic [1:0]            prefetch_count;
  logic                  prefetch_done;
  logic                  column_end;
  logic                  sector_end;
  logic [2:0]            upcoming_column;
  logic [2:0]            upcoming_tangential;
  logic [GROUP_BITS-1:0] upcoming_group;
  logic                  upcoming_known;
  logic                  bank_ready;
  logic                  prefetch_start;
  logic                  prefetch_read;
  logic [1:0]            prefetch_index;
  logic                  prefetch_last;
  logic                  launch;

  assign column_end = column == 3'd7;
  assign sector_end = column_end && tangential == 3'd6 && group == LAST_GROUP;
  assign upcoming_column = column + 3'd1;

  always_comb begin
    upcoming_tangential = tangential;
    upcoming_group = group;
    if (column_end) begin
      upcoming_tangential = tangential == 3'd6 ? 3'd0 : tangential + 3'd1;
      if (tangential == 3'd6) begin
        upcoming_group = group == LAST_GROUP ? '0 : group + 1'b1;
      end
    end
  end

  // A new sector needs a queued job and its own score bank free. Waiting for the bank
  // before the first pass, rather than before the first write, means the normalizer
  // never stalls, so the hold registers always drain within the next pass.
  assign upcoming_known = !sector_end || queued_valid;
  assign bank_ready = !sector_end || sc_bank_free[~active_bank];

  assign prefetch_start = !prefetch_busy && !prefetch_done && upcoming_known
                          && (!running || step == PREFETCH_STEP);
  assign prefetch_read = prefetch_start || prefetch_busy;
  assign prefetch_index = prefetch_busy ? prefetch_count : 2'd0;
  assign prefetch_last = prefetch_read && prefetch_index == PREFETCH_LAST;
  assign launch = (!running || step == 5'd31) && (prefetch_done || prefetch_last) && bank_ready;

  always_comb begin
    queue_next = queued_valid;
    if (launch && sector_end) begin
      queue_next = 1'b0;
    end else if (job_valid && job_ready) begin
      queue_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Reset leaves the sequencer at the end of a sector, so the first job
      // starts as any other does.
      running <= 1'b0;
      step <= 5'd0;
      column <= 3'd7;
      tangential <= 3'd6;
      group <= LAST_GROUP;
      prefetch_busy <= 1'b0;
      prefetch_count <= 2'd0;
      prefetch_done <= 1'b0;
      queued_valid <= 1'b0;
      job_ready <= 1'b0;
      active_bank <= 1'b1;
    end else begin
      if (launch) begin
        prefetch_busy <= 1'b0;
        prefetch_done <= 1'b0;
      end else if (prefetch_last) begin
        prefetch_busy <= 1'b0;
        prefetch_done <= 1'b1;
      end else if (prefetch_read) begin
        prefetch_busy <= 1'b1;
        prefetch_count <= prefetch_index + 2'd1;
      end

      if (launch) begin
        running <= 1'b1;
        step <= 5'd0;
        column <= upcoming_column;
        tangential <= upcoming_tangential;
        group <= upcoming_group;
      end else if (running && step == 5'd31) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 5'd1;
      end

      queued_valid <= queue_next;
      job_ready <= !queue_next;
      if (launch && sector_end) begin
        active_bank <= ~active_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      queued_sector <= job_sector;
      queued_slot_a <= job_slot_a;
      queued_slot_prev <= job_slot_prev;
      queued_slot_this <= job_slot_this;
      queued_slot_next <= job_slot_next;
      queued_first <= job_first;
      queued_last <= job_last;
      queued_tag <= job_tag;
    end
    if (launch && sector_end) begin
      active_sector <= queued_sector;
      active_slot_a <= queued_slot_a;
      active_slot_prev <= queued_slot_prev;
      active_slot_this <= queued_slot_this;
      active_slot_next <= queued_slot_next;
      active_first <= queued_first;
      active_last <= queued_last;
      active_tag <= queued_tag;
    end
  end

  // READ ADDRESSES
  // Lens A: one word every four steps. Lens B: the streamed word of a column every
  // four steps from step 4, and the prefetch of the next column in its last steps.
  logic                  a_read;
  logic                  b_read;
  logic                  use_queued;
  logic [2:0]            read_column;
  logic [2:0]            read_tangential;
  logic [GROUP_BITS-1:0] read_group;
  logic [3:0]            read_position;
  logic [3:0]            slot_prev;
  logic [3:0]            slot_this;
  logic [3:0]            slot_next;
  logic [3:0]            b_slot;
  logic [3:0]            b_word;
  logic [3:0]            b_block;
  logic [7:0]            a_address;
  logic [7:0]            b_address;

  assign a_read = running && step[1:0] == 2'd0;
  assign b_read = prefetch_read || (a_read && step != 5'd0);
  assign use_queued = prefetch_read && sector_end;
  assign read_column = prefetch_read ? upcoming_column : column;
  assign read_tangential = prefetch_read ? upcoming_tangential : tangential;
  assign read_group = prefetch_read ? upcoming_group : group;
  assign read_position = 4'(read_column) + 4'(read_tangential);
  assign slot_prev = use_queued ? queued_slot_prev : active_slot_prev;
  assign slot_this = use_queued ? queued_slot_this : active_slot_this;
  assign slot_next = use_queued ? queued_slot_next : active_slot_next;

  // B column t + j - 3 is column t + j + 5 of sector s-1, s or s+1, modulo 8.
  always_comb begin
    if (read_position < 4'd3) begin
      b_slot = slot_prev;
    end else if (read_position < 4'd11) begin
      b_slot = slot_this;
    end else begin
      b_slot = slot_next;
    end
  end

  assign b_word = prefetch_read ? 4'(prefetch_index) : STREAM_WORD + 4'(step[4:2]);
  assign b_block = b_word + 4'(read_group) * 4'(LANES / 8);
  assign a_address = {active_slot_a, column, step[2]};
  assign b_address = {b_slot, read_position[2:0] + 3'd5, b_block[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_a_en <= 4'd0;
      rd_b_en <= 6'd0;
      rd_a_addr <= 32'd0;
      rd_b_addr <= 48'd0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        rd_a_en[macro] <= a_read && step[4:3] == 2'(macro);
        if (a_read && step[4:3] == 2'(macro)) begin
          rd_a_addr[8*macro +: 8] <= a_address;
        end
      end
      for (int macro = 0; macro < 6; macro++) begin
        rd_b_en[macro] <= b_read && b_block[3:1] == 3'(macro);
        if (b_read && b_block[3:1] == 3'(macro)) begin
          rd_b_addr[8*macro +: 8] <= b_address;
        end
      end
    end
  end

  // PIPELINE TOKENS
  // Each stage is named after what is valid in its cycle: the read address at the
  // macros, the data at their outputs, the rows in the window, the lane operands and
  // the products entering the accumulators. job_done follows the sector's last read
  // by one cycle, when the macros have taken its address.
  logic       read_valid;
  logic [4:0] read_step;
  logic       read_first;
  logic       read_last;
  logic       read_template;
  logic       read_final;
  logic       read_prefetch;
  logic [1:0] read_prefetch_index;
  logic       data_valid;
  logic [4:0] data_step;
  logic       data_first;
  logic       data_last;
  logic       data_template;
  logic [3:0] data_a_select;
  logic [5:0] data_b_select;
  logic       data_prefetch;
  logic [1:0] data_prefetch_index;
  logic       window_valid;
  logic [1:0] window_phase;
  logic       window_first;
  logic       window_last;
  logic       window_template;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic       operand_template;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic       product_template;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_final <= 1'b0;
      read_prefetch <= 1'b0;
      data_valid <= 1'b0;
      data_a_select <= 4'd0;
      data_b_select <= 6'd0;
      data_prefetch <= 1'b0;
      job_done <= 1'b0;
      window_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_template <= 1'b0;
    end else begin
      read_valid <= running;
      read_final <= running && sector_end && step == 5'd28;
      read_prefetch <= prefetch_read;
      data_valid <= read_valid;
      data_a_select <= rd_a_en;
      data_b_select <= rd_b_en;
      data_prefetch <= read_prefetch;
      job_done <= read_final;
      window_valid <= data_valid;
      operand_valid <= window_valid;
      product_valid <= operand_valid;
      product_first <= operand_valid && operand_first;
      product_last <= operand_valid && operand_last;
      product_template <= operand_valid && operand_template;
    end
  end

  always_ff @(posedge clk) begin
    read_step <= step;
    read_first <= column == 3'd0 && step == 5'd0;
    read_last <= column_end && step == 5'd31;
    read_template <= tangential == 3'd0 && group == '0;
    read_prefetch_index <= prefetch_index;
    data_step <= read_step;
    data_first <= read_first;
    data_last <= read_last;
    data_template <= read_template;
    data_prefetch_index <= read_prefetch_index;
    window_phase <= data_step[1:0];
    window_first <= data_first;
    window_last <= data_last;
    window_template <= data_template;
    operand_first <= window_first;
    operand_last <= window_last;
    operand_template <= window_template;
  end

  // LANE CONTROL
  // Each lane group gets its own copies of the pass flags, to keep their fan-out in the
  // accumulate cycle low. The hold chain shifts one cycle after the normalizer has taken
  // lane 0, which is long before the next take.
  logic [LANE_GATES-1:0] lane_restart;
  logic [LANE_GATES-1:0] lane_transfer;
  logic [LANE_GATES-1:0] lane_shift;
  logic                  take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_restart <= '0;
      lane_transfer <= '0;
      lane_shift <= '0;
    end else begin
      lane_restart <= {LANE_GATES{operand_valid && operand_first}};
      lane_transfer <= {LANE_GATES{operand_valid && operand_last}};
      lane_shift <= {LANE_GATES{take}};
    end
  end

  // Lanes and template statistics accumulate without an enable, which holds only
  // while a pass runs without a gap.
  assert property (@(posedge clk) disable iff (!rst_n)
                   product_valid && !product_last |=> product_valid);

  // PASS CONTEXT
  // Taken when a pass reaches the accumulators. The sequencer is then a few steps
  // into the same pass, which lasts 256 steps.
  logic [7:0] pass_base;
  logic       pass_first;
  logic       pass_last;
  logic       pass_bank;
  logic [8:0] pass_sector;
  logic       pass_sector_first;
  logic       pass_sector_last;
  logic [1:0] pass_tag;

  always_ff @(posedge clk) begin
    if (product_first) begin
      pass_base <= {tangential, 5'd0} | 8'(group) * 8'(LANES);
      pass_first <= tangential == 3'd0 && group == '0;
      pass_last <= tangential == 3'd6 && group == LAST_GROUP;
      pass_bank <= active_bank;
      pass_sector <= active_sector;
      pass_sector_first <= active_first;
      pass_sector_last <= active_last;
      pass_tag <= active_tag;
    end
  end

  // CLOCK GATES
  logic                  items_pending;
  logic                  normalize_busy;
  logic                  lane_enable;
  logic                  normalize_enable;
  logic [LANE_GATES-1:0] lane_clk;
  logic                  normalize_clk;

  assign lane_enable = window_valid || operand_valid || product_valid || items_pending || !rst_n;
  assign normalize_enable = normalize_busy || product_last || !rst_n;

  for (genvar gate = 0; gate < LANE_GATES; gate++) begin : g_lane_gate
    sae_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_enable),
      .test_mode (test_mode),
      .gated_clk (lane_clk[gate])
    );
  end

  sae_clock_gate u_normalize_gate (
    .clk       (clk),
    .enable    (normalize_enable),
    .test_mode (test_mode),
    .gated_clk (normalize_clk)
  );

  // WINDOW
  logic [7:0]             a_even;
  logic [7:0]             a_odd;
  logic [(LANES+1)*8-1:0] samples;

  sae_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .rd_a_data        (rd_a_data),
    .rd_b_data        (rd_b_data),
    .a_select         (data_a_select),
    .b_select         (data_b_select),
    .prefetch_capture (data_prefetch),
    .prefetch_word    (data_prefetch_index),
    .window_load      (data_valid && data_step == 5'd0),
    .straddle         (window_phase == 2'd3),
    .a_even           (a_even),
    .a_odd            (a_odd),
    .samples          (samples)
  );

  // LANES
  logic [7:0]  operand [LANES+1];
  logic [15:0] square [LANES+1];
  logic [24:0] hold_correlation [LANES+1];
  logic [16:0] hold_sum [LANES+1];
  logic [24:0] hold_energy [LANES+1];

  assign hold_correlation[LANES] = 25'd0;
  assign hold_sum[LANES] = 17'd0;
  assign hold_energy[LANES] = 25'd0;

  // top window sample, the odd operand of the last lane
  always_ff @(posedge lane_clk[LANE_GATES-1]) begin
    operand[LANES] <= samples[8*LANES +: 8];
    square[LANES] <= 16'(operand[LANES]) * 16'(operand[LANES]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sae_lane u_lane (
      .clk            (lane_clk[lane / LANES_PER_GATE]),
      .a_even         (a_even),
      .a_odd          (a_odd),
      .b_even         (samples[8*lane +: 8]),
      .b_odd_q        (operand[lane+1]),
      .square_odd     (square[lane+1]),
      .b_even_q       (operand[lane]),
      .square_even    (square[lane]),
      .restart        (lane_restart[lane / LANES_PER_GATE]),
      .transfer       (lane_transfer[lane / LANES_PER_GATE]),
      .shift          (lane_shift[lane / LANES_PER_GATE]),
      .hold_correlation_in  (hold_correlation[lane+1]),
      .hold_sum_in    (hold_sum[lane+1]),
      .hold_energy_in (hold_energy[lane+1]),
      .hold_correlation     (hold_correlation[lane]),
      .hold_sum       (hold_sum[lane]),
      .hold_energy    (hold_energy[lane])
    );
  end

  // TEMPLATE STATISTICS
  logic [16:0] template_sum;
  logic [24:0] template_energy;

  sae_template_stats u_template_stats (
    .clk             (clk),
    .a_even          (a_even),
    .a_odd           (a_odd),
    .restart         (product_first),
    .transfer        (product_last && product_template),
    .template_sum    (template_sum),
    .template_energy (template_energy)
  );

  // NORMALIZER
  sae_normalize #(
    .LANES (LANES)
  ) u_normalize (
    .clk                (normalize_clk),
    .rst_n              (rst_n),
    .drain_start        (product_last),
    .drain_base         (pass_base),
    .drain_first_pass   (pass_first),
    .drain_last_pass    (pass_last),
    .drain_bank         (pass_bank),
    .drain_sector       (pass_sector),
    .drain_sector_first (pass_sector_first),
    .drain_sector_last  (pass_sector_last),
    .drain_tag          (pass_tag),
    .head_correlation         (hold_correlation[0]),
    .head_sum           (hold_sum[0]),
    .head_energy        (hold_energy[0]),
    .template_sum       (template_sum),
    .template_energy    (template_energy),
    .take               (take),
    .items_pending      (items_pending),
    .busy               (normalize_busy),
    .sc_we              (sc_we),
    .sc_bank            (sc_bank),
    .sc_addr            (sc_addr),
    .sc_wdata           (sc_wdata),
    .sc_done            (sc_done),
    .sc_done_bank       (sc_done_bank),
    .sc_done_sector     (sc_done_sector),
    .sc_done_best       (sc_done_best),
    .sc_done_first      (sc_done_first),
    .sc_done_last       (sc_done_last),
    .sc_done_tag        (sc_done_tag)
  );

endmodule
