--- a/model/rsq_model.py
+++ b/model/rsq_model.py
@@ -38,7 +38,8 @@
 REG_UNMATCHED = 0x0080
 REG_EGRESS_FRAMES = 0x0081
 REG_CONTEXT_BASE = 0x0100
-ID_VALUE = 0x52535130
+# Revision 1 ("RSQ1"); revision 0 (Release 1.0) read 0x52535130
+ID_VALUE = 0x52535131
 
 GOOD, HCS, CRC, LENGTH, TYPE, ADMISSION = range(6)
 
@@ -50,6 +51,11 @@
 # two are taken to reach the resequencer in that order.
 ORDER_MARGIN_QUARTERS = 8
 
+# Context word 3: frames accepted wraps from 255 to 0, while skips, late drops
+# and duplicate drops stop at this value (revision 1; all four wrap in
+# revision 0)
+COUNT_LIMIT = 255
+
 # Timeout of a context until word 1 is written, in ticks
 DEFAULT_TIMEOUT = 100
 
@@ -70,6 +76,11 @@
     return (pdu_length + PAGE_BYTES - 1) // PAGE_BYTES
 
 
+def saturated(count):
+    """One more event of a count that stops at COUNT_LIMIT."""
+    return min(count + 1, COUNT_LIMIT)
+
+
 def distance(sequence, expected):
     return (sequence - expected) & 0xFFFF
 
@@ -204,8 +215,9 @@
                 # the late guard bit depends on the tick phase
                 value = (context.count << 22) | context.expected
                 return STATUS_DONE, value, 0xFF7FFFFF
-            value = ((context.duplicates & 0xFF) << 24 | (context.late & 0xFF) << 16
-                     | (context.skips & 0xFF) << 8 | (context.accepted & 0xFF))
+            # frames accepted wraps; the other three counts stop at COUNT_LIMIT
+            value = (context.duplicates << 24 | context.late << 16
+                     | context.skips << 8 | (context.accepted & 0xFF))
             return STATUS_DONE, value, 0xFFFFFFFF
         # a read answered 11 returns 0
         return STATUS_BAD_ADDRESS, 0, 0xFFFFFFFF
@@ -307,9 +319,9 @@
 
     def drop(self, context, frame, reason):
         if reason == "duplicate":
-            context.duplicates += 1
+            context.duplicates = saturated(context.duplicates)
         else:
-            context.late += 1
+            context.late = saturated(context.late)
         self.dropped.append((frame, reason))
 
     def release(self, frame):
@@ -338,7 +350,7 @@
         self.release(frame)
 
     def skip(self, context):
-        context.skips += 1
+        context.skips = saturated(context.skips)
         for ahead in range(1, WINDOW):
             if (context.expected + ahead) % WINDOW in context.held:
                 context.expected = (context.expected + ahead) & 0xFFFF
