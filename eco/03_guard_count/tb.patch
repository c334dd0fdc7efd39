--- a/tb/tb_echo_canceller.sv
+++ b/tb/tb_echo_canceller.sv
@@ -692,6 +692,7 @@
   realtime first_reply_time;
   bit ready_low_at_start;
   realtime request_deadline = NEVER_NS;
+  realtime last_byte_from = 0.0;          // the last request byte waits until then
 
   // Host signals change 1 ns after a clk_mgmt edge or on its falling edge, never on the rising edge.
   task automatic send_byte(input logic [7:0] value);
@@ -747,7 +748,13 @@
     send_byte(command);
     send_byte(address[15:8]);
     send_byte(address[7:0]);
-    for (int i = 5; i >= 0; i--) send_byte(data[8*i +: 8]);
+    for (int i = 5; i >= 0; i--) begin
+      if (i == 0 && last_byte_from > $realtime) begin
+        cfg_rx_valid = 1'b0;
+        #(last_byte_from - $realtime);
+      end
+      send_byte(data[8*i +: 8]);
+    end
     cfg_rx_valid = 1'b0;
     request_last_cycle = cycle_now;
   endtask
@@ -3118,7 +3125,7 @@
     // The block after the first is captured as well, and both banks hold 33 when the update skips.
     guard_block(d, 33, 1'b0, 1'b0, enabled);
     if (failed) return;
-    expect_skip(d, 0, 33, 48'h2, known_count[d], bank);
+    expect_skip(d, 0, 33, 48'h12, known_count[d], bank);
     read_expect(reg_at(e, R_STATUS), 48'(other_status), "STATUS of the other direction after a guard skip");
     read_expect(reg_at(d, R_PENDING), 48'h0, "PENDING after a guard skip");
     read_capture(d, bank, 0, 256);
@@ -3143,15 +3150,15 @@
     bank = int'(value[0]);
     read_expect(reg_at(d, bank == 0 ? R_SAT0 : R_SAT1), 48'd32, "SAT_COUNT of the updating block");
     expect_other_bank(d, bank, 33);
-    read_expect(reg_at(d, R_STATUS), 48'h3, "STATUS after an update that follows a guard skip");
+    read_expect(reg_at(d, R_STATUS), 48'h13, "STATUS after an update that follows a guard skip");
     read_expect(reg_at(d, R_SWAP_COUNT), 48'h1, "SWAP_COUNT after the update");
     $display("guard: %s block at cycle %0d in bank %0d with 32 saturated samples updated, the other bank holding 33", dir_name(d), (n0 >>> 1) + 3, bank);
 
     // WRITE ONE TO CLEAR
     write_word(reg_at(d, R_STATUS), 48'h0);
-    read_expect(reg_at(d, R_STATUS), 48'h3, "STATUS after writing zero");
+    read_expect(reg_at(d, R_STATUS), 48'h13, "STATUS after writing zero");
     write_word(reg_at(d, R_STATUS), 48'hffff_ffff_fffd);
-    read_expect(reg_at(d, R_STATUS), 48'h2, "STATUS after writing ones to every bit but GUARD");
+    read_expect(reg_at(d, R_STATUS), 48'h12, "STATUS after writing ones to every bit but GUARD");
     read_expect(reg_at(e, R_STATUS), 48'(other_status), "STATUS of the other direction after a write");
     write_word(reg_at(d, R_STATUS), 48'h2);
     read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS after writing one to GUARD");
@@ -3161,7 +3168,7 @@
     guard_block(d, 33, 1'b1, 1'b1, enabled);
     if (failed) return;
     old = bank;
-    expect_skip(d, 5, 33, 48'h2, 1, bank);
+    expect_skip(d, 5, 33, 48'h12, 1, bank);
     if (bank == old) fail($sformatf("guard: %s block of the second skip is in bank %0d again", dir_name(d), bank));
     expect_other_bank(d, bank, 32);
     $display("guard: %s block in bank %0d with 33 saturated samples, gain 5, skipped, the other bank holding 32", dir_name(d), bank);
@@ -3170,7 +3177,7 @@
     drive_gain(0);
     wait_cycles(40);
     read_expect(A_GAIN, 48'h0, "GAIN after the change back to gain 0");
-    read_expect(reg_at(d, R_STATUS), 48'h2, "STATUS after a gain change");
+    read_expect(reg_at(d, R_STATUS), 48'h12, "STATUS after a gain change");
     guard_block(d, 32, 1'b1, 1'b0, enabled);
     if (failed) return;
     poll_swap(d);
@@ -3179,7 +3186,7 @@
     bank = int'(value[0]);
     if (value[7:4] != 4'h0) fail($sformatf("guard: %s LAST_BLOCK reads 0x%012h after the update of gain 0", dir_name(d), value));
     read_expect(reg_at(d, bank == 0 ? R_SAT0 : R_SAT1), 48'd32, "SAT_COUNT of the update after the gain change");
-    read_expect(reg_at(d, R_STATUS), 48'h3, "STATUS after an update with GUARD set");
+    read_expect(reg_at(d, R_STATUS), 48'h13, "STATUS after an update with GUARD set");
     write_word(reg_at(d, R_STATUS), 48'h3);
     read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS after writing ones to both flags");
 
@@ -3195,16 +3202,16 @@
     expect_skip(d, 0, 0, 48'h0, 2, bank);
     guard_block(d, 33, 1'b0, 1'b0, enabled);
     if (failed) return;
-    expect_skip(d, 0, 33, 48'h2, 2, bank);
+    expect_skip(d, 0, 33, 48'h12, 2, bank);
     read_expect(reg_at(d, R_PENDING), 48'h1, "PENDING after skips");
     commit(d, 0);
-    read_expect(reg_at(d, R_STATUS), 48'h2, "STATUS after COMMIT");
+    read_expect(reg_at(d, R_STATUS), 48'h12, "STATUS after COMMIT");
 
     // GUARD LEFT SET
     write_word(reg_at(d, R_STATUS), 48'h2);
     guard_block(d, 200, 1'b0, 1'b0, enabled);
     if (failed) return;
-    expect_skip(d, 0, 200, 48'h2, 2, bank);
+    expect_skip(d, 0, 200, 48'h12, 2, bank);
     $display("guard: %s GUARD set again by a block with 200 saturated samples", dir_name(d));
     spike_block[d] = 0;
     local_amplitude[d] = 0;
@@ -3212,9 +3219,11 @@
   endtask
 
   task automatic test_guard();
+    logic [47:0] value;
     logic [7:0] b;
     longint started;
     int count;
+    int skips;
     startup();
     quiet = 1'b1;
     for (int d = 0; d < 2; d++) begin
@@ -3250,14 +3259,14 @@
     send_byte(8'(R_STATUS));
     for (int i = 0; i < 5; i++) send_byte(8'h00);
     pulse_mgmt_reset(110.0);
-    read_expect(reg_at(0, R_STATUS), 48'h2, "dn STATUS read in the first cycle after a clk_mgmt reset");
-    read_expect(reg_at(1, R_STATUS), 48'h2, "up STATUS after a clk_mgmt reset");
+    read_expect(reg_at(0, R_STATUS), 48'h12, "dn STATUS read in the first cycle after a clk_mgmt reset");
+    read_expect(reg_at(1, R_STATUS), 48'h12, "up STATUS after a clk_mgmt reset");
     send_request(CMD_READ, reg_at(1, R_STATUS), 48'h0);
     host_received = 0;
     for (int i = 0; i < 2; i++) recv_byte(b);
     cfg_tx_ready = 1'b0;
     pulse_mgmt_reset(70.0);
-    read_expect(reg_at(1, R_STATUS), 48'h2, "up STATUS read in the first cycle after a reset in mid-reply");
+    read_expect(reg_at(1, R_STATUS), 48'h12, "up STATUS read in the first cycle after a reset in mid-reply");
     $display("guard: GUARD of both directions kept through two clk_mgmt resets");
 
     // CONTINUOUS ADAPTATION
@@ -3272,13 +3281,19 @@
     started = cycle_now;
     wait_cycles(3 * 4096);
     read_expect(reg_at(0, R_SWAP_COUNT), 48'(count), "SWAP_COUNT after three update periods of saturated blocks");
-    read_expect(reg_at(0, R_STATUS), 48'h2, "STATUS after skips under continuous adaptation");
+    // Every block of the three periods is skipped, so the count is past 1, though its exact value is not known.
+    read_word(reg_at(0, R_STATUS), value);
+    skips = int'(value[7:4]);
+    if (value[3:0] != 4'h2 || value[47:8] != 40'h0 || skips < 2)
+      fail($sformatf("guard: dn STATUS reads 0x%012h after skips under continuous adaptation", value));
     spike_block[0] = 0;
     last_poll[0] = cycle_now;
     wait_swap(0);
-    read_expect(reg_at(0, R_STATUS), 48'h3, "STATUS after the first clean block");
-    $display("guard: dn skipped every block for %0d cycles, then updated %0d cycles after the blocks turned clean",
-             last_poll[0] - started, cycle_now - last_poll[0]);
+    read_word(reg_at(0, R_STATUS), value);
+    if (value[3:0] != 4'h3 || value[47:8] != 40'h0 || int'(value[7:4]) < skips)
+      fail($sformatf("guard: dn STATUS reads 0x%012h after the first clean block, with a count of %0d before", value, skips));
+    $display("guard: dn skipped every block for %0d cycles (GUARD_COUNT %0d), then updated %0d cycles after the blocks turned clean",
+             last_poll[0] - started, int'(value[7:4]), cycle_now - last_poll[0]);
 
     // RESET OF CLK_SMP
     // The reset comes while saturated blocks are captured and skipped again, and clears both flags.
@@ -3305,6 +3320,350 @@
     flush_checker();
   endtask
 
+  // GUARD COUNT
+  // STATUS with GUARD and a count, UPDATED clear
+  function automatic logic [47:0] guard_status(int count);
+    return count == 0 ? 48'h0 : 48'h2 | 48'(count << 4);
+  endfunction
+
+  // Direction d takes the saturated blocks, and the other direction's ADC carries the constant 300 that
+  // the estimate of d needs. The sets of the update guard run are in use.
+  task automatic count_role(int d);
+    spike_block[1 - d] = 0;
+    local_amplitude[1 - d] = 0;
+    local_level[1 - d] = 300;
+    spike_block[d] = 0;
+    local_amplitude[d] = 100;
+    local_level[d] = 0;
+    wait_cycles(100);
+  endtask
+
+  // One SINGLE in each direction, until both have ended
+  task automatic both_skip();
+    logic [47:0] value;
+    longint enabled;
+    wait_cycles(20);
+    write_word(reg_at(0, R_CTRL), 3);
+    enabled = request_last_cycle;
+    write_word(reg_at(1, R_CTRL), 3);
+    for (int d = 0; d < 2; d++) begin
+      do begin
+        read_word(reg_at(d, R_CTRL), value);
+        if (cycle_now > enabled + 30000) fail($sformatf("guard count: %s ADAPT still set 30000 cycles after SINGLE", dir_name(d)));
+      end while (value[0] && !failed);
+    end
+  endtask
+
+  task automatic expect_counts(logic [47:0] dn_status, logic [47:0] up_status, string what);
+    read_expect(reg_at(0, R_STATUS), dn_status, {"dn STATUS ", what});
+    read_expect(reg_at(1, R_STATUS), up_status, {"up STATUS ", what});
+  endtask
+
+  // SKIP AND CLEARING WRITE
+  // The clk_mgmt generator above has its rising edges at 13.3 ns and every 40 ns after.
+  localparam longint MGMT_FIRST_PS = 13300;
+  localparam longint MGMT_PERIOD_PS = 40000;
+
+  // cycle_now at time t
+  function automatic longint smp_cycle_at(realtime t);
+    longint t_ps;
+    t_ps = longint'(t * 1000.0);
+    return (t_ps + half_ps) / (2 * half_ps);
+  endfunction
+
+  // first clk_mgmt rising edge at which cycle_now has reached cycle
+  function automatic realtime mgmt_edge_from(longint cycle);
+    longint t_ps;
+    longint n;
+    t_ps = (2 * cycle - 1) * half_ps;
+    n = (t_ps - MGMT_FIRST_PS + MGMT_PERIOD_PS - 1) / MGMT_PERIOD_PS;
+    return real'(MGMT_FIRST_PS + MGMT_PERIOD_PS * n) / 1000.0;
+  endfunction
+
+  // The request of a timed write crosses into clk_smp at the clk_mgmt edge of its last byte or at one
+  // of the next few, and the clk_smp edges up to that crossing depend on where these edges fall in a
+  // clk_smp cycle. A timed byte therefore goes out only at an edge whose phase lies in the same interval
+  // as that of the first timed byte, in which neither the edge nor the next three clk_mgmt edges comes
+  // within a sixteenth of a cycle of a clk_smp edge. Every attempt then sees the same number of cycles
+  // between its last byte and the write.
+  longint phase_low = -1;
+  longint phase_high = -1;
+
+  // ps since the last clk_smp rising edge
+  function automatic longint smp_phase(longint t_ps);
+    return (t_ps + half_ps) % (2 * half_ps);
+  endfunction
+
+  function automatic bit clear_edges(longint phase);
+    longint after;
+    for (int k = 0; k < 4; k++) begin
+      after = (phase + k * MGMT_PERIOD_PS) % (2 * half_ps);
+      if (after < half_ps / 8 || after > 2 * half_ps - half_ps / 8) return 0;
+    end
+    return 1;
+  endfunction
+
+  function automatic bit timed_edge(realtime t);
+    longint phase;
+    phase = smp_phase(longint'(t * 1000.0));
+    if (!clear_edges(phase)) return 0;
+    if (phase_low < 0) begin
+      phase_low = phase;
+      while (clear_edges(phase_low - 1)) phase_low--;
+      phase_high = phase;
+      while (clear_edges(phase_high + 1)) phase_high++;
+    end
+    return phase >= phase_low && phase <= phase_high;
+  endfunction
+
+  // Changes agc_gain between 0 and 5 every few cycles, for the last time in cycle last. No block can
+  // be finished before then, and the block after it starts a fixed number of cycles after that change.
+  task automatic toggle_until(longint last);
+    while (cycle_now + 16 < last) begin
+      drive_gain(gain_drive == 0 ? 5 : 0);
+      wait_cycles(8 + int'(cycle_now % 7));
+    end
+    wait_until(last);
+    drive_gain(gain_drive == 0 ? 5 : 0);
+  endtask
+
+  // One SINGLE skip in direction d and a write of 0x2 to STATUS. The last byte of the write is held for
+  // a clk_mgmt edge that lies ahead cycles after the last gain change, which fixes the cycle of the write
+  // against that of the skip. STATUS must then read GUARD with a count of 1 (write no later than the
+  // skip) or zero (write after it), whatever the count before.
+  task automatic clear_attempt(int d, longint ahead, output bit kept, output longint skip_low, output longint skip_high);
+    logic [47:0] value;
+    logic [7:0] status;
+    longint enabled;
+    longint change;
+    realtime last_edge;
+    spike_block[d] = 33;
+    last_edge = mgmt_edge_from(cycle_now + 400 + ahead);
+    for (int i = 0; !timed_edge(last_edge); i++) begin
+      if (i == 4096) begin
+        fail("bench: no clk_mgmt edge in 4096 at the phase of the timed writes");
+        return;
+      end
+      last_edge += real'(MGMT_PERIOD_PS) / 1000.0;
+    end
+    change = smp_cycle_at(last_edge) - ahead;
+    fork
+      toggle_until(change);
+      begin
+        write_word(reg_at(d, R_CTRL), 3);
+        enabled = request_last_cycle;
+        if (enabled + 20 > change) fail($sformatf("bench: SINGLE written in cycle %0d, after the planned gain change", enabled));
+        last_byte_from = last_edge - 20.0;
+        send_request(CMD_WRITE, reg_at(d, R_STATUS), 48'h2);
+        last_byte_from = 0.0;
+      end
+    join
+    if (longint'(last_byte_time * 1000.0) != longint'(last_edge * 1000.0))
+      fail($sformatf("bench: last byte of the clearing write taken at %0.3f ns, planned for %0.3f ns", last_byte_time, last_edge));
+    recv_reply(status, value);
+    if (status != ST_OK || value != 48'h0) fail($sformatf("guard count: clearing write answered 0x%02h with data 0x%012h", status, value));
+    skip_low = cycle_now;
+    do begin
+      read_word(reg_at(d, R_CTRL), value);
+      if (value[0]) skip_low = request_last_cycle;
+      if (cycle_now > change + 30000) fail($sformatf("guard count: %s ADAPT still set 30000 cycles after the last gain change", dir_name(d)));
+    end while (value[0] && !failed);
+    skip_low -= change;
+    skip_high = request_last_cycle - change;
+    read_word(reg_at(d, R_STATUS), value);
+    if (value == guard_status(1)) kept = 1'b1;
+    else if (value == 48'h0) kept = 1'b0;
+    else
+      fail($sformatf("guard count: %s STATUS reads 0x%012h after a skip and a clearing write %0d cycles after the last gain change; only 0x12 or 0 may follow",
+                     dir_name(d), value, ahead));
+  endtask
+
+  // Moves the write across the skip by bisection, then repeats the last cycle at which the write comes
+  // no later than the skip, which is the cycle of the skip. A kept attempt before it sets the count to 1,
+  // so that a skip counted on top of the clear reads 2. Returns the offset of the write in that cycle.
+  task automatic same_cycle(int d, longint low, longint high, output longint met);
+    bit kept;
+    longint skip_low;
+    longint skip_high;
+    int attempts;
+    attempts = 0;
+    while (high - low > 1 && !failed) begin
+      clear_attempt(d, (low + high) / 2, kept, skip_low, skip_high);
+      if (kept) low = (low + high) / 2;
+      else high = (low + high) / 2;
+      attempts++;
+    end
+    met = low;
+    clear_attempt(d, met - 30, kept, skip_low, skip_high);
+    if (!kept) fail($sformatf("guard count: %s clearing write 30 cycles ahead of the skip came after it", dir_name(d)));
+    clear_attempt(d, met, kept, skip_low, skip_high);
+    if (!kept) fail($sformatf("guard count: %s clearing write %0d cycles after the last gain change came after the skip this time", dir_name(d), met));
+    clear_attempt(d, met + 1, kept, skip_low, skip_high);
+    if (kept)
+      fail($sformatf("guard count: %s clearing write %0d cycles after the last gain change left GUARD set; no write meets the skip", dir_name(d), met + 1));
+    $display("guard count: %s skip and clearing write in one cycle, %0d cycles after the last gain change (found in %0d attempts): GUARD set with a count of 1, and both clear one cycle later",
+             dir_name(d), met, attempts);
+  endtask
+
+  task automatic test_guard_count();
+    logic [47:0] value;
+    longint enabled;
+    longint met;
+    longint skip_low;
+    longint skip_high;
+    bit kept;
+    int skips;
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
+    set_shift(0, GUARD_SHIFT);
+    set_shift(1, GUARD_SHIFT);
+    quiet = 1'b0;
+
+    // COUNTING
+    count_role(0);
+    last_poll[0] = cycle_now;
+    guard_block(0, 33, 1'b0, 1'b0, enabled);
+    expect_counts(guard_status(1), 48'h0, "after one skip");
+    guard_block(0, 200, 1'b0, 1'b0, enabled);
+    expect_counts(guard_status(2), 48'h0, "after two skips");
+
+    // UPDATES AND OTHER SKIPS
+    guard_block(0, 32, 1'b0, 1'b0, enabled);
+    poll_swap(0);
+    if (swaps_seen[0] != 1) fail("guard count: no dn update swap for a block with 32 saturated samples");
+    expect_counts(guard_status(2) | 48'h1, 48'h0, "after an update swap");
+    write_word(reg_at(0, R_STATUS), 48'h1);
+    expect_counts(guard_status(2), 48'h0, "after writing one to UPDATED");
+    write_word(reg_at(0, R_STATUS), 48'hf0);
+    expect_counts(guard_status(2), 48'h0, "after writing ones to bits [7:4]");
+    write_word(reg_at(0, R_STATUS), 48'hffff_ffff_fffd);
+    expect_counts(guard_status(2), 48'h0, "after writing ones to every bit but GUARD");
+    for (int k = 0; k < 16; k++) scratch[k] = 0;
+    scratch[0] = -1;
+    states_from_coefficients(8192);
+    write_shadow(0, 0, taps);
+    guard_block(0, 0, 1'b0, 1'b0, enabled);
+    expect_counts(guard_status(2), 48'h0, "after a skip for PENDING alone");
+    guard_block(0, 33, 1'b0, 1'b0, enabled);
+    expect_counts(guard_status(3), 48'h0, "after a guard skip with PENDING set");
+    commit(0, 0);
+    read_expect(reg_at(0, R_SWAP_COUNT), 48'h1, "dn SWAP_COUNT after the skips");
+
+    // CLEARING WRITES
+    write_word(reg_at(0, R_STATUS), 48'hf2);
+    expect_counts(48'h0, 48'h0, "after writing 0xf2 with a count of 3");
+    guard_block(0, 33, 1'b0, 1'b0, enabled);
+    expect_counts(guard_status(1), 48'h0, "after a skip that follows a clear");
+    if (failed) return;
+    $display("guard count: dn counted 3 guard skips and no update or skip for PENDING alone; a write with bit 1 set cleared the count");
+
+    // SAME CYCLE, DN
+    // The first attempt writes long before the skip, and its polls of CTRL bound the skip for the search.
+    clear_attempt(0, 100, kept, skip_low, skip_high);
+    if (!kept) fail("guard count: dn clearing write 100 cycles after the last gain change came after the skip");
+    if (failed) return;
+    same_cycle(0, skip_low - 40, skip_high + 40, met);
+    if (failed) return;
+
+    // OTHER DIRECTION
+    count_role(1);
+    last_poll[1] = cycle_now;
+    guard_block(1, 33, 1'b0, 1'b0, enabled);
+    expect_counts(48'h0, guard_status(1), "after one up skip");
+    guard_block(1, 33, 1'b0, 1'b0, enabled);
+    expect_counts(48'h0, guard_status(2), "after two up skips");
+    count_role(0);
+    guard_block(0, 33, 1'b0, 1'b0, enabled);
+    expect_counts(guard_status(1), guard_status(2), "after a dn skip");
+    write_word(reg_at(0, R_STATUS), 48'h2);
+    expect_counts(48'h0, guard_status(2), "after a clear of dn");
+
+    // SATURATION
+    // With both ADCs at 300 and full scale at the start of every 512 samples, each estimate rounds to -1
+    // and both directions take saturated blocks at once. up starts from its count of 2.
+    for (int d = 0; d < 2; d++) begin
+      local_amplitude[d] = 0;
+      local_level[d] = 300;
+    end
+    for (int i = 1; i <= 17; i++) begin
+      spike_block[0] = 33 + i % 3;
+      spike_block[1] = 33 + i % 5;
+      both_skip();
+      expect_counts(guard_status(i < 15 ? i : 15), guard_status(i < 13 ? i + 2 : 15), $sformatf("after %0d skips in both directions", i));
+      if (failed) return;
+    end
+    write_word(reg_at(0, R_STATUS), 48'h2);
+    expect_counts(48'h0, guard_status(15), "after a clear of dn at 15");
+    both_skip();
+    expect_counts(guard_status(1), guard_status(15), "after a skip in both directions that follows the clear of dn");
+    write_word(reg_at(1, R_STATUS), 48'h2);
+    expect_counts(guard_status(1), 48'h0, "after a clear of up at 15");
+    if (failed) return;
+    $display("guard count: dn held 15 over its skips 15 to 17 and up over its skips 15 to 19, and a clear at 15 acted on its own direction only");
+
+    // SAME CYCLE, UP
+    count_role(1);
+    same_cycle(1, met - 8, met + 8, met);
+    read_expect(reg_at(0, R_STATUS), guard_status(1), "dn STATUS after the up attempts");
+    if (failed) return;
+
+    // RESET OF CLK_SMP IN MID-COUNT
+    // dn adapts continuously on saturated blocks and up holds a count of 1 when the reset comes.
+    guard_block(1, 33, 1'b0, 1'b0, enabled);
+    count_role(0);
+    spike_block[0] = 33;
+    write_word(reg_at(0, R_CTRL), 1);
+    wait_cycles(4000);
+    read_word(reg_at(0, R_STATUS), value);
+    skips = int'(value[7:4]);
+    if (value[3:0] != 4'h2 || value[47:8] != 40'h0 || skips < 2)
+      fail($sformatf("guard count: dn STATUS reads 0x%012h under continuous adaptation on saturated blocks", value));
+    read_expect(reg_at(1, R_STATUS), guard_status(1), "up STATUS before the clk_smp reset");
+    wait_cycles(uniform_host(100, 900));
+    fork
+      pulse_smp_reset(200.0);
+      begin
+        @(posedge rst_smp_n);
+        repeat (2) @(posedge clk_mgmt);
+        read_expect(reg_at(0, R_STATUS), 48'h0, "dn STATUS read in the first cycle after a clk_smp reset");
+        if (!ready_low_at_start) fail("guard count: cfg_rx_ready high two clk_mgmt cycles after the clk_smp reset ended");
+      end
+    join
+    read_expect(reg_at(1, R_STATUS), 48'h0, "up STATUS after a clk_smp reset");
+    check_reset_values(0);
+    check_reset_values(1);
+    wait_cycles(3000);
+    expect_counts(48'h0, 48'h0, "3000 cycles after the clk_smp reset");
+
+    // COUNTING AFTER THE RESET
+    for (int k = 0; k < 16; k++) scratch[k] = 0;
+    scratch[0] = -1;
+    states_from_coefficients(8192);
+    write_shadow(0, gain_drive, taps);
+    commit(0, gain_drive);
+    last_poll[0] = cycle_now;
+    guard_block(0, 33, 1'b0, 1'b0, enabled);
+    expect_counts(guard_status(1), 48'h0, "after the first skip after the clk_smp reset");
+    $display("guard count: the clk_smp reset cleared a dn count of at least %0d in mid-count and an up count of 1; dn counted from 1 after it", skips);
+    spike_block[0] = 0;
+    local_amplitude[0] = 0;
+    local_level[1] = 0;
+    flush_checker();
+  endtask
+
   // RUN SELECTION
   string test_name;
 
@@ -3317,6 +3676,7 @@
       "single": watchdog_us = 2500.0;
       "commit": watchdog_us = 1500.0;
       "guard": watchdog_us = 4000.0;
+      "guard_count": watchdog_us = 3000.0;
       default: watchdog_us = 1200.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -3338,6 +3698,7 @@
       "registers": test_registers();
       "commit": test_commit();
       "guard": test_guard();
+      "guard_count": test_guard_count();
       default: fail($sformatf("unknown run +test=%s", name));
     endcase
     flush_checker();
--- a/design.json
+++ b/design.json
@@ -35,7 +35,7 @@
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=latency", "+test=vectors", "+test=single", "+test=gain",
                  "+test=smp_reset", "+test=mgmt_reset", "+test=conflicts", "+test=registers", "+test=commit",
-                 "+test=guard"]
+                 "+test=guard", "+test=guard_count"]
   },
   "spec": "doc/specification.rst",
   "model": "model/echo_model.py",
