Release 2.2: the count of a field's flagged points in bits 63:58 of its second summary word, and REVISION 0x0202, applied after eco/release_2_1.patch

--- a/rtl/sea.sv
+++ b/rtl/sea.sv
@@ -1,7 +1,7 @@
 // Gladewater-SEA synchronization error analyzer
 
 module sea #(
-  parameter logic [15:0] REVISION = 16'h0201
+  parameter logic [15:0] REVISION = 16'h0202
 ) (
   input  logic         clk,
   input  logic         rst_n,
--- a/rtl/sea_post.sv
+++ b/rtl/sea_post.sv
@@ -119,6 +119,12 @@
   logic [2:0][2:0]  point_flags;
   logic         update;
 
+  // Flagged points of the field
+  logic         point_flagged;
+  logic         flag_point_q;
+  logic         flag_update_q;
+  logic [5:0]   flagged_count_q;
+
   // Output words
   logic         push;
   logic         push_effective;
@@ -462,6 +468,32 @@
     end
   end
 
+  // Count the field's points that raised a limit flag, saturating at 63
+  // The count is taken one enabled edge after the field update, from the point's flag terms and the
+  // update held in two registers, and is first read two enabled edges after the update, by the
+  // second summary word at step 26 or at step 1 of the next point. The three registers hold while
+  // stall_post is high, as every register of the lane does, and point_q still holds the counted
+  // point at the count's edge, since the lane takes the next point at that edge at the earliest.
+  assign point_flagged = |point_flags;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_point_q <= 1'b0;
+      flag_update_q <= 1'b0;
+      flagged_count_q <= 6'd0;
+    end else if (!stall_post) begin
+      flag_point_q <= point_flagged;
+      flag_update_q <= update;
+      if (flag_update_q) begin
+        if (point_q[POINT_START]) begin
+          flagged_count_q <= {5'd0, flag_point_q};
+        end else if (flag_point_q && (flagged_count_q != 6'd63)) begin
+          flagged_count_q <= flagged_count_q + 6'd1;
+        end
+      end
+    end
+  end
+
   // Form the result words
   assign point_word = {2'd0, msd_q[2], ma_q[2][13], ma_q[2][13], ma_q[2],
                        2'd0, msd_q[1], ma_q[1][13], ma_q[1][13], ma_q[1],
@@ -475,7 +507,7 @@
                       {2{min_ma_q[0][13]}}, min_ma_q[0]};
 
   assign summary_2 = {2'd2, 6'd0, count_q,
-                      6'd0, restart_summary, flags_q[2], flags_q[1], flags_q[0],
+                      flagged_count_q, restart_summary, flags_q[2], flags_q[1], flags_q[0],
                       2'd0, max_msd_q[2],
                       2'd0, max_msd_q[1],
                       2'd0, max_msd_q[0]};
