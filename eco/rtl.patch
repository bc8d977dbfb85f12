diff -ruN a/rtl/cpr_centroid.sv b/rtl/cpr_centroid.sv
--- a/rtl/cpr_centroid.sv	2026-12-24 02:56:37.400005419 +0000
+++ b/rtl/cpr_centroid.sv	2026-12-24 02:56:37.407359938 +0000
@@ -8,6 +8,7 @@
   input  logic         clear,
   input  logic         test_mode,
   input  logic [2:0]   learn,
+  input  logic [3:0]   update_gate,
   input  logic [183:0] slot_map,
   input  logic         d_valid,
   input  logic [15:0]  d_radius,
@@ -127,6 +128,10 @@
   // Pending write
   logic                  pending_valid;
   logic                  pending_step_valid;
+  logic [3:0]            pending_bound_not;
+  logic [3:0]            pending_bound_less;
+  logic                  gate_open;
+  logic                  pending_write;
   logic [31:0]           pending_winner;
   logic [31:0]           pending_correct;
   logic [31:0]           pending_entry;
@@ -402,10 +407,20 @@
     end
   end
 
+  // Judge the held error against the bound held beside it
+  cpr_gate_judge u_judge (
+    .error      (pending_error),
+    .bound_not  (pending_bound_not),
+    .bound_less (pending_bound_less),
+    .open       (gate_open)
+  );
+
+  assign pending_write = pending_valid & gate_open;
+
   // Expand pending write
   for (genvar k = 0; k < 32; k++) begin : hit_decode
     assign load_hit[k] = table_load_valid & (table_load_index == 5'(k));
-    assign pending_hit[k] = pending_valid & pending_winner[k];
+    assign pending_hit[k] = pending_write & pending_winner[k];
     assign entry_write[k] = pending_hit[k] | load_hit[k];
   end
 
@@ -515,7 +530,7 @@
     end
 
     assign ring_radius[j] = radius_register;
-    assign pending_ring_hit[j] = pending_valid & pending_ring[j];
+    assign pending_ring_hit[j] = pending_write & pending_ring[j];
   end
 
   // Decode learning shifts, the angle one only while angle learning is on
@@ -589,7 +604,7 @@
   // sums are kept whole, so that the step's valid bit only chooses between them.
   assign held_entry_error = d_angle - pending_angle + pending_error;
   assign stepped_entry_error = d_angle - pending_angle + pending_error - {{3{pending_step[12]}}, pending_step} - 16'(pending_round);
-  assign pending_entry_error = pending_step_valid ? stepped_entry_error : held_entry_error;
+  assign pending_entry_error = (pending_step_valid & gate_open) ? stepped_entry_error : held_entry_error;
 
   // Compare every entry's lower boundary against the held angles and against the angles that the
   // pending write moves, and let the correction mark choose the finished compare
@@ -657,7 +672,7 @@
     end
 
     // Choose the finished form by the correction mark
-    assign correction = pending_correct[k];
+    assign correction = pending_correct[k] & gate_open;
     assign low_carry = correction ? form_carry[k][1] : form_carry[k][0];
     assign boundary_sign[k] = correction ? form_sign[k][1] : form_sign[k][0];
     assign carry_low[k] = low_carry;
@@ -784,6 +799,8 @@
     if (!rst_n) begin
       pending_valid <= 1'b0;
       pending_step_valid <= 1'b0;
+      pending_bound_not <= '0;
+      pending_bound_less <= '0;
       pending_winner <= '0;
       pending_correct <= '0;
       pending_entry <= '0;
@@ -802,6 +819,8 @@
     end else begin
       pending_valid <= decide;
       pending_step_valid <= decide & angle_learn;
+      pending_bound_not <= ~update_gate;
+      pending_bound_less <= update_gate - 4'd1;
       pending_winner <= winner;
       pending_correct <= correct_next;
       pending_entry <= winner;
diff -ruN a/rtl/cpr_gate_judge.sv b/rtl/cpr_gate_judge.sv
--- a/rtl/cpr_gate_judge.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cpr_gate_judge.sv	2026-12-24 02:56:37.407709603 +0000
@@ -0,0 +1,26 @@
+// Centroid-update gate judgement
+
+module cpr_gate_judge (
+  input  logic [15:0] error,
+  input  logic [3:0]  bound_not,
+  input  logic [3:0]  bound_less,
+  output logic        open
+);
+
+  logic zero;
+  logic positive;
+  logic negative;
+
+  // Open on a zero bound
+  assign zero = &bound_not;
+
+  // Pass a positive error when e[11:8] + ~B + 1 has no carry out, that is e[11:8] < B
+  assign positive = (error[15:12] == 4'h0) & ({1'b0, error[11:8]} + {1'b0, bound_not} + 5'd1 < 5'd16);
+
+  // Pass a negative error when e[11:8] + (B - 1) + (e[7:0] != 0) carries out, which needs no
+  // negation of the error
+  assign negative = (error[15:12] == 4'hf) & ({1'b0, error[11:8]} + {1'b0, bound_less} + 5'(|error[7:0]) >= 5'd16);
+
+  assign open = zero | positive | negative;
+
+endmodule
diff -ruN a/rtl/cpr_lane.sv b/rtl/cpr_lane.sv
--- a/rtl/cpr_lane.sv	2026-12-24 02:56:37.400114954 +0000
+++ b/rtl/cpr_lane.sv	2026-12-24 02:56:37.407934144 +0000
@@ -41,6 +41,7 @@
   logic [3:0]   kp;
   logic [3:0]   ki;
   logic [2:0]   learn;
+  logic [3:0]   update_gate;
   logic [183:0] slot_map;
   logic         mb_request;
   logic         mb_write;
@@ -78,6 +79,7 @@
     .kp                 (kp),
     .ki                 (ki),
     .learn              (learn),
+    .update_gate        (update_gate),
     .slot_map           (slot_map),
     .mb_request         (mb_request),
     .mb_write           (mb_write),
@@ -201,6 +203,7 @@
     .clear         (lane_clear),
     .test_mode     (scan_mode),
     .learn         (learn),
+    .update_gate   (update_gate),
     .slot_map      (slot_map),
     .d_valid       (d_valid),
     .d_radius      (d_radius),
diff -ruN a/rtl/cpr_lane_ctrl.sv b/rtl/cpr_lane_ctrl.sv
--- a/rtl/cpr_lane_ctrl.sv	2026-12-24 02:56:37.400163605 +0000
+++ b/rtl/cpr_lane_ctrl.sv	2026-12-24 02:56:37.566448145 +0000
@@ -28,6 +28,7 @@
   output logic [3:0]   kp,
   output logic [3:0]   ki,
   output logic [2:0]   learn,
+  output logic [3:0]   update_gate,
   output logic [183:0] slot_map,
   output logic         mb_request,
   output logic         mb_write,
@@ -89,6 +90,7 @@
       kp <= '0;
       ki <= '0;
       learn <= '0;
+      update_gate <= '0;
       slot_map <= '0;
     end else if (ctrl_capture) begin
       if (ctrl_parts[0]) begin
@@ -96,6 +98,7 @@
         kp <= ctrl_data[4:1];
         ki <= ctrl_data[8:5];
         learn <= ctrl_data[11:9];
+        update_gate <= ctrl_data[27:24];
       end
       for (int s = 0; s < 8; s++) begin
         if (ctrl_parts[1 + s]) begin
diff -ruN a/rtl/cpr_regs.sv b/rtl/cpr_regs.sv
--- a/rtl/cpr_regs.sv	2026-12-24 02:56:37.400335608 +0000
+++ b/rtl/cpr_regs.sv	2026-12-24 02:56:37.408686914 +0000
@@ -93,6 +93,7 @@
 
   // Hold the register contents and status snapshots
   logic [LANES-1:0][11:0] control;
+  logic [LANES-1:0][3:0]  update_gate;
   logic [7:0][22:0]       slot_entry;
   logic [LANES-1:0][8:0]  transfer_parts;
   logic [2:0]             mbox_lane;
@@ -222,11 +223,13 @@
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
@@ -285,7 +288,7 @@
   // Drive the held control data and its parts
   always_comb begin
     for (int n = 0; n < LANES; n++) begin
-      ctrl_data[32*n +: 32] = {20'd0, control[n]};
+      ctrl_data[32*n +: 32] = {4'd0, update_gate[n], 12'd0, control[n]};
     end
     for (int s = 0; s < 8; s++) begin
       slot_map_data[23*s +: 23] = slot_entry[s];
@@ -531,7 +534,7 @@
     for (int n = 0; n < LANES; n++) begin
       if (is_lane_register(phase_word) && phase_lane == 3'(n)) begin
         if (phase_word[2:0] == 3'd0) begin
-          read_value = {20'd0, control[n]};
+          read_value = {4'd0, update_gate[n], 12'd0, control[n]};
         end else if (phase_word[2:0] == 3'd1) begin
           read_value = {status_frequency[n], 9'd0, status_flags[n]};
         end else begin
