--- a/tb/tb_echo_canceller.sv
+++ b/tb/tb_echo_canceller.sv
@@ -211,6 +211,7 @@
   int local_amplitude [2];
   int local_level [2];
   int spike_rate [2];
+  int spike_block [2];                    // full-scale samples at the start of every 512
   bit leak_on [2];
   int leak_delay [2];
   int leak_taps [2][8];
@@ -232,6 +233,7 @@
       local_amplitude[d] = 0;
       local_level[d] = 0;
       spike_rate[d] = 0;
+      spike_block[d] = 0;
       leak_on[d] = 1'b0;
       leak_delay[d] = 20;
       impulse_request[d] = 0;
@@ -290,6 +292,8 @@
         if (spike_rate[d] > 0 && (next_smp() % 32'(spike_rate[d])) == 0)
           l[p] = (next_smp() & 1) ? uniform_smp(470, 511) : -uniform_smp(470, 512);
       end
+      // The pattern repeats every 512 samples, so every block holds exactly spike_block of them
+      if (!quiet && !hush && ((2 * cycle_now + p) & 511) < spike_block[d]) l[p] = 511;
     end
     if (impulse_request[d] != 0 && !hush) begin
       l[0] = 0;
@@ -3009,6 +3013,295 @@
     flush_checker();
   endtask
 
+  // UPDATE GUARD
+  // A coefficient of -1/512 against the other direction's constant 300 gives an estimate of -300/512,
+  // which rounds to -1. An ADC sample of 511 then saturates, and every other sample stays clear of full
+  // scale. Gain states 0 and 5 hold this set in both banks. SHIFT 20 moves a state by less than 80, and
+  // every update keeps the set's coefficients.
+  localparam int GUARD_SHIFT = 20;
+  bit guard_decided = 1'b0;
+
+  // Toggles agc_gain between 0 and 5 until the update of the block in flight has swapped or skipped.
+  // Every change abandons the next block, which leaves the other capture bank with an earlier count.
+  task automatic hold_other_bank();
+    int base;
+    int i;
+    base = gain_drive;
+    i = 0;
+    while (!guard_decided && !failed) begin
+      drive_gain(gain_drive == 0 ? 5 : 0);
+      wait_cycles(12 + (i * 7) % 9);
+      i++;
+    end
+    drive_gain(base);
+  endtask
+
+  // One SINGLE request in direction d whose blocks hold exactly count saturated samples. With restart
+  // set, a gain change 120 cycles after the request abandons the first block, which then starts again
+  // in the other capture bank under the new gain state.
+  task automatic guard_block(int d, int count, bit hold, bit restart, output longint enabled);
+    logic [47:0] value;
+    spike_block[d] = count;
+    wait_cycles(20);
+    write_word(reg_at(d, R_CTRL), 3);
+    enabled = request_last_cycle;
+    guard_decided = 1'b0;
+    fork
+      begin
+        if (restart) begin
+          wait_until(enabled + 120);
+          drive_gain(gain_drive == 0 ? 5 : 0);
+        end
+        if (hold) begin
+          wait_until(enabled + (restart ? 500 : 350));
+          hold_other_bank();
+        end
+      end
+      begin
+        do begin
+          read_word(reg_at(d, R_CTRL), value);
+          if (cycle_now > enabled + 30000)
+            fail($sformatf("guard: %s ADAPT still set 30000 cycles after SINGLE, %0d saturated samples per block", dir_name(d), count));
+        end while (value[0] && !failed);
+        guard_decided = 1'b1;
+      end
+    join
+    wait_cycles(20);
+  endtask
+
+  // Checks a skipped update of gain g in direction d and returns the capture bank of its block.
+  task automatic expect_skip(int d, int g, int count, logic [47:0] status, int known, output int bank);
+    logic [47:0] value;
+    read_expect(reg_at(d, R_STATUS), status, $sformatf("%s STATUS after a skip with %0d saturated samples", dir_name(d), count));
+    read_expect(reg_at(d, R_SWAP_COUNT), 48'(known), "SWAP_COUNT after a skip");
+    read_expect(reg_at(d, R_SELECT), 48'(select_mirror[d]), "SELECT after a skip");
+    read_expect(reg_at(d, R_CTRL), 48'h0, "CTRL after SINGLE ended on a skip");
+    read_word(reg_at(d, R_LAST_BLOCK), value);
+    bank = int'(value[0]);
+    if (int'(value[7:4]) != g || value[3:1] != 3'h0 || value[47:8] != 40'h0)
+      fail($sformatf("guard: %s LAST_BLOCK reads 0x%012h after a skip of gain %0d", dir_name(d), value, g));
+    read_expect(reg_at(d, bank == 0 ? R_SAT0 : R_SAT1), 48'(count), "SAT_COUNT of the skipped block");
+    for (int k = 0; k < taps; k++)
+      read_expect(coef_at(d, 1 - int'(select_mirror[d][g]), g, k), 48'(mirror[d][1 - int'(select_mirror[d][g])][g * 16 + k] & 32'hff_ffff),
+                  "shadow word after a skip");
+  endtask
+
+  // SAT_COUNT of the capture bank that the decision did not use, so that a guard on the wrong bank shows
+  task automatic expect_other_bank(int d, int bank, int count);
+    read_expect(reg_at(d, bank == 0 ? R_SAT1 : R_SAT0), 48'(count), "SAT_COUNT of the bank the guard must not use");
+  endtask
+
+  task automatic guard_direction(int d);
+    logic [47:0] value;
+    longint enabled;
+    longint n0;
+    int e;
+    int bank;
+    int old;
+    int other_status;
+    e = 1 - d;
+    read_word(reg_at(e, R_STATUS), value);
+    other_status = int'(value);
+    spike_block[e] = 0;
+    local_amplitude[e] = 0;
+    local_level[e] = 300;
+    local_amplitude[d] = 100;
+    local_level[d] = 0;
+    set_shift(d, GUARD_SHIFT);
+    wait_cycles(100);
+    last_poll[d] = cycle_now;
+
+    // 33 SATURATED SAMPLES: SKIPPED
+    // The block after the first is captured as well, and both banks hold 33 when the update skips.
+    guard_block(d, 33, 1'b0, 1'b0, enabled);
+    if (failed) return;
+    expect_skip(d, 0, 33, 48'h2, known_count[d], bank);
+    read_expect(reg_at(e, R_STATUS), 48'(other_status), "STATUS of the other direction after a guard skip");
+    read_expect(reg_at(d, R_PENDING), 48'h0, "PENDING after a guard skip");
+    read_capture(d, bank, 0, 256);
+    n0 = locate_block(d, 0, 256);
+    if (n0 < 0 || (n0 >>> 1) + 3 < enabled) begin
+      fail($sformatf("guard: %s capture bank %0d holds no block captured after SINGLE", dir_name(d), bank));
+      return;
+    end
+    if (block_saturations(d, n0) != 33)
+      fail($sformatf("guard: %s skipped block has %0d saturated samples by the sample equations", dir_name(d), block_saturations(d, n0)));
+    $display("guard: %s block at cycle %0d in bank %0d with 33 saturated samples skipped, GUARD set, no swap", dir_name(d), (n0 >>> 1) + 3, bank);
+
+    // 32 SATURATED SAMPLES AFTER THE SKIP: UPDATED
+    old = int'(select_mirror[d][0]);
+    guard_block(d, 32, 1'b1, 1'b0, enabled);
+    if (failed) return;
+    poll_swap(d);
+    if (swaps_seen[d] != 1) fail($sformatf("guard: no %s update swap for a block with 32 saturated samples after a skip", dir_name(d)));
+    check_update(d, 0, GUARD_SHIFT, old, enabled, n0);
+    if (failed) return;
+    read_word(reg_at(d, R_LAST_BLOCK), value);
+    bank = int'(value[0]);
+    read_expect(reg_at(d, bank == 0 ? R_SAT0 : R_SAT1), 48'd32, "SAT_COUNT of the updating block");
+    expect_other_bank(d, bank, 33);
+    read_expect(reg_at(d, R_STATUS), 48'h3, "STATUS after an update that follows a guard skip");
+    read_expect(reg_at(d, R_SWAP_COUNT), 48'h1, "SWAP_COUNT after the update");
+    $display("guard: %s block at cycle %0d in bank %0d with 32 saturated samples updated, the other bank holding 33", dir_name(d), (n0 >>> 1) + 3, bank);
+
+    // WRITE ONE TO CLEAR
+    write_word(reg_at(d, R_STATUS), 48'h0);
+    read_expect(reg_at(d, R_STATUS), 48'h3, "STATUS after writing zero");
+    write_word(reg_at(d, R_STATUS), 48'hffff_ffff_fffd);
+    read_expect(reg_at(d, R_STATUS), 48'h2, "STATUS after writing ones to every bit but GUARD");
+    read_expect(reg_at(e, R_STATUS), 48'(other_status), "STATUS of the other direction after a write");
+    write_word(reg_at(d, R_STATUS), 48'h2);
+    read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS after writing one to GUARD");
+
+    // 33 SATURATED SAMPLES IN THE OTHER BANK
+    // A gain change abandons the first block. The block used is then captured in the other bank, under gain 5.
+    guard_block(d, 33, 1'b1, 1'b1, enabled);
+    if (failed) return;
+    old = bank;
+    expect_skip(d, 5, 33, 48'h2, 1, bank);
+    if (bank == old) fail($sformatf("guard: %s block of the second skip is in bank %0d again", dir_name(d), bank));
+    expect_other_bank(d, bank, 32);
+    $display("guard: %s block in bank %0d with 33 saturated samples, gain 5, skipped, the other bank holding 32", dir_name(d), bank);
+
+    // GAIN CHANGE WHILE GUARD IS SET
+    drive_gain(0);
+    wait_cycles(40);
+    read_expect(A_GAIN, 48'h0, "GAIN after the change back to gain 0");
+    read_expect(reg_at(d, R_STATUS), 48'h2, "STATUS after a gain change");
+    guard_block(d, 32, 1'b1, 1'b0, enabled);
+    if (failed) return;
+    poll_swap(d);
+    if (swaps_seen[d] != 2) fail($sformatf("guard: no %s update swap of gain 0 after the skip of gain 5", dir_name(d)));
+    read_word(reg_at(d, R_LAST_BLOCK), value);
+    bank = int'(value[0]);
+    if (value[7:4] != 4'h0) fail($sformatf("guard: %s LAST_BLOCK reads 0x%012h after the update of gain 0", dir_name(d), value));
+    read_expect(reg_at(d, bank == 0 ? R_SAT0 : R_SAT1), 48'd32, "SAT_COUNT of the update after the gain change");
+    read_expect(reg_at(d, R_STATUS), 48'h3, "STATUS after an update with GUARD set");
+    write_word(reg_at(d, R_STATUS), 48'h3);
+    read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS after writing ones to both flags");
+
+    // PENDING AND THE GUARD
+    // A skip for PENDING alone leaves GUARD clear. With a saturated block as well it sets GUARD.
+    for (int k = 0; k < 16; k++) scratch[k] = 0;
+    scratch[0] = -1;
+    states_from_coefficients(8192);
+    write_shadow(d, 0, taps);
+    read_expect(reg_at(d, R_PENDING), 48'h1, "PENDING after a shadow write to gain 0");
+    guard_block(d, 0, 1'b0, 1'b0, enabled);
+    if (failed) return;
+    expect_skip(d, 0, 0, 48'h0, 2, bank);
+    guard_block(d, 33, 1'b0, 1'b0, enabled);
+    if (failed) return;
+    expect_skip(d, 0, 33, 48'h2, 2, bank);
+    read_expect(reg_at(d, R_PENDING), 48'h1, "PENDING after skips");
+    commit(d, 0);
+    read_expect(reg_at(d, R_STATUS), 48'h2, "STATUS after COMMIT");
+
+    // GUARD LEFT SET
+    write_word(reg_at(d, R_STATUS), 48'h2);
+    guard_block(d, 200, 1'b0, 1'b0, enabled);
+    if (failed) return;
+    expect_skip(d, 0, 200, 48'h2, 2, bank);
+    $display("guard: %s GUARD set again by a block with 200 saturated samples", dir_name(d));
+    spike_block[d] = 0;
+    local_amplitude[d] = 0;
+    local_level[e] = 0;
+  endtask
+
+  task automatic test_guard();
+    logic [7:0] b;
+    longint started;
+    int count;
+    startup();
+    quiet = 1'b1;
+    for (int d = 0; d < 2; d++) begin
+      for (int k = 0; k < 16; k++) scratch[k] = 0;
+      scratch[0] = -1;
+      states_from_coefficients(8192);
+      for (int i = 0; i < 2; i++) begin
+        write_shadow(d, 0, taps);
+        commit(d, 0);
+        write_shadow(d, 5, taps);
+        commit(d, 5);
+      end
+    end
+    set_align(0, 2);
+    set_align(1, 3);
+    quiet = 1'b0;
+
+    for (int d = 0; d < 2; d++) begin
+      guard_direction(d);
+      if (failed) return;
+    end
+
+    // RESET OF CLK_MGMT
+    // A write of one to GUARD cut before its last byte is discarded, and the flags carry on.
+    local_amplitude[0] = 100;
+    local_amplitude[1] = 100;
+    wait_cycles(200);
+    host_sent = 0;
+    @(negedge clk_mgmt);
+    request_deadline = $realtime + REQUEST_TIMEOUT_NS;
+    send_byte(CMD_WRITE);
+    send_byte(8'h01);
+    send_byte(8'(R_STATUS));
+    for (int i = 0; i < 5; i++) send_byte(8'h00);
+    pulse_mgmt_reset(110.0);
+    read_expect(reg_at(0, R_STATUS), 48'h2, "dn STATUS read in the first cycle after a clk_mgmt reset");
+    read_expect(reg_at(1, R_STATUS), 48'h2, "up STATUS after a clk_mgmt reset");
+    send_request(CMD_READ, reg_at(1, R_STATUS), 48'h0);
+    host_received = 0;
+    for (int i = 0; i < 2; i++) recv_byte(b);
+    cfg_tx_ready = 1'b0;
+    pulse_mgmt_reset(70.0);
+    read_expect(reg_at(1, R_STATUS), 48'h2, "up STATUS read in the first cycle after a reset in mid-reply");
+    $display("guard: GUARD of both directions kept through two clk_mgmt resets");
+
+    // CONTINUOUS ADAPTATION
+    // Every saturated block is skipped, then the first clean block updates.
+    local_amplitude[1] = 0;
+    local_level[1] = 300;
+    write_word(reg_at(0, R_STATUS), 48'h2);
+    spike_block[0] = 33;
+    wait_cycles(20);
+    write_word(reg_at(0, R_CTRL), 1);
+    count = known_count[0];
+    started = cycle_now;
+    wait_cycles(3 * 4096);
+    read_expect(reg_at(0, R_SWAP_COUNT), 48'(count), "SWAP_COUNT after three update periods of saturated blocks");
+    read_expect(reg_at(0, R_STATUS), 48'h2, "STATUS after skips under continuous adaptation");
+    spike_block[0] = 0;
+    last_poll[0] = cycle_now;
+    wait_swap(0);
+    read_expect(reg_at(0, R_STATUS), 48'h3, "STATUS after the first clean block");
+    $display("guard: dn skipped every block for %0d cycles, then updated %0d cycles after the blocks turned clean",
+             last_poll[0] - started, cycle_now - last_poll[0]);
+
+    // RESET OF CLK_SMP
+    // The reset comes while saturated blocks are captured and skipped again, and clears both flags.
+    spike_block[0] = 33;
+    wait_cycles(3000);
+    fork
+      pulse_smp_reset(200.0);
+      begin
+        @(posedge rst_smp_n);
+        repeat (2) @(posedge clk_mgmt);
+        read_expect(reg_at(0, R_STATUS), 48'h0, "dn STATUS read in the first cycle after a clk_smp reset");
+        if (!ready_low_at_start) fail("guard: cfg_rx_ready high two clk_mgmt cycles after the clk_smp reset ended");
+      end
+    join
+    read_expect(reg_at(1, R_STATUS), 48'h0, "up STATUS after a clk_smp reset");
+    check_reset_values(0);
+    check_reset_values(1);
+    wait_cycles(3000);
+    read_expect(reg_at(0, R_STATUS), 48'h0, "dn STATUS 3000 cycles after the clk_smp reset");
+    spike_block[0] = 0;
+    local_amplitude[0] = 0;
+    local_level[1] = 0;
+    $display("guard: both GUARD flags cleared by the clk_smp reset");
+    flush_checker();
+  endtask
+
   // RUN SELECTION
   string test_name;
 
@@ -3020,6 +3313,7 @@
       "workload": watchdog_us = 1500.0;
       "single": watchdog_us = 2500.0;
       "commit": watchdog_us = 1500.0;
+      "guard": watchdog_us = 4000.0;
       default: watchdog_us = 1200.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -3040,6 +3334,7 @@
       "conflicts": test_conflicts();
       "registers": test_registers();
       "commit": test_commit();
+      "guard": test_guard();
       default: fail($sformatf("unknown run +test=%s", name));
     endcase
     flush_checker();
--- a/design.json
+++ b/design.json
@@ -34,7 +34,8 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=latency", "+test=vectors", "+test=single", "+test=gain",
-                 "+test=smp_reset", "+test=mgmt_reset", "+test=conflicts", "+test=registers", "+test=commit"]
+                 "+test=smp_reset", "+test=mgmt_reset", "+test=conflicts", "+test=registers", "+test=commit",
+                 "+test=guard"]
   },
   "spec": "doc/specification.rst",
   "model": "model/echo_model.py",
