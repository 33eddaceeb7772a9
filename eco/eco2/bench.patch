diff --git a/tb/whistler_csi_tb.sv b/tb/whistler_csi_tb.sv
index b3457a2..f91838f 100644
--- a/tb/whistler_csi_tb.sv
+++ b/tb/whistler_csi_tb.sv
@@ -19,6 +19,9 @@ module whistler_csi_tb;
   localparam logic [7:0] OP_READ_STREAM = 8'h0D;
   localparam logic [7:0] OP_TEST_MODE = 8'h0E;
   localparam logic [7:0] OP_COUNT_CHECK = 8'h0F;
+  localparam logic [7:0] OP_CHOICE = 8'h10;
+  localparam logic [7:0] OP_BROKEN_STREAM = 8'h11;
+  localparam logic [7:0] OP_COUNTER_READS = 8'h12;
   localparam logic [7:0] OP_END = 8'hFF;
 
   localparam int WAIT_CORE = 0;
@@ -40,6 +43,8 @@ module whistler_csi_tb;
   localparam real RING_PHASE_NS = 3.4;
   localparam int SWEEP_CYCLES = 256;
   localparam int ERROR_LIMIT = 20;
+  localparam int STATUS_AGE_RING = 100;                  // the read-only registers are at most 1 us old
+  localparam int HISTORY_RING = 128;
 
   // CLOCKS
   real core_period_ns = 1.25;
@@ -153,6 +158,10 @@ module whistler_csi_tb;
   task automatic finish_run();
     $display("checked %0d SRS beats accepted, %0d result beats, %0d reads, %0d ring bytes, %0d select_count reads",
              srs_accepted, results_checked, reads_checked, ring_checked, count_checks);
+    if (choice_counts[0] + choice_counts[1] + counter_frames > 0) begin
+      $display("checked %0d selections with two outcomes (%0d new, %0d old), %0d status counter reads",
+               choice_counts[0] + choice_counts[1], choice_counts[0], choice_counts[1], counter_frames);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -203,6 +212,7 @@ module whistler_csi_tb;
     logic [2:0]   subband;
     logic         last;
     logic         select;
+    logic         counted;                               // a broken vector of the bench's own stream
   } beat_t;
 
   beat_t srs_queue[$];
@@ -243,11 +253,43 @@ module whistler_csi_tb;
   int stream_left = 0;
 
   // RESULT STREAM
-  logic [144:0] result_queue[$];                         // section, last, data
+  logic [146:0] result_queue[$];                         // first of a choice, choice, section, last, data
   longint results_received = 0;
   bit res_held = 1'b0;
   logic [128:0] res_held_beat = '0;
 
+  // SELECTIONS WITH TWO OUTCOMES
+  // A selection whose select beat may meet a configuration transfer must use the old or the new configuration
+  // whole, so each of its beats is compared with both outcomes and one of them must hold for all of them.
+  logic [128:0] choice_queue[$];                         // last, data of the second outcome
+  bit choice_first = 1'b0;
+  bit choice_second = 1'b0;
+  bit choice_reported = 1'b0;
+  longint choice_counts[2] = '{0, 0};
+
+  // STATUS COUNTERS
+  // The bench counts the broken vectors of its own stream as they are accepted, and keeps the counts of the last
+  // ring cycles, so that each read of a status counter can be held between the count 1 us before its first data
+  // byte and the count when its last data byte leaves the node.
+  typedef struct packed {
+    logic [15:0] broken;
+    logic [15:0] selections;
+  } counts_t;
+
+  typedef struct packed {
+    logic        valid;
+    logic [7:0]  data;
+    logic [63:0] ring_edge;
+    counts_t     aged;                                   // STATUS_AGE_RING ring cycles earlier
+    counts_t     current;
+  } collected_t;
+
+  logic [15:0] broken_base = '0;
+  longint broken_stream_accepted = 0;
+  counts_t count_history[HISTORY_RING];
+  collected_t collected[$];
+  longint counter_frames = 0;
+
   // SELECTION NUMBER
   // Every summary must carry the count of subband 7 summaries taken since the last core reset. The number and
   // subband of the last summary taken give the select_count that the ring must show once the block is quiet.
@@ -337,6 +379,9 @@ module whistler_csi_tb;
     stream_left = 0;
     results_received += result_queue.size();
     result_queue.delete();
+    choice_queue.delete();
+    broken_base = '0;
+    broken_stream_accepted = 0;
     selections_taken = '0;
     number_seen = 1'b0;
     final_summary_edge = -1;
@@ -345,6 +390,14 @@ module whistler_csi_tb;
     equal_timing = 1'b0;
   endtask
 
+  function automatic counts_t counts_now();
+    counts_t counts;
+    longint broken = broken_base + broken_stream_accepted;
+    counts.broken = broken > 'hFFFF ? 16'hFFFF : 16'(broken);
+    counts.selections = selections_taken;
+    return counts;
+  endfunction
+
   // READ RESPONSE CHECK
   task automatic check_response(longint edge_index, bit valid, bit last, logic [255:0] data);
     response_t head;
@@ -434,7 +487,8 @@ module whistler_csi_tb;
 
   // RESULT CHECK
   task automatic check_result(longint edge_index, logic [127:0] data, bit last);
-    logic [144:0] expected;
+    logic [146:0] expected;
+    logic [128:0] other;
     if (result_queue.size() == 0) begin
       mismatch("res_data", "no result beat", $sformatf("0x%032h last %0d", data, last));
       return;
@@ -445,7 +499,26 @@ module whistler_csi_tb;
     if (trace) begin
       $display("result %0d: 0x%032h last %0d", results_received, data, last);
     end
-    if (data != expected[127:0] || last != expected[128]) begin
+    if (expected[145]) begin
+      other = choice_queue.pop_front();
+      if (expected[146]) begin
+        choice_first = 1'b1;
+        choice_second = 1'b1;
+        choice_reported = 1'b0;
+      end
+      choice_first &= {last, data} == expected[128:0];
+      choice_second &= {last, data} == other;
+      if (!choice_first && !choice_second && !choice_reported) begin
+        mismatch("res_data", $sformatf("the new or the old configuration whole, beat %0d 0x%032h or 0x%032h",
+                 results_received, expected[127:0], other[127:0]), $sformatf("0x%032h last %0d", data, last),
+                 expected[144:129]);
+        choice_reported = 1'b1;
+      end
+      if (last && data[125:123] == 3'd7 && (choice_first || choice_second)) begin
+        choice_counts[choice_first ? 0 : 1]++;
+        $display("core cycle %0d: selection with the %s configuration", edge_index, choice_first ? "new" : "old");
+      end
+    end else if (data != expected[127:0] || last != expected[128]) begin
       mismatch("res_data", $sformatf("0x%032h last %0d (beat %0d)", expected[127:0], expected[128], results_received),
                $sformatf("0x%032h last %0d", data, last), expected[144:129]);
     end
@@ -573,6 +646,7 @@ module whistler_csi_tb;
       if (srs_valid && s_srs_ready && !blocked && !srs_junk && srs_queue.size() > 0) begin
         beat = srs_queue.pop_front();
         srs_accepted++;
+        broken_stream_accepted += beat.counted;
         if (trace) begin
           $display("srs %0d at cycle %0d: user %0d subband %0d last %0d select %0d", srs_accepted, e, beat.user,
                    beat.subband, beat.last, beat.select);
@@ -768,6 +842,7 @@ module whistler_csi_tb;
     logic [7:0] expect_data;
     logic       capture;                                 // the node's byte goes to captured[capture_index]
     logic       capture_index;
+    logic       collect;                                 // the node's byte goes to collected
   } ring_byte_t;
 
   ring_byte_t ring_queue[$];
@@ -785,6 +860,9 @@ module whistler_csi_tb;
     for (int i = 0; i < 4; i++) begin
       ring_sent[i] = '0;
     end
+    for (int i = 0; i < HISTORY_RING; i++) begin
+      count_history[i] = '0;
+    end
     forever begin
       @(posedge ring_clk);
       r = ring_edge;
@@ -809,7 +887,11 @@ module whistler_csi_tb;
       end else if (due.capture && s_valid) begin
         captured[due.capture_index] = s_data;
         captured_valid[due.capture_index] = 1'b1;
+      end else if (due.collect) begin
+        collected.push_back({s_valid, s_data, r, count_history[(r + HISTORY_RING - STATUS_AGE_RING) % HISTORY_RING],
+                             counts_now()});
       end
+      count_history[r % HISTORY_RING] = counts_now();
 
       if (ring_queue.size() > 0) begin
         entry = ring_queue.pop_front();
@@ -944,6 +1026,91 @@ module whistler_csi_tb;
     end
   endtask
 
+  // Read frames of a status counter follow each other with 1 or 2 idle ring cycles while the counts move. A frame's
+  // bytes must come from one status transfer, so broken_count lies between the count 1 us before its first data byte
+  // and the count at its last, and never falls from one frame to the next. A 4-byte frame holds select_count too.
+  task automatic check_counter_reads(logic [7:0] addr, int length, int frames);
+    ring_byte_t entry;
+    collected_t data_bytes[4];
+    counts_t lowest;
+    counts_t highest;
+    logic [15:0] broken_seen;
+    logic [15:0] selections_seen;
+    logic [15:0] previous = '0;
+    int carries = 0;
+    longint start = ring_edge;
+
+    collected.delete();
+    for (int f = 0; f < frames; f++) begin
+      for (int i = 0; i < 3 + length; i++) begin
+        entry = '0;
+        entry.valid = 1'b1;
+        entry.data = i == 0 ? 8'h01 : i == 1 ? 8'(length) : i == 2 ? addr : 8'(random_word());
+        entry.care = i < 3;
+        entry.expect_valid = 1'b1;
+        entry.expect_data = i == 0 ? 8'h00 : entry.data;
+        entry.collect = i >= 3;
+        ring_queue.push_back(entry);
+      end
+      for (int i = 0; i < 1 + random_word() % 2; i++) begin
+        entry = '0;
+        entry.care = 1'b1;
+        ring_queue.push_back(entry);
+      end
+    end
+
+    for (int f = 0; f < frames; f++) begin
+      while (collected.size() < length) begin
+        @(ring_tick);
+        if (ring_edge - start > 16 * frames + 64) begin
+          mismatch("ring_out_valid", $sformatf("%0d data bytes of counter read %0d", length, f), "fewer");
+          return;
+        end
+      end
+      for (int i = 0; i < length; i++) begin
+        data_bytes[i] = collected.pop_front();
+        if (!data_bytes[i].valid) begin
+          mismatch("ring_out_valid", $sformatf("data byte %0d of counter read %0d", i, f), "0");
+        end
+      end
+      counter_frames++;
+      lowest = data_bytes[0].aged;
+      highest = data_bytes[length - 1].current;
+      broken_seen = {data_bytes[1].data, data_bytes[0].data};
+      if (trace) begin
+        $display("counter read %0d at ring cycle %0d: broken_count %0d, allowed %0d to %0d", f,
+                 data_bytes[0].ring_edge, broken_seen, lowest.broken, highest.broken);
+      end
+      if (broken_seen < lowest.broken || broken_seen > highest.broken) begin
+        mismatch("ring_out_data", $sformatf("broken_count %0d to %0d in read %0d", lowest.broken, highest.broken, f),
+                 $sformatf("%0d (0x%04h)", broken_seen, broken_seen));
+      end
+      if (broken_seen < previous) begin
+        mismatch("ring_out_data", $sformatf("broken_count at least %0d, as read before, in read %0d", previous, f),
+                 $sformatf("%0d (0x%04h)", broken_seen, broken_seen));
+      end
+      carries += broken_seen[15:8] != previous[15:8];
+      previous = broken_seen;
+      if (length == 4) begin
+        selections_seen = {data_bytes[3].data, data_bytes[2].data};
+        if (selections_seen < lowest.selections || selections_seen > highest.selections) begin
+          mismatch("ring_out_data", $sformatf("select_count %0d to %0d in read %0d", lowest.selections,
+                   highest.selections, f), $sformatf("%0d", selections_seen));
+        end
+      end
+    end
+    while (ring_queue.size() > 0) begin
+      @(ring_tick);
+    end
+    repeat (3) @(ring_tick);
+    @(core_tick);
+    $display("%0d reads of %0d bytes at 0x%02h: broken_count up to %0d, high byte changed in %0d", frames, length, addr,
+             previous, carries);
+    if (carries == 0) begin
+      mismatch("ring_out_data", "counter reads across a carry into the high byte", "none");
+    end
+  endtask
+
   task automatic run_case();
     int pc = 0;
     logic [255:0] word;
@@ -974,6 +1141,7 @@ module whistler_csi_tb;
             beat.subband = a[7:5];
             beat.last = i == 3;
             beat.select = 1'b0;
+            beat.counted = 1'b0;
             srs_queue.push_back(beat);
           end
           srs_pushed += 4;
@@ -985,6 +1153,7 @@ module whistler_csi_tb;
           beat.subband = a[7:5];
           beat.last = a[8];
           beat.select = a[9];
+          beat.counted = 1'b0;
           srs_queue.push_back(beat);
           srs_pushed++;
           pc++;
@@ -995,6 +1164,30 @@ module whistler_csi_tb;
           end
           pc += a;
         end
+        OP_CHOICE: begin
+          for (int i = 0; i < a; i++) begin
+            result_queue.push_back({i == 0, 1'b1, 16'(labels.size() - 1), case_words[pc + i][128:0]});
+            choice_queue.push_back(case_words[pc + a + i][128:0]);
+          end
+          pc += 2 * a;
+        end
+        OP_BROKEN_STREAM: begin
+          broken_base = b[15:0];
+          broken_stream_accepted = 0;
+          for (int i = 0; i < a; i++) begin
+            beat.data = random_wide();
+            beat.user = random_word();
+            beat.subband = random_word();
+            beat.last = 1'b1;
+            beat.select = 1'b0;
+            beat.counted = 1'b1;
+            srs_queue.push_back(beat);
+          end
+          srs_pushed += a;
+        end
+        OP_COUNTER_READS: begin
+          check_counter_reads(a[7:0], a[15:8], b);
+        end
         OP_READ, OP_READ_STREAM: begin
           request = '0;
           request.addr = a[7:0];
@@ -1151,6 +1344,7 @@ module whistler_csi_tb;
 
   initial begin : interpreter
     string test_name;
+    string folder;
     for (int i = 0; i < CASE_WORDS; i++) begin
       case_words[i] = '0;
     end
@@ -1162,9 +1356,13 @@ module whistler_csi_tb;
     for (int i = 0; i < test_name.len(); i++) begin
       random_state = random_state * 33 + test_name[i];
     end
-    $readmemh({"tests/cases/eco1/", test_name, ".hex"}, case_words);
+    // Release 1.2's runs read tests/cases/eco1, and a later release's runs name their own folder.
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "eco1";
+    end
+    $readmemh({"tests/cases/", folder, "/", test_name, ".hex"}, case_words);
     if (case_words[0][255:248] == 8'h00) begin
-      give_up({"the case file tests/cases/eco1/", test_name, ".hex"});
+      give_up({"the case file tests/cases/", folder, "/", test_name, ".hex"});
     end
 
     // both resets at power-up, longer than their minimum
