--- a/rtl/rsq_resequencer.sv
+++ b/rtl/rsq_resequencer.sv
@@ -704,6 +704,7 @@
   end
 
   // phase 0: counters
+  // Frames accepted wrap; skips, late drops and duplicate drops stop at 255.
   always_ff @(posedge clk) begin
     if (core_reset) begin
       w3_write <= 1'b0;
@@ -737,13 +738,19 @@
           w3_value[7:0] <= result_counters[7:0] + 8'd1;
         end
         ACTION_RUN: begin
-          w3_value[15:8] <= result_counters[15:8] + 8'd1;
+          if (result_counters[15:8] != 8'hff) begin
+            w3_value[15:8] <= result_counters[15:8] + 8'd1;
+          end
         end
         ACTION_LATE: begin
-          w3_value[23:16] <= result_counters[23:16] + 8'd1;
+          if (result_counters[23:16] != 8'hff) begin
+            w3_value[23:16] <= result_counters[23:16] + 8'd1;
+          end
         end
         ACTION_DUPLICATE: begin
-          w3_value[31:24] <= result_counters[31:24] + 8'd1;
+          if (result_counters[31:24] != 8'hff) begin
+            w3_value[31:24] <= result_counters[31:24] + 8'd1;
+          end
         end
         default: begin
           w3_value <= result_counters;
--- a/rtl/rsq_registers.sv
+++ b/rtl/rsq_registers.sv
@@ -44,7 +44,7 @@
 
   import rsq_pkg::*;
 
-  localparam logic [31:0] DEVICE_ID = 32'h52535130;
+  localparam logic [31:0] DEVICE_ID = 32'h52535131;
   localparam logic [8:0] LOW_WATER_RESET = 9'd16;
   localparam logic [8:0] WINDOW_WORDS = 9'(4 * CONTEXTS);
 
