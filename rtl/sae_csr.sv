// Register block on reg_clk with its crossings to core_clk.
module sae_csr #(
  parameter int LANES = 16
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        cfg_loaded,
  output logic [9:0]  cfg_sectors,
  output logic [4:0]  cfg_sweeps,
  output logic [7:0]  cfg_weight_l,
  output logic [7:0]  cfg_weight_m,
  output logic [15:0] cfg_outlier,
  output logic [14:0] cfg_floor,

  input  logic [31:0] stat_frames,
  input  logic [23:0] stat_errors,
  input  logic        stat_busy,

  output logic        win_req,
  output logic        win_hist,
  output logic [9:0]  win_word,
  input  logic        win_ack,
  input  logic [31:0] win_data
);

  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_SECTORS = 12'h001;
  localparam logic [11:0] ADDR_SWEEPS = 12'h002;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h003;
  localparam logic [11:0] ADDR_OUTLIER = 12'h004;
  localparam logic [11:0] ADDR_FLOOR = 12'h005;
  localparam logic [11:0] ADDR_FRAMES = 12'h006;
  localparam logic [11:0] ADDR_ERRORS = 12'h007;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_REG_ERRORS = 12'h009;

  localparam logic [31:0] CAPABILITY = {16'h5AE0, 3'd0, 5'd16, 3'd0, 5'(LANES)};
  localparam logic [31:0] CORE_IN_RESET = 32'hDEAD_0000;

  // RESETS ACROSS DOMAINS

  logic core_reset_synced_n;
  logic reg_reset_synced_n;
  logic core_running;      // core out of reset, seen on reg_clk
  logic reg_running;       // register side out of reset, seen on core_clk
  logic reg_link_rst_n;
  logic core_link_rst_n;

  // These two follow the other domain's reset and are not reset themselves, so that a reset
  // of one domain never reads as a reset of the other.
  sae_sync u_core_reset_to_reg (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_reset_synced_n)
  );

  sae_sync u_reg_reset_to_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_reset_synced_n)
  );

  // Test mode takes the other reset from its pin, as the reset synchronizers do.
  assign core_running = test_mode ? core_rst_n : core_reset_synced_n;
  assign reg_running = test_mode ? reg_rst_n : reg_reset_synced_n;

  // Either reset clears both ends of every crossing
  assign reg_link_rst_n = reg_rst_n & core_running;
  assign core_link_rst_n = core_rst_n & reg_running;

  // TOGGLES

  logic       cfg_request;         // register side
  logic       snap_request;
  logic       win_request;
  logic       cfg_answer;          // core side
  logic       snap_answer;
  logic       win_answer;

  logic [2:0] requests_synced;
  logic       cfg_request_seen;
  logic       snap_request_seen;
  logic       win_request_seen;
  logic [2:0] answers_synced;
  logic       cfg_answer_seen;
  logic       snap_answer_seen;
  logic       win_answer_seen;

  sae_sync #(.WIDTH(3)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     ({win_request, snap_request, cfg_request}),
    .q     (requests_synced)
  );

  sae_sync #(.WIDTH(3)) u_answer_sync (
    .clk   (reg_clk),
    .rst_n (reg_link_rst_n),
    .d     ({win_answer, snap_answer, cfg_answer}),
    .q     (answers_synced)
  );

  // Each toggle takes one flop more than the reset beside it. A toggle that the other
  // domain's reset clears then always lands after that reset and never looks like a transfer.
  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      {win_request_seen, snap_request_seen, cfg_request_seen} <= '0;
    end else begin
      {win_request_seen, snap_request_seen, cfg_request_seen} <= requests_synced;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_link_rst_n) begin
      {win_answer_seen, snap_answer_seen, cfg_answer_seen} <= '0;
    end else begin
      {win_answer_seen, snap_answer_seen, cfg_answer_seen} <= answers_synced;
    end
  end

  // REQUEST DECODE

  logic access;
  logic measurement_address;
  logic history_address;
  logic register_write;
  logic config_write;
  logic sectors_legal;
  logic window_read;
  logic window_start;
  logic window_refused;
  logic window_done;
  logic win_busy;
  logic ack;

  assign access = csr_req & ~ack & ~win_busy;
  assign measurement_address = csr_addr[11:10] == 2'b01;
  assign history_address = csr_addr[11:9] == 3'b100;
  assign register_write = access & csr_we;
  assign config_write = register_write && csr_addr >= ADDR_SECTORS && csr_addr <= ADDR_FLOOR;
  assign sectors_legal = csr_wdata >= 32'd16 && csr_wdata <= 32'd512 && !csr_wdata[0];

  assign window_read = access & ~csr_we & (measurement_address | history_address);
  assign window_start = window_read & reg_link_rst_n;
  assign window_refused = window_read & ~core_running;
  assign window_done = win_busy & core_running & (win_answer_seen == win_request);

  // REGISTERS

  logic [9:1]  sectors;       // N is even, bit 0 is not stored
  logic [4:0]  sweeps;
  logic [7:0]  weight_l;
  logic [7:0]  weight_m;
  logic [15:0] outlier;
  logic [14:0] floor_limit;
  logic [1:0]  reg_errors;
  logic [31:0] frames;
  logic [23:0] errors;
  logic [1:0]  status;
  logic [31:0] register_value;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      sectors <= 9'd8;
      sweeps <= 5'd4;
      weight_l <= 8'h08;
      weight_m <= 8'h04;
      outlier <= 16'h0300;
      floor_limit <= 15'h0800;
      reg_errors <= '0;
    end else if (register_write) begin
      case (csr_addr)
        ADDR_SECTORS: begin
          if (sectors_legal) begin
            sectors <= csr_wdata[9:1];
          end else begin
            reg_errors[0] <= 1'b1;
          end
        end
        ADDR_SWEEPS: sweeps <= csr_wdata[4:0];
        ADDR_WEIGHTS: begin
          weight_l <= csr_wdata[7:0];
          weight_m <= csr_wdata[15:8];
        end
        ADDR_OUTLIER: outlier <= csr_wdata[15:0];
        ADDR_FLOOR: floor_limit <= csr_wdata[14:0];
        ADDR_REG_ERRORS: reg_errors <= reg_errors & ~csr_wdata[1:0];
        default: ;
      endcase
    end else if (window_refused) begin
      reg_errors[1] <= 1'b1;
    end
  end

  always_comb begin
    case (csr_addr)
      ADDR_CAPABILITY: register_value = CAPABILITY;
      ADDR_SECTORS: register_value = {22'd0, sectors, 1'b0};
      ADDR_SWEEPS: register_value = {27'd0, sweeps};
      ADDR_WEIGHTS: register_value = {16'd0, weight_m, weight_l};
      ADDR_OUTLIER: register_value = {16'd0, outlier};
      ADDR_FLOOR: register_value = {17'd0, floor_limit};
      ADDR_FRAMES: register_value = frames;
      ADDR_ERRORS: register_value = {8'd0, errors};
      ADDR_STATUS: register_value = {30'd0, status};
      ADDR_REG_ERRORS: register_value = {30'd0, reg_errors};
      default: register_value = '0;
    endcase
  end

  // ACKNOWLEDGE

  logic [31:0] win_result;

  // The reset takes csr_ack low as it is asserted, so that no request completes at its first edge.
  assign csr_ack = ack & reg_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack <= 1'b0;
      csr_rdata <= '0;
    end else if (window_done) begin
      ack <= 1'b1;
      csr_rdata <= win_result;
    end else if (window_refused) begin
      ack <= 1'b1;
      csr_rdata <= CORE_IN_RESET;
    end else if (access && !window_read) begin
      ack <= 1'b1;
      csr_rdata <= register_value;
    end else begin
      ack <= 1'b0;
    end
  end

  // CONFIGURATION, REGISTER SIDE

  logic        cfg_pending;
  logic        cfg_send;
  logic [9:1]  held_sectors;
  logic [4:0]  held_sweeps;
  logic [7:0]  held_weight_l;
  logic [7:0]  held_weight_m;
  logic [15:0] held_outlier;
  logic [14:0] held_floor;

  // The link reset leaves the bus pending, so a reset at either end brings a full reload.
  // The held bus stays still during that reset, because a transfer launched just before it
  // can still be captured on core_clk.
  assign cfg_send = reg_link_rst_n & cfg_pending & (cfg_request == cfg_answer_seen);

  always_ff @(posedge reg_clk) begin
    if (!reg_link_rst_n) begin
      cfg_pending <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      if (cfg_send) begin
        cfg_request <= ~cfg_request;
      end
      if (config_write) begin
        cfg_pending <= 1'b1;
      end else if (cfg_send) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (cfg_send) begin
      held_sectors <= sectors;
      held_sweeps <= sweeps;
      held_weight_l <= weight_l;
      held_weight_m <= weight_m;
      held_outlier <= outlier;
      held_floor <= floor_limit;
    end
  end

  // CONFIGURATION, CORE SIDE

  logic cfg_arrived;

  assign cfg_sectors[0] = 1'b0;

  assign cfg_arrived = core_link_rst_n & (cfg_request_seen != cfg_answer);

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      cfg_answer <= 1'b0;
      cfg_loaded <= 1'b0;
    end else if (cfg_arrived) begin
      cfg_answer <= ~cfg_answer;
      cfg_loaded <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_arrived) begin
      cfg_sectors[9:1] <= held_sectors;
      cfg_sweeps <= held_sweeps;
      cfg_weight_l <= held_weight_l;
      cfg_weight_m <= held_weight_m;
      cfg_outlier <= held_outlier;
      cfg_floor <= held_floor;
    end
  end

  // STATUS SNAPSHOT

  logic        snap_wait;
  logic        snap_arrived;
  logic [31:0] snap_frames;
  logic [23:0] snap_errors;
  logic [1:0]  snap_status;

  always_ff @(posedge reg_clk) begin
    if (!reg_link_rst_n) begin
      snap_request <= 1'b0;
      snap_wait <= 1'b0;
      frames <= '0;
      errors <= '0;
      status <= '0;
    end else if (!snap_wait) begin
      snap_request <= ~snap_request;
      snap_wait <= 1'b1;
    end else if (snap_answer_seen == snap_request) begin
      snap_wait <= 1'b0;
      frames <= snap_frames;
      errors <= snap_errors;
      status <= snap_status;
    end
  end

  assign snap_arrived = core_link_rst_n & (snap_request_seen != snap_answer);

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      snap_answer <= 1'b0;
    end else if (snap_arrived) begin
      snap_answer <= ~snap_answer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snap_arrived) begin
      snap_frames <= stat_frames;
      snap_errors <= stat_errors;
      snap_status <= {stat_busy, cfg_loaded};
    end
  end

  // WINDOW READ, REGISTER SIDE

  logic       window_history;
  logic [9:0] window_word;

  always_ff @(posedge reg_clk) begin
    if (!reg_link_rst_n) begin
      win_busy <= 1'b0;
      win_request <= 1'b0;
    end else if (window_start) begin
      win_busy <= 1'b1;
      win_request <= ~win_request;
    end else if (window_done) begin
      win_busy <= 1'b0;
    end
  end

  // Bit 9 of a history address is 0, so both windows take the word from the low ten bits.
  always_ff @(posedge reg_clk) begin
    if (window_start) begin
      window_history <= history_address;
      window_word <= csr_addr[9:0];
    end
  end

  // WINDOW READ, CORE SIDE

  logic win_discard;
  logic win_start;
  logic win_finish;

  assign win_start = core_link_rst_n & ~win_req & (win_request_seen != win_answer);
  assign win_finish = core_link_rst_n & win_req & win_ack & ~win_discard;

  // A read already in the back end is finished even when the register side is reset,
  // because the back end expects win_req to stay up until win_ack. Its answer is dropped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      win_req <= 1'b0;
      win_discard <= 1'b0;
    end else if (win_req) begin
      if (win_ack) begin
        win_req <= 1'b0;
        win_discard <= 1'b0;
      end else if (!reg_running) begin
        win_discard <= 1'b1;
      end
    end else if (win_start) begin
      win_req <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (win_start) begin
      win_hist <= window_history;
      win_word <= window_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      win_answer <= 1'b0;
    end else if (win_finish) begin
      win_answer <= ~win_answer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (win_finish) begin
      win_result <= win_data;
    end
  end

endmodule
