diff -ru a/rtl/crochet_rsq.sv b/rtl/crochet_rsq.sv
--- a/rtl/crochet_rsq.sv	2026-12-25 19:33:04.457752851 +0000
+++ b/rtl/crochet_rsq.sv	2026-12-25 19:33:09.433362016 +0000
@@ -352,6 +352,7 @@
   logic [31:0] register_read_data;
   logic [8:0]  low_water;
   logic        hold_under_pressure;
+  logic        euro_tick;
   logic        release_valid;
   logic        release_ready;
   logic [7:0]  release_head;
@@ -400,6 +401,7 @@
     .free_pages               (free_pages),
     .low_water                (low_water),
     .hold_under_pressure      (hold_under_pressure),
+    .euro_tick                (euro_tick),
     .release_valid            (release_valid),
     .release_ready            (release_ready),
     .release_head             (release_head),
@@ -523,6 +525,7 @@
     .frames_in_flight          (frames_in_flight),
     .low_water                 (low_water),
     .hold_under_pressure       (hold_under_pressure),
+    .euro_tick                 (euro_tick),
     .register_valid            (register_valid),
     .register_write            (register_write),
     .register_addr             (register_addr),
diff -ru a/rtl/rsq_pkg.sv b/rtl/rsq_pkg.sv
--- a/rtl/rsq_pkg.sv	2026-12-25 19:33:04.458332168 +0000
+++ b/rtl/rsq_pkg.sv	2026-12-25 19:33:11.994403831 +0000
@@ -19,8 +19,10 @@
   // resequencing window
   localparam int WINDOW_SLOTS = 32;
 
-  // skew timer tick of 100 us at 85.77 MHz
+  // skew timer ticks of 100 us at 85.77 and 111.232 MHz
   localparam int TICK_CYCLES = 8577;
+  localparam int TICK_LONG_CYCLES = 11123;
+  localparam logic [13:0] TICK_LONG_START = 14'(16384 + TICK_CYCLES - TICK_LONG_CYCLES);
 
   // MAC header
   localparam logic [1:0] FC_TYPE_PACKET = 2'b00;
diff -ru a/rtl/rsq_registers.sv b/rtl/rsq_registers.sv
--- a/rtl/rsq_registers.sv	2026-12-25 19:33:04.458364499 +0000
+++ b/rtl/rsq_registers.sv	2026-12-25 19:33:04.585281928 +0000
@@ -33,6 +33,7 @@
   input  logic [5:0]  frames_in_flight,
   output logic [8:0]  low_water,
   output logic        hold_under_pressure,
+  output logic        euro_tick,
 
   // context window in the resequencer
   output logic        register_valid,
@@ -45,7 +46,7 @@
 
   import rsq_pkg::*;
 
-  localparam logic [31:0] DEVICE_ID = 32'h52535132;
+  localparam logic [31:0] DEVICE_ID = 32'h52535133;
   localparam logic [8:0] LOW_WATER_RESET = 9'd16;
   localparam logic [8:0] WINDOW_WORDS = 9'(4 * CONTEXTS);
 
@@ -218,7 +219,7 @@
       local_read_data = DEVICE_ID;
     end
     if (decode_control) begin
-      local_read_data = {hold_under_pressure, 22'd0, low_water};
+      local_read_data = {hold_under_pressure, euro_tick, 21'd0, low_water};
     end
     if (decode_status) begin
       local_read_data = {10'd0, frames_in_flight, 7'd0, free_pages};
@@ -268,6 +269,15 @@
     end
   end
 
+  // EuroDOCSIS tick select
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      euro_tick <= 1'b0;
+    end else if (state == ACCESS_RESULT && decode_control && access_write) begin
+      euro_tick <= access_data[30];
+    end
+  end
+
   // access sequence
   // A ring reset seen during an access lets it finish whole and then drops
   // the acknowledge, and a new access starts only after the request was seen
diff -ru a/rtl/rsq_resequencer.sv b/rtl/rsq_resequencer.sv
--- a/rtl/rsq_resequencer.sv	2026-12-25 19:33:04.458438828 +0000
+++ b/rtl/rsq_resequencer.sv	2026-12-25 19:33:09.434101503 +0000
@@ -32,6 +32,7 @@
   input  logic [8:0]  free_pages,
   input  logic [8:0]  low_water,
   input  logic        hold_under_pressure,
+  input  logic        euro_tick,
 
   // release queue
   output logic        release_valid,
@@ -340,6 +341,7 @@
     .free_pages            (free_pages),
     .low_water             (low_water),
     .hold_under_pressure   (hold_under_pressure),
+    .euro_tick             (euro_tick),
     .timeout_write_request (timeout_write_request),
     .timeout_write_context (register_index),
     .timeout_write_value   (timeout_write_value),
diff -ru a/rtl/rsq_skew_timer.sv b/rtl/rsq_skew_timer.sv
--- a/rtl/rsq_skew_timer.sv	2026-12-25 19:33:04.458733792 +0000
+++ b/rtl/rsq_skew_timer.sv	2026-12-25 19:33:09.434620457 +0000
@@ -10,6 +10,7 @@
   input  logic [8:0]  free_pages,
   input  logic [8:0]  low_water,
   input  logic        hold_under_pressure,
+  input  logic        euro_tick,
 
   // timeout write from the register port
   input  logic        timeout_write_request,
@@ -35,19 +36,31 @@
   import rsq_pkg::*;
 
   // 100 us tick
+  // With the EuroDOCSIS select set, a tick restarts the count at
+  // TICK_LONG_START instead of 0, so it wraps through 16,383 and the next
+  // tick comes TICK_LONG_CYCLES later. The restart value is or'ed onto the
+  // count's next state, which is 0 whenever tick is set, so the change moves
+  // only the D pins of the bits set in TICK_LONG_START.
   logic [13:0] tick_count;
+  logic [13:0] tick_count_next;
   logic        tick;
+  logic        tick_long;
 
   assign tick = tick_count == 14'(TICK_CYCLES - 1);
+  assign tick_long = tick && euro_tick && !core_reset;
 
-  always_ff @(posedge clk) begin
+  always_comb begin
     if (core_reset || tick) begin
-      tick_count <= '0;
+      tick_count_next = '0;
     end else begin
-      tick_count <= tick_count + 14'd1;
+      tick_count_next = tick_count + 14'd1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    tick_count <= tick_count_next | (tick_long ? TICK_LONG_START : 14'd0);
+  end
+
   // choose the next visit in phase 3
   logic [5:0] sweep_context;
   logic       tick_pending;
