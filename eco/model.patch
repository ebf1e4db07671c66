diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-25 19:42:16.866002668 +0000
+++ b/model/make_cases.py	2026-12-25 20:08:53.989289900 +0000
@@ -483,6 +483,24 @@
     case.check()
     case.add("read", [rsq.REG_STATUS, rsq.REG_CONTROL])
     case.state(13)
+
+    # a timeout of six ticks outlasts seven ticks of 8,577 cycles while the
+    # EuroDOCSIS tick is selected, and a rewrite of word 0 releases the frame
+    case.add("case", "euro_tick")
+    case.add("write", rsq.REG_CONTROL, rsq.CONTROL_EURO_TICK | 16)
+    case.context(14, 0x1B300, 6)
+    case.frame(0, 0x1B300, 1400)
+    case.settle()
+    case.frame(1, 0x1B300, 1402, length=rsq.PDU_MIN)
+    case.settle(61500)
+    case.check()
+    case.add("read", [rsq.REG_STATUS, rsq.REG_CONTROL])
+    case.add("write", rsq.REG_CONTEXT_BASE + 4 * 14, 0x80000000 | 0x1B300)
+    case.settle()
+    case.check()
+    case.add("write", rsq.REG_CONTROL, 16)
+    case.add("read", [rsq.REG_STATUS, rsq.REG_CONTROL])
+    case.state(14)
     return case.commands
 
 
diff -ru a/model/rsq_model.py b/model/rsq_model.py
--- a/model/rsq_model.py	2026-12-25 19:42:16.866155775 +0000
+++ b/model/rsq_model.py	2026-12-25 19:49:36.331913518 +0000
@@ -27,6 +27,7 @@
 WINDOW = 32
 QUEUE_DEPTH = 32
 TICK_CYCLES = 8577
+TICK_LONG_CYCLES = 11123
 IDLE_FREE_PAGES = PAGES - LANES
 PDU_MIN = 18
 PDU_MAX = 1522
@@ -38,13 +39,17 @@
 REG_UNMATCHED = 0x0080
 REG_EGRESS_FRAMES = 0x0081
 REG_CONTEXT_BASE = 0x0100
-# Revision 2 ("RSQ2"); revision 1 (Releases 1.1 to 1.3) read 0x52535131 and
-# revision 0 (Release 1.0) 0x52535130
-ID_VALUE = 0x52535132
+# Revision 3 ("RSQ3"); revision 2 (Releases 1.4 and 1.5) read 0x52535132,
+# revision 1 (Releases 1.1 to 1.3) 0x52535131 and revision 0 (Release 1.0)
+# 0x52535130
+ID_VALUE = 0x52535133
 
 # CONTROL bit 31, hold under pressure (revision 2)
 CONTROL_HOLD = 0x80000000
 
+# CONTROL bit 30, EuroDOCSIS tick of TICK_LONG_CYCLES (revision 3)
+CONTROL_EURO_TICK = 0x40000000
+
 GOOD, HCS, CRC, LENGTH, TYPE, ADMISSION = range(6)
 
 STATUS_DONE = 1
@@ -67,6 +72,12 @@
 # in ticks, from the timeout.
 TIMEOUT_MARGIN = 0.1
 
+# A change of the tick length leaves one tick of the other length, which the
+# conversion of cycles to ticks misjudges by up to 11,123 / 8,577 - 1. Each
+# change within two ticks before a wait began, or during it, widens that
+# wait's margin by this much.
+TICK_CHANGE_MARGIN = 0.3
+
 
 # The testbench spends about this long on a check after the last frame.
 CHECK_CYCLES = 400
@@ -148,6 +159,8 @@
         self.contexts = [Context() for _ in range(CONTEXTS)]
         self.low_water = 16
         self.hold_under_pressure = False
+        self.euro_tick = False
+        self.tick_changes = []
         self.lane_counters = [[0] * 6 for _ in range(LANES)]
         self.unmatched = 0
         self.egress_frames = 0
@@ -161,6 +174,10 @@
         if address == REG_CONTROL:
             self.low_water = data & 0x1FF
             self.hold_under_pressure = bool(data & CONTROL_HOLD)
+            euro_tick = bool(data & CONTROL_EURO_TICK)
+            if euro_tick != self.euro_tick:
+                self.tick_changes.append(self.time)
+            self.euro_tick = euro_tick
             self.pressure_skips()
             return STATUS_DONE
         index, word = self.context_word(address)
@@ -194,7 +211,8 @@
             return STATUS_DONE, ID_VALUE, 0xFFFFFFFF
         if address == REG_CONTROL:
             hold = CONTROL_HOLD if self.hold_under_pressure else 0
-            return STATUS_DONE, hold | self.low_water, 0xFFFFFFFF
+            euro_tick = CONTROL_EURO_TICK if self.euro_tick else 0
+            return STATUS_DONE, hold | euro_tick | self.low_water, 0xFFFFFFFF
         if address == REG_STATUS:
             held = sum(len(c.held) for c in self.contexts)
             return STATUS_DONE, (held << 16) | self.free_pages(), 0xFFFFFFFF
@@ -229,6 +247,14 @@
         # a read answered 11 returns 0
         return STATUS_BAD_ADDRESS, 0, 0xFFFFFFFF
 
+    @property
+    def tick_cycles(self):
+        return TICK_LONG_CYCLES if self.euro_tick else TICK_CYCLES
+
+    def margin(self, since):
+        changes = sum(1 for time in self.tick_changes if time > since - 2)
+        return TIMEOUT_MARGIN + TICK_CHANGE_MARGIN * changes
+
     def free_pages(self):
         held = sum(pages_for(f.length) for c in self.contexts for f in c.held.values())
         return IDLE_FREE_PAGES - held
@@ -317,10 +343,11 @@
 
     def within_timeout(self, context, since):
         elapsed = self.time - since
+        margin = self.margin(since)
         # the window's end is given only to the tick
-        if elapsed < context.timeout - 1 - TIMEOUT_MARGIN:
+        if elapsed < context.timeout - 1 - margin:
             return True
-        if elapsed > context.timeout + 1 + TIMEOUT_MARGIN:
+        if elapsed > context.timeout + 1 + margin:
             return False
         raise Ambiguous("a count-change window ends near %.2f ticks" % self.time)
 
@@ -382,14 +409,15 @@
         for context in self.contexts:
             while context.held:
                 elapsed = self.time - context.wait_start
-                if elapsed > context.timeout + 1 + TIMEOUT_MARGIN:
+                margin = self.margin(context.wait_start)
+                if elapsed > context.timeout + 1 + margin:
                     # skip at the moment the wait lapsed, then age the rest
                     lapse = context.wait_start + context.timeout + 1
                     now = self.time
                     self.time = lapse
                     self.skip(context)
                     self.time = now
-                elif elapsed >= context.timeout - TIMEOUT_MARGIN:
+                elif elapsed >= context.timeout - margin:
                     raise Ambiguous("a timeout lapses near %.2f ticks" % self.time)
                 else:
                     break
@@ -459,7 +487,7 @@
         for other in outcomes[1:]:
             if other[0] != first[0] or other[1] != first[1]:
                 raise Ambiguous("the order of arrival changes the outcome of a step")
-        self.model.time += max(self.lane_fill) * 4 / TICK_CYCLES
+        self.model.time += max(self.lane_fill) * 4 / self.model.tick_cycles
         self.step = []
         self.step_ends = []
         self.lane_fill = [0] * LANES
@@ -553,7 +581,7 @@
             self.emit("align")
         elif kind == "settle":
             self.close_step()
-            self.model.advance(command[1] / TICK_CYCLES)
+            self.model.advance(command[1] / self.model.tick_cycles)
             self.emit("settle %d" % command[1])
         elif kind == "ticks":
             self.close_step()
@@ -567,7 +595,7 @@
                 self.emit("expect %d" % frame.ident)
             self.model.released = []
             self.model.dropped = []
-            self.model.advance(CHECK_CYCLES / TICK_CYCLES)
+            self.model.advance(CHECK_CYCLES / self.model.tick_cycles)
             self.emit("check")
         else:
             raise ValueError("unknown command %r" % (command,))
