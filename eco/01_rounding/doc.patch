--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -53,11 +53,12 @@
 coefficient set ``c[0..TAPS-1]``, each a signed 10-bit value in Q1.9:
 
 * ``S[n] = sum over k of c[k] * ref[n - 8 - D - k]`` (exact, 9 fraction bits)
-* ``dac[n] = sat10(adc[n] - floor(S[n] / 512))``
+* ``dac[n] = sat10(adc[n] - round(S[n] / 512))``
 
-``sat10`` clamps to -512 and 511. The floor is an arithmetic shift right by 9,
-so a negative estimate is rounded towards minus infinity. A sample counts as
-saturated when the unclamped difference lies outside -512 to 511.
+``sat10`` clamps to -512 and 511. ``round`` gives the nearest integer, and an
+exact half goes to the even one, so ``S`` = 1,280 gives 2, ``S`` = 1,792
+gives 4 and ``S`` = -1,280 gives -2. A sample counts as saturated when the
+unclamped difference lies outside -512 to 511.
 
 ``dac[n]`` appears on the DAC port three cycles after ``adc[n]`` is on the ADC
 port. ``ref[n - 8 - D]`` with ``D = 0`` appears on the other DAC port seven
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -342,9 +342,11 @@
   request (``clk_mgmt`` side) or acknowledge (``clk_smp`` side) is low, so a
   reset of one domain cannot change a payload that the other domain is
   sampling.
-* The residual is ``sat10(adc - floor(estimate))``. The estimate is
-  truncated before the subtraction, so the rounding change replaces only the
-  floor.
+* The residual is ``sat10(adc - round(estimate))``, with an exact half
+  rounded to the even integer. The rounding is a compare on the 9 fraction
+  bits of the sum that clears the carry into the subtraction, inside the
+  subtract stage, so the pipeline and its latency are those of the
+  truncating design.
 
 Resets
 ------
