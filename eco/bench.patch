--- a/tb/rsq_bench_pkg.sv
+++ b/tb/rsq_bench_pkg.sv
@@ -22,7 +22,8 @@
   localparam logic [15:0] REG_UNMATCHED = 16'h0080;
   localparam logic [15:0] REG_EGRESS_FRAMES = 16'h0081;
   localparam logic [15:0] REG_CONTEXT_BASE = 16'h0100;
-  localparam logic [31:0] ID_VALUE = 32'h52535130;
+  // revision 1 ("RSQ1"); revision 0, Release 1.0, read 32'h52535130
+  localparam logic [31:0] ID_VALUE = 32'h52535131;
   localparam int CONTROL_RESET_LOW_WATER = 16;
 
   // lane counter offsets
--- a/tb/crochet_rsq_tb.sv
+++ b/tb/crochet_rsq_tb.sv
@@ -852,6 +852,10 @@
   // ---------------------------------------------------------------------
   // Directed cases from the reference model
 
+  // Case files of revision 1's copy, written by its own model; the bench runs
+  // from the project's root
+  localparam string CASES = "build/eco/rev1/tests/cases";
+
   int case_frame [int];
 
   task automatic check_arrivals(int limit_cycles, string case_name);
@@ -2451,6 +2455,327 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Test: counter_limits (revision 1)
+
+  // Context word 3 of revision 1: frames accepted (bits 7:0) wraps from 255
+  // to 0, while skips (15:8), late drops (23:16) and duplicate drops (31:24)
+  // stop at 255 and keep it. Three contexts each take one stopping count
+  // through 254, 255 and 255 while their other counts go on counting. The
+  // first then takes its other stopping counts to 255 and frames accepted
+  // from 255 to 0, while all three stay at 255.
+  //
+  // Skips come from page pressure: with the low-water mark above the free
+  // pages, a held flow is skipped at the timer's visit, so a frame held after
+  // a gap gives one skip. The visit after a skip finds that the walk end has
+  // moved and only clears that mark, so each skip takes two visits. Sweeps
+  // visit a context every CONTEXTS slots, and a rewrite of word 1 with the
+  // same timeout brings its next visit forward (see Skew timer). Late drops
+  // are frames far behind the walk end, and duplicate drops are copies of a
+  // held frame, sent with the mark at its reset value so that nothing is
+  // skipped under them. The expected counts follow the rules above and are
+  // read through the ring only at the points that matter.
+
+  localparam int LIMIT_CONTEXTS = 3;
+  localparam int LIMIT_SKIPS = 0;       // the context that stops its skips, then wraps
+  localparam int LIMIT_LATE = 1;        // the context that stops its late drops
+  localparam int LIMIT_DUPLICATES = 2;  // the context that stops its duplicate drops
+  localparam int LIMIT_TIMEOUT = 100;   // ticks, so that no wait lapses in the run
+  localparam logic [31:0] LIMIT_PRESSURE = 32'h100;  // above every free page count
+  localparam int LIMIT_HELD = 14;       // held frames at most, each within 29 of W
+
+  int          limit_index [LIMIT_CONTEXTS] = '{9, 27, 44};
+  logic [19:0] limit_dsid [LIMIT_CONTEXTS] = '{20'h3c009, 20'h3c027, 20'h3c044};
+  int          limit_first [LIMIT_CONTEXTS] = '{65500, 1000, 40000};
+  int          limit_last [LIMIT_CONTEXTS];        // last number sent in order or held
+  int          limit_late_id [LIMIT_CONTEXTS];     // frame far behind, sent again for each late drop
+  int          limit_accepted [LIMIT_CONTEXTS];    // expected counts of word 3
+  int          limit_skips [LIMIT_CONTEXTS];
+  int          limit_late [LIMIT_CONTEXTS];
+  int          limit_duplicates [LIMIT_CONTEXTS];
+
+  // one more event of a count that stops at 255
+  function automatic int limit_stop(int count);
+    return (count < 255) ? count + 1 : 255;
+  endfunction
+
+  function automatic logic [31:0] limit_word(int index);
+    return {8'(limit_duplicates[index]), 8'(limit_late[index]), 8'(limit_skips[index]),
+            8'(limit_accepted[index])};
+  endfunction
+
+  function automatic logic [15:0] limit_address(int index, int word);
+    return REG_CONTEXT_BASE + 16'(4 * limit_index[index] + word);
+  endfunction
+
+  // First frame of the fresh context: released, and word 3 reads one frame
+  // accepted and no other event.
+  function automatic int limit_start(int index, int lane);
+    int id;
+    id = new_frame(lane, KIND_DS, limit_dsid[index], 16'(limit_first[index]), 1'b0,
+                   3'(index), PDU_MIN_BYTES);
+    frames[id].expect_delivery = 1'b1;
+    send_frame(id, lane);
+    limit_last[index] = limit_first[index];
+    limit_accepted[index] = 1;
+    limit_skips[index] = 0;
+    limit_late[index] = 0;
+    limit_duplicates[index] = 0;
+    limit_late_id[index] = new_frame(lane, KIND_DS, limit_dsid[index],
+                                     16'(limit_first[index] - 2000), 1'b0, 3'(index),
+                                     PDU_MIN_BYTES);
+    frames[limit_late_id[index]].deliberate_drop = 1'b1;
+    return id;
+  endfunction
+
+  // The next number in order: frames accepted, whether it is released at
+  // once, joins the walk or waits for a frame on another lane.
+  function automatic int limit_in_order(int index, int lane);
+    int id;
+    limit_last[index] = (limit_last[index] + 1) & 16'hffff;
+    id = new_frame(lane, KIND_DS, limit_dsid[index], 16'(limit_last[index]), 1'b0,
+                   3'(index), PDU_MIN_BYTES);
+    frames[id].expect_delivery = 1'b1;
+    send_frame(id, lane);
+    limit_accepted[index] = (limit_accepted[index] + 1) % 256;
+    return id;
+  endfunction
+
+  // A frame after a gap: held (frames accepted), and skipped once the mark
+  // is above the free pages (skips). Nothing fills the gaps.
+  function automatic int limit_hold(int index, int lane);
+    int id;
+    limit_last[index] = (limit_last[index] + 2) & 16'hffff;
+    id = new_frame(lane, KIND_DS, limit_dsid[index], 16'(limit_last[index]), 1'b0,
+                   3'(index), PDU_MIN_BYTES);
+    frames[id].expect_delivery = 1'b1;
+    send_frame(id, lane);
+    limit_accepted[index] = (limit_accepted[index] + 1) % 256;
+    limit_skips[index] = limit_stop(limit_skips[index]);
+    return id;
+  endfunction
+
+  // A copy of a held frame: a duplicate drop. Whichever copy comes first is
+  // the one held, so copies may run on any lane.
+  function automatic void limit_copy(int index, int id, int lane);
+    send_frame(id, lane);
+    limit_duplicates[index] = limit_stop(limit_duplicates[index]);
+  endfunction
+
+  function automatic void limit_behind(int index, int lane);
+    send_frame(limit_late_id[index], lane);
+    limit_late[index] = limit_stop(limit_late[index]);
+  endfunction
+
+  task automatic limit_mark(bit pressure);
+    ring_write(REG_CONTROL, pressure ? LIMIT_PRESSURE : 32'(CONTROL_RESET_LOW_WATER));
+  endtask
+
+  function automatic bit limit_delivered(int ids [$]);
+    foreach (ids[i]) if (frames[ids[i]].delivered == 0) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // With the mark above the free pages, rewrite word 1 of the chosen
+  // contexts in turn until every listed frame has left egress.
+  task automatic limit_visit(int ids [$], bit chosen [LIMIT_CONTEXTS], string when);
+    longint start;
+    int turn;
+    start = core_edge;
+    turn = 0;
+    while (!limit_delivered(ids)) begin
+      if (core_edge - start > 40000) begin
+        fail($sformatf("%s: held frames were not skipped within 40000 cycles", when));
+        return;
+      end
+      if (chosen[turn]) begin
+        ring_write(limit_address(turn, 1), LIMIT_TIMEOUT);
+      end else begin
+        @(posedge clk_core);
+      end
+      turn = (turn + 1) % LIMIT_CONTEXTS;
+    end
+  endtask
+
+  // Hold the given number of frames after gaps on one lane under page
+  // pressure, at most LIMIT_HELD at a time, while the context's word 1 is
+  // rewritten for earlier visits. Every frame is one skip.
+  task automatic limit_skip_run(int index, int count, int lane, int others [$]);
+    int held [$];
+    int last;
+    bit running;
+    bit chosen [LIMIT_CONTEXTS];
+    longint stalled;
+    foreach (chosen[other]) chosen[other] = (other == index);
+    running = 1'b1;
+    last = -1;
+    fork
+      begin
+        for (int frame = 0; frame < count && running; frame++) begin
+          stalled = core_edge;
+          while (held.size() >= LIMIT_HELD && running) begin
+            @(posedge clk_core);
+            while (held.size() > 0 && frames[held[0]].delivered > 0) void'(held.pop_front());
+            if (core_edge - stalled > 40000) begin
+              fail($sformatf("skip run: held frame %0d not skipped within 40000 cycles", held[0]));
+              running = 1'b0;
+            end
+          end
+          last = limit_hold(index, lane);
+          held.push_back(last);
+        end
+        // the frames held before the run are skipped at the sweeps' visits
+        others.push_back(last);
+        stalled = core_edge;
+        while (running && !limit_delivered(others)) begin
+          @(posedge clk_core);
+          if (core_edge - stalled > 40000) begin
+            fail("skip run: held frames not skipped within 40000 cycles");
+            running = 1'b0;
+          end
+        end
+        running = 1'b0;
+      end
+      begin
+        while (running) begin
+          ring_write(limit_address(index, 1), LIMIT_TIMEOUT);
+        end
+      end
+    join
+  endtask
+
+  // One event of every count in each chosen context: with the mark at its
+  // reset value a frame held after a gap (frames accepted), a copy of it
+  // (duplicate) and a frame far behind (late), then with the mark above the
+  // free pages the skip of the held frame.
+  task automatic limit_step(bit chosen [LIMIT_CONTEXTS]);
+    int ids [$];
+    int id;
+    for (int index = 0; index < LIMIT_CONTEXTS; index++) begin
+      if (!chosen[index]) continue;
+      id = limit_hold(index, index);
+      limit_copy(index, id, index);
+      limit_behind(index, index);
+      ids.push_back(id);
+    end
+    wait_lanes_idle();
+    wait_core(100);
+    limit_mark(1'b1);
+    limit_visit(ids, chosen, "step");
+    limit_mark(1'b0);
+  endtask
+
+  // Compare word 3, and word 2's next number and walk length, with the rules.
+  task automatic limit_check(int index, string when);
+    logic [31:0] data;
+    logic [31:0] walk;
+    logic [31:0] want;
+    want = limit_word(index);
+    ring_read(limit_address(index, 3), data);
+    if (data != want) begin
+      fail($sformatf("%s: context %0d word 3 reads %08h (accepted %0d, skips %0d, late %0d, duplicates %0d), expected %08h (accepted %0d, skips %0d, late %0d, duplicates %0d)",
+                     when, limit_index[index], data, data[7:0], data[15:8], data[23:16], data[31:24],
+                     want, want[7:0], want[15:8], want[23:16], want[31:24]));
+    end
+    ring_read(limit_address(index, 2), walk);
+    if (walk[21:0] != {6'd0, 16'(limit_last[index] + 1)}) begin
+      fail($sformatf("%s: context %0d word 2 reads %08h, expected next number %0d and no walk",
+                     when, limit_index[index], walk, 16'(limit_last[index] + 1)));
+    end
+    if (data == want) begin
+      note($sformatf("%s: context %0d word 3 reads %08h (accepted %0d, skips %0d, late %0d, duplicates %0d)",
+                     when, limit_index[index], data, data[7:0], data[15:8], data[23:16], data[31:24]));
+    end
+  endtask
+
+  task automatic run_counter_limits();
+    int ids [$];
+    int id;
+    int lane;
+    int count;
+    bit every [LIMIT_CONTEXTS];
+    bit first_only [LIMIT_CONTEXTS];
+    string when;
+    logic [31:0] data;
+    flow_order_check = 1'b1;
+    ready_mode = READY_HIGH;
+    foreach (every[index]) begin
+      every[index] = 1'b1;
+      first_only[index] = (index == LIMIT_SKIPS);
+    end
+
+    ring_check(REG_ID, ID_VALUE, 32'hffffffff, "identification");
+    for (int index = 0; index < LIMIT_CONTEXTS; index++) begin
+      program_context(limit_index[index], limit_dsid[index], LIMIT_TIMEOUT);
+      ids.push_back(limit_start(index, index));
+    end
+    wait_lanes_idle();
+    foreach (ids[index]) wait_delivered(ids[index], 4000);
+    ids.delete();
+
+    // Mark at its reset value: duplicate drops in bulk for the contexts that
+    // stop them (to 253) and that later wrap (to 251), with copies on every lane.
+    align_lanes();
+    foreach (first_only[index]) begin
+      if (index == LIMIT_LATE) continue;
+      id = limit_hold(index, index);
+      ids.push_back(id);
+      count = ((index == LIMIT_DUPLICATES) ? 253 : 251) - limit_duplicates[index];
+      for (int copy = 0; copy < count; copy++) begin
+        limit_copy(index, id, (index + 1 + copy) % LANES);
+      end
+    end
+    wait_lanes_idle();
+    wait_core(200);
+    note($sformatf("duplicates in bulk: %0d and %0d", limit_duplicates[LIMIT_SKIPS],
+                   limit_duplicates[LIMIT_DUPLICATES]));
+
+    // Mark above the free pages: skips in bulk to 253 on lane 0, while late
+    // drops go to 253 (context LIMIT_LATE) and 251 (LIMIT_SKIPS) on the other lanes.
+    limit_mark(1'b1);
+    lane = 1;
+    while (limit_late[LIMIT_LATE] < 253 || limit_late[LIMIT_SKIPS] < 251) begin
+      for (int index = LIMIT_SKIPS; index <= LIMIT_LATE; index++) begin
+        if (limit_late[index] < ((index == LIMIT_LATE) ? 253 : 251)) begin
+          limit_behind(index, lane);
+          lane = (lane == LANES - 1) ? 1 : lane + 1;
+        end
+      end
+    end
+    limit_skip_run(LIMIT_SKIPS, 253 - limit_skips[LIMIT_SKIPS], 0, ids);
+    ids.delete();
+    wait_lanes_idle();
+    wait_core(200);
+    limit_mark(1'b0);
+
+    // every count of every context once more, three times
+    for (int step = 0; step < 3; step++) begin
+      limit_step(every);
+      when = $sformatf("step %0d", step + 1);
+      limit_check(LIMIT_SKIPS, when);
+      limit_check(LIMIT_LATE, when);
+      limit_check(LIMIT_DUPLICATES, when);
+    end
+
+    // frames accepted of the first context to 254 with frames in order on
+    // every lane, then two more steps: 255 with every count at 255, and 0
+    align_lanes();
+    count = (254 - limit_accepted[LIMIT_SKIPS] + 256) % 256;
+    for (int frame = 0; frame < count; frame++) begin
+      id = limit_in_order(LIMIT_SKIPS, frame % LANES);
+    end
+    wait_lanes_idle();
+    wait_delivered(id, 20000);
+    for (int step = 3; step < 5; step++) begin
+      limit_step(first_only);
+      limit_check(LIMIT_SKIPS, $sformatf("step %0d", step + 1));
+    end
+
+    ring_check(REG_ID, ID_VALUE, 32'hffffffff, "identification");
+    wait_egress_idle(200, 20000);
+    check_no_leak("after the counter limits");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run control
 
   initial begin
@@ -2513,10 +2838,11 @@
       "resets": run_resets();
       "ring_reset_rewrite": run_ring_reset_rewrite();
       "flush_line_rate": run_flush_line_rate();
-      "ordering": run_case_file("tests/cases/ordering.txt");
-      "registers": run_case_file("tests/cases/registers.txt");
+      "ordering": run_case_file({CASES, "/ordering.txt"});
+      "registers": run_case_file({CASES, "/registers.txt"});
       "scan_ring": run_scan_ring();
-      "timeouts": run_case_file("tests/cases/timeouts.txt");
+      "timeouts": run_case_file({CASES, "/timeouts.txt"});
+      "counter_limits": run_counter_limits();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
