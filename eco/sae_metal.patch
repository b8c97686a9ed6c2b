--- a/rtl/sae_backend.sv
+++ b/rtl/sae_backend.sv
@@ -24,6 +24,7 @@
   input  logic [63:0] desc_outlier,
   input  logic [59:0] desc_floor,
   input  logic [3:0]  desc_error,
+  input  logic [3:0]  desc_control,
   output logic        frame_retire,
   output logic [1:0]  frame_retire_tag,
 
@@ -216,6 +217,7 @@
     .sc_done_last   (sc_done_last),
     .sc_done_tag    (sc_done_tag),
     .desc_floor     (desc_floor),
+    .desc_control   (desc_control),
     .score_read     (fit_read),
     .score_bank     (fit_bank),
     .score_addr     (fit_addr),
--- a/rtl/sae_csr.sv
+++ b/rtl/sae_csr.sv
@@ -22,6 +22,7 @@
   output logic [7:0]  cfg_weight_m,
   output logic [15:0] cfg_outlier,
   output logic [14:0] cfg_floor,
+  output logic        cfg_control,
 
   input  logic [31:0] stat_frames,
   input  logic [23:0] stat_errors,
@@ -44,8 +45,9 @@
   localparam logic [11:0] ADDR_ERRORS = 12'h007;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_REG_ERRORS = 12'h009;
+  localparam logic [11:0] ADDR_CONTROL = 12'h00A;
 
-  localparam logic [31:0] CAPABILITY = {16'h5AE0, 3'd0, 5'd16, 3'd0, 5'(LANES)};
+  localparam logic [31:0] CAPABILITY = {16'h5AE0, 3'd1, 5'd16, 3'd0, 5'(LANES)};  // revision 1 has CONTROL
   localparam logic [31:0] CORE_IN_RESET = 32'hDEAD_0000;
 
   // RESETS ACROSS DOMAINS
@@ -149,7 +151,8 @@
   assign measurement_address = csr_addr[11:10] == 2'b01;
   assign history_address = csr_addr[11:9] == 3'b100;
   assign register_write = access & csr_we;
-  assign config_write = register_write && csr_addr >= ADDR_SECTORS && csr_addr <= ADDR_FLOOR;
+  assign config_write = register_write
+                      && ((csr_addr >= ADDR_SECTORS && csr_addr <= ADDR_FLOOR) || csr_addr == ADDR_CONTROL);
   assign sectors_legal = csr_wdata >= 32'd16 && csr_wdata <= 32'd512 && !csr_wdata[0];
 
   assign window_read = access & ~csr_we & (measurement_address | history_address);
@@ -166,6 +169,7 @@
   logic [15:0] outlier;
   logic [14:0] floor_limit;
   logic [1:0]  reg_errors;
+  logic        control;
   logic [31:0] frames;
   logic [23:0] errors;
   logic [1:0]  status;
@@ -204,6 +208,14 @@
     end
   end
 
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
+      control <= 1'b0;
+    end else if (register_write && csr_addr == ADDR_CONTROL) begin
+      control <= csr_wdata[0];
+    end
+  end
+
   always_comb begin
     case (csr_addr)
       ADDR_CAPABILITY: register_value = CAPABILITY;
@@ -216,6 +228,7 @@
       ADDR_ERRORS: register_value = {8'd0, errors};
       ADDR_STATUS: register_value = {30'd0, status};
       ADDR_REG_ERRORS: register_value = {30'd0, reg_errors};
+      ADDR_CONTROL: register_value = {31'd0, control};
       default: register_value = '0;
     endcase
   end
@@ -252,6 +265,7 @@
   logic [7:0]  held_weight_m;
   logic [15:0] held_outlier;
   logic [14:0] held_floor;
+  logic        held_control;
 
   // The link reset leaves the bus pending, so a reset at either end brings a full reload.
   // The held bus stays still during that reset, because a transfer launched just before it
@@ -282,6 +296,7 @@
       held_weight_m <= weight_m;
       held_outlier <= outlier;
       held_floor <= floor_limit;
+      held_control <= control;
     end
   end
 
@@ -311,6 +326,7 @@
       cfg_weight_m <= held_weight_m;
       cfg_outlier <= held_outlier;
       cfg_floor <= held_floor;
+      cfg_control <= held_control;
     end
   end
 
--- a/rtl/sae_frame_ctrl.sv
+++ b/rtl/sae_frame_ctrl.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]  cfg_weight_m,
   input  logic [15:0] cfg_outlier,
   input  logic [14:0] cfg_floor,
+  input  logic        cfg_control,
 
   output logic [9:0]  sectors_a,
   output logic        slot_avail_a,
@@ -61,6 +62,7 @@
   output logic [63:0] desc_outlier,
   output logic [59:0] desc_floor,
   output logic [3:0]  desc_error,
+  output logic [3:0]  desc_control,
   input  logic        frame_retire,
   input  logic [1:0]  frame_retire_tag,
 
@@ -122,6 +124,8 @@
   logic        snap_have;
   logic [61:0] snap;
   logic [61:0] settings;
+  logic        snap_control;
+  logic        settings_control;
   logic [3:0]  desc_busy;
   logic [7:0]  desc_frame;
   logic [7:0]  framing_a;
@@ -231,8 +235,15 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if ((first_a | first_b | snap_want) & cfg_loaded & !capture) begin
+      snap_control <= cfg_control;
+    end
+  end
+
   // Out of step, the frame that the pairing lets through takes the settings as it starts.
   assign settings = snap_have ? snap : {cfg_floor, cfg_outlier, cfg_weight_m, cfg_weight_l, cfg_sweeps, cfg_sectors};
+  assign settings_control = snap_have ? snap_control : cfg_control;
 
   // tag of each lens
   assign lens_tag_a_next = frame_start_a ? new_tag_a : lens_tag_a;
@@ -299,6 +310,16 @@
     assign desc_floor[15*k +: 15] = entry[61:47];
     assign desc_frame[2*k +: 2] = entry[63:62];
 
+    // The control bit is clocked by clk and not desc_clk, because it is built from spare flops on
+    // ungated leaves of the clock tree.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        desc_control[k] <= 1'b0;
+      end else if (load) begin
+        desc_control[k] <= settings_control;
+      end
+    end
+
     assign error_set = (short_frame_a & (lens_tag_a == k))
                      | (short_frame_b & (lens_tag_b == k))
                      | (mismatch_a & (new_tag_a == k))
--- a/rtl/sae_peak_fit.sv
+++ b/rtl/sae_peak_fit.sv
@@ -11,6 +11,7 @@
   input  logic        sc_done_last,
   input  logic [1:0]  sc_done_tag,
   input  logic [59:0] desc_floor,
+  input  logic [3:0]  desc_control,
   output logic        score_read,
   output logic        score_bank,
   output logic [7:0]  score_addr,
@@ -94,6 +95,7 @@
   logic [1:0] tag;
   logic       edge_radial;
   logic       edge_tangential;
+  logic       edge_low;
 
   always_ff @(posedge gated_clk) begin
     if (begin_fit) begin
@@ -108,6 +110,7 @@
 
   assign edge_radial = best_i == 5'd0 || best_i == 5'd31;
   assign edge_tangential = best_j == 3'd0 || best_j == 3'd6;
+  assign edge_low = desc_control[tag] & (edge_radial | edge_tangential);
 
   // SCORE READS
   // The centre is read first, then best-1, best+1, best-32 and best+32. Neighbours across an
@@ -266,8 +269,8 @@
   always_ff @(posedge gated_clk) begin
     if (state == FLAGS) begin
       confidence <= positive_score;
-      low <= positive_score < floor_level;
-      weak_sector <= flat || positive_score == 15'd0 || positive_score < floor_level;
+      low <= positive_score < floor_level || edge_low;
+      weak_sector <= flat || positive_score == 15'd0 || positive_score < floor_level || edge_low;
     end
     if (state == PUSH) begin
       good_radial <= out_radial;
--- a/rtl/sae_top.sv
+++ b/rtl/sae_top.sv
@@ -69,6 +69,7 @@
   logic [7:0]  cfg_weight_m;
   logic [15:0] cfg_outlier;
   logic [14:0] cfg_floor;
+  logic        cfg_control;
   logic [31:0] stat_frames;
   logic [23:0] stat_errors;
   logic        stat_busy;
@@ -99,6 +100,7 @@
     .cfg_weight_m (cfg_weight_m),
     .cfg_outlier  (cfg_outlier),
     .cfg_floor    (cfg_floor),
+    .cfg_control  (cfg_control),
     .stat_frames  (stat_frames),
     .stat_errors  (stat_errors),
     .stat_busy    (stat_busy),
@@ -259,6 +261,7 @@
   logic [63:0] desc_outlier;
   logic [59:0] desc_floor;
   logic [3:0]  desc_error;
+  logic [3:0]  desc_control;
   logic        frame_retire;
   logic [1:0]  frame_retire_tag;
 
@@ -273,6 +276,7 @@
     .cfg_weight_m     (cfg_weight_m),
     .cfg_outlier      (cfg_outlier),
     .cfg_floor        (cfg_floor),
+    .cfg_control      (cfg_control),
     .sectors_a        (sectors_a),
     .slot_avail_a     (slot_avail_a),
     .slot_free_a      (slot_free_a),
@@ -319,6 +323,7 @@
     .desc_outlier     (desc_outlier),
     .desc_floor       (desc_floor),
     .desc_error       (desc_error),
+    .desc_control     (desc_control),
     .frame_retire     (frame_retire),
     .frame_retire_tag (frame_retire_tag),
     .stat_errors      (stat_errors)
@@ -401,6 +406,7 @@
     .desc_outlier     (desc_outlier),
     .desc_floor       (desc_floor),
     .desc_error       (desc_error),
+    .desc_control     (desc_control),
     .frame_retire     (frame_retire),
     .frame_retire_tag (frame_retire_tag),
     .win_req          (win_req),
