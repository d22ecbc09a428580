diff -ruN a/tb/ats_tb.sv b/tb/ats_tb.sv
--- a/tb/ats_tb.sv
+++ b/tb/ats_tb.sv
@@ -16,7 +16,7 @@
 
   // A class takes part in the selection only while it holds this many release credits, so
   // at most USABLE_CREDITS of its releases can wait for their credits.
-  localparam int CREDIT_THRESHOLD = 1;
+  localparam int CREDIT_THRESHOLD = 3;
   localparam int USABLE_CREDITS = RELEASE_CREDITS - CREDIT_THRESHOLD + 1;
 
   // Register map
@@ -1311,6 +1311,7 @@
       "collisions": test_collisions();
       "withhold": test_withhold();
       "epoch_write": test_epoch_write();
+      "threshold": test_threshold();
       default: fail($sformatf("no test %s", name));
     endcase
   endtask
diff -ruN a/tb/ats_tb_tests.svh b/tb/ats_tb_tests.svh
--- a/tb/ats_tb_tests.svh
+++ b/tb/ats_tb_tests.svh
@@ -2544,3 +2544,61 @@
     table_set(fill_port.pop_front(), fill_flow.pop_front(), word);
   end
 endtask
+
+// ---------------------------------------------------------------------------
+// Release credit threshold
+
+// Class 2 of every port gets ten eligible heads while its credits are held. A grant needs
+// CREDIT_THRESHOLD credits, so the class stops with two credits left, and each credit
+// returned after that lifts it to three and lets exactly one head go. The counter never
+// falls below two, so a class with one credit cannot be reached.
+task automatic test_threshold();
+  int released [PORTS];
+
+  start(48'h0000_0900_0000_0000);
+  enable_ports();
+  for (int p = 0; p < PORTS; p++) begin
+    for (int i = 0; i < 10; i++) begin
+      table_set(p, 20 + i, FAST_FLOW);
+    end
+    credit_hold[p][2] = 1'b1;
+  end
+  for (int p = 0; p < PORTS; p++) begin
+    for (int i = 0; i < 10; i++) begin
+      send(p, queue_index(2, i), 20 + i, 64);
+    end
+  end
+  wait_cycles(80);
+  for (int p = 0; p < PORTS; p++) begin
+    if (release_count[p] != USABLE_CREDITS) begin
+      fail($sformatf("port %0d: %0d releases on the credits of a reset, expected %0d", p,
+                     release_count[p], USABLE_CREDITS));
+    end
+  end
+
+  // one returned credit at a time
+  for (int pulse = 0; pulse < 3; pulse++) begin
+    for (int p = 0; p < PORTS; p++) begin
+      released[p] = release_count[p];
+    end
+    @(negedge core_clk);
+    for (int p = 0; p < PORTS; p++) begin
+      credit_hold[p][2] = 1'b0;
+    end
+    @(negedge core_clk);
+    for (int p = 0; p < PORTS; p++) begin
+      credit_hold[p][2] = 1'b1;
+    end
+    wait_cycles(60);
+    for (int p = 0; p < PORTS; p++) begin
+      if (release_count[p] - released[p] != 1) begin
+        fail($sformatf("port %0d: %0d releases on credit %0d after the class stopped", p,
+                       release_count[p] - released[p], pulse + 1));
+      end
+    end
+  end
+  $display("INFO threshold: %0d releases on the reset's credits, then one a returned credit",
+           USABLE_CREDITS);
+  drain(200);
+  check_counters();
+endtask
