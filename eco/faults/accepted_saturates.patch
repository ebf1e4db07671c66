deliberate test bug: frames accepted (bits 7:0 of context word 3) stops at 255
like skips, late drops and duplicate drops, instead of wrapping from 255 to 0.
It patches the RTL of revision 1's copy that make eco-copy writes in
build/eco/rev1, which the bench of eco/design.json simulates; the bench's
counter_limits run must fail.

--- a/build/eco/rev1/rtl/rsq_resequencer.sv
+++ b/build/eco/rev1/rtl/rsq_resequencer.sv
@@ -730,12 +730,14 @@
         ACTION_RESTART: begin
           if (result_fresh) begin
             w3_value <= 32'd1;
-          end else begin
+          end else if (result_counters[7:0] != 8'hff) begin
             w3_value[7:0] <= result_counters[7:0] + 8'd1;
           end
         end
         ACTION_DIRECT, ACTION_JOIN, ACTION_HOLD: begin
-          w3_value[7:0] <= result_counters[7:0] + 8'd1;
+          if (result_counters[7:0] != 8'hff) begin
+            w3_value[7:0] <= result_counters[7:0] + 8'd1;
+          end
         end
         ACTION_RUN: begin
           if (result_counters[15:8] != 8'hff) begin
