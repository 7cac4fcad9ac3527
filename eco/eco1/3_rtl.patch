Priority issue in the scheduler: flagged candidates that have not started
go ahead of the others, in arrival order within each group, and a
candidate starts only in a round that takes its first zoom job.

diff --git a/rtl/scheduler.sv b/rtl/scheduler.sv
index f946547..51d42fd 100644
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -241,6 +241,8 @@ module scheduler #(
   logic [4:0]            plan_finished_cand;
   logic [CANDIDATES-1:0] plan_split_taken;
 
+  logic [CANDIDATES-1:0] eligible_base;
+  logic [CANDIDATES-1:0] eligible_priority;
   logic [CANDIDATES-1:0] eligible;
   logic                  next_valid;
   logic [4:0]            next_index;
@@ -283,11 +285,14 @@ module scheduler #(
   assign split_ready = entry_zoomed & entry_peak & ~entry_split;
   assign split_due   = |(entry_zoomed & ~entry_peak & ~entry_split);
 
-  // Candidates start their zoom jobs in find-first order over this vector.
-  assign eligible     = entry_valid & ~entry_started;
-  assign next_valid_d = |eligible;
-  assign next_index_d = first_index(eligible);
-  assign next_changed = next_valid_d != next_valid || (next_valid_d && next_index_d != next_index);
+  // Candidates start their zoom jobs in find-first order over this vector,
+  // flagged ones ahead of the rest.
+  assign eligible_base     = entry_valid & ~entry_started;
+  assign eligible_priority = eligible_base & entry_priority;
+  assign eligible          = |eligible_priority ? eligible_priority : eligible_base;
+  assign next_valid_d      = |eligible;
+  assign next_index_d      = first_index(eligible);
+  assign next_changed      = next_valid_d != next_valid || (next_valid_d && next_index_d != next_index);
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
@@ -413,10 +418,15 @@ module scheduler #(
       if (take_cur && plan_cur_m == M_LAST) begin
         plan_finished      <= 1'b1;
         plan_finished_cand <= plan_cur_cand;
+        // The next candidate to start follows in the next lane. It starts
+        // only in a round that takes its first zoom job, so after the
+        // round's last lane the cursor is left empty and a later round
+        // chooses again.
         if (next_valid && !plan_next_used) begin
           plan_cur_cand  <= next_index;
           plan_cur_m     <= M_FIRST;
-          plan_next_used <= 1'b1;
+          plan_next_used <= plan_lane != LANE_INDEX'(LANES - 1);
+          plan_cur_valid <= plan_lane != LANE_INDEX'(LANES - 1);
         end else begin
           plan_cur_valid <= 1'b0;
         end
