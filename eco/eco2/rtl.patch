diff --git a/rtl/csi_regs.sv b/rtl/csi_regs.sv
index 9191791..4467168 100644
--- a/rtl/csi_regs.sv
+++ b/rtl/csi_regs.sv
@@ -7,6 +7,7 @@ module csi_regs (
   input  logic        test_mode,
 
   input  logic        reg_we,
+  input  logic        reg_re,
   input  logic [7:0]  reg_addr,
   input  logic [7:0]  reg_wdata,
   output logic [7:0]  reg_rdata,
@@ -103,7 +104,9 @@ module csi_regs (
 
   // CONFIGURATION TRANSFER, RING SIDE
   // The bank is held from the request until the acknowledge returns, and has
-  // no reset, so a ring reset never changes it under a core copy.
+  // no reset, so a ring reset never changes it under a core copy. A transfer
+  // waits for the last byte of a write frame, so the core takes every
+  // register of a frame from one bank.
   logic         config_pending;
   logic         config_req;
   logic         config_ack_ring;
@@ -112,7 +115,7 @@ module csi_regs (
   logic         config_bank_clk;
   logic [110:0] config_bank;
 
-  assign config_start = config_pending & ~config_req & ~config_ack_ring;
+  assign config_start = config_pending & ~config_req & ~config_ack_ring & ~reg_we & ~ring_rst;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -130,7 +133,7 @@ module csi_regs (
 
   csi_clock_gate u_config_bank_gate (
     .clk         (ring_clk),
-    .enable      (config_start | ring_rst),
+    .enable      (config_start),
     .test_enable (test_mode),
     .gated_clk   (config_bank_clk)
   );
@@ -215,7 +218,7 @@ module csi_regs (
     end
   end
 
-  assign status_start = (settle == 5'h1F) & ~status_req & ~status_ack_core;
+  assign status_start = (settle == 5'h1F) & ~status_req & ~status_ack_core & ~core_rst;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -231,7 +234,7 @@ module csi_regs (
 
   csi_clock_gate u_status_bank_gate (
     .clk         (core_clk),
-    .enable      (status_start | core_rst),
+    .enable      (status_start),
     .test_enable (test_mode),
     .gated_clk   (status_bank_clk)
   );
@@ -255,7 +258,9 @@ module csi_regs (
     .q   (status_req_ring)
   );
 
-  assign status_copy = status_req_ring & ~status_ack;
+  // The copy and the ack wait while a read frame's data bytes pass, so every
+  // byte of a frame comes from one copy.
+  assign status_copy = status_req_ring & ~status_ack & ~reg_re;
 
   // The ack follows the request one cycle late, so it also marks the cycle
   // after a copy, in which a first-after-reset bank is answered.
@@ -266,7 +271,9 @@ module csi_regs (
       status_ack <= 1'b0;
       status_ack_d <= 1'b0;
     end else begin
-      status_ack <= status_req_ring;
+      if (!reg_re) begin
+        status_ack <= status_req_ring;
+      end
       status_ack_d <= status_ack;
     end
   end
diff --git a/rtl/csi_ring_node.sv b/rtl/csi_ring_node.sv
index 995eafc..020b78f 100644
--- a/rtl/csi_ring_node.sv
+++ b/rtl/csi_ring_node.sv
@@ -10,6 +10,7 @@ module csi_ring_node (
   output logic [7:0] ring_out_data,
 
   output logic       reg_we,
+  output logic       reg_re,
   output logic [7:0] reg_addr,
   output logic [7:0] reg_wdata,
   input  logic [7:0] reg_rdata
@@ -71,6 +72,7 @@ module csi_ring_node (
   end
 
   assign read_byte = live & execute & ~write & data_byte & (data_index < 4'(length)) & (length <= 3'd4);
+  assign reg_re = read_byte;
   assign frame_end = ~ring_in_valid & execute & write & (length != 3'd0) & (length <= 3'd4) & (count == 4'(length) + 4'd3);
 
   // The first byte is written in the idle cycle that ends the frame and the
diff --git a/rtl/whistler_csi.sv b/rtl/whistler_csi.sv
index 03ebc7e..7d25888 100644
--- a/rtl/whistler_csi.sv
+++ b/rtl/whistler_csi.sv
@@ -400,6 +400,7 @@ module whistler_csi #(
 
   // REGISTER RING
   logic       reg_we;
+  logic       reg_re;
   logic [7:0] reg_addr;
   logic [7:0] reg_wdata;
   logic [7:0] reg_rdata;
@@ -413,6 +414,7 @@ module whistler_csi #(
     .ring_out_valid (ring_out_valid),
     .ring_out_data  (ring_out_data),
     .reg_we         (reg_we),
+    .reg_re         (reg_re),
     .reg_addr       (reg_addr),
     .reg_wdata      (reg_wdata),
     .reg_rdata      (reg_rdata)
@@ -425,6 +427,7 @@ module whistler_csi #(
     .core_rst           (core_rst),
     .test_mode          (test_mode),
     .reg_we             (reg_we),
+    .reg_re             (reg_re),
     .reg_addr           (reg_addr),
     .reg_wdata          (reg_wdata),
     .reg_rdata          (reg_rdata),
