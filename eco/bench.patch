diff -ru a/tb/crochet_rsq_tb.sv b/tb/crochet_rsq_tb.sv
--- a/tb/crochet_rsq_tb.sv	2026-12-25 19:42:16.865440303 +0000
+++ b/tb/crochet_rsq_tb.sv	2026-12-25 20:02:39.292326375 +0000
@@ -165,6 +165,28 @@
     end
   end
 
+  // Skew timer count as the specification gives it, followed from the core
+  // reset. The core reset register holds at each edge the sample of
+  // rst_core_n taken at the edge before. tick_long is CONTROL bit 30 as the
+  // bench last wrote it, and the cases write it far from a tick.
+  localparam int TICK_COUNT_WRAP = 16384;
+  int     tick_count = 0;
+  bit     tick_long = 1'b0;
+  longint tick_edges [$];
+
+  function automatic void tick_follow();
+    if (!reset_sampled_high) begin
+      tick_count = 0;
+      tick_long = 1'b0;
+      tick_edges.delete();
+    end else if (tick_count == TICK_CYCLES - 1) begin
+      tick_edges.push_back(core_edge);
+      tick_count = tick_long ? TICK_LONG_START : 0;
+    end else begin
+      tick_count = (tick_count + 1) % TICK_COUNT_WRAP;
+    end
+  endfunction
+
   // Capture everything that the coming edge samples, before the edge.
   function automatic void core_sample();
     core_edge++;
@@ -177,6 +199,7 @@
     if (rst_core_n !== 1'b1 && (reset_sampled_high || reset_low_edge < 0)) begin
       reset_low_edge = core_edge;
     end
+    tick_follow();
     reset_sampled_high = (rst_core_n === 1'b1);
     if (!reset_sampled_high) lane_garbage_saw_reset = 1'b1;
     quarter_edge_now = (((core_edge - e0_edge) % 4) + 4) % 4 == 0;
@@ -806,6 +829,12 @@
         break;
       end
     end
+
+    // follow the tick length
+    if (answered && frame[63:56] == 8'd0 && frame[55] && frame[47:32] == REG_CONTROL &&
+        reply[49:48] == RING_DONE) begin
+      tick_long = frame[30];
+    end
   endtask
 
   // Access a register of this node; returns the status.
@@ -897,8 +926,9 @@
   // ---------------------------------------------------------------------
   // Directed cases from the reference model
 
-  // Case files written by the model; the bench runs from the project's root
-  localparam string CASES = "tests/cases";
+  // Case files of revision 3's copy, written by its own model; the bench runs
+  // from the project's root
+  localparam string CASES = "build/eco/rev3/tests/cases";
 
   int case_frame [int];
 
@@ -1156,7 +1186,7 @@
         "ticks": begin
           count = $sscanf(line, "%s %d", keyword, value);
           wait_lanes_idle();
-          wait_core_ring_held(value * TICK_CYCLES);
+          wait_core_ring_held(value * (tick_long ? TICK_LONG_CYCLES : TICK_CYCLES));
         end
         "ready": begin
           count = $sscanf(line, "%s %s", keyword, ready_name);
@@ -2981,24 +3011,29 @@
   // A sweep visits each of the 50 contexts in a slot of four cycles.
   localparam int SWEEP_CYCLES = 200;
 
-  // Bit 31 of CONTROL reads back as written, bits 30:9 read 0, and a core
-  // reset clears it with the mark, while a ring reset alone leaves both.
-  task automatic run_hold_register();
+  // Bits 31 and 30 of CONTROL read back as written, bits 29:9 read 0, and a
+  // core reset clears both with the mark, while a ring reset alone leaves
+  // them.
+  task automatic run_control_register();
     logic [31:0] data;
     logic [63:0] reply;
     bit answered;
-    note("hold under pressure: read-back of CONTROL bit 31 and its resets");
+    note("CONTROL: read-back of bits 31 and 30 and their resets");
     ring_write(REG_CONTROL, 32'hfffffeab);
-    ring_check(REG_CONTROL, CONTROL_HOLD | 32'h0ab, 32'hffffffff, "CONTROL after writing fffffeab");
+    ring_check(REG_CONTROL, CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0ab, 32'hffffffff,
+               "CONTROL after writing fffffeab");
     ring_write(REG_CONTROL, 32'h7ffffe55);
-    ring_check(REG_CONTROL, 32'h055, 32'hffffffff, "CONTROL after writing 7ffffe55");
+    ring_check(REG_CONTROL, CONTROL_EURO_TICK | 32'h055, 32'hffffffff, "CONTROL after writing 7ffffe55");
+    ring_write(REG_CONTROL, 32'hbffffe3c);
+    ring_check(REG_CONTROL, CONTROL_HOLD | 32'h03c, 32'hffffffff, "CONTROL after writing bffffe3c");
 
-    ring_write(REG_CONTROL, CONTROL_HOLD | 32'h0cd);
+    ring_write(REG_CONTROL, CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0cd);
     ring_reset_pulse(4, 13.0, 1'b1, ring_frame(8'd0, 1'b0, REG_CONTROL, 32'h0));
     ring_wait_reply(reply, answered, 200);
-    if (!answered || reply[49:48] != RING_DONE || reply[31:0] != (CONTROL_HOLD | 32'h0cd)) begin
+    if (!answered || reply[49:48] != RING_DONE ||
+        reply[31:0] != (CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0cd)) begin
       fail($sformatf("CONTROL after a ring reset: answered %0d, reply %016h, expected data %08h",
-                     answered, reply, CONTROL_HOLD | 32'h0cd));
+                     answered, reply, CONTROL_HOLD | CONTROL_EURO_TICK | 32'h0cd));
     end
 
     core_reset(16);
@@ -3265,6 +3300,128 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // EuroDOCSIS tick (revision 3)
+
+  // Two flows on contexts 2 and 3 with a timeout of one tick. A held frame is
+  // skipped by the aging sweep of the second tick after its hold began, so
+  // its first word at egress dates that tick within one sweep and the way
+  // through egress. Every hold begins at least a sweep from a tick, so the
+  // first tick after it is certain.
+  localparam int EURO_CONTEXT = 2;
+  localparam logic [19:0] EURO_DSID = 20'h3d200;
+  localparam int EURO_FIRST = 600;
+  localparam int EURO_LATENCY = 200;
+  // counts at which the bit is set mid-tick, a hold begins early in a long
+  // tick, and the bit is cleared with the count above 8,576
+  localparam int EURO_SET_COUNT = 4000;
+  localparam int EURO_HOLD_COUNT = TICK_LONG_START + 1000;
+  localparam int EURO_CLEAR_COUNT = TICK_LONG_START + 700;
+
+  int euro_next [2];
+
+  function automatic int euro_send(int flow, int ahead);
+    int id;
+    id = new_frame(flow, KIND_DS, EURO_DSID + 20'(flow), 16'(euro_next[flow] + ahead), 1'b0,
+                   3'(flow), PDU_MIN_BYTES);
+    frames[id].expect_delivery = 1'b1;
+    send_frame(id, flow);
+    return id;
+  endfunction
+
+  // Hold the flow's next frame but one; the skip passes the missing number.
+  function automatic int euro_hold(int flow);
+    int id;
+    id = euro_send(flow, 1);
+    euro_next[flow] += 2;
+    return id;
+  endfunction
+
+  task automatic wait_tick_count(int count);
+    while (tick_count != count) @(posedge clk_core);
+  endtask
+
+  // The n-th tick edge after the given edge, or -1 before it comes
+  function automatic longint tick_after(longint since, int n);
+    foreach (tick_edges[index]) begin
+      if (tick_edges[index] > since) begin
+        if (index + n - 1 < tick_edges.size()) return tick_edges[index + n - 1];
+        return -1;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Wait for the skip of a held frame and date it from the second tick after
+  // the hold.
+  task automatic euro_skip(int id, string when);
+    longint hold;
+    longint first;
+    longint lapse;
+    longint offset;
+    hold = frames[id].end_edge;
+    lapse = -1;
+    while (lapse < 0 || (frames[id].delivered == 0 &&
+                         core_edge <= lapse + SWEEP_CYCLES + EURO_LATENCY)) begin
+      @(posedge clk_core);
+      lapse = tick_after(hold, 2);
+    end
+    first = tick_after(hold, 1);
+    if (frames[id].delivered == 0) begin
+      fail($sformatf("%s: the held frame of context %0d was not skipped within %0d cycles of the tick at edge %0d",
+                     when, EURO_CONTEXT + frames[id].lane, SWEEP_CYCLES + EURO_LATENCY, lapse));
+      return;
+    end
+    offset = frames[id].first_word_edge - lapse;
+    if (offset < 0) begin
+      fail($sformatf("%s: the held frame of context %0d left egress %0d cycles before the tick at edge %0d, which ends a tick of %0d cycles",
+                     when, EURO_CONTEXT + frames[id].lane, -offset, lapse, lapse - first));
+    end else begin
+      note($sformatf("%s: hold %0d cycles before a tick, skip left egress %0d cycles after the next, which ends a tick of %0d cycles",
+                     when, first - hold, offset, lapse - first));
+    end
+  endtask
+
+  // Bit 30 set mid-tick ends the present tick after 8,577 cycles and gives
+  // 11,123 from then on. Cleared with the count above 8,576, it lets the
+  // present tick run to 11,123 cycles, and the next one has 8,577.
+  task automatic run_euro_tick();
+    int ids [2];
+    logic [31:0] data;
+    flow_order_check = 1'b1;
+    ready_mode = READY_HIGH;
+
+    // start the count at a core reset
+    note("EuroDOCSIS tick: skips of a one-tick timeout dated from the ticks");
+    core_reset(16);
+    ring_read_ready(REG_ID, data);
+    foreach (ids[flow]) begin
+      program_context(EURO_CONTEXT + flow, EURO_DSID + 20'(flow), 1);
+      euro_next[flow] = EURO_FIRST;
+      ids[flow] = euro_send(flow, 0);
+      euro_next[flow]++;
+    end
+    foreach (ids[flow]) wait_delivered(ids[flow], 4000);
+
+    // set the bit mid-tick and hold both flows, a long tick apart
+    wait_tick_count(EURO_SET_COUNT);
+    ring_write(REG_CONTROL, CONTROL_EURO_TICK | 32'(CONTROL_RESET_LOW_WATER));
+    ids[0] = euro_hold(0);
+    wait_tick_count(EURO_HOLD_COUNT);
+    ids[1] = euro_hold(1);
+    euro_skip(ids[0], "bit 30 set mid-tick");
+
+    // clear the bit early in a long tick, then hold the first flow again
+    wait_tick_count(EURO_CLEAR_COUNT);
+    ring_write(REG_CONTROL, 32'(CONTROL_RESET_LOW_WATER));
+    ids[0] = euro_hold(0);
+    euro_skip(ids[1], "bit 30 set, cleared with the count above 8,576");
+    euro_skip(ids[0], "bit 30 cleared");
+
+    wait_egress_idle(200, 20000);
+    check_no_leak("after the EuroDOCSIS tick");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run control
 
   initial begin
@@ -3328,13 +3485,14 @@
       "ordering": run_case_file({CASES, "/ordering.txt"});
       "registers": begin
         run_case_file({CASES, "/registers.txt"});
-        run_hold_register();
+        run_control_register();
       end
       "scan_ring": run_scan_ring();
       "timeouts": begin
         run_case_file({CASES, "/timeouts.txt"});
         run_pressure_mark();
         run_hold_fill();
+        run_euro_tick();
       end
       "counter_limits": run_counter_limits();
       default: fail($sformatf("unknown test %s", test_name));
diff -ru a/tb/rsq_bench_pkg.sv b/tb/rsq_bench_pkg.sv
--- a/tb/rsq_bench_pkg.sv	2026-12-25 19:42:16.865690322 +0000
+++ b/tb/rsq_bench_pkg.sv	2026-12-25 19:50:25.482270450 +0000
@@ -7,6 +7,8 @@
   localparam int PAGES = 256;
   localparam int PAGE_BYTES = 32;
   localparam int TICK_CYCLES = 8577;
+  localparam int TICK_LONG_CYCLES = 11123;
+  localparam int TICK_LONG_START = 16384 + TICK_CYCLES - TICK_LONG_CYCLES;
   localparam int WINDOW_SLOTS = 32;
   localparam int PDU_MIN_BYTES = 18;
   localparam int PDU_MAX_BYTES = 1522;
@@ -22,11 +24,13 @@
   localparam logic [15:0] REG_UNMATCHED = 16'h0080;
   localparam logic [15:0] REG_EGRESS_FRAMES = 16'h0081;
   localparam logic [15:0] REG_CONTEXT_BASE = 16'h0100;
-  // revision 2 ("RSQ2"); revision 1, Releases 1.1 to 1.3, read 32'h52535131
-  // and revision 0, Release 1.0, 32'h52535130
-  localparam logic [31:0] ID_VALUE = 32'h52535132;
+  // revision 3 ("RSQ3"); revision 2, Releases 1.4 and 1.5, read
+  // 32'h52535132, revision 1, Releases 1.1 to 1.3, 32'h52535131 and
+  // revision 0, Release 1.0, 32'h52535130
+  localparam logic [31:0] ID_VALUE = 32'h52535133;
   localparam int CONTROL_RESET_LOW_WATER = 16;
   localparam logic [31:0] CONTROL_HOLD = 32'h80000000;
+  localparam logic [31:0] CONTROL_EURO_TICK = 32'h40000000;
 
   // lane counter offsets
   localparam int LANE_GOOD = 0;
