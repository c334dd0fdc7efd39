--- a/model/echo_model.py
+++ b/model/echo_model.py
@@ -7,6 +7,7 @@
 ADC_TO_DAC_CYCLES = 3
 GAIN_STATES = 16
 WORDS_PER_GAIN = 16
+GUARD_LIMIT = 32                # saturated samples a block may hold and still update
 
 
 # ARITHMETIC
@@ -177,6 +178,7 @@
         "update": None,
         "swap_count": 0,
         "discards": 0,
+        "guard": 0,
     }
 
 
@@ -214,8 +216,11 @@
             state["load"] = None
 
 
-def update_begin(state, gain, shift):
-    if state["pending"][gain]:
+def update_begin(state, gain, shift, saturations=0):
+    guarded = saturations > GUARD_LIMIT
+    if guarded:
+        state["guard"] = 1
+    if state["pending"][gain] or guarded:
         state["discards"] += 1
         return "SKIPPED"
     state["update"] = {"gain": gain, "shift": shift}
@@ -260,7 +265,7 @@
 
 
 def apply_events(state, events):
-    """Events are tuples: ("gain", g), ("step", count), ("update", g, shift),
+    """Events are tuples: ("gain", g), ("step", count), ("update", g, shift[, saturations]),
     ("write", tap, correlation), ("swap",), ("packet", bank, g, tap, value),
     ("commit", g). Returns the status of each event (None where there is none)."""
     statuses = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -352,6 +352,27 @@
     check("COMMIT after the swap", model.commit(state, 4), "OK")
 
 
+@test
+def test_update_guard():
+    state = model.bank_reset(8)
+    fill_banks(state)
+    statuses = model.apply_events(state, [("update", 2, 0, 33)])
+    check("block with 33 saturated samples is skipped", statuses, ["SKIPPED"])
+    check("GUARD after the skip", state["guard"], 1)
+    check("no select flip after the skip", state["select"][2], 0)
+    check("block discarded", state["discards"], 1)
+    statuses = model.apply_events(state, [("update", 2, 0, 32), ("write", 0, 512), ("swap",)])
+    check("block with 32 saturated samples updates", statuses[0], "OK")
+    check("select flips after the update", state["select"][2], 1)
+    check("GUARD stays set", state["guard"], 1)
+    state["guard"] = 0
+    model.packet_write(state, 0, 2, 0, 7)
+    check("pending gain and clean block", model.update_begin(state, 2, 0, 0), "SKIPPED")
+    check("GUARD clear after a skip for PENDING alone", state["guard"], 0)
+    check("pending gain and saturated block", model.update_begin(state, 2, 0, 40), "SKIPPED")
+    check("GUARD set by a skip of a pending gain", state["guard"], 1)
+
+
 # THE CHECK ITSELF
 
 @test
