--- a/rtl/cw_canceller.sv
+++ b/rtl/cw_canceller.sv
@@ -392,11 +392,35 @@
     end
   end
 
+  // c3 smoothed updates
+  // s follows the updates with a one-pole filter of 1/8 and holds eight times
+  // their mean, so it stays within 24 bits for any 21-bit update and needs no
+  // saturation
+  logic signed [23:0] smooth_i;
+  logic signed [23:0] smooth_q;
+  logic signed [24:0] smooth_sum_i;
+  logic signed [24:0] smooth_sum_q;
+
+  assign smooth_sum_i = 25'(smooth_i) + 25'(c2_i) - 25'(smooth_i >>> 3);
+  assign smooth_sum_q = 25'(smooth_q) + 25'(c2_q) - 25'(smooth_q >>> 3);
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      smooth_i <= '0;
+      smooth_q <= '0;
+    end else if (clear_weights) begin
+      smooth_i <= '0;
+      smooth_q <= '0;
+    end else if (weight_update) begin
+      smooth_i <= smooth_sum_i[23:0];
+      smooth_q <= smooth_sum_q[23:0];
+    end
+  end
+
   // c3 lead weights for the regenerator
-  // the regenerator takes the weights four updates ahead of the loop, w + 4 c
-  // after the update w + c, which makes up for the delay of the loop: the
-  // weights then ripple less at the frequencies of tones that no canceller
-  // takes, and such a tone is not raised
+  // the regenerator takes w + 4 c + s / 2 with s before this update, the
+  // weights ahead of the loop by its delay plus half the smoothed updates,
+  // so that a free tone between two cancellers is not raised
   logic signed [WEIGHT_BITS-1:0] lead_i;
   logic signed [WEIGHT_BITS-1:0] lead_q;
   logic signed [WEIGHT_BITS+1:0] lead_sum_i;
@@ -404,8 +428,8 @@
   logic signed [WEIGHT_BITS-1:0] lead_next_i;
   logic signed [WEIGHT_BITS-1:0] lead_next_q;
 
-  assign lead_sum_i = 27'(weight_i_full) + 27'(c2_i) + (27'(c2_i) <<< 2);
-  assign lead_sum_q = 27'(weight_q_full) + 27'(c2_q) + (27'(c2_q) <<< 2);
+  assign lead_sum_i = 27'(weight_i_full) + (27'(c2_i) <<< 2) + 27'(smooth_i >>> 1);
+  assign lead_sum_q = 27'(weight_q_full) + (27'(c2_q) <<< 2) + 27'(smooth_q >>> 1);
   assign lead_next_i = (lead_sum_i[WEIGHT_BITS+1:WEIGHT_BITS-1] == {3{lead_sum_i[WEIGHT_BITS+1]}}) ? lead_sum_i[WEIGHT_BITS-1:0] : lead_sum_i[WEIGHT_BITS+1] ? WEIGHT_MIN : WEIGHT_MAX;
   assign lead_next_q = (lead_sum_q[WEIGHT_BITS+1:WEIGHT_BITS-1] == {3{lead_sum_q[WEIGHT_BITS+1]}}) ? lead_sum_q[WEIGHT_BITS-1:0] : lead_sum_q[WEIGHT_BITS+1] ? WEIGHT_MIN : WEIGHT_MAX;
 
