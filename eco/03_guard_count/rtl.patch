--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/sram_256x48.v",
     "rtl/sram_256x32.v",
     "rtl/clock_gate.v",
+    "rtl/mux_cell.v",
     "rtl/sync_bit.v",
     "rtl/reset_sync.v",
     "rtl/ref_align.v",
--- a/rtl/mux_cell.v
+++ b/rtl/mux_cell.v
@@ -0,0 +1,23 @@
+// Two-input multiplexer built from kit cells, for a select that arrives late.
+module mux_cell #(
+    parameter WIDTH = 1
+) (
+    input  wire             select,
+    input  wire [WIDTH-1:0] data0,
+    input  wire [WIDTH-1:0] data1,
+    output wire [WIDTH-1:0] data_out
+);
+
+    genvar index;
+    generate
+        for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
+            sg13g2_mux2_1 u_cell (
+                .A0 (data0[index]),
+                .A1 (data1[index]),
+                .S  (select),
+                .X  (data_out[index])
+            );
+        end
+    endgenerate
+
+endmodule
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -156,6 +156,36 @@
                     guard <= 1'b0;
             end
 
+            // GUARD COUNT
+            // guard_skip comes late from the update engine, so it only drives
+            // the select of a kit mux in front of each count bit. Both mux
+            // inputs are formed from registers alone.
+            reg  [3:0] guard_count;
+            wire       clear_guard = write_status & access_data[1];
+            wire       count_full = &guard_count;
+            wire [3:0] count_hold;
+            wire [3:0] count_step;
+            wire [3:0] count_next;
+
+            assign count_hold = clear_guard ? 4'd0 : guard_count;
+            assign count_step = clear_guard ? 4'd1 : count_full ? 4'd15 : guard_count + 4'd1;
+
+            mux_cell #(
+                .WIDTH (4)
+            ) u_count_select (
+                .select   (guard_skip[direction]),
+                .data0    (count_hold),
+                .data1    (count_step),
+                .data_out (count_next)
+            );
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n)
+                    guard_count <= 4'd0;
+                else
+                    guard_count <= count_next;
+            end
+
             // SWAP COUNT AND TIME
             // The gate enable is registered beside the gate from swap_next,
             // which is high in the cycle before every possible swap.
@@ -197,7 +227,7 @@
                     4'h1:    read_value = {27'd0, align_value};
                     4'h2:    read_value = {27'd0, shift_value};
                     4'h3:    read_value = {16'd0, select[16*direction +: 16]};
-                    4'h5:    read_value = {30'd0, guard, updated};
+                    4'h5:    read_value = {24'd0, guard_count, 2'd0, guard, updated};
                     4'h6:    read_value = {16'd0, swap_count};
                     4'h7:    read_value = swap_time;
                     4'h8:    read_value = {22'd0, sat_count0[10*direction +: 10]};
