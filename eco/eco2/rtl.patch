diff -ruN a/rtl/ats_recompute.sv b/rtl/ats_recompute.sv
--- a/rtl/ats_recompute.sv
+++ b/rtl/ats_recompute.sv
@@ -11,6 +11,7 @@
   input  logic                          rst_n,
   input  logic [TIME_BITS-1:0]          now,
   input  logic                          epoch,
+  input  logic                          pass_late,
 
   input  logic                          fetch_valid,
   input  logic [QUEUE_BITS-1:0]         fetch_queue,
@@ -25,6 +26,7 @@
   output logic [TIME_BITS-1:0]          load_time,
   output logic [HEAD_DESC_BITS-1:0]     load_desc,
 
+  output logic                          late_valid,
   output logic                          discard_valid,
   output logic [QUEUE_BITS-1:0]         discard_queue,
   output logic [SLOT_BITS-1:0]          discard_slot,
@@ -259,14 +261,16 @@
   // R4: eligibility time, discard and new bucket-empty time
   logic          use_scheduler;
   logic          late;
+  logic          held;
   logic [XB-1:0] bucket_next;
 
+  // With pass_late set, a late head is loaded and released like any other, and only counted.
   // The head registers load on a discard too, so a late head writes the group time back unchanged.
   always_comb begin
     use_scheduler = r4_bucket_valid && (r4_use_group ? scheduler_after_group : scheduler_after_arrival);
 
     if (use_scheduler) begin
-      load_time = scheduler_late ? r4_group : scheduler_ceiling;
+      load_time = (scheduler_late && !pass_late) ? r4_group : scheduler_ceiling;
       late = scheduler_late;
     end else if (r4_use_group) begin
       load_time = r4_group;
@@ -289,7 +293,8 @@
 
   assign select_valid = r3_valid;
   assign select_queue = r3_queue;
-  assign load_pass = r4_valid && !late;
+  assign held = late && !pass_late;
+  assign load_pass = r4_valid && !held;
   assign load_desc = r4_desc;
 
   // R5 registers
@@ -300,7 +305,7 @@
       r5_pass <= 1'b0;
       r5_discard <= 1'b0;
     end else begin
-      r5_pass <= r4_valid && !late;
+      r5_pass <= r4_valid && !held;
       r5_discard <= r4_valid && late;
     end
     r5_flow <= r4_desc[FLOW_BITS-1:0];
@@ -310,6 +315,8 @@
     discard_desc <= r4_desc;
   end
 
-  assign discard_valid = r5_discard;
+  // r5_discard marks every late head and counts it, while a passed one is not dropped.
+  assign late_valid = r5_discard;
+  assign discard_valid = r5_discard && !r5_pass;
 
 endmodule
diff -ruN a/rtl/ats_slice.sv b/rtl/ats_slice.sv
--- a/rtl/ats_slice.sv
+++ b/rtl/ats_slice.sv
@@ -46,6 +46,7 @@
   logic [TIME_BITS-1:0]  now;
   logic [CLASSES-1:0]    credit_pulse;
   logic                  enable;
+  logic                  pass_late;
 
   always_ff @(posedge core_clk) begin
     rst_n <= core_rst_n;
@@ -56,10 +57,12 @@
       in_valid <= 1'b0;
       credit_pulse <= '0;
       enable <= 1'b0;
+      pass_late <= 1'b0;
     end else begin
       in_valid <= lane_valid;
       credit_pulse <= rel_credit;
       enable <= ctrl[0];
+      pass_late <= ctrl[7];
     end
     in_queue <= lane_queue;
     in_entry <= lane_entry;
@@ -120,6 +123,7 @@
   logic                           new_head;
   logic [PENDING_BITS-1:0]        new_head_entry;
   logic                           discard_valid;
+  logic                           late_valid;
   logic [QUEUE_BITS-1:0]          discard_queue;
   logic [SLOT_BITS-1:0]           discard_slot;
   logic [HEAD_DESC_BITS-1:0]      discard_desc;
@@ -253,6 +257,7 @@
     .rst_n(rst_n),
     .now(now),
     .epoch(epoch),
+    .pass_late(pass_late),
     .fetch_valid(fetch_valid),
     .fetch_queue(fetch_queue),
     .fetch_slot(fetch_slot),
@@ -264,6 +269,7 @@
     .load_pass(load_pass),
     .load_time(load_time),
     .load_desc(load_desc),
+    .late_valid(late_valid),
     .discard_valid(discard_valid),
     .discard_queue(discard_queue),
     .discard_slot(discard_slot),
@@ -302,7 +308,7 @@
       drop_valid <= drop_stage_valid;
       drop_residence_valid <= discard_valid;
       evt_pass <= release_stage_valid;
-      evt_discard <= 2'(drop_stage_valid) + 2'(discard_valid);
+      evt_discard <= 2'(drop_stage_valid) + 2'(late_valid);
     end
     rel_desc <= release_stage_desc;
     drop_desc <= drop_stage_desc;
