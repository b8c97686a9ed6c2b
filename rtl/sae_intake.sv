// Strip intake of one lens, which counts beats and sectors, checks framing and fills slots.
module sae_intake #(
  parameter int BLOCKS = 8                        // radial blocks a column, 8 for lens A and 12 for lens B
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                strip_valid,
  input  logic                strip_sof,
  input  logic [1:0]          strip_frame,
  input  logic [63:0]         strip_data,
  output logic                strip_ready,

  output logic [BLOCKS/2-1:0] wr_req,             // one bit a macro
  output logic [7:0]          wr_addr,
  output logic [63:0]         wr_data,
  input  logic                wr_grant,

  input  logic [9:0]          sectors,            // N of the current frame
  input  logic                slot_avail,
  input  logic [3:0]          slot_free,
  output logic                slot_take,
  output logic                sector_done,
  output logic [3:0]          sector_slot,

  output logic                sof_seen,
  output logic                sof_wait,
  output logic [1:0]          wait_frame,         // frame number of the sof beat waiting at the port
  output logic [1:0]          sof_frame,          // frame number of the sof beat last taken
  input  logic                start_ok,
  input  logic                sof_drop,
  output logic                frame_start,
  output logic                short_frame,
  output logic                long_frame
);

  localparam int MACROS = BLOCKS / 2;
  localparam int BLOCK_BITS = (BLOCKS > 8) ? 4 : 3;
  localparam logic [BLOCK_BITS-1:0] LAST_BLOCK = BLOCK_BITS'(BLOCKS - 1);

  typedef enum logic [1:0] {
    SEEK,                                         // drop beats up to a sof
    RUN,                                          // take the beats of a frame
    FILL,                                         // write zeros for a short frame
    DONE                                          // frame complete, expect a sof
  } state_t;

  state_t                state;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  sof_held;
  logic                  sof_held_next;
  logic [63:0]           head_data;
  logic                  head_valid;
  logic                  head_sof;
  logic                  view_valid;
  logic                  view_sof;
  logic                  seen;
  logic                  ready;
  logic                  discard;
  logic                  settled;
  logic                  take_data;
  logic                  drop_data;
  logic                  sof_start;
  logic                  drop_sof;
  logic                  push;
  logic                  push_store;
  logic                  pop;
  logic [8:0]            sector;
  logic [2:0]            column;
  logic [BLOCK_BITS-1:0] block;
  logic [3:0]            slot;
  logic                  first_beat;
  logic                  last_beat;
  logic                  last_sector;
  logic                  frame_end;
  logic                  write_want;
  logic                  seek_drop;
  logic                  stray_beat;
  logic                  start_write;
  logic                  short_event;
  logic                  long_event;

  // PORT VIEW
  // Ready rises only for a beat that has already been seen waiting at the port, one beat in
  // three cycles at most. A sof beat whose frame cannot start at once is left at the port, so a
  // core reset never loses it and one lens is never more than a frame ahead of the other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_valid <= 1'b0;
      view_sof <= 1'b0;
      wait_frame <= 2'd0;
      seen <= 1'b0;
    end else begin
      view_valid <= strip_valid & !push;
      view_sof <= strip_sof;
      wait_frame <= strip_frame;
      seen <= view_valid & view_sof;
    end
  end

  assign sof_seen = view_valid & view_sof & !seen;
  assign settled = ((state == SEEK) | (state == DONE)) & (count == 2'd0);
  assign sof_wait = view_valid & view_sof & settled;
  assign sof_start = sof_wait & start_ok & slot_avail;
  assign drop_sof = sof_wait & sof_drop;
  assign take_data = view_valid & !view_sof & (state == RUN) & (count_next != 2'd2);
  assign drop_data = view_valid & !view_sof & settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      discard <= 1'b0;
    end else begin
      ready <= !push & (take_data | drop_data | sof_start | drop_sof);
      discard <= drop_data | drop_sof;
    end
  end

  // The reset takes ready low as it is asserted, so that no beat moves at its first edge.
  assign strip_ready = ready & rst_n;

  // INPUT BUFFER
  // Two entries hold the beats that wait for a free macro cycle. Beats that are dropped never
  // enter it.
  assign push = strip_valid & strip_ready;
  assign push_store = push & !discard;
  assign head_valid = count != 2'd0;
  assign head_sof = sof_held & (count == 2'd1);

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    sae_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push_store & (write_ptr == k)) | !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= strip_data;
    end
  end

  assign head_data = read_ptr ? g_entry[1].data : g_entry[0].data;

  always_comb begin
    count_next = count;
    if (push_store & !pop) begin
      count_next = count + 2'd1;
    end
    if (pop & !push_store) begin
      count_next = count - 2'd1;
    end
  end

  assign sof_held_next = (push_store & strip_sof) | (sof_held & !(pop & head_sof));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      sof_held <= 1'b0;
      sof_frame <= 2'd0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push_store;
      read_ptr <= read_ptr ^ pop;
      sof_held <= sof_held_next;
      if (push_store & strip_sof) begin
        sof_frame <= strip_frame;
      end
    end
  end

  // BEAT POSITION
  assign first_beat = (column == 3'd0) & (block == '0);
  assign last_beat = (column == 3'd7) & (block == LAST_BLOCK);
  assign last_sector = {1'b0, sector} == sectors - 10'd1;
  assign frame_end = wr_grant & last_beat & last_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector <= 9'd0;
      column <= 3'd0;
      block <= '0;
      slot <= 4'd0;
    end else if (wr_grant) begin
      if (block == LAST_BLOCK) begin
        block <= '0;
        column <= column + 3'd1;
        if (column == 3'd7) begin
          sector <= last_sector ? 9'd0 : sector + 9'd1;
        end
      end else begin
        block <= block + 1'b1;
      end
      if (first_beat) begin
        slot <= slot_free;
      end
    end
  end

  // FRAMING
  // A sof beat that arrives before the frame is complete waits at the port while the rest is
  // filled with zeros. A beat taken in a frame just before its last beat was written is left
  // at the head when the frame ends, and is dropped as a long frame.
  assign stray_beat = head_valid & !head_sof;
  assign seek_drop = (state == SEEK) & stray_beat;
  assign short_event = (state == RUN) & view_valid & view_sof & (count == 2'd0);
  assign long_event = (state == DONE) & (stray_beat | (push & discard & !strip_sof));
  assign start_write = ((state == SEEK) | (state == DONE)) & head_sof & wr_grant;

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEEK;
    end else begin
      case (state)
        SEEK: begin
          if (start_write) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (frame_end) begin
            state <= DONE;
          end else if (short_event) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (frame_end) begin
            state <= DONE;
          end
        end
        default: begin
          if (start_write) begin
            state <= RUN;
          end else if (long_event) begin
            state <= SEEK;
          end
        end
      endcase
    end
  end

  // SLOT WRITES
  // A short frame's missing beats are written as zeros while its sof beat waits at the port.
  assign write_want = ((state == RUN) & head_valid & !head_sof) | (state == FILL)
                    | (((state == SEEK) | (state == DONE)) & head_sof & start_ok);

  for (genvar m = 0; m < MACROS; m++) begin : g_request
    assign wr_req[m] = write_want & (slot_avail | !first_beat) & (block[BLOCK_BITS-1:1] == m);
  end

  assign wr_addr = {first_beat ? slot_free : slot, column, block[0]};
  assign wr_data = head_data & {64{state != FILL}};
  assign pop = (wr_grant & (state != FILL)) | seek_drop | ((state == DONE) & stray_beat);

  // EVENTS TO FRAME CONTROL
  // Events leave a cycle after the write, so that the grant ends its path in the intake.
  // The slot register then holds the slot just taken, or the sector just completed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_take <= 1'b0;
      sector_done <= 1'b0;
      frame_start <= 1'b0;
      short_frame <= 1'b0;
      long_frame <= 1'b0;
    end else begin
      slot_take <= wr_grant & first_beat;
      sector_done <= wr_grant & last_beat;
      frame_start <= start_write;
      short_frame <= short_event;
      long_frame <= long_event;
    end
  end

  assign sector_slot = slot;

endmodule
