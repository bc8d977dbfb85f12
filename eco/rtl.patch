diff -ru a/rtl/cpr_centroid.sv b/rtl/cpr_centroid.sv
--- a/rtl/cpr_centroid.sv
+++ b/rtl/cpr_centroid.sv
@@ -8,6 +8,7 @@
   input  logic         clear,
   input  logic         test_mode,
   input  logic [2:0]   learn,
+  input  logic [3:0]   update_gate,
   input  logic [183:0] slot_map,
   input  logic         d_valid,
   input  logic [15:0]  d_radius,
@@ -112,6 +113,10 @@
 
   // Pending write
   logic                  pending_valid;
+  logic [4:0]            gate_sum;
+  logic                  gate_pass_positive;
+  logic                  gate_pass_negative;
+  logic                  pending_write;
   logic [31:0]           pending_winner;
   logic [31:0]           pending_entry;
   logic [15:0]           pending_error;
@@ -375,10 +380,18 @@
     end
   end
 
+  // Cancel the pending write where the winner's error reaches the update gate. A negative
+  // error e passes when e > -256 * GATE, that is when e[11:8] + GATE exceeds 16 or equals 16
+  // with a nonzero low byte, which keeps a negation out of loop 1.
+  assign gate_sum = {1'b0, pending_error[11:8]} + {1'b0, update_gate};
+  assign gate_pass_positive = (pending_error[15:12] == 4'h0) & (pending_error[11:8] < update_gate);
+  assign gate_pass_negative = (pending_error[15:12] == 4'hf) & gate_sum[4] & ((gate_sum[3:0] != 4'd0) | (pending_error[7:0] != 8'd0));
+  assign pending_write = pending_valid & ((update_gate == 4'd0) | gate_pass_positive | gate_pass_negative);
+
   // Expand pending write
   for (genvar k = 0; k < 32; k++) begin : hit_decode
     assign load_hit[k] = table_load_valid & (table_load_index == 5'(k));
-    assign pending_hit[k] = pending_valid & pending_winner[k];
+    assign pending_hit[k] = pending_write & pending_winner[k];
   end
 
   // Decode radius shift of the pending symbol
@@ -387,7 +400,7 @@
   end
 
   // Round the pending angle step, zero without angle learning or without a pending write
-  assign pending_step_select = pending_angle_select & {8{pending_valid}};
+  assign pending_step_select = pending_angle_select & {8{pending_write}};
   assign pending_error_extended = {pending_error[15], pending_error};
   assign pending_step = shift_step(pending_error_extended, pending_step_select);
   assign pending_round = |(pending_step_select & pending_error_extended[10:3]);
@@ -466,7 +479,7 @@
     end
 
     assign ring_radius[j] = radius_register;
-    assign pending_ring_hit[j] = pending_valid & pending_ring[j];
+    assign pending_ring_hit[j] = pending_write & pending_ring[j];
     assign effective_ring_radius[j] = pending_ring_hit[j] ? pending_ring_radius : ring_radius[j];
   end
 
diff -ru a/rtl/cpr_lane.sv b/rtl/cpr_lane.sv
--- a/rtl/cpr_lane.sv
+++ b/rtl/cpr_lane.sv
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
--- a/rtl/cpr_lane_ctrl.sv
+++ b/rtl/cpr_lane_ctrl.sv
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
--- a/rtl/cpr_regs.sv
+++ b/rtl/cpr_regs.sv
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
