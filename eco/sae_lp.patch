--- a/rtl/sae_backend.sv
+++ b/rtl/sae_backend.sv
@@ -65,6 +65,7 @@
 
   sae_sram_256x32 u_score [1:0] (
     .clk   (clk),
+    .test_mode (test_mode),
     .ce    (score_ce),
     .we    (score_we),
     .addr  (score_addr),
@@ -74,6 +75,7 @@
 
   sae_sram_256x64 u_meas [1:0] (
     .clk   (clk),
+    .test_mode (test_mode),
     .ce    (meas_ce),
     .we    (meas_we),
     .addr  (meas_addr),
@@ -83,6 +85,7 @@
 
   sae_sram_256x32 u_prof [1:0] (
     .clk   (clk),
+    .test_mode (test_mode),
     .ce    (prof_ce),
     .we    (prof_we),
     .addr  (prof_addr),
@@ -92,6 +95,7 @@
 
   sae_sram_256x64 u_hist (
     .clk   (clk),
+    .test_mode (test_mode),
     .ce    (hist_ce),
     .we    (hist_we),
     .addr  (hist_addr),
--- a/rtl/sae_sram_256x32.sv
+++ b/rtl/sae_sram_256x32.sv
@@ -1,15 +1,27 @@
-// Wrapper of the kit's 256x32 single-port SRAM macro.
+// Wrapper of the kit's 256x32 single-port SRAM macro, with its clock gated by the access enable.
 module sae_sram_256x32 (
   input  logic        clk,
   input  logic        ce,
+  input  logic        test_mode,
   input  logic        we,
   input  logic [7:0]  addr,
   input  logic [31:0] wdata,
   output logic [31:0] rdata
 );
 
+  // The macro's clock runs only in cycles that access it. The gate passes the clock when the access
+  // enable is high, and always in test mode, so that scan shift and capture clock the macro as before.
+  logic gated_clk;
+
+  sae_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .test_mode (test_mode),
+    .gated_clk (gated_clk)
+  );
+
   fakeram7_256x32 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sae_sram_256x64.sv
+++ b/rtl/sae_sram_256x64.sv
@@ -1,15 +1,27 @@
-// Wrapper of the kit's 256x64 single-port SRAM macro.
+// Wrapper of the kit's 256x64 single-port SRAM macro, with its clock gated by the access enable.
 module sae_sram_256x64 (
   input  logic        clk,
   input  logic        ce,
+  input  logic        test_mode,
   input  logic        we,
   input  logic [7:0]  addr,
   input  logic [63:0] wdata,
   output logic [63:0] rdata
 );
 
+  // The macro's clock runs only in cycles that access it. The gate passes the clock when the access
+  // enable is high, and always in test mode, so that scan shift and capture clock the macro as before.
+  logic gated_clk;
+
+  sae_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .test_mode (test_mode),
+    .gated_clk (gated_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sae_strip_banks.sv
+++ b/rtl/sae_strip_banks.sv
@@ -1,6 +1,7 @@
 // Strip banks of both lenses, with the correlator's reads ahead of intake writes.
 module sae_strip_banks (
   input  logic         clk,
+  input  logic         test_mode,
 
   input  logic [3:0]   rd_a_en,
   input  logic [31:0]  rd_a_addr,
@@ -37,6 +38,7 @@
 
   sae_sram_256x64 u_bank_a [3:0] (
     .clk   (clk),
+    .test_mode (test_mode),
     .ce    (bank_a_ce),
     .we    (bank_a_we),
     .addr  (bank_a_addr),
@@ -55,6 +57,7 @@
 
   sae_sram_256x64 u_bank_b [5:0] (
     .clk   (clk),
+    .test_mode (test_mode),
     .ce    (bank_b_ce),
     .we    (bank_b_we),
     .addr  (bank_b_addr),
--- a/rtl/sae_top.sv
+++ b/rtl/sae_top.sv
@@ -222,6 +222,7 @@
 
   sae_strip_banks u_strip_banks (
     .clk        (core_clk),
+    .test_mode  (test_mode),
     .rd_a_en    (rd_a_en),
     .rd_a_addr  (rd_a_addr),
     .rd_a_data  (rd_a_data),
