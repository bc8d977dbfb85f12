diff -ru a/tb/mudskipper_cpr_tb.sv b/tb/mudskipper_cpr_tb.sv
--- a/tb/mudskipper_cpr_tb.sv
+++ b/tb/mudskipper_cpr_tb.sv
@@ -22,9 +22,9 @@
   localparam bit [11:0] ADDRESS_MBOX_STATUS = 12'h024;
   localparam bit [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};
 
-  // Readable bits of the RW registers. GATE (27:24) reads zero in the base design, and the reference
-  // takes the gate from the CTRL value read back.
-  localparam bit [31:0] CTRL_MASK = 32'h0000_0FFF;
+  // Readable bits of the RW registers, GATE (27:24) included. The reference takes the gate from the CTRL
+  // value read back.
+  localparam bit [31:0] CTRL_MASK = 32'h0F00_0FFF;
   localparam bit [31:0] SLOT_MAP_MASK = 32'h007F_FFFF;
   localparam bit [31:0] MBOX_CMD_MASK = 32'h0001_07FF;
 
@@ -685,6 +685,137 @@
   bit [23:0] planned_acc [LANES];
   int        planned_angle [LANES][32];
 
+  // Update gate cases. Each lane runs a frame in GATE_SLOT whose data symbols start with groups of four
+  // fillers, an anchor and a probe, the probe of every other group behind one to three bubbles. A bound
+  // of 0 takes the errors of its cases from the nominal bound beside it.
+  localparam int GATE_SLOT = 5;
+  localparam int GATE_GROUPS = 80;
+  localparam int GATE_GROUP_LENGTH = 6;
+  localparam int GATE_ANCHOR = 4;
+  localparam int GATE_DATA_START = HEADER_LENGTH + 36;
+  localparam int GATE_FRAME_LENGTH = GATE_DATA_START + GATE_GROUP_LENGTH * GATE_GROUPS + 40;
+  localparam int GATE_TAIL_LENGTH = 600;
+  localparam int GATE_CLASSES = 8;
+  localparam int GATE_EDGE_CLASSES = 7;
+  localparam int GATE_R2_CLASS = 7;
+  localparam int GATE_BOUND [2][4] = '{'{1, 3, 15, 0}, '{0, 8, 2, 5}};
+  localparam int GATE_NOMINAL [2][4] = '{'{1, 3, 15, 15}, '{1, 8, 2, 5}};
+
+  function automatic int gate_bound(int pass, int lane);
+    return GATE_BOUND[pass][lane % 4];
+  endfunction
+
+  function automatic int gate_nominal(int pass, int lane);
+    return GATE_NOMINAL[pass][lane % 4];
+  endfunction
+
+  // Whether the specification cancels the pending write of a symbol with this error
+  function automatic bit gate_closes(int error, int bound);
+    int magnitude;
+    magnitude = (error < 0) ? -error : error;
+    if (magnitude > 32767) magnitude = 32767;
+    return bound != 0 && (magnitude >> 8) >= bound;
+  endfunction
+
+  // Error of each class of case: one below, at and one above the bound on either side of zero, -32768,
+  // and an error of five units, the design review's case against a bound of 3
+  function automatic int gate_class_error(int class_index, int bound, int group);
+    case (class_index)
+      0: return 256 * bound - 1;
+      1: return 256 * bound;
+      2: return 256 * bound + 1;
+      3: return -(256 * bound - 1);
+      4: return -256 * bound;
+      5: return -(256 * bound + 1);
+      6: return -32768;
+      default: return (group % 4 < 2) ? 1400 : -1400;
+    endcase
+  endfunction
+
+  function automatic string gate_class_name(int class_index);
+    case (class_index)
+      0: return "+below";
+      1: return "+at";
+      2: return "+above";
+      3: return "-below";
+      4: return "-at";
+      5: return "-above";
+      6: return "-32768";
+      default: return "five units";
+    endcase
+  endfunction
+
+  // Gate slot: rings of 4, 8 and 4 entries. The outer ring lies more than half a turn past one turn, so
+  // a symbol below its window falls to its first entry, the only place where a decided symbol can have
+  // an error of -32768.
+  function automatic int gate_seed_angle(int entry);
+    if (entry < 4) return 8192 + 16384 * entry;
+    if (entry < 12) return 4096 + 8192 * (entry - 4);
+    if (entry < 16) return 110000 + 6000 * (entry - 12);
+    return 0;
+  endfunction
+
+  function automatic int gate_ring_of(int entry);
+    if (entry < 4) return 0;
+    if (entry < 12) return 1;
+    return 2;
+  endfunction
+
+  function automatic int gate_seed_ring_radius(int ring);
+    case (ring)
+      0: return 5270;
+      1: return 13174;
+      default: return 21078;
+    endcase
+  endfunction
+
+  function automatic bit [31:0] gate_map_word();
+    return 32'(slot_modcod(GATE_SLOT)) | (32'd1 << 8) | (32'd2 << 9) | (32'd0 << 11) | (32'd2 << 14) | (32'd3 << 17)
+           | (32'd7 << 20);
+  endfunction
+
+  function automatic bit [63:0] gate_seed_word(int lane, int entry);
+    bit [63:0] word;
+    bit [17:0] angle;
+    word = 0;
+    if (entry >= 16) return word;
+    angle = 18'(gate_seed_angle(entry));
+    word[15:0] = 16'(gate_seed_ring_radius(gate_ring_of(entry)));
+    word[33:16] = angle;
+    word[38:34] = 5'((entry * 7 + label_offset(lane, GATE_SLOT)) % 32);
+    word[54:39] = 16'(gate_seed_ring_radius(gate_ring_of(entry)));
+    return word;
+  endfunction
+
+  // Bubbles ahead of a symbol of the gate frame: one to three before the probe of every other group
+  function automatic int gate_bubbles(int count);
+    int position;
+    int group;
+    position = count - GATE_DATA_START;
+    if (position < 0 || position >= GATE_GROUP_LENGTH * GATE_GROUPS || position % GATE_GROUP_LENGTH != GATE_ANCHOR + 1) return 0;
+    group = position / GATE_GROUP_LENGTH;
+    if (group % 2 == 0) return 0;
+    return 1 + (group / 2) % 3;
+  endfunction
+
+  // Every angle that the converter can give, planned cases and their outcome
+  bit        angle_possible [65536];
+  bit        possible_marked;
+  int        gate_cover [LANES][2][GATE_CLASSES][2][2];
+  int        gate_anchors [LANES][2];
+  int        gate_written [LANES][2];
+  int        gate_cancelled [LANES][2];
+  int        gate_probe_kind [3];
+  int        gate_probe_missed;
+  int        gate_anchor_missed;
+  int        gate_changed [LANES];
+  int        gate_verdicts_wrong;
+  bit [23:0] gate_planned_phi [LANES];
+  bit [23:0] gate_planned_acc [LANES];
+  int        gate_planned_angle [LANES][32];
+  bit [15:0] gate_planned_radius [LANES][32];
+  bit [15:0] gate_planned_ring [LANES][4];
+
   // Counts of mailbox commands and of the outcomes of the reset sweeps
   int mailbox_commands;
   int sweep_captured;
@@ -697,6 +828,32 @@
   // Run control
   real watchdog_us;
 
+  // Split a comma-separated list of tests, which one run takes in turn
+  function automatic void split_tests(string names, ref string parts [$]);
+    int start;
+    parts.delete();
+    start = 0;
+    for (int k = 0; k <= names.len(); k++) begin
+      if (k == names.len() || names.getc(k) == ",") begin
+        parts.push_back(names.substr(start, k - 1));
+        start = k + 1;
+      end
+    end
+  endfunction
+
+  function automatic real test_watchdog_us(string name);
+    case (name)
+      "workload": return 500.0;
+      "gaps": return 500.0;
+      "constellations": return 400.0;
+      "handshake_sweep": return 300.0;
+      "loops": return 400.0;
+      "tags": return 400.0;
+      "gate": return 400.0;
+      default: return 200.0;
+    endcase
+  endfunction
+
   // Timed procedures stand in a class, whose methods the C++ build compiles once instead of copying
   // them into every caller
   class bench_procedures;
@@ -2443,6 +2600,584 @@
       mailbox_read(lane, 0);
     endtask
 
+    // Mark the sums of the converter's signed arctangent steps from either half-plane start
+    function void mark_possible_angles();
+      int sum;
+      bit [15:0] angle;
+      foreach (angle_possible[a]) angle_possible[a] = 0;
+      for (int pattern = 0; pattern < 4096; pattern++) begin
+        sum = 0;
+        for (int n = 0; n < 12; n++) sum += pattern[n] ? ATAN[n] : -ATAN[n];
+        angle = sum[15:0];
+        angle_possible[angle] = 1;
+        angle = angle + 16'd32768;
+        angle_possible[angle] = 1;
+      end
+      possible_marked = 1;
+    endfunction
+
+    // Index the possible angles by an unsigned angle, as a size cast of an int stays signed
+    function bit possible(int angle);
+      bit [15:0] index;
+      index = angle[15:0];
+      return angle_possible[index];
+    endfunction
+
+    // Find an input whose converter angle is theta and whose radius lies in [r_low, r_high], from the
+    // lattice points next to the ray of that angle
+    function bit find_input(bit [15:0] theta, int r_low, int r_high, output bit [11:0] i_out, output bit [11:0] q_out);
+      real a_low;
+      real a_high;
+      real amplitude;
+      real turn;
+      int samples;
+      int i_value;
+      int q_value;
+      bit [15:0] radius;
+      bit [15:0] angle;
+      i_out = 0;
+      q_out = 0;
+      if (!angle_possible[theta] || r_high < r_low) return 0;
+      a_low = r_low / RADIUS_SCALE;
+      a_high = r_high / RADIUS_SCALE;
+      samples = int'((a_high - a_low) * 2.0) + 1;
+      if (samples > 64) samples = 64;
+      turn = real'(theta) * 6.283185307179586 / 65536.0;
+      for (int s = 0; s < samples; s++) begin
+        amplitude = a_low + (a_high - a_low) * (real'(s) + 0.5) / real'(samples);
+        for (int n = 0; n < 9; n++) begin
+          i_value = int'(amplitude * $cos(turn)) + n % 3 - 1;
+          q_value = int'(amplitude * $sin(turn)) + n / 3 - 1;
+          if (i_value > 2047 || i_value < -2047 || q_value > 2047 || q_value < -2047) continue;
+          cordic(12'(i_value), 12'(q_value), radius, angle);
+          if (angle == theta && int'(radius) >= r_low && int'(radius) <= r_high) begin
+            i_out = 12'(i_value);
+            q_out = 12'(q_value);
+            return 1;
+          end
+        end
+      end
+      return 0;
+    endfunction
+
+    // Radius band in which the effective table decides ring j, 40 inside each threshold
+    function void ring_band(cpr_lane_model lane_model, int ring, output int r_min, output int r_max);
+      r_min = (ring == 0) ? 800 : (int'(lane_model.ring_radius[ring - 1]) + int'(lane_model.ring_radius[ring]) + 1) / 2 + 40;
+      r_max = (ring == 2) ? 26800 : (int'(lane_model.ring_radius[ring]) + int'(lane_model.ring_radius[ring + 1]) - 1) / 2 - 40;
+    endfunction
+
+    // Replace the symbol at stage D of the copy, and in the list, by the given input
+    function void gate_patch(cpr_lane_model ahead, ref lane_input_t inputs [$], input int index, input bit [11:0] i_value,
+                             input bit [11:0] q_value, input bit [15:0] phase);
+      bit [15:0] radius;
+      bit [15:0] theta;
+      cordic(i_value, q_value, radius, theta);
+      ahead.stage_d.radius = radius;
+      ahead.stage_d.theta = theta;
+      ahead.stage_d.theta_c = theta - phase;
+      inputs[index].i = i_value;
+      inputs[index].q = q_value;
+    endfunction
+
+    // Check that an input is decided to the entry with the error
+    function bit decided_as(cpr_lane_model ahead, bit [31:0] map, bit [11:0] i_value, bit [11:0] q_value, bit [15:0] phase,
+                            int entry, int error, bit exact);
+      bit [15:0] radius;
+      bit [15:0] theta;
+      bit [15:0] theta_c;
+      int winner;
+      int ring;
+      cordic(i_value, q_value, radius, theta);
+      theta_c = theta - phase;
+      ahead.decide(int'(radius), int'(theta_c), map, -1, 0, -1, 16'd0, winner, ring);
+      if (winner != entry) return 0;
+      return !exact || signed16(int'(theta_c) - (ahead.table_angle[entry] & 32'hFFFF)) == error;
+    endfunction
+
+    // Whether a step of this sign moves the entry towards its seed
+    function bit towards_seed(cpr_lane_model ahead, int entry, int error);
+      int drift;
+      drift = ahead.table_angle[entry] - gate_seed_angle(entry);
+      return !((drift > 0 && error > 0) || (drift < 0 && error < 0));
+    endfunction
+
+    // Place a symbol on some entry with the given error, its radius far from the ring radius on the side
+    // that brings the ring radius back towards its seed, trying first the entries that the step moves back
+    function bit place_anchor(cpr_lane_model ahead, bit [31:0] map, int error, bit [15:0] phase,
+                              output bit [11:0] i_value, output bit [11:0] q_value);
+      int start;
+      int entry;
+      int ring;
+      int r_min;
+      int r_max;
+      int span;
+      bit low_side;
+      bit [15:0] theta;
+      start = $urandom % 16;
+      for (int sweep = 0; sweep < 2; sweep++) begin
+        for (int n = 0; n < 16; n++) begin
+          entry = (start + n) % 16;
+          if (towards_seed(ahead, entry, error) != (sweep == 0)) continue;
+          theta = 16'(ahead.table_angle[entry] + error + int'(phase));
+          if (!angle_possible[theta]) continue;
+          ring = gate_ring_of(entry);
+          ring_band(ahead, ring, r_min, r_max);
+          span = (r_max - r_min) / 3;
+          low_side = int'(ahead.ring_radius[ring]) >= gate_seed_ring_radius(ring);
+          for (int side = 0; side < 2; side++) begin
+            if (low_side ^ side[0]) begin
+              if (!find_input(theta, r_min, r_min + span, i_value, q_value)) continue;
+            end else begin
+              if (!find_input(theta, r_max - span, r_max, i_value, q_value)) continue;
+            end
+            if (decided_as(ahead, map, i_value, q_value, phase, entry, error, 1)) return 1;
+          end
+        end
+      end
+      return 0;
+    endfunction
+
+    // Phase that a symbol of the gate frame meets at stage D, with a candidate input in place of the symbol
+    // now at stage D of the copy
+    function bit [15:0] phase_at(cpr_lane_model ahead, ref lane_input_t inputs [$], input int t, input int count,
+                                 input bit [11:0] i_value, input bit [11:0] q_value, input bit [15:0] phase);
+      cpr_lane_model copy;
+      bit [15:0] radius;
+      bit [15:0] theta;
+      bit [15:0] seen;
+      copy = new ahead;
+      cordic(i_value, q_value, radius, theta);
+      copy.stage_d.radius = radius;
+      copy.stage_d.theta = theta;
+      copy.stage_d.theta_c = theta - phase;
+      for (int s = t + 1; s < t + 32 && s < inputs.size(); s++) begin
+        seen = copy.phi[23:8];
+        copy.step(inputs[s]);
+        if (copy.stage_d.valid && copy.stage_d.count == count) return seen;
+      end
+      return 16'd0;
+    endfunction
+
+    // Place a symbol on some entry other than the first of the outer ring, with a small error that moves it
+    // back towards its seed, near its ring radius. A steering filler four symbols ahead of an anchor sets
+    // the phase that the anchor meets, and is first sought among inputs that let the first entry of the
+    // outer ring take an error of -32768 there.
+    function bit place_filler(cpr_lane_model ahead, bit [31:0] map, bit [15:0] phase, bit steer, ref lane_input_t inputs [$],
+                              input int t, input int anchor_count, output bit [11:0] i_value, output bit [11:0] q_value);
+      int start;
+      int entry;
+      int ring;
+      int error;
+      int r_min;
+      int r_max;
+      int center;
+      int steered;
+      bit [15:0] theta;
+      bit [15:0] anchor_phase;
+      start = $urandom % 16;
+      for (int sweep = steer ? 0 : 1; sweep < 2; sweep++) begin
+        steered = 0;
+        for (int n = 0; n < 16; n++) begin
+          entry = (start + n) % 16;
+          if (entry == 12) continue;
+          ring = gate_ring_of(entry);
+          ring_band(ahead, ring, r_min, r_max);
+          center = int'(ahead.ring_radius[ring]);
+          if (center - 200 > r_min) r_min = center - 200;
+          if (center + 200 < r_max) r_max = center + 200;
+          error = 20 + $urandom % 80;
+          if (!towards_seed(ahead, entry, error)) error = -error;
+          for (int o = 0; o < 64; o++) begin
+            theta = 16'(ahead.table_angle[entry] + error + ((o % 2 == 0) ? o / 2 : -(o + 1) / 2) + int'(phase));
+            if (!angle_possible[theta]) continue;
+            if (!find_input(theta, r_min, r_max, i_value, q_value)) continue;
+            if (!decided_as(ahead, map, i_value, q_value, phase, entry, 0, 0)) continue;
+            if (sweep == 1) return 1;
+            anchor_phase = phase_at(ahead, inputs, t, anchor_count, i_value, q_value, phase);
+            if (possible(ahead.table_angle[12] - 32768 + int'(anchor_phase))) return 1;
+            steered++;
+            if (steered >= 6) break;
+          end
+        end
+      end
+      return 0;
+    endfunction
+
+    // Decide a symbol against the table with the last update written and with it cancelled
+    function void decide_worlds(cpr_lane_model ahead, bit [31:0] map, int radius, int theta_c,
+                                output int point_written, output int point_cancelled, output int error_difference);
+      int winner;
+      int ring;
+      int angle;
+      int error_written;
+      int error_cancelled;
+      ahead.decide(radius, theta_c, map, ahead.formed_winner, ahead.formed_new_angle, ahead.formed_ring,
+                   ahead.formed_new_ring_radius, winner, ring);
+      point_written = ahead.table_label[winner];
+      angle = (winner == ahead.formed_winner) ? ahead.formed_new_angle : ahead.table_angle[winner];
+      error_written = signed16(theta_c - (angle & 32'hFFFF));
+      ahead.decide(radius, theta_c, map, ahead.formed_winner, ahead.formed_old_angle, ahead.formed_ring,
+                   ahead.formed_old_ring_radius, winner, ring);
+      point_cancelled = ahead.table_label[winner];
+      angle = (winner == ahead.formed_winner) ? ahead.formed_old_angle : ahead.table_angle[winner];
+      error_cancelled = signed16(theta_c - (angle & 32'hFFFF));
+      error_difference = signed16(error_written - error_cancelled);
+      if (error_difference < 0) error_difference = -error_difference;
+    endfunction
+
+    // Check that a probe tells the two tables apart: by its point, or for the same point by an error that
+    // differs by 16 or more, which moves the phase of the following symbols by a whole output LSB
+    function bit probe_tells(cpr_lane_model ahead, bit [31:0] map, bit [11:0] i_value, bit [11:0] q_value,
+                             bit [15:0] phase, int kind);
+      bit [15:0] radius;
+      bit [15:0] theta;
+      int point_written;
+      int point_cancelled;
+      int difference;
+      cordic(i_value, q_value, radius, theta);
+      decide_worlds(ahead, map, int'(radius), int'(16'(theta - phase)), point_written, point_cancelled, difference);
+      if (kind == 2) return point_written == point_cancelled && difference >= 16;
+      return point_written != point_cancelled;
+    endfunction
+
+    // Probe a ring threshold that the update moved: a radius between its two places, at an angle near
+    // the anchor's entry
+    function bit place_ring_probe(cpr_lane_model ahead, bit [31:0] map, bit [15:0] phase, output bit [11:0] i_value,
+                                  output bit [11:0] q_value);
+      int ring;
+      int other;
+      int sum_written;
+      int sum_cancelled;
+      int r_low;
+      int r_high;
+      int tries;
+      bit [15:0] theta;
+      ring = ahead.formed_ring;
+      for (int side = 0; side < 2; side++) begin
+        other = side ? ring - 1 : ring + 1;
+        if (other < 0 || other > 2) continue;
+        sum_written = int'(ahead.ring_radius[other]) + int'(ahead.formed_new_ring_radius);
+        sum_cancelled = int'(ahead.ring_radius[other]) + int'(ahead.formed_old_ring_radius);
+        r_low = ((sum_written < sum_cancelled ? sum_written : sum_cancelled) + 1) / 2;
+        r_high = ((sum_written < sum_cancelled ? sum_cancelled : sum_written) + 1) / 2 - 1;
+        if (r_high < r_low) continue;
+        tries = 0;
+        for (int o = 0; o < 32768 && tries < 16; o++) begin
+          theta = 16'(ahead.formed_old_angle + ((o % 2 == 0) ? o / 2 : -(o + 1) / 2) + int'(phase));
+          if (!angle_possible[theta]) continue;
+          tries++;
+          if (!find_input(theta, r_low, r_high, i_value, q_value)) continue;
+          if (probe_tells(ahead, map, i_value, q_value, phase, 0)) return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // Probe the entry's lower or upper boundary between its old and new place, near the ring radius
+    function bit place_boundary_probe(cpr_lane_model ahead, bit [31:0] map, bit [15:0] phase, output bit [11:0] i_value,
+                                      output bit [11:0] q_value);
+      int entry;
+      int ring;
+      int first;
+      int last;
+      int sum;
+      int reach;
+      int r_min;
+      int r_max;
+      int center;
+      int point_written;
+      int point_cancelled;
+      int difference;
+      bit [15:0] theta_c;
+      entry = ahead.formed_winner;
+      ring = ahead.formed_ring;
+      first = ahead.ring_first(map, ring);
+      last = ahead.ring_last(map, ring);
+      reach = ahead.formed_new_angle - ahead.formed_old_angle;
+      if (reach < 0) reach = -reach;
+      if (reach == 0) return 0;
+      reach = reach / 2 + 3;
+      ring_band(ahead, ring, r_min, r_max);
+      center = int'(ahead.ring_radius[ring]);
+      if (center - 300 > r_min) r_min = center - 300;
+      if (center + 300 < r_max) r_max = center + 300;
+      for (int side = 0; side < 2; side++) begin
+        if (side == 0) sum = (entry == first) ? ahead.table_angle[last] + ahead.formed_old_angle - 65536
+                                              : ahead.table_angle[entry - 1] + ahead.formed_old_angle;
+        else sum = (entry == last) ? ahead.formed_old_angle + ahead.table_angle[first] + 65536
+                                   : ahead.formed_old_angle + ahead.table_angle[entry + 1];
+        for (int d = -reach; d <= reach; d++) begin
+          theta_c = 16'((sum >>> 1) + d);
+          if (!possible(int'(theta_c) + int'(phase))) continue;
+          decide_worlds(ahead, map, (r_min + r_max) / 2, int'(theta_c), point_written, point_cancelled, difference);
+          if (point_written == point_cancelled) continue;
+          if (!find_input(16'(theta_c + phase), r_min, r_max, i_value, q_value)) continue;
+          if (probe_tells(ahead, map, i_value, q_value, phase, 1)) return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // Probe the anchor's own entry again, the same point decided twice
+    function bit place_same_point_probe(cpr_lane_model ahead, bit [31:0] map, bit [15:0] phase, output bit [11:0] i_value,
+                                        output bit [11:0] q_value);
+      int ring;
+      int r_min;
+      int r_max;
+      int center;
+      int tries;
+      bit [15:0] theta;
+      ring = ahead.formed_ring;
+      ring_band(ahead, ring, r_min, r_max);
+      center = int'(ahead.ring_radius[ring]);
+      if (center - 300 > r_min) r_min = center - 300;
+      if (center + 300 < r_max) r_max = center + 300;
+      tries = 0;
+      for (int o = 0; o < 4096 && tries < 16; o++) begin
+        theta = 16'(ahead.formed_old_angle + ((o % 2 == 0) ? o / 2 : -(o + 1) / 2) + int'(phase));
+        if (!angle_possible[theta]) continue;
+        tries++;
+        if (!find_input(theta, r_min, r_max, i_value, q_value)) continue;
+        if (probe_tells(ahead, map, i_value, q_value, phase, 2)) return 1;
+      end
+      return 0;
+    endfunction
+
+    // Plan a gate frame in GATE_SLOT followed by a coasting frame whose start writes it back. A copy of the
+    // reference runs ahead, and each group's anchor takes a class and probe kind that the lane still
+    // lacks at the group's spacing, with an error at the edge of the bound. The probe after it is decided
+    // differently with the anchor's update written and cancelled.
+    function void plan_gate_frame(int lane, int pass);
+      cpr_symbol_source generator;
+      cpr_lane_model ahead;
+      lane_input_t inputs [$];
+      frame_plan_t plan;
+      int index_of [GATE_FRAME_LENGTH];
+      int bound;
+      int nominal;
+      int frames_seen;
+      int position;
+      int group;
+      int spacing;
+      int class_index;
+      int kind;
+      int error;
+      int rotation;
+      int probe;
+      bit anchor_placed;
+      int anchor_class;
+      int anchor_kind;
+      int anchor_spacing;
+      int anchor_error;
+      bit placed;
+      bit steer;
+      bit [31:0] map;
+      bit [15:0] phase;
+      bit [11:0] i_value;
+      bit [11:0] q_value;
+
+      if (!possible_marked) mark_possible_angles();
+      bound = gate_bound(pass, lane);
+      nominal = gate_nominal(pass, lane);
+
+      // Draw both frames without noise, the bubbles of each gap group ahead of its probe
+      generator = new(lane);
+      plan = cpr_symbol_source::default_plan(GATE_FRAME_LENGTH, 0, slot_modcod(GATE_SLOT));
+      plan.pilot_first = HEADER_LENGTH;
+      generator.add_frame(plan);
+      generator.add_frame(cpr_symbol_source::default_plan(GATE_TAIL_LENGTH, 0, 8'hEE));
+      for (int count = 0; count < GATE_FRAME_LENGTH; count++) begin
+        repeat (gate_bubbles(count)) inputs.push_back('0);
+        index_of[count] = inputs.size();
+        inputs.push_back(generator.next());
+      end
+      for (int count = 0; count < GATE_TAIL_LENGTH; count++) inputs.push_back(generator.next());
+
+      ahead = new model[lane];
+      frames_seen = 0;
+      rotation = lane;
+      anchor_placed = 0;
+      anchor_class = 0;
+      anchor_kind = 0;
+      anchor_spacing = 0;
+      anchor_error = 0;
+      for (int t = 0; t < inputs.size() + 40; t++) begin
+        phase = ahead.phi[23:8];
+        ahead.step((t < inputs.size()) ? inputs[t] : '0);
+        if (!ahead.stage_d.valid) continue;
+        if (ahead.stage_d.frame_start) frames_seen++;
+        if (frames_seen != 1 || ahead.stage_d.count < GATE_DATA_START) continue;
+        map = ahead.stage_d.map;
+        position = ahead.stage_d.count - GATE_DATA_START;
+        group = position / GATE_GROUP_LENGTH;
+        placed = 0;
+
+        // Anchor: a class still missing at this spacing, else any
+        if (group < GATE_GROUPS && position % GATE_GROUP_LENGTH == GATE_ANCHOR) begin
+          spacing = group % 2;
+          for (int sweep = 0; sweep < 2 && !placed; sweep++) begin
+            for (int n = -2; n < 2 * GATE_CLASSES && !placed; n++) begin
+              class_index = (n < 0) ? 6 : ((n + rotation) % (2 * GATE_CLASSES)) / 2;
+              kind = (n < 0) ? n + 2 : (n + rotation) % 2;
+              if (class_index == GATE_R2_CLASS && (nominal != 3 || spacing != 0 || kind != 1)) continue;
+              if (sweep == 0 && gate_cover[lane][pass][class_index][kind][spacing] > 0) continue;
+              error = gate_class_error(class_index, nominal, group);
+              if (place_anchor(ahead, map, error, phase, i_value, q_value)) begin
+                placed = 1;
+                anchor_class = class_index;
+                anchor_kind = kind;
+                anchor_spacing = spacing;
+                anchor_error = error;
+              end
+            end
+          end
+          rotation++;
+          if (placed) gate_anchors[lane][pass]++;
+          else gate_anchor_missed++;
+          anchor_placed = placed;
+        end
+
+        // Probe: check the anchor's verdict, then tell its two tables apart
+        if (group < GATE_GROUPS && position % GATE_GROUP_LENGTH == GATE_ANCHOR + 1 && anchor_placed) begin
+          anchor_placed = 0;
+          if (ahead.formed_error != anchor_error || ahead.formed_written == gate_closes(anchor_error, bound)) begin
+            gate_verdicts_wrong++;
+            fail("directed", $sformatf("lane %0d: the reference %s an update with error %0d against GATE=%0d", lane,
+                                       ahead.formed_written ? "wrote" : "cancelled", ahead.formed_error, bound));
+          end
+          if (ahead.formed_written) gate_written[lane][pass]++;
+          else gate_cancelled[lane][pass]++;
+          probe = -1;
+          if (anchor_kind == 0) begin
+            if (place_ring_probe(ahead, map, phase, i_value, q_value)) probe = 0;
+          end else begin
+            if (anchor_class != GATE_R2_CLASS && place_boundary_probe(ahead, map, phase, i_value, q_value)) probe = 1;
+            else if (place_same_point_probe(ahead, map, phase, i_value, q_value)) probe = 2;
+          end
+          if (probe >= 0) begin
+            placed = 1;
+            gate_probe_kind[probe]++;
+            gate_cover[lane][pass][anchor_class][anchor_kind][anchor_spacing]++;
+            if (pass > 0 && gate_closes(anchor_error, gate_bound(pass - 1, lane)) != gate_closes(anchor_error, bound))
+              gate_changed[lane]++;
+          end else begin
+            gate_probe_missed++;
+          end
+        end
+
+        // Everything else, and a probe not found, is a filler. Steer while -32768 lacks a case at the spacing
+        // of the group's anchor.
+        steer = 0;
+        if (group < GATE_GROUPS && position % GATE_GROUP_LENGTH == 0) begin
+          for (int k = 0; k < 2; k++) if (gate_cover[lane][pass][6][k][group % 2] == 0) steer = 1;
+        end
+        if (!placed && !place_filler(ahead, map, phase, steer, inputs, t, ahead.stage_d.count + GATE_ANCHOR, i_value, q_value)) begin
+          fail("directed", $sformatf("lane %0d: no filler input found at symbol %0d of the gate frame", lane, ahead.stage_d.count));
+          continue;
+        end
+        gate_patch(ahead, inputs, index_of[ahead.stage_d.count], i_value, q_value, phase);
+      end
+
+      gate_planned_phi[lane] = ahead.phi;
+      gate_planned_acc[lane] = ahead.acc;
+      for (int k = 0; k < 32; k++) begin
+        gate_planned_angle[lane][k] = ahead.table_angle[k];
+        gate_planned_radius[lane][k] = ahead.table_radius[k];
+      end
+      for (int j = 0; j < 4; j++) gate_planned_ring[lane][j] = ahead.ring_radius[j];
+      source[lane].play(inputs);
+    endfunction
+
+    task seed_gate_slot(int lane);
+      for (int k = 0; k < 32; k++) mailbox_write(lane, 32 * GATE_SLOT + k, gate_seed_word(lane, k));
+    endtask
+
+    // Run one gate frame in every lane, then check that each ended as planned, that every class met each
+    // probe kind at both spacings, and read the written-back slot
+    task run_gate_pass(int pass);
+      bit same;
+      string missing;
+      for (int n = 0; n < LANES; n++) plan_gate_frame(n, pass);
+      while (sources_busy(ALL_LANES)) wait_core(200);
+      stop_lanes('1);
+      for (int n = 0; n < LANES; n++) begin
+        same = model[n].phi == gate_planned_phi[n] && model[n].acc == gate_planned_acc[n];
+        for (int k = 0; k < 32; k++) begin
+          if (model[n].table_angle[k] != gate_planned_angle[n][k] || model[n].table_radius[k] != gate_planned_radius[n][k]) same = 0;
+        end
+        for (int j = 0; j < 4; j++) if (model[n].ring_radius[j] != gate_planned_ring[n][j]) same = 0;
+        checks_directed++;
+        if (!same) fail("directed", $sformatf("lane %0d did not end its gate frame of pass %0d as planned", n, pass));
+
+        missing = "";
+        for (int c = 0; c < GATE_EDGE_CLASSES; c++) begin
+          for (int kind = 0; kind < 2; kind++) begin
+            for (int spacing = 0; spacing < 2; spacing++) begin
+              if (gate_cover[n][pass][c][kind][spacing] == 0)
+                missing = {missing, $sformatf(" %s/%s/%s", gate_class_name(c), kind ? "entry" : "ring", spacing ? "table" : "bypass")};
+            end
+          end
+        end
+        if (gate_nominal(pass, n) == 3 && gate_cover[n][pass][GATE_R2_CLASS][1][0] == 0) missing = {missing, " five units/same point/bypass"};
+        checks_directed++;
+        if (missing != "") fail("directed", $sformatf("lane %0d GATE=%0d pass %0d lacks cases:%s", n, gate_bound(pass, n), pass, missing));
+        $display("PROGRESS gate pass %0d lane %0d GATE=%0d: %0d anchors, %0d written, %0d cancelled%s", pass, n,
+                 gate_bound(pass, n), gate_anchors[n][pass], gate_written[n][pass], gate_cancelled[n][pass],
+                 (gate_nominal(pass, n) == 3) ? $sformatf(", %0d of five units", gate_cover[n][pass][GATE_R2_CLASS][1][0]) : "");
+      end
+      for (int n = 0; n < LANES; n++) read_slot(n, GATE_SLOT);
+    endtask
+
+    // Update gate of the late change: the gate vectors, then anchor and probe pairs at the edges of each
+    // lane's bound in two passes, each bound changed while its lane is disabled between them
+    task test_gate();
+      bit found;
+      int gated [LANES];
+      for (int n = 0; n < LANES; n++) write_control(n, 0);
+      apply_control('1);
+      for (int n = 0; n < LANES; n++) gated[n] = model[n].gated_updates;
+      run_vectors("gate", found);
+      if (!found) fail("sequence", "tests/cases/gate vectors are absent");
+      for (int n = 0; n < LANES; n++) check_status(n);
+      for (int n = 0; n < LANES; n++) begin
+        gated[n] = model[n].gated_updates - gated[n];
+        checks_directed++;
+        if (gated[n] == 0) fail("directed", $sformatf("lane %0d gated no update in the gate vectors", n));
+      end
+      $display("PROGRESS gate vectors: %0d %0d %0d %0d updates gated", gated[0], gated[1], gated[2], gated[LANES - 1]);
+      for (int n = 0; n < LANES; n++) write_control(n, 0);
+      apply_control('1);
+
+      // Seed the gate slot and enable each lane with its first bound, learning at the largest step with the
+      // whole phase error in the loop's proportional path
+      write_standard_map();
+      reg_write(slot_map_address(GATE_SLOT), gate_map_word());
+      for (int n = 0; n < LANES; n++) seed_gate_slot(n);
+      for (int n = 0; n < LANES; n++) write_control(n, control_word(1, 0, 15, 0, gate_bound(0, n)));
+      apply_control('1);
+      run_gate_pass(0);
+
+      // Change the bounds with the disabling write on lanes 0 and 1, and in a write of its own while
+      // disabled on the others, then seed again and enable
+      for (int n = 0; n < LANES; n++) write_control(n, control_word(0, 0, 15, 0, gate_bound((n < 2) ? 1 : 0, n)));
+      apply_control('1);
+      for (int n = 2; n < LANES; n++) write_control(n, control_word(0, 0, 15, 0, gate_bound(1, n)));
+      apply_control('1);
+      for (int n = 0; n < LANES; n++) seed_gate_slot(n);
+      for (int n = 0; n < LANES; n++) write_control(n, control_word(1, 0, 15, 0, gate_bound(1, n)));
+      apply_control('1);
+      run_gate_pass(1);
+      for (int n = 0; n < LANES; n++) begin
+        checks_directed++;
+        if (gate_changed[n] == 0)
+          fail("directed", $sformatf("lane %0d: no case after the bound change is decided differently by the old bound", n));
+      end
+      $display("PROGRESS gate cases: probes %0d on ring radii, %0d on boundaries, %0d on the same point; %0d anchors and %0d probes not placed",
+               gate_probe_kind[0], gate_probe_kind[1], gate_probe_kind[2], gate_anchor_missed, gate_probe_missed);
+      $display("PROGRESS gate cases decided differently by the bound before the change: %0d %0d %0d %0d", gate_changed[0],
+               gate_changed[1], gate_changed[2], gate_changed[LANES - 1]);
+    endtask
+
     task finish_run();
       int total;
       int loop1_checked;
@@ -2502,26 +3237,31 @@
     endtask
 
     task run(string name);
+      string parts [$];
       wait_core(6);
       compare_enabled = 1;
       release_resets();
       expect_read(ADDRESS_ID, ID_VALUE, '1, "ID");
 
-      case (name)
-        "workload": test_workload();
-        "gaps": test_gaps();
-        "constellations": test_constellations();
-        "loops": test_loops();
-        "core_reset": test_core_reset();
-        "fabric_reset": test_fabric_reset();
-        "disable": test_disable();
-        "mailbox": test_mailbox();
-        "tags": test_tags();
-        "ahb": test_ahb();
-        "handshake_sweep": test_handshake_sweep();
-        "capture_race": test_capture_race();
-        default: fail("sequence", {"unknown test ", name});
-      endcase
+      split_tests(name, parts);
+      foreach (parts[p]) begin
+        case (parts[p])
+          "workload": test_workload();
+          "gaps": test_gaps();
+          "constellations": test_constellations();
+          "loops": test_loops();
+          "core_reset": test_core_reset();
+          "fabric_reset": test_fabric_reset();
+          "disable": test_disable();
+          "mailbox": test_mailbox();
+          "tags": test_tags();
+          "ahb": test_ahb();
+          "handshake_sweep": test_handshake_sweep();
+          "capture_race": test_capture_race();
+          "gate": test_gate();
+          default: fail("sequence", {"unknown test ", parts[p]});
+        endcase
+      end
       finish_run();
     endtask
   endclass
@@ -2617,15 +3357,12 @@
       measure_valid[n] = 0;
     end
 
-    case (test_name)
-      "workload": watchdog_us = 500.0;
-      "gaps": watchdog_us = 500.0;
-      "constellations": watchdog_us = 400.0;
-      "handshake_sweep": watchdog_us = 300.0;
-      "loops": watchdog_us = 400.0;
-      "tags": watchdog_us = 400.0;
-      default: watchdog_us = 200.0;
-    endcase
+    begin
+      string parts [$];
+      split_tests(test_name, parts);
+      watchdog_us = 0.0;
+      foreach (parts[p]) watchdog_us += test_watchdog_us(parts[p]);
+    end
     fork
       begin
         #(watchdog_us * 1000.0);
diff -ru a/tb/cpr_bench_pkg.sv b/tb/cpr_bench_pkg.sv
--- a/tb/cpr_bench_pkg.sv
+++ b/tb/cpr_bench_pkg.sv
@@ -375,6 +375,16 @@
     bit        frame_refused;
     int        frames_refused;
 
+    // Update of the last data decision as formed, and the values it replaces, written or not
+    int        formed_winner;
+    int        formed_ring;
+    int        formed_error;
+    int        formed_old_angle;
+    int        formed_new_angle;
+    bit [15:0] formed_old_ring_radius;
+    bit [15:0] formed_new_ring_radius;
+    bit        formed_written;
+
     function new(int lane_in);
       lane = lane_in;
       enabled = 0;
@@ -740,6 +750,16 @@
         if (table_label[stale_winner] != table_label[winner]) loop1_point_changed++;
       end
 
+      // Form the update, kept for the gate cases whether or not it is written
+      shift = learn + 4;
+      formed_winner = winner;
+      formed_ring = ring;
+      formed_error = error;
+      formed_old_angle = table_angle[winner];
+      formed_new_angle = angle_learn ? signed18(table_angle[winner] + rounded_shift(error, shift)) : table_angle[winner];
+      formed_old_ring_radius = ring_radius[ring];
+      formed_new_ring_radius = 16'(int'(ring_radius[ring]) + rounded_shift(int'(record.radius) - int'(ring_radius[ring]), shift));
+
       // Write the table unless the update gate cancels it
       allow = 1;
       if (gate != 0) begin
@@ -747,6 +767,7 @@
         if (magnitude > 32767) magnitude = 32767;
         if ((magnitude >> 8) >= gate) allow = 0;
       end
+      formed_written = allow;
       if (!allow) begin
         gated_updates++;
         pending_valid = 0;
