deliberate test bug: the skew timer ignores the EuroDOCSIS select (CONTROL
bit 30), so every tick restarts the count at 0 and lasts 8,577 cycles, as in
revision 2. It patches the RTL of revision 3's copy that make eco-copy writes
in build/eco/rev3, which the bench of eco/design.json simulates; the bench's
timeouts run must fail.

--- a/build/eco/rev3/rtl/rsq_skew_timer.sv
+++ b/build/eco/rev3/rtl/rsq_skew_timer.sv
@@ -58,7 +58,7 @@
   end
 
   always_ff @(posedge clk) begin
-    tick_count <= tick_count_next | (tick_long ? TICK_LONG_START : 14'd0);
+    tick_count <= tick_count_next;
   end
 
   // choose the next visit in phase 3
