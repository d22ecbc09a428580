diff -ruN a/tb/ats_tb.sv b/tb/ats_tb.sv
--- a/tb/ats_tb.sv
+++ b/tb/ats_tb.sv
@@ -371,12 +371,15 @@
   int          last_release_cycle [PORTS][QUEUES];
   logic [63:0] last_release_ready [PORTS][QUEUES];
   bit          ctrl_enabled [PORTS];
+  bit          ctrl_pass_late [PORTS];
   int          tolerance_cycles = 64;
 
   int sent_count [PORTS];
   int release_count [PORTS];
   int drop_count [PORTS];
   int residence_count [PORTS];
+  int late_passes [PORTS];
+  int late_unsure [PORTS];
   int both_drops_count [PORTS];
   int lone_releases [PORTS];
   int late_cycles_max [PORTS];
@@ -407,6 +410,9 @@
       release_count[p] = 0;
       drop_count[p] = 0;
       residence_count[p] = 0;
+      late_passes[p] = 0;
+      late_unsure[p] = 0;
+      ctrl_pass_late[p] = 1'b0;
     end
   endtask
 
@@ -572,10 +578,12 @@
                       group_valid && group_known[p][q], bucket[p][flow],
                       bucket_valid && bucket_known[p][flow]);
 
-    if (!unknown && result.discard == released) begin
+    // CTRL bit 7 passes a late head, which the discard counter still counts
+    if (!unknown && (result.discard && !ctrl_pass_late[p]) == released) begin
       fail($sformatf("port %0d queue %0d: %h %s, the model %s it (ET %h, arrival %h, word %h, group %h %b, bucket %h %b)",
                      p, q, desc, released ? "released" : "discarded",
-                     result.discard ? "discards" : "releases", result.eligibility,
+                     result.discard && !ctrl_pass_late[p] ? "discards" : "releases",
+                     result.eligibility,
                      result.arrival, frame.word, group[p][q], group_valid,
                      bucket[p][flow], bucket_valid));
     end
@@ -616,6 +624,11 @@
       rate_last[p] = tod;
       rate_count[p]++;
       release_count[p]++;
+      if (ctrl_pass_late[p] && unknown) begin
+        late_unsure[p]++;
+      end else if (ctrl_pass_late[p] && result.discard) begin
+        late_passes[p]++;
+      end
       if (pending[p][q].size() == 0 || pending[p][q][0].send_cycle > cycle - 14) begin
         lone_releases[p]++;
       end
@@ -1055,6 +1068,7 @@
   task automatic set_ctrl(input int p, input logic [7:0] value);
     axi_write(REG_CTRL + 16'(4 * p), {24'd0, value});
     ctrl_enabled[p] = value[0];
+    ctrl_pass_late[p] = value[7];
   endtask
 
   // Reset clears no table, so a word that this run already wrote is not written again
@@ -1115,9 +1129,11 @@
         fail($sformatf("port %0d pass counter %0d, releases %0d", p, passes,
                        release_count[p]));
       end
-      if (discards !== 64'(drop_count[p] + residence_count[p])) begin
-        fail($sformatf("port %0d discard counter %0d, drops %0d", p, discards,
-                       drop_count[p] + residence_count[p]));
+      if (discards < 64'(drop_count[p] + residence_count[p] + late_passes[p]) ||
+          discards > 64'(drop_count[p] + residence_count[p] + late_passes[p] + late_unsure[p])) begin
+        fail($sformatf("port %0d discard counter %0d, drops %0d and late passes %0d (%0d more unsure)",
+                       p, discards, drop_count[p] + residence_count[p], late_passes[p],
+                       late_unsure[p]));
       end
     end
   endtask
@@ -1312,6 +1328,7 @@
       "withhold": test_withhold();
       "epoch_write": test_epoch_write();
       "threshold": test_threshold();
+      "pass_late": test_pass_late();
       default: fail($sformatf("no test %s", name));
     endcase
   endtask
diff -ruN a/tb/ats_tb_tests.svh b/tb/ats_tb_tests.svh
--- a/tb/ats_tb_tests.svh
+++ b/tb/ats_tb_tests.svh
@@ -2602,3 +2602,94 @@
   drain(200);
   check_counters();
 endtask
+
+// ---------------------------------------------------------------------------
+// Residence chains with CTRL bit 7 set and clear
+
+// Eight class-2 queues of every port take six frames each of a flow whose bucket holds one
+// frame at 10 Mb/s and whose maximum residence time is 64 ns. The first frame of a queue
+// passes, and each of the five behind it is far later than its deadline. With bit 7 clear
+// they leave on the residence drop lane. With it set they are held to their eligibility
+// times, which a step of the time of day then passes, and nothing goes on a drop lane. The
+// discard counter counts the 40 late frames of a port either way, and the pass counter
+// counts every release. Each port runs once with the bit set and once with it clear.
+localparam int LATE_QUEUES = 8;
+localparam int LATE_CHAIN = 6;
+
+task automatic late_chains(input bit pass_set [PORTS]);
+  int released_before [PORTS];
+  int residence_before [PORTS];
+  int dropped_before [PORTS];
+  logic [63:0] passes_before [PORTS];
+  logic [63:0] discards_before [PORTS];
+  logic [63:0] passes;
+  logic [63:0] discards;
+  int late;
+  int released;
+
+  for (int p = 0; p < PORTS; p++) begin
+    set_ctrl(p, pass_set[p] ? 8'h81 : 8'h01);
+    read_counter(REG_COUNTERS + 16'(32 * p), passes_before[p]);
+    read_counter(REG_COUNTERS + 16'(32 * p + 8), discards_before[p]);
+    released_before[p] = release_count[p];
+    residence_before[p] = residence_count[p];
+    dropped_before[p] = drop_count[p];
+  end
+  for (int k = 0; k < LATE_CHAIN; k++) begin
+    for (int i = 0; i < LATE_QUEUES; i++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        send(p, queue_index(2, i), 16 + i, 64);
+      end
+    end
+  end
+  wait_cycles(200);
+
+  // late heads that pass wait for their eligibility times
+  late = LATE_QUEUES * (LATE_CHAIN - 1);
+  for (int p = 0; p < PORTS; p++) begin
+    released = release_count[p] - released_before[p];
+    if (released != LATE_QUEUES ||
+        residence_count[p] - residence_before[p] != (pass_set[p] ? 0 : late)) begin
+      fail($sformatf("port %0d, bit 7 %0d: %0d releases and %0d residence drops before the step",
+                     p, pass_set[p], released, residence_count[p] - residence_before[p]));
+    end
+  end
+  tod_step(48'h0010_0000_0000);
+  drain(600);
+
+  for (int p = 0; p < PORTS; p++) begin
+    released = release_count[p] - released_before[p];
+    read_counter(REG_COUNTERS + 16'(32 * p), passes);
+    read_counter(REG_COUNTERS + 16'(32 * p + 8), discards);
+    $display("INFO port %0d, bit 7 %0d: %0d releases, %0d residence drops, pass counter +%0d, discard counter +%0d",
+             p, pass_set[p], released, residence_count[p] - residence_before[p],
+             passes - passes_before[p], discards - discards_before[p]);
+    if (released != (pass_set[p] ? LATE_QUEUES + late : LATE_QUEUES) ||
+        residence_count[p] - residence_before[p] != (pass_set[p] ? 0 : late) ||
+        drop_count[p] != dropped_before[p]) begin
+      fail($sformatf("port %0d, bit 7 %0d: %0d releases, %0d residence drops, %0d enqueue drops",
+                     p, pass_set[p], released, residence_count[p] - residence_before[p],
+                     drop_count[p] - dropped_before[p]));
+    end
+    if (passes - passes_before[p] != 64'(released) || discards - discards_before[p] != 64'(late)) begin
+      fail($sformatf("port %0d, bit 7 %0d: pass counter +%0d, discard counter +%0d", p,
+                     pass_set[p], passes - passes_before[p], discards - discards_before[p]));
+    end
+  end
+endtask
+
+task automatic test_pass_late();
+  start(48'h0000_0A00_0000_0000);
+  enable_ports();
+  for (int p = 0; p < PORTS; p++) begin
+    for (int i = 0; i < LATE_QUEUES; i++) begin
+      table_set(p, 16 + i, {RECIPROCAL_10M, 16'd64, 16'd1});
+    end
+  end
+  late_chains('{1'b1, 1'b0, 1'b1, 1'b0});
+  late_chains('{1'b0, 1'b1, 1'b0, 1'b1});
+  for (int p = 0; p < PORTS; p++) begin
+    set_ctrl(p, 8'h01);
+  end
+  check_counters();
+endtask
