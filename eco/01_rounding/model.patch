--- a/model/echo_model.py
+++ b/model/echo_model.py
@@ -1,3 +1,5 @@
+from fractions import Fraction
+
 BLOCK_SAMPLES = 512
 FIXED_DELAY = 8                 # samples between the reference and tap 0 at ALIGN 0
 FRACTION_BITS = 9
@@ -52,8 +54,8 @@
 
 
 def residual(adc, estimate_value):
-    # Python's >> on a negative value is an arithmetic shift, so this is the floor
-    difference = adc - (estimate_value >> FRACTION_BITS)
+    # Python's round() takes an exact half to the even integer
+    difference = adc - round(Fraction(estimate_value, 1 << FRACTION_BITS))
     saturated = difference < -512 or difference > 511
     return sat10(difference), saturated
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 import os
 import random
 import sys
+from fractions import Fraction
 
 import echo_model as model
 
@@ -18,6 +19,26 @@
 DN_COEFFICIENTS = [230, -118, 66, -37, 21, -11]
 UP_COEFFICIENTS = [-190, 97, 53, -29, 14, 7]
 
+# ROUNDING CASE
+# With tap 0 at one half and tap 1 at one 512th, a reference pulse b, a gives
+# an estimate of 256 a + b (dn) or -256 a + b (up). Each estimate below is
+# placed in both phases of both directions.
+ROUND_CYCLES = 6400
+ROUND_SLOT = 64                 # cycles per placed estimate
+ROUND_DN_ALIGN = 9
+ROUND_UP_ALIGN = 14
+ROUND_DN_COEFFICIENTS = [256, 1]
+ROUND_UP_COEFFICIENTS = [-256, 1]
+ROUND_ESTIMATES = [
+    1280, 1792, -1280, -1792,           # halves above 2, 3, -3 and -4
+    1279, 1281, 1791, 1793,             # one 512th either side of them
+    -1281, -1279, -1793, -1791,
+    256, -256, 768, -768,
+    255, 257, -257, -255,
+    130304, 130816, -130304, -130816,   # 254.5, 255.5 and their negatives
+]
+ROUND_OFFSETS = [1, -2, 2, -1]          # residual left at each placed estimate
+
 
 # STIMULUS
 
@@ -57,6 +78,42 @@
     return states
 
 
+def pulse_for(estimate_value, coefficients):
+    # Reference samples a (tap 0) and b (tap 1) that give the estimate exactly
+    for b in (0, 1, -1):
+        rest = estimate_value - coefficients[1] * b
+        if rest % coefficients[0] == 0 and -512 <= rest // coefficients[0] <= 511:
+            return rest // coefficients[0], b
+    raise ValueError("no reference pulse gives estimate %d" % estimate_value)
+
+
+def rounding_streams():
+    """Places every estimate of ROUND_ESTIMATES in each phase of each
+    direction, one per slot, dn and up in turn. Returns the two ADC streams
+    and the placed samples as (direction, n, estimate, adc)."""
+    adc = {"dn": [0] * (2 * ROUND_CYCLES), "up": [0] * (2 * ROUND_CYCLES)}
+    coefficients = {"dn": ROUND_DN_COEFFICIENTS, "up": ROUND_UP_COEFFICIENTS}
+    align = {"dn": ROUND_DN_ALIGN, "up": ROUND_UP_ALIGN}
+    other = {"dn": "up", "up": "dn"}
+    placed = []
+    slot = 1
+    for index, value in enumerate(ROUND_ESTIMATES):
+        for phase in (0, 1):
+            for name in ("dn", "up"):
+                n = 2 * (slot * ROUND_SLOT + ROUND_SLOT // 2) + phase
+                a, b = pulse_for(value, coefficients[name])
+                # ref[m] is the other DAC port's sample m, its ADC sample m - 6
+                m = n - model.FIXED_DELAY - align[name] - 2 * model.ADC_TO_DAC_CYCLES
+                adc[other[name]][m] = a
+                adc[other[name]][m - 1] = b
+                adc[name][n] = round(Fraction(value, 1 << model.FRACTION_BITS)) + \
+                    ROUND_OFFSETS[(index + phase) % len(ROUND_OFFSETS)]
+                placed.append((name, n, value, adc[name][n]))
+                slot += 1
+    assert slot * ROUND_SLOT <= ROUND_CYCLES
+    return adc["dn"], adc["up"], placed
+
+
 # FILES
 
 def write_memh(path, words, digits):
@@ -74,40 +131,46 @@
     return word
 
 
-def main():
-    generator = random.Random(SEED)
-    dn_adc = adc_stream(generator, 1)
-    up_adc = adc_stream(generator, -1)
-    dn_states = states_from(DN_COEFFICIENTS, generator)
-    up_states = states_from(UP_COEFFICIENTS, generator)
-
+def write_case(name, cycles, adc, states, align):
+    """Writes NAME_setup.memh and NAME_stream.memh from dn and up pairs of
+    ADC streams, states and alignments, and returns the loop result."""
     # Every TAPS in the accepted range must give the same streams
     results = []
     for taps in (6, 8, 12):
-        dn_c = [model.coefficient(s) for s in dn_states[:taps]]
-        up_c = [model.coefficient(s) for s in up_states[:taps]]
-        results.append(model.simulate_loop(dn_adc, up_adc, dn_c, up_c, DN_ALIGN, UP_ALIGN))
+        dn_c = [model.coefficient(s) for s in states[0][:taps]]
+        up_c = [model.coefficient(s) for s in states[1][:taps]]
+        results.append(model.simulate_loop(adc[0], adc[1], dn_c, up_c, align[0], align[1]))
     for other in results[1:]:
         assert other["dn"]["port"] == results[0]["dn"]["port"]
         assert other["up"]["port"] == results[0]["up"]["port"]
     result = results[0]
 
-    setup = [CYCLES, DN_ALIGN, UP_ALIGN]
-    setup += [s & 0xFFFFFF for s in dn_states]
-    setup += [s & 0xFFFFFF for s in up_states]
+    setup = [cycles, align[0], align[1]]
+    setup += [s & 0xFFFFFF for s in states[0]]
+    setup += [s & 0xFFFFFF for s in states[1]]
 
-    dn_adc_ports = model.ports_from_samples(dn_adc)
-    up_adc_ports = model.ports_from_samples(up_adc)
+    dn_adc_ports = model.ports_from_samples(adc[0])
+    up_adc_ports = model.ports_from_samples(adc[1])
     dn_dac_ports = model.ports_from_samples(result["dn"]["port"])
     up_dac_ports = model.ports_from_samples(result["up"]["port"])
     stream = [stream_word(dn_adc_ports[i], up_adc_ports[i], dn_dac_ports[i], up_dac_ports[i])
-              for i in range(CYCLES)]
+              for i in range(cycles)]
 
     os.makedirs(CASES, exist_ok=True)
-    write_memh(os.path.join(CASES, "loop_setup.memh"), setup, 8)
-    write_memh(os.path.join(CASES, "loop_stream.memh"), stream, 20)
+    write_memh(os.path.join(CASES, name + "_setup.memh"), setup, 8)
+    write_memh(os.path.join(CASES, name + "_stream.memh"), stream, 20)
+    return result
+
 
-    # SUMMARY
+def main():
+    generator = random.Random(SEED)
+    dn_adc = adc_stream(generator, 1)
+    up_adc = adc_stream(generator, -1)
+    dn_states = states_from(DN_COEFFICIENTS, generator)
+    up_states = states_from(UP_COEFFICIENTS, generator)
+    result = write_case("loop", CYCLES, (dn_adc, up_adc), (dn_states, up_states), (DN_ALIGN, UP_ALIGN))
+
+    # LOOP SUMMARY
     print("loop case: %d cycles, seed %d, ALIGN dn %d up %d" % (CYCLES, SEED, DN_ALIGN, UP_ALIGN))
     missing = []
     for name in ("dn", "up"):
@@ -116,14 +179,40 @@
         high = sum(1 for d, s in zip(dac, direction["saturated"]) if s and d == 511)
         low = sum(1 for d, s in zip(dac, direction["saturated"]) if s and d == -512)
         fractional = sum(1 for e in direction["estimate"] if e < 0 and e % 512)
+        ties_even = sum(1 for e in direction["estimate"] if e % 1024 == 256)
+        ties_odd = sum(1 for e in direction["estimate"] if e % 1024 == 768)
         print("%s: %d samples, saturated high %d, saturated low %d, "
-              "negative estimates with fraction %d, estimate range %d to %d (1/512)"
-              % (name, len(dac), high, low, fractional,
+              "negative estimates with fraction %d, halves above an even integer %d, above an odd one %d, "
+              "estimate range %d to %d (1/512)"
+              % (name, len(dac), high, low, fractional, ties_even, ties_odd,
                  min(direction["estimate"]), max(direction["estimate"])))
-        if high == 0 or low == 0 or fractional == 0:
+        if high == 0 or low == 0 or fractional == 0 or ties_even == 0 or ties_odd == 0:
             missing.append(name)
     if missing:
-        print("case does not exercise saturation at both ends and floor: " + " ".join(missing))
+        print("case does not exercise saturation at both ends and rounding: " + " ".join(missing))
+        return 1
+
+    # ROUNDING CASE
+    # Taps above 1 stay zero, and the low state bits are random as in the loop case.
+    dn_adc, up_adc, placed = rounding_streams()
+    dn_states = states_from(ROUND_DN_COEFFICIENTS, generator)
+    up_states = states_from(ROUND_UP_COEFFICIENTS, generator)
+    result = write_case("rounding", ROUND_CYCLES, (dn_adc, up_adc), (dn_states, up_states),
+                        (ROUND_DN_ALIGN, ROUND_UP_ALIGN))
+    print("rounding case: %d cycles, ALIGN dn %d up %d, %d estimates placed"
+          % (ROUND_CYCLES, ROUND_DN_ALIGN, ROUND_UP_ALIGN, len(placed)))
+
+    # An echo from an earlier slot would move a placed estimate
+    moved = 0
+    for name, n, value, adc in placed:
+        direction = result[name]
+        expected = adc - round(Fraction(value, 1 << model.FRACTION_BITS))
+        if direction["estimate"][n] != value or direction["dac"][n] != expected:
+            print("%s sample %d: estimate %d and residual %d, placed %d and %d"
+                  % (name, n, direction["estimate"][n], direction["dac"][n], value, expected))
+            moved += 1
+    if moved:
+        print("rounding case: %d placed estimates disturbed" % moved)
         return 1
     return 0
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -47,11 +47,18 @@
 # ARITHMETIC
 
 @test
-def test_residual_floor():
-    check("ADC 10, estimate 3.5", model.residual(10, 1792), (7, False))
+def test_residual_rounding():
+    check("ADC 10, estimate 3.5", model.residual(10, 1792), (6, False))
+    check("ADC 10, estimate 2.5", model.residual(10, 1280), (8, False))
     check("ADC 10, estimate -3.5", model.residual(10, -1792), (14, False))
-    check("ADC 10, estimate -1/512", model.residual(10, -1), (11, False))
-    check("ADC 10, estimate 511/512", model.residual(10, 511), (10, False))
+    check("ADC 10, estimate -2.5", model.residual(10, -1280), (12, False))
+    check("ADC 10, estimate 0.5", model.residual(10, 256), (10, False))
+    check("ADC 10, estimate 257/512", model.residual(10, 257), (9, False))
+    check("ADC 10, estimate 255/512", model.residual(10, 255), (10, False))
+    check("ADC 10, estimate -0.5", model.residual(10, -256), (10, False))
+    check("ADC 10, estimate -257/512", model.residual(10, -257), (11, False))
+    check("ADC 10, estimate -1/512", model.residual(10, -1), (10, False))
+    check("ADC 10, estimate 511/512", model.residual(10, 511), (9, False))
     check("ADC 0, estimate -2.0 exactly", model.residual(0, -1024), (2, False))
 
 
@@ -61,9 +68,13 @@
     check("difference -520", model.residual(-500, 20 * 512), (-512, True))
     check("difference 511 exactly", model.residual(511, 0), (511, False))
     check("difference -512 exactly", model.residual(-512, 0), (-512, False))
-    check("difference 512 by the floor", model.residual(511, -1), (511, True))
-    check("difference -512 with fraction", model.residual(-512, 511), (-512, False))
+    check("difference 512 by rounding", model.residual(511, -257), (511, True))
+    check("difference 511 after a half", model.residual(511, -256), (511, False))
+    check("difference -512 after a half", model.residual(-512, 256), (-512, False))
+    check("difference -513 by rounding", model.residual(-512, 257), (-512, True))
     check("difference -513", model.residual(-512, 512), (-512, True))
+    check("estimate 1023.5 rounds to 1024", model.residual(511, 1023 * 512 + 256), (-512, True))
+    check("estimate -1024.5 rounds to -1024", model.residual(-512, -1024 * 512 - 256), (511, True))
 
 
 @test
@@ -111,7 +122,7 @@
     # n = 14 at ALIGN 0 uses ref[6], ref[5], ref[4]
     expected = 256 * -7 + (-128) * 3 + 5 * 0
     check("two-tap estimate", model.estimate(ref, 14, coefficients, 0), expected)
-    check("estimate -2176/512 floors to -5", model.residual(0, expected), (5, False))
+    check("estimate -2176/512 rounds to -4", model.residual(0, expected), (4, False))
 
 
 @test
@@ -200,34 +211,35 @@
 @test
 def test_generated_case():
     # A missing or edited case file fails here
-    header, setup = read_memh(os.path.join(CASES, "loop_setup.memh"))
-    check("setup header", header.startswith("// Generated by model/gen_cases.py"), True)
-    _, stream = read_memh(os.path.join(CASES, "loop_stream.memh"))
-    cycles, dn_align, up_align = setup[0], setup[1], setup[2]
-    check("setup length", len(setup), 35)
-    check("stream length", len(stream), cycles)
-    check("only taps 0 to 5 nonzero", [s for s in setup[9:19] + setup[25:35] if s], [])
-
-    fields = [[(word >> shift) & 0xFFFFF for word in stream] for shift in (60, 40, 20, 0)]
-    dn_adc = model.samples_from_ports(fields[0])
-    up_adc = model.samples_from_ports(fields[1])
-    for taps in (6, 12):
-        dn_c = [model.coefficient(s) for s in setup[3:3 + taps]]
-        up_c = [model.coefficient(s) for s in setup[19:19 + taps]]
-        result = model.simulate_loop(dn_adc, up_adc, dn_c, up_c, dn_align, up_align)
-        check("case dn DAC at TAPS %d" % taps, model.ports_from_samples(result["dn"]["port"]), fields[2])
-        check("case up DAC at TAPS %d" % taps, model.ports_from_samples(result["up"]["port"]), fields[3])
-
-    # The looped DAC streams must also meet the sample equations directly
-    dn_port = model.samples_from_ports(fields[2])
-    up_port = model.samples_from_ports(fields[3])
-    dn_c = [model.coefficient(s) for s in setup[3:9]]
-    bad = 0
-    for n in range(len(dn_port) - 6):
-        value = model.estimate(up_port, n, dn_c, dn_align)
-        if model.residual(dn_adc[n], value)[0] != dn_port[n + 6]:
-            bad += 1
-    check("dn DAC meets the equation", bad, 0)
+    for name in ("loop", "rounding"):
+        header, setup = read_memh(os.path.join(CASES, name + "_setup.memh"))
+        check(name + " setup header", header.startswith("// Generated by model/gen_cases.py"), True)
+        _, stream = read_memh(os.path.join(CASES, name + "_stream.memh"))
+        cycles, dn_align, up_align = setup[0], setup[1], setup[2]
+        check(name + " setup length", len(setup), 35)
+        check(name + " stream length", len(stream), cycles)
+        check(name + " only taps 0 to 5 nonzero", [s for s in setup[9:19] + setup[25:35] if s], [])
+
+        fields = [[(word >> shift) & 0xFFFFF for word in stream] for shift in (60, 40, 20, 0)]
+        dn_adc = model.samples_from_ports(fields[0])
+        up_adc = model.samples_from_ports(fields[1])
+        for taps in (6, 12):
+            dn_c = [model.coefficient(s) for s in setup[3:3 + taps]]
+            up_c = [model.coefficient(s) for s in setup[19:19 + taps]]
+            result = model.simulate_loop(dn_adc, up_adc, dn_c, up_c, dn_align, up_align)
+            check("%s dn DAC at TAPS %d" % (name, taps), model.ports_from_samples(result["dn"]["port"]), fields[2])
+            check("%s up DAC at TAPS %d" % (name, taps), model.ports_from_samples(result["up"]["port"]), fields[3])
+
+        # The looped DAC streams must also meet the sample equations directly
+        dn_port = model.samples_from_ports(fields[2])
+        up_port = model.samples_from_ports(fields[3])
+        dn_c = [model.coefficient(s) for s in setup[3:9]]
+        bad = 0
+        for n in range(len(dn_port) - 6):
+            value = model.estimate(up_port, n, dn_c, dn_align)
+            if model.residual(dn_adc[n], value)[0] != dn_port[n + 6]:
+                bad += 1
+        check(name + " dn DAC meets the equation", bad, 0)
 
 
 # COEFFICIENT BANKS AND LOADER
@@ -344,10 +356,11 @@
 
 @test
 def test_check_detects_a_wrong_value():
-    # Residual of ADC 10 and estimate 3.5 is 7; truncation towards zero of -3.5
-    # and rounding would give other values, which must not compare equal
-    check("wrong value 6 is rejected", compare(model.residual(10, 1792)[0], 6), False)
-    check("wrong value 13 is rejected", compare(model.residual(10, -1792)[0], 13), False)
+    # The floor of 3.5, and rounding 2.5 or -2.5 away from zero, give other
+    # values, which must not compare equal
+    check("wrong value 7 is rejected", compare(model.residual(10, 1792)[0], 7), False)
+    check("wrong value 7 is rejected", compare(model.residual(10, 1280)[0], 7), False)
+    check("wrong value 13 is rejected", compare(model.residual(10, -1280)[0], 13), False)
 
 
 def main():
