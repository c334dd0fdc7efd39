--- a/model/echo_model.py
+++ b/model/echo_model.py
@@ -8,6 +8,8 @@
 GAIN_STATES = 16
 WORDS_PER_GAIN = 16
 GUARD_LIMIT = 32                # saturated samples a block may hold and still update
+GUARD_COUNT_LIMIT = 15
+STATUS_GUARD = 0x2
 
 
 # ARITHMETIC
@@ -179,6 +181,7 @@
         "swap_count": 0,
         "discards": 0,
         "guard": 0,
+        "guard_count": 0,
     }
 
 
@@ -216,10 +219,29 @@
             state["load"] = None
 
 
-def update_begin(state, gain, shift, saturations=0):
-    guarded = saturations > GUARD_LIMIT
-    if guarded:
+def guard_cycle(state, skip, status_data):
+    # A skip wins over a clearing write in the same cycle, and the count
+    # then restarts at one
+    clear = bool(status_data & STATUS_GUARD)
+    if skip:
         state["guard"] = 1
+        if clear:
+            state["guard_count"] = 1
+        else:
+            state["guard_count"] = min(state["guard_count"] + 1, GUARD_COUNT_LIMIT)
+    elif clear:
+        state["guard"] = 0
+        state["guard_count"] = 0
+
+
+def status_write(state, data):
+    guard_cycle(state, False, data)
+
+
+def update_begin(state, gain, shift, saturations=0, status_data=0):
+    """status_data is a STATUS write in the cycle of the decision, 0 for none."""
+    guarded = saturations > GUARD_LIMIT
+    guard_cycle(state, guarded, status_data)
     if state["pending"][gain] or guarded:
         state["discards"] += 1
         return "SKIPPED"
@@ -265,9 +287,10 @@
 
 
 def apply_events(state, events):
-    """Events are tuples: ("gain", g), ("step", count), ("update", g, shift[, saturations]),
-    ("write", tap, correlation), ("swap",), ("packet", bank, g, tap, value),
-    ("commit", g). Returns the status of each event (None where there is none)."""
+    """Events are tuples: ("gain", g), ("step", count),
+    ("update", g, shift[, saturations[, status data]]), ("write", tap, correlation),
+    ("swap",), ("packet", bank, g, tap, value), ("commit", g), ("status", data).
+    Returns the status of each event (None where there is none)."""
     statuses = []
     for event in events:
         kind, arguments = event[0], event[1:]
@@ -285,6 +308,8 @@
             statuses.append(packet_write(state, *arguments))
         elif kind == "commit":
             statuses.append(commit(state, *arguments))
+        elif kind == "status":
+            statuses.append(status_write(state, *arguments))
         else:
             raise ValueError("unknown event " + kind)
     return statuses
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -373,6 +373,45 @@
     check("GUARD set by a skip of a pending gain", state["guard"], 1)
 
 
+@test
+def test_guard_count():
+    state = model.bank_reset(8)
+    fill_banks(state)
+    check("count after reset", state["guard_count"], 0)
+    model.apply_events(state, [("update", 2, 0, 33)] * 3)
+    check("three skips", state["guard_count"], 3)
+    model.apply_events(state, [("update", 2, 0, 40)] * 13)
+    check("count saturates at 15", state["guard_count"], 15)
+    statuses = model.apply_events(state, [("update", 2, 0, 32), ("write", 0, 512), ("swap",)])
+    check("update of a clean block", statuses[0], "OK")
+    check("update leaves the count", state["guard_count"], 15)
+    model.apply_events(state, [("status", 0x1), ("status", 0xF0)])
+    check("writes without bit 1 leave the count", state["guard_count"], 15)
+    check("writes without bit 1 leave GUARD", state["guard"], 1)
+    model.apply_events(state, [("status", 0x2)])
+    check("clearing write clears the count", state["guard_count"], 0)
+    check("clearing write clears GUARD", state["guard"], 0)
+
+    model.apply_events(state, [("update", 2, 0, 33), ("update", 2, 0, 33)])
+    statuses = model.apply_events(state, [("update", 2, 0, 33, 0x2)])
+    check("skip in the cycle of a clearing write", statuses, ["SKIPPED"])
+    check("GUARD set by the skip", state["guard"], 1)
+    check("count restarts at 1", state["guard_count"], 1)
+    model.apply_events(state, [("update", 2, 0, 33, 0x1)])
+    check("skip with a write of UPDATED alone", state["guard_count"], 2)
+    model.apply_events(state, [("status", 0x3)])
+    statuses = model.apply_events(state, [("update", 2, 0, 32, 0x2), ("write", 0, 512), ("swap",)])
+    check("clean block in the cycle of a clearing write", statuses[0], "OK")
+    check("count stays clear", state["guard_count"], 0)
+    check("GUARD stays clear", state["guard"], 0)
+
+    check("shadow write", model.packet_write(state, 1 - state["select"][2], 2, 0, 7), "OK")
+    check("pending gain and clean block", model.update_begin(state, 2, 0, 0), "SKIPPED")
+    check("skip for PENDING alone is not counted", state["guard_count"], 0)
+    check("pending gain and saturated block", model.update_begin(state, 2, 0, 33), "SKIPPED")
+    check("skip of a pending gain is counted", state["guard_count"], 1)
+
+
 # THE CHECK ITSELF
 
 @test
@@ -382,6 +421,12 @@
     check("wrong value 7 is rejected", compare(model.residual(10, 1792)[0], 7), False)
     check("wrong value 7 is rejected", compare(model.residual(10, 1280)[0], 7), False)
     check("wrong value 13 is rejected", compare(model.residual(10, -1280)[0], 13), False)
+    # A clear that wins over the skip gives 0, and a count that neither clears
+    # nor saturates gives 16
+    state = model.bank_reset(8)
+    model.apply_events(state, [("update", 0, 0, 33)] * 15 + [("update", 0, 0, 33, 0x2)])
+    check("wrong count 0 is rejected", compare(state["guard_count"], 0), False)
+    check("wrong count 16 is rejected", compare(state["guard_count"], 16), False)
 
 
 def main():
