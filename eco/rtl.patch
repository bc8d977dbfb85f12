diff -ru a/rtl/cpr_centroid.sv b/rtl/cpr_centroid.sv
--- a/rtl/cpr_centroid.sv	2026-12-22 05:19:24.874659596 +0000
+++ b/rtl/cpr_centroid.sv	2026-12-22 05:19:25.097917150 +0000
@@ -8,6 +8,7 @@
   input  logic         clear,
   input  logic         test_mode,
   input  logic [2:0]   learn,
+  input  logic [3:0]   update_gate,
   input  logic [183:0] slot_map,
   input  logic         d_valid,
   input  logic [15:0]  d_radius,
@@ -126,6 +127,13 @@
 
   // Pending write
   logic                  pending_valid;
+  logic [4:0]            gate_sum;
+  logic                  gate_positive;
+  logic                  gate_negative;
+  logic                  gate_open;
+  logic [5:0]            pending_shut;
+  logic                  pending_write;
+  logic [7:0]            pending_step_select;
   logic [31:0]           pending_winner;
   logic [31:0]           pending_correct;
   logic [31:0]           pending_entry;
@@ -398,10 +406,19 @@
     end
   end
 
+  // Judge the decided symbol's error against GATE in units of 256, with the bound in force at the
+  // decision, and hold the result beside the pending write. A negative error e passes when
+  // e[11:8] + GATE + (e[7:0] != 0) exceeds 16, which keeps a negation out of loop 1.
+  assign gate_sum = {1'b0, symbol_error[11:8]} + {1'b0, update_gate} + 5'(|symbol_error[7:0]);
+  assign gate_positive = (symbol_error[15:12] == 4'h0) & (symbol_error[11:8] < update_gate);
+  assign gate_negative = (symbol_error[15:12] == 4'hf) & (gate_sum > 5'd16);
+  assign gate_open = (update_gate == 4'd0) | gate_positive | gate_negative;
+  assign pending_write = pending_valid & ~pending_shut[0];
+
   // Expand pending write
   for (genvar k = 0; k < 32; k++) begin : hit_decode
     assign load_hit[k] = table_load_valid & (table_load_index == 5'(k));
-    assign pending_hit[k] = pending_valid & pending_winner[k];
+    assign pending_hit[k] = pending_write & pending_winner[k];
     assign entry_write[k] = pending_hit[k] | load_hit[k];
   end
 
@@ -410,10 +427,12 @@
     assign pending_radius_select[i] = pending_learn == 3'(i);
   end
 
-  // Round the pending angle step, zero without angle learning or without a pending write
+  // Round the pending angle step, zero without angle learning, without a pending write or with the
+  // gate closed
+  assign pending_step_select = pending_angle_select & {8{~pending_shut[1]}};
   assign pending_error_extended = {pending_error[15], pending_error};
-  assign pending_step = shift_step(pending_error_extended, pending_angle_select);
-  assign pending_round = |(pending_angle_select & pending_error_extended[10:3]);
+  assign pending_step = shift_step(pending_error_extended, pending_step_select);
+  assign pending_round = |(pending_step_select & pending_error_extended[10:3]);
 
   // Read the pending entry back from the table, its valid bit being needed only by the write
   always_comb begin
@@ -511,7 +530,7 @@
     end
 
     assign ring_radius[j] = radius_register;
-    assign pending_ring_hit[j] = pending_valid & pending_ring[j];
+    assign pending_ring_hit[j] = pending_write & pending_ring[j];
   end
 
   // Decode learning shifts, the angle one only while angle learning is on
@@ -614,8 +633,9 @@
     assign theta_sum = row_theta ^ row_neighbour ^ row_self;
     assign theta_carry = {(row_theta[18:0] & row_neighbour[18:0]) | (row_theta[18:0] & row_self[18:0]) | (row_neighbour[18:0] & row_self[18:0]), correction & ~correction_round[k / 8]};
 
-    // Subtract the pending step from the angles it moves, the step being zero without a pending write
-    assign correction = pending_correct[k];
+    // Subtract the pending step from the angles it moves, the step being zero without a pending write.
+    // The gate clears the mark rather than the quarter step, which is already on the longest path.
+    assign correction = pending_correct[k] & ~pending_shut[2 + k / 8];
     assign row_correction = correction ? correction_row[k / 8] : 20'd0;
     assign corrected_sum = theta_sum ^ theta_carry ^ row_correction;
     assign corrected_carry = {(theta_sum[18:0] & theta_carry[18:0]) | (theta_sum[18:0] & row_correction[18:0]) | (theta_carry[18:0] & row_correction[18:0]), 1'b1};
@@ -760,6 +780,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending_valid <= 1'b0;
+      pending_shut <= '0;
       pending_winner <= '0;
       pending_correct <= '0;
       pending_entry <= '0;
@@ -777,6 +798,7 @@
       stage_angle <= '0;
     end else begin
       pending_valid <= decide;
+      pending_shut <= {6{~gate_open}};
       pending_winner <= winner;
       pending_correct <= correct_next;
       pending_entry <= winner;
@@ -869,6 +891,9 @@
     end
   end
 
+  // Check the copies of the gate
+  assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n) pending_shut == {6{pending_shut[0]}});
+
   // Check quarter copies against the pending write
   for (genvar q = 0; q < 4; q++) begin : quarter_check
     assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n) quarter_error[q] == pending_error[15:3] && quarter_select[q] == pending_angle_select);
diff -ru a/rtl/cpr_lane.sv b/rtl/cpr_lane.sv
--- a/rtl/cpr_lane.sv	2026-12-22 05:19:24.875178283 +0000
+++ b/rtl/cpr_lane.sv	2026-12-22 05:19:24.887762813 +0000
@@ -40,6 +40,7 @@
   logic [3:0]   kp;
   logic [3:0]   ki;
   logic [2:0]   learn;
+  logic [3:0]   update_gate;
   logic [183:0] slot_map;
   logic         mb_request;
   logic         mb_write;
@@ -76,6 +77,7 @@
     .kp                 (kp),
     .ki                 (ki),
     .learn              (learn),
+    .update_gate        (update_gate),
     .slot_map           (slot_map),
     .mb_request         (mb_request),
     .mb_write           (mb_write),
@@ -198,6 +200,7 @@
     .clear         (lane_clear),
     .test_mode     (scan_mode),
     .learn         (learn),
+    .update_gate   (update_gate),
     .slot_map      (slot_map),
     .d_valid       (d_valid),
     .d_radius      (d_radius),
diff -ru a/rtl/cpr_lane_ctrl.sv b/rtl/cpr_lane_ctrl.sv
--- a/rtl/cpr_lane_ctrl.sv	2026-12-22 05:19:24.875231307 +0000
+++ b/rtl/cpr_lane_ctrl.sv	2026-12-22 05:19:24.887986009 +0000
@@ -27,6 +27,7 @@
   output logic [3:0]   kp,
   output logic [3:0]   ki,
   output logic [2:0]   learn,
+  output logic [3:0]   update_gate,
   output logic [183:0] slot_map,
   output logic         mb_request,
   output logic         mb_write,
@@ -87,12 +88,14 @@
       kp <= '0;
       ki <= '0;
       learn <= '0;
+      update_gate <= '0;
       slot_map <= '0;
     end else if (ctrl_capture) begin
       lane_enable <= ctrl_data[0];
       kp <= ctrl_data[4:1];
       ki <= ctrl_data[8:5];
       learn <= ctrl_data[11:9];
+      update_gate <= ctrl_data[27:24];
       slot_map <= slot_map_data;
     end
   end
diff -ru a/rtl/cpr_regs.sv b/rtl/cpr_regs.sv
--- a/rtl/cpr_regs.sv	2026-12-22 05:19:24.875381914 +0000
+++ b/rtl/cpr_regs.sv	2026-12-22 05:19:24.888196510 +0000
@@ -92,6 +92,7 @@
 
   // Hold the register contents and status snapshots
   logic [LANES-1:0][11:0] control;
+  logic [LANES-1:0][3:0]  update_gate;
   logic [7:0][22:0]       slot_entry;
   logic [2:0]             mbox_lane;
   logic                   mbox_busy;
@@ -220,11 +221,13 @@
   always_ff @(posedge clk_fabric) begin
     if (hold_reset) begin
       control <= '0;
+      update_gate <= '0;
       slot_entry <= '0;
     end else if (write_commit) begin
       for (int n = 0; n < LANES; n++) begin
         if (is_control(phase_word) && phase_lane == 3'(n)) begin
           control[n] <= ahb_hwdata[11:0];
+          update_gate[n] <= ahb_hwdata[27:24];
         end
       end
       for (int s = 0; s < 8; s++) begin
@@ -260,7 +263,7 @@
   // Drive the held control data
   always_comb begin
     for (int n = 0; n < LANES; n++) begin
-      ctrl_data[32*n +: 32] = {20'd0, control[n]};
+      ctrl_data[32*n +: 32] = {4'd0, update_gate[n], 12'd0, control[n]};
     end
     for (int s = 0; s < 8; s++) begin
       slot_map_data[23*s +: 23] = slot_entry[s];
@@ -503,7 +506,7 @@
     for (int n = 0; n < LANES; n++) begin
       if (is_lane_register(phase_word) && phase_lane == 3'(n)) begin
         if (phase_word[2:0] == 3'd0) begin
-          read_value = {20'd0, control[n]};
+          read_value = {4'd0, update_gate[n], 12'd0, control[n]};
         end else if (phase_word[2:0] == 3'd1) begin
           read_value = {status_frequency[n], 9'd0, status_flags[n]};
         end else begin
