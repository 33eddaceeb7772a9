diff --git a/tb/whistler_csi_tb.sv b/tb/whistler_csi_tb.sv
index 7f6c8ff..b3457a2 100644
--- a/tb/whistler_csi_tb.sv
+++ b/tb/whistler_csi_tb.sv
@@ -18,6 +18,7 @@ module whistler_csi_tb;
   localparam logic [7:0] OP_MARK = 8'h0C;
   localparam logic [7:0] OP_READ_STREAM = 8'h0D;
   localparam logic [7:0] OP_TEST_MODE = 8'h0E;
+  localparam logic [7:0] OP_COUNT_CHECK = 8'h0F;
   localparam logic [7:0] OP_END = 8'hFF;
 
   localparam int WAIT_CORE = 0;
@@ -150,8 +151,8 @@ module whistler_csi_tb;
   endfunction
 
   task automatic finish_run();
-    $display("checked %0d SRS beats accepted, %0d result beats, %0d reads, %0d ring bytes", srs_accepted,
-             results_checked, reads_checked, ring_checked);
+    $display("checked %0d SRS beats accepted, %0d result beats, %0d reads, %0d ring bytes, %0d select_count reads",
+             srs_accepted, results_checked, reads_checked, ring_checked, count_checks);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -247,6 +248,20 @@ module whistler_csi_tb;
   bit res_held = 1'b0;
   logic [128:0] res_held_beat = '0;
 
+  // SELECTION NUMBER
+  // Every summary must carry the count of subband 7 summaries taken since the last core reset. The number and
+  // subband of the last summary taken give the select_count that the ring must show once the block is quiet.
+  logic [15:0] selections_taken = '0;
+  bit number_seen = 1'b0;
+  logic [15:0] last_number = '0;
+  logic [2:0] last_summary_subband = '0;
+  longint count_checks = 0;
+  // Back-to-back: a selection's subband 0 summary taken within 2 edges of the subband 7 summary before it, which
+  // holds only when it was already pending at that handshake.
+  bit back_armed = 1'b0;
+  bit back_seen = 1'b0;
+  longint final_summary_edge = -1;
+
   // FIGURES
   // The ports show a row update only through srs_ready. Once the work queue and the ingest are full, the last beat
   // of a vector is taken only when a row has written back, so in the workload (distinct users, SRS always offered)
@@ -322,6 +337,9 @@ module whistler_csi_tb;
     stream_left = 0;
     results_received += result_queue.size();
     result_queue.delete();
+    selections_taken = '0;
+    number_seen = 1'b0;
+    final_summary_edge = -1;
     res_held = 1'b0;
     select_timing = 1'b0;
     equal_timing = 1'b0;
@@ -431,6 +449,25 @@ module whistler_csi_tb;
       mismatch("res_data", $sformatf("0x%032h last %0d (beat %0d)", expected[127:0], expected[128], results_received),
                $sformatf("0x%032h last %0d", data, last), expected[144:129]);
     end
+    if (last) begin
+      if (data[117:102] != selections_taken) begin
+        mismatch("res_data", $sformatf("selection number %0d in the summary of subband %0d", selections_taken,
+                 data[125:123]), $sformatf("%0d", data[117:102]), expected[144:129]);
+      end
+      if (back_armed && data[125:123] == 3'd0 && final_summary_edge >= 0) begin
+        $display("summary of subband 0 taken %0d cycles after the subband 7 summary before it",
+                 edge_index - final_summary_edge);
+        back_seen |= edge_index - final_summary_edge <= 2;
+      end
+      number_seen = 1'b1;
+      last_number = data[117:102];
+      last_summary_subband = data[125:123];
+      final_summary_edge = -1;
+      if (data[125:123] == 3'd7) begin
+        selections_taken++;
+        final_summary_edge = edge_index;
+      end
+    end
     if (last && select_timing) begin
       if (edge_index - select_last_edge > select_worst) begin
         select_worst = edge_index - select_last_edge;
@@ -729,10 +766,14 @@ module whistler_csi_tb;
     logic       care;
     logic       expect_valid;
     logic [7:0] expect_data;
+    logic       capture;                                 // the node's byte goes to captured[capture_index]
+    logic       capture_index;
   } ring_byte_t;
 
   ring_byte_t ring_queue[$];
   ring_byte_t ring_sent[4];
+  logic [7:0] captured[2];
+  logic [1:0] captured_valid = '0;
 
   initial begin : ring_domain
     longint r;
@@ -765,6 +806,9 @@ module whistler_csi_tb;
         end else if (s_valid && s_data != due.expect_data) begin
           mismatch("ring_out_data", $sformatf("0x%02h", due.expect_data), $sformatf("0x%02h", s_data));
         end
+      end else if (due.capture && s_valid) begin
+        captured[due.capture_index] = s_data;
+        captured_valid[due.capture_index] = 1'b1;
       end
 
       if (ring_queue.size() > 0) begin
@@ -853,6 +897,53 @@ module whistler_csi_tb;
     $display("FIGURE row_update_cycles %0d", (row_edges[row_edges.size() - 1] - first + count - 1) / count);
   endtask
 
+  // The ring's select_count lags the core by up to a status transfer, so the case holds the block quiet for a
+  // while before this read.
+  task automatic check_select_count();
+    logic [7:0] frame[5];
+    ring_byte_t entry;
+    logic [15:0] expected;
+    logic [15:0] seen;
+
+    if (!quiet()) begin
+      mismatch("select_count", "a read while the block is quiet", "traffic in flight");
+    end
+    expected = number_seen ? last_number + 16'(last_summary_subband == 3'd7) : 16'd0;
+    frame = '{8'h01, 8'h02, 8'h12, 8'(random_word()), 8'(random_word())};
+    captured_valid = '0;
+    for (int i = 0; i < 5; i++) begin
+      entry = '0;
+      entry.valid = 1'b1;
+      entry.data = frame[i];
+      entry.care = i < 3;
+      entry.expect_valid = 1'b1;
+      entry.expect_data = i == 0 ? 8'h00 : frame[i];
+      entry.capture = i >= 3;
+      entry.capture_index = i == 4;
+      ring_queue.push_back(entry);
+    end
+    entry = '0;
+    entry.care = 1'b1;
+    ring_queue.push_back(entry);
+    while (ring_queue.size() > 0) begin
+      @(ring_tick);
+    end
+    repeat (3) @(ring_tick);
+    @(core_tick);
+
+    count_checks++;
+    seen = {captured[1], captured[0]};
+    if (captured_valid != 2'b11) begin
+      mismatch("ring_out_valid", "both bytes of select_count", $sformatf("%0d of them", $countones(captured_valid)));
+    end else if (seen != expected) begin
+      mismatch("ring_out_data", $sformatf("select_count %0d (%s)", expected, number_seen ?
+               $sformatf("the last summary, of subband %0d, carried %0d", last_summary_subband, last_number) :
+               "no summary since the core reset"), $sformatf("%0d", seen));
+    end else begin
+      $display("select_count %0d agrees with the last summary", seen);
+    end
+  endtask
+
   task automatic run_case();
     int pc = 0;
     logic [255:0] word;
@@ -1011,9 +1102,23 @@ module whistler_csi_tb;
               equal_armed = 1'b1;
               equal_mask = b[7:0];
             end
+            4: begin
+              back_armed = 1'b1;
+              back_seen = 1'b0;
+            end
+            5: begin
+              if (!back_seen) begin
+                mismatch("res_last", "a subband 0 summary taken within 2 cycles of the last summary before it",
+                         "none");
+              end
+              back_armed = 1'b0;
+            end
             default: give_up($sformatf("an unknown measurement %0d", a));
           endcase
         end
+        OP_COUNT_CHECK: begin
+          check_select_count();
+        end
         OP_TEST_MODE: begin
           next_test_mode = a[0];
           @(core_tick);
@@ -1057,9 +1162,9 @@ module whistler_csi_tb;
     for (int i = 0; i < test_name.len(); i++) begin
       random_state = random_state * 33 + test_name[i];
     end
-    $readmemh({"tests/cases/", test_name, ".hex"}, case_words);
+    $readmemh({"tests/cases/eco1/", test_name, ".hex"}, case_words);
     if (case_words[0][255:248] == 8'h00) begin
-      give_up({"the case file tests/cases/", test_name, ".hex"});
+      give_up({"the case file tests/cases/eco1/", test_name, ".hex"});
     end
 
     // both resets at power-up, longer than their minimum
