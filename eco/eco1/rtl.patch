diff --git a/rtl/csi_result_tx.sv b/rtl/csi_result_tx.sv
index a04db22..1181247 100644
--- a/rtl/csi_result_tx.sv
+++ b/rtl/csi_result_tx.sv
@@ -185,6 +185,23 @@ module csi_result_tx (
     end
   end
 
+  // Selection number in bits 117:102 of every summary beat
+  logic [15:0] number_field;
+
+  csi_selection_number u_number (
+    .clk            (clk),
+    .rst            (rst),
+    .advance        (select_done),
+    .state          (state),
+    .kind           (kind),
+    .send_bank      (send_bank),
+    .pending_layers (pending_layers),
+    .beat           (beat),
+    .layer          (layer),
+    .layers         (layers),
+    .field          (number_field)
+  );
+
   csi_clock_gate u_low_gate (
     .clk         (clk),
     .enable      (load_low || rst),
@@ -204,7 +221,7 @@ module csi_result_tx (
   end
 
   always_ff @(posedge data_clk_high) begin
-    data_high <= next_high;
+    data_high <= next_high | {10'd0, number_field, 38'd0};
   end
 
   assign res_data = {data_high, data_low};
diff --git a/rtl/csi_selection_number.sv b/rtl/csi_selection_number.sv
new file mode 100644
index 0000000..dec8a68
--- /dev/null
+++ b/rtl/csi_selection_number.sv
@@ -0,0 +1,45 @@
+// Selection number carried by the result stream's summary beats.
+module csi_selection_number (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        advance,          // selection done, one edge after its last summary
+  input  logic [2:0]  state,
+  input  logic [1:0]  kind,
+  input  logic        send_bank,
+  input  logic [9:0]  pending_layers,   // {bank 1, bank 0}
+  input  logic [1:0]  beat,
+  input  logic [3:0]  layer,
+  input  logic [4:0]  layers,
+  output logic [15:0] field
+);
+
+  // Encodings of csi_result_tx
+  localparam logic [2:0] IDLE   = 3'd0;
+  localparam logic [2:0] SEND   = 3'd1;
+  localparam logic [1:0] FACTOR = 2'd1;
+
+  logic [15:0] count;
+  logic [4:0]  bank_layers;
+  logic        summary_next;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= '0;
+    end else if (advance) begin
+      count <= count + 16'd1;
+    end
+  end
+
+  // The next beat loaded is a summary. This is decoded from the state
+  // registers alone, without res_ready, so the field joins the beat's value
+  // ahead of the hold-or-advance select. In the states where it is set and no
+  // summary is loaded, the data registers' clock gates are closed.
+  assign bank_layers  = send_bank ? pending_layers[9:5] : pending_layers[4:0];
+  assign summary_next = (state == IDLE && bank_layers == 5'd0)
+                     || (state == SEND && kind == FACTOR && beat == layer[3:2] && 5'(layer) + 5'd1 == layers);
+
+  // The count moves one edge after the last summary's handshake, so a
+  // summary offered in the cycle between adds the pending selection itself.
+  assign field = summary_next ? count + 16'(advance) : 16'd0;
+
+endmodule
