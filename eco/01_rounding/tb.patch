--- a/tb/tb_echo_canceller.sv
+++ b/tb/tb_echo_canceller.sv
@@ -338,9 +338,19 @@
     return s;
   endfunction
 
+  // nearest integer to s / 512, an exact half to the even one
+  function automatic longint rounded(longint s);
+    longint whole;
+    longint fraction;
+    whole = s >>> 9;
+    fraction = s & 511;
+    if (fraction > 256 || (fraction == 256 && (whole & 1) != 0)) whole++;
+    return whole;
+  endfunction
+
   function automatic int residual_of(int d, longint n, int v, int align, output bit saturated);
     longint difference;
-    difference = adc_at(d, n) - (estimate(d, n, v, align) >>> 9);
+    difference = adc_at(d, n) - rounded(estimate(d, n, v, align));
     saturated = difference > 511 || difference < -512;
     return sat10(difference);
   endfunction
@@ -1581,34 +1591,41 @@
   endtask
 
   // REFERENCE MODEL VECTORS
-  task automatic test_vectors();
+  // Plays one case written by model/gen_cases.py and compares both DAC ports with the model in every cycle.
+  task automatic play_case(string name);
     int fd;
     int mismatches;
     int count;
     longint c;
     logic [79:0] line;
-    fd = $fopen("tests/cases/loop_setup.memh", "r");
+    string setup_file;
+    string stream_file;
+    string cases;
+    // A revision's cases lie in its patched copy, which +cases names
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    setup_file = {cases, "/", name, "_setup.memh"};
+    stream_file = {cases, "/", name, "_stream.memh"};
+    fd = $fopen(setup_file, "r");
     if (fd == 0) begin
-      fail("vectors: tests/cases/loop_setup.memh is missing; run model/gen_cases.py to write the reference cases");
+      fail($sformatf("vectors: %s is missing; run model/gen_cases.py to write the reference cases", setup_file));
       return;
     end
     $fclose(fd);
-    fd = $fopen("tests/cases/loop_stream.memh", "r");
+    fd = $fopen(stream_file, "r");
     if (fd == 0) begin
-      fail("vectors: tests/cases/loop_stream.memh is missing; run model/gen_cases.py to write the reference cases");
+      fail($sformatf("vectors: %s is missing; run model/gen_cases.py to write the reference cases", stream_file));
       return;
     end
     $fclose(fd);
     for (int i = 0; i < 64; i++) setup_words[i] = 32'hdead_beef;
-    $readmemh("tests/cases/loop_setup.memh", setup_words);
-    $readmemh("tests/cases/loop_stream.memh", stream_words);
+    $readmemh(setup_file, setup_words);
+    $readmemh(stream_file, stream_words);
     count = int'(setup_words[0]);
     if (setup_words[34] == 32'hdead_beef || count < 64 || count > MAX_STREAM || setup_words[1] > 31 || setup_words[2] > 31) begin
-      fail($sformatf("vectors: loop_setup.memh is not a valid case (cycles %0d)", count));
+      fail($sformatf("vectors: %s is not a valid case (cycles %0d)", setup_file, count));
       return;
     end
 
-    startup();
     quiet = 1'b1;
     set_align(0, int'(setup_words[1]));
     set_align(1, int'(setup_words[2]));
@@ -1620,7 +1637,7 @@
       write_shadow(d, 0, 16);
       commit(d, 0);
     end
-    wait_cycles(80);
+    wait_cycles(200);
 
     stream_start = cycle_now + 2;
     stream_length = count;
@@ -1632,19 +1649,75 @@
       c = stream_start + i;
       line = stream_words[i];
       if (dac_history[0][slot(c)][19:0] != line[39:20] || dac_history[1][slot(c)][19:0] != line[19:0]) begin
-        if (mismatches < 5)
-          $display("vectors: stream cycle %0d: dn_dac %0d %0d, expected %0d %0d; up_dac %0d %0d, expected %0d %0d", i,
+        if (mismatches < 5) begin
+          $display("vectors: %s stream cycle %0d: dn_dac %0d %0d, expected %0d %0d; up_dac %0d %0d, expected %0d %0d", name, i,
                    half_of(dac_history[0][slot(c)], 0), half_of(dac_history[0][slot(c)], 1),
                    half_of(int'(line[39:20]), 0), half_of(int'(line[39:20]), 1),
                    half_of(dac_history[1][slot(c)], 0), half_of(dac_history[1][slot(c)], 1),
                    half_of(int'(line[19:0]), 0), half_of(int'(line[19:0]), 1));
+          for (int d = 0; d < 2; d++)
+            $display("  %s estimates %0d/512 %0d/512, ADC %0d %0d", dir_name(d),
+                     estimate(d, 2 * (c - 3), latest_version[d][0], align_now[d]),
+                     estimate(d, 2 * (c - 3) + 1, latest_version[d][0], align_now[d]),
+                     adc_at(d, 2 * (c - 3)), adc_at(d, 2 * (c - 3) + 1));
+        end
         mismatches++;
       end
     end
-    if (mismatches != 0) fail($sformatf("vectors: %0d of %0d stream cycles differ from the reference model", mismatches, count));
+    if (mismatches != 0) begin
+      fail($sformatf("vectors: %0d of %0d %s stream cycles differ from the reference model", mismatches, count, name));
+      return;
+    end
     flush_checker();
-    $display("vectors: %0d stream cycles match the reference model on both DAC ports (ALIGN %0d and %0d)",
-             count, setup_words[1], setup_words[2]);
+    $display("vectors: %0d %s stream cycles match the reference model on both DAC ports (ALIGN %0d and %0d)",
+             count, name, setup_words[1], setup_words[2]);
+  endtask
+
+  // Class of an estimate's fraction, or -1. Classes 0 to 3 are a half above an even and an odd integer
+  // and one 512th below and above a half, all positive, and 4 to 7 the same for negative estimates.
+  function automatic int half_way_class(longint s);
+    longint fraction;
+    int sign;
+    fraction = s & 511;
+    sign = s < 0 ? 4 : 0;
+    if (fraction == 256) return sign + int'((s >>> 9) & 1);
+    if (fraction == 255) return sign + 2;
+    if (fraction == 257) return sign + 3;
+    return -1;
+  endfunction
+
+  // Every class must have reached the subtraction in both phases of both directions, by the sample equations.
+  task automatic check_half_way();
+    int counts [2][2][8];
+    longint c;
+    int k;
+    for (int d = 0; d < 2; d++)
+      for (int p = 0; p < 2; p++)
+        for (int j = 0; j < 8; j++) counts[d][p][j] = 0;
+    for (int i = 0; i < stream_length; i++) begin
+      c = stream_start + i;
+      for (int d = 0; d < 2; d++)
+        for (int p = 0; p < 2; p++) begin
+          k = half_way_class(estimate(d, 2 * (c - 3) + p, set_history[d][slot(c)], align_history[d][slot(c)]));
+          if (k >= 0) counts[d][p][k]++;
+        end
+    end
+    for (int d = 0; d < 2; d++)
+      for (int p = 0; p < 2; p++) begin
+        $display("vectors: %s phase %0d estimates, half above an even/odd integer %0d/%0d, a 512th below/above a half %0d/%0d, negative %0d/%0d and %0d/%0d",
+                 dir_name(d), p, counts[d][p][0], counts[d][p][1], counts[d][p][2], counts[d][p][3],
+                 counts[d][p][4], counts[d][p][5], counts[d][p][6], counts[d][p][7]);
+        for (int j = 0; j < 8; j++)
+          if (counts[d][p][j] == 0) fail($sformatf("vectors: no %s phase %0d estimate of class %0d in the rounding case", dir_name(d), p, j));
+      end
+  endtask
+
+  task automatic test_vectors();
+    startup();
+    play_case("rounding");
+    if (failed) return;
+    check_half_way();
+    play_case("loop");
   endtask
 
   // TIMER AGAINST THE BENCH CYCLE
@@ -2761,7 +2834,8 @@
     reply_stalls = 0;
 
     // A BLOCK OF SATURATED SAMPLES
-    // A constant full-scale ADC and an estimate of -1/512 saturate every residual, so SAT_COUNT reaches 512.
+    // A constant full-scale ADC, and a coefficient of -1/512 against the up DAC's 300, give an estimate of
+    // -300/512. It rounds to -1, so every residual saturates and SAT_COUNT reaches 512.
     for (int k = 0; k < 16; k++) scratch[k] = 0;
     scratch[0] = -1;
     states_from_coefficients(8192);
