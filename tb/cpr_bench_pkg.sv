// Mudskipper-CPR bench reference

`timescale 1ns / 1ps

package cpr_bench_pkg;

  localparam int HEADER_LENGTH = 90;
  localparam int PILOT_ANGLE = 8192;
  localparam int ATAN [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // CORDIC gain times the three fraction bits of the radius
  localparam real RADIUS_SCALE = 13.17408;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_FRAMES = 1;
  localparam int SOURCE_PLAIN = 2;
  localparam int SOURCE_EVENTS = 3;
  localparam int SOURCE_LIST = 4;

  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_ALTERNATE = 2;

  localparam int KIND_COUNT = 8;

  // Lane port word in the order of the vector files
  typedef struct packed {
    logic        valid;
    logic        frame_start;
    logic        pilot;
    logic        modcod_valid;
    logic [7:0]  modcod;
    logic [11:0] i;
    logic [11:0] q;
  } lane_input_t;

  typedef struct packed {
    logic        dem_valid;
    logic [4:0]  dem_point;
    logic [11:0] dem_radius;
    logic [11:0] dem_angle;
    logic [15:0] freq_estimate;
  } lane_output_t;

  typedef struct {
    bit        valid;
    bit        frame_start;
    bit        pilot;
    int        count;
    bit        learn;
    int        slot;
    bit [31:0] map;
    bit [15:0] radius;
    bit [15:0] theta;
    bit [15:0] theta_c;
    int        error;
    bit [4:0]  point;
  } symbol_record_t;

  typedef struct {
    int        length;
    int        kind;
    bit [7:0]  modcod;
    int        tag_offset;
    bit [7:0]  modcod2;
    int        tag2_offset;
    bit        tag_in_bubble;
    int        pilot_first;
    int        pilot_length;
    int        pilot_period;
    int        pilot_from_start;
    int        toggle_from;
    int        toggle_count;
    int        kick_index;
    real       kick_degrees;
    int        edge_every;
    bit        uniform;
  } frame_plan_t;

  function automatic int signed16(int value);
    bit [15:0] low;
    low = value[15:0];
    return int'($signed(low));
  endfunction

  function automatic int signed18(int value);
    bit [17:0] low;
    low = value[17:0];
    return int'($signed(low));
  endfunction

  // Round half up after a shift by learn_shift
  function automatic int rounded_shift(int value, int learn_shift);
    return (value >>> learn_shift) + ((value >>> (learn_shift - 1)) & 1);
  endfunction

  function automatic void cordic(input bit [11:0] i_in, input bit [11:0] q_in,
                                 output bit [15:0] radius, output bit [15:0] theta);
    int i_value;
    int q_value;
    int x;
    int y;
    int x_next;
    int y_next;
    bit [15:0] z;
    i_value = int'($signed(i_in));
    q_value = int'($signed(q_in));

    // Pre-rotate into the right half plane
    if (i_value < 0) begin
      x = -i_value;
      y = -q_value;
      z = 16'd32768;
    end else begin
      x = i_value;
      y = q_value;
      z = 16'd0;
    end
    x = signed18(x * 8);
    y = signed18(y * 8);

    // Rotate onto the x axis
    for (int n = 0; n < 12; n++) begin
      if (y >= 0) begin
        x_next = x + (y >>> n);
        y_next = y - (x >>> n);
        z = z + 16'(ATAN[n]);
      end else begin
        x_next = x - (y >>> n);
        y_next = y + (x >>> n);
        z = z - 16'(ATAN[n]);
      end
      x = signed18(x_next);
      y = signed18(y_next);
    end
    radius = x[15:0];
    theta = z;
  endfunction

  function automatic bit [31:0] control_word(int enable, int kp, int ki, int learn, int gate);
    return 32'(enable & 1) | (32'(kp & 15) << 1) | (32'(ki & 15) << 5) | (32'(learn & 7) << 9) | (32'(gate & 15) << 24);
  endfunction

  // Reference constellations seeded into the statistics slots
  class cpr_constellation;
    int  kind;
    int  rings;
    int  ring_end [4];
    int  count;
    real amplitude [32];
    real degrees [32];
    int  ring_of [32];
    int  angle_shift [4];
    string name;

    function new(int kind_in);
      kind = kind_in;
      count = 0;
      rings = 0;
      foreach (angle_shift[j]) angle_shift[j] = 0;
      case (kind)
        0: begin
          name = "QPSK";
          add_ring(4, 1400.0, 45.0, 90.0);
        end
        1: begin
          name = "8PSK";
          add_ring(8, 1400.0, 0.0, 45.0);
          angle_shift[0] = -65536;
        end
        2: begin
          name = "16APSK 4+12";
          add_ring(4, 545.0, 45.0, 90.0);
          add_ring(12, 1400.0, 15.0, 30.0);
        end
        3: begin
          name = "16APSK 8+8";
          add_ring(8, 780.0, 22.5, 45.0);
          add_ring(8, 1400.0, 0.0, 45.0);
          angle_shift[1] = -65536;
        end
        4: begin
          name = "32APSK 4+12+16";
          add_ring(4, 330.0, 45.0, 90.0);
          add_ring(12, 840.0, 15.0, 30.0);
          add_ring(16, 1420.0, 11.25, 22.5);
        end
        5: begin
          name = "32APSK 4+8+4+16";
          add_ring(4, 380.0, 45.0, 90.0);
          add_interleaved_ring();
          add_ring(16, 1450.0, 11.25, 22.5);
        end
        6: begin
          name = "four-ring 4+4+8+16";
          add_ring(4, 300.0, 45.0, 90.0);
          add_ring(4, 560.0, 0.0, 90.0);
          add_ring(8, 950.0, 22.5, 45.0);
          add_ring(16, 1450.0, 11.25, 22.5);
          angle_shift[2] = 65536;
        end
        default: begin
          name = "four-ring 4+12+12+4";
          add_ring(4, 280.0, 45.0, 90.0);
          add_ring(12, 620.0, 15.0, 30.0);
          add_ring(12, 1000.0, 0.0, 30.0);
          add_ring(4, 1450.0, 0.0, 90.0);
          angle_shift[2] = -65536;
          angle_shift[3] = -65536;
        end
      endcase
    endfunction

    function void add_ring(int points, real radius, real first_degrees, real step_degrees);
      for (int k = 0; k < points; k++) begin
        amplitude[count] = radius;
        degrees[count] = first_degrees + step_degrees * k;
        ring_of[count] = rings;
        count++;
      end
      ring_end[rings] = count / 4;
      rings++;
    endfunction

    // Eight points at 900 and four at 1020, one decision ring in angular order
    function void add_interleaved_ring();
      for (int k = 0; k < 12; k++) begin
        if (k % 3 == 1) begin
          amplitude[count] = 1020.0;
          degrees[count] = 45.0 + 90.0 * (k / 3);
        end else begin
          amplitude[count] = 900.0;
          degrees[count] = 22.5 + 45.0 * ((k / 3) * 2 + (k % 3 == 2 ? 1 : 0));
        end
        ring_of[count] = rings;
        count++;
      end
      ring_end[rings] = count / 4;
      rings++;
    endfunction

    function bit [31:0] map_word(bit [7:0] modcod);
      bit [31:0] word;
      word = 32'(modcod) | (32'd1 << 8) | (32'(rings - 1) << 9);
      for (int j = 0; j < 4; j++) begin
        if (j < rings) word = word | (32'(ring_end[j] - 1) << (11 + 3 * j));
        else word = word | (32'd7 << (11 + 3 * j));
      end
      return word;
    endfunction

    function int seed_radius(int k);
      return int'(amplitude[k] * RADIUS_SCALE);
    endfunction

    function int seed_angle(int k);
      return int'(degrees[k] * 65536.0 / 360.0) + angle_shift[ring_of[k]];
    endfunction

    function int ring_radius(int ring);
      real sum;
      int points;
      sum = 0.0;
      points = 0;
      for (int k = 0; k < count; k++) begin
        if (ring_of[k] == ring) begin
          sum += amplitude[k];
          points++;
        end
      end
      return int'(sum / points * RADIUS_SCALE);
    endfunction

    // Seed word of entry k, random past the last ring
    function bit [63:0] seed_word(int k, int label_offset);
      bit [63:0] word;
      bit [17:0] angle;
      if (k >= count) begin
        word = {$urandom, $urandom};
        word[63:55] = 9'd0;
        return word;
      end
      angle = 18'(seed_angle(k));
      word = 64'(seed_radius(k) & 16'hFFFF);
      word[33:16] = angle;
      word[38:34] = 5'((k * 7 + label_offset) % 32);
      word[54:39] = 16'(ring_radius(ring_of[k]));
      return word;
    endfunction
  endclass

  // Cycle-accurate reference of one lane, stages 0 to 16
  class cpr_lane_model;
    int        lane;

    // Control as the lane holds it
    bit        enabled;
    int        kp;
    int        ki;
    int        learn;
    int        gate;
    bit [31:0] map_word [8];

    // Alignment delay
    int        write_count;
    bit [23:0] delay_line [1024];
    int        event_position [8];
    int        event_kind [8];
    int        event_count;
    bit        previous_pilot;
    bit [7:0]  tag;
    bit        tag_valid;
    bit        pilot_state;
    bit        overflow;

    // Frame tracking
    bit        in_frame;
    int        frame_count;
    bit        frame_learn;
    int        frame_slot;
    bit [31:0] frame_map;
    int        frames_learned;
    int        frames_coasted;
    bit        counters_known;

    // Stages 5 to N
    symbol_record_t transit [16];
    int        edge_count;
    symbol_record_t stage_d;
    symbol_record_t stage_c;
    symbol_record_t stage_f;
    bit [23:0] phi;
    bit [23:0] acc;
    bit [23:0] prop;
    bit [15:0] freq_middle;
    bit [15:0] freq_pin;
    lane_output_t out;
    int        c_count;

    // Decision table and sequencer
    bit [15:0] table_radius [32];
    int        table_angle [32];
    bit [4:0]  table_label [32];
    bit        table_known [32];
    bit [15:0] ring_radius [4];
    bit        angle_learn;
    bit        last_learned;
    int        last_slot;
    bit [31:0] last_map;

    // Statistics memory, and the words of the slot last written back as they were before
    bit [63:0] stat_word [256];
    bit [63:0] stat_known [256];
    bit [63:0] previous_word [32];
    bit [63:0] previous_known [32];

    // Loop-1 bookkeeping
    bit        pending_valid;
    int        pending_entry;
    int        pending_angle;
    int        pending_ring;
    bit [15:0] pending_ring_radius;
    int        loop1_checked;
    int        loop1_sensitive;
    int        loop1_point_changed;
    int        gated_updates;
    int        data_symbols;
    int        pilot_symbols;
    int        write_backs;
    int        unseeded_loads;
    int        frame_start_c_edge;
    bit        last_write_back;
    int        write_back_slot;
    int        sequence_end_edge;
    bit        frame_refused;
    int        frames_refused;

    function new(int lane_in);
      lane = lane_in;
      enabled = 0;
      kp = 0;
      ki = 0;
      learn = 0;
      gate = 0;
      foreach (map_word[s]) map_word[s] = 0;
      foreach (stat_word[a]) begin
        stat_word[a] = 0;
        stat_known[a] = 0;
      end
      foreach (delay_line[a]) delay_line[a] = 0;
      loop1_checked = 0;
      loop1_sensitive = 0;
      loop1_point_changed = 0;
      gated_updates = 0;
      data_symbols = 0;
      pilot_symbols = 0;
      write_backs = 0;
      unseeded_loads = 0;
      edge_count = 0;
      frame_start_c_edge = -1;
      last_write_back = 0;
      write_back_slot = 0;
      frames_refused = 0;
      clear();
      counters_known = 1;
    endfunction

    // Everything that reset and a cleared ENABLE return to zero
    function void clear();
      write_count = 0;
      event_count = 0;
      foreach (event_position[k]) begin
        event_position[k] = 0;
        event_kind[k] = 0;
      end
      previous_pilot = 0;
      tag = 0;
      tag_valid = 0;
      pilot_state = 0;
      in_frame = 0;
      frame_count = 0;
      frame_learn = 0;
      frame_slot = 0;
      frame_map = 0;
      foreach (transit[k]) transit[k] = '{default: 0};
      stage_d = '{default: 0};
      stage_c = '{default: 0};
      stage_f = '{default: 0};
      phi = 0;
      acc = 0;
      prop = 0;
      freq_middle = 0;
      freq_pin = 0;
      out = '0;
      c_count = -1;
      angle_learn = 0;
      last_learned = 0;
      last_slot = 0;
      last_map = 0;
      pending_valid = 0;
      overflow = 0;
      frames_learned = 0;
      frames_coasted = 0;
      counters_known = 0;
      foreach (table_radius[k]) begin
        table_radius[k] = 0;
        table_angle[k] = 0;
        table_label[k] = 0;
        table_known[k] = 0;
      end
      foreach (ring_radius[j]) ring_radius[j] = 0;
      sequence_end_edge = -1;
      frame_refused = 0;
    endfunction

    function void core_reset();
      clear();
      enabled = 0;
      kp = 0;
      ki = 0;
      learn = 0;
      gate = 0;
      foreach (map_word[s]) map_word[s] = 0;
      counters_known = 1;
    endfunction

    function void disable_now();
      clear();
      enabled = 0;
    endfunction

    // Capture the parts of a transfer: the control word where parts[0] is set, and slot map entry s where
    // parts[1 + s] is. The lane keeps what the transfer does not carry.
    function void set_control(bit [31:0] control, bit [31:0] map [8], bit [8:0] parts);
      foreach (map_word[s]) if (parts[1 + s]) map_word[s] = map[s];
      if (!parts[0]) return;
      kp = int'(control[4:1]);
      ki = int'(control[8:5]);
      learn = int'(control[11:9]);
      gate = int'(control[27:24]);
      if (!control[0] && enabled) disable_now();
      enabled = control[0];
    endfunction

    function void sram_write(int address, bit [63:0] data);
      stat_word[address] = data;
      stat_known[address] = '1;
    endfunction

    function int ring_first(bit [31:0] map, int ring);
      if (ring == 0) return 0;
      return 4 * (int'(map[11 + 3 * (ring - 1) +: 3]) + 1);
    endfunction

    function int ring_last(bit [31:0] map, int ring);
      return 4 * (int'(map[11 + 3 * ring +: 3]) + 1) - 1;
    endfunction

    function int ring_count(bit [31:0] map);
      return int'(map[10:9]) + 1;
    endfunction

    function void push_event(int position, int kind);
      if (event_count == 8) begin
        overflow = 1;
        return;
      end
      event_position[event_count] = position;
      event_kind[event_count] = kind;
      event_count++;
    endfunction

    function void pop_event();
      for (int k = 0; k < 7; k++) begin
        event_position[k] = event_position[k + 1];
        event_kind[k] = event_kind[k + 1];
      end
      event_count--;
    endfunction

    // Delay, event queue, tag and frame tracking (stages 0 to 5)
    function symbol_record_t accept(lane_input_t in);
      symbol_record_t record;
      int leaving;
      bit start_out;
      bit [23:0] delayed;
      int found;
      record = '{default: 0};

      // Load the tag register
      if (in.valid && in.frame_start) tag_valid = 0;
      if (in.modcod_valid) begin
        tag = in.modcod;
        tag_valid = 1;
      end
      if (!in.valid) return record;

      // Pop the events of the symbol leaving, then push those of the one entering
      leaving = write_count ^ 512;
      start_out = 0;
      while (event_count > 0 && event_position[0] == leaving) begin
        case (event_kind[0])
          0: start_out = 1;
          1: pilot_state = 1;
          default: pilot_state = 0;
        endcase
        pop_event();
      end
      if (in.frame_start) push_event(write_count, 0);
      if (in.pilot != previous_pilot) push_event(write_count, in.pilot ? 1 : 2);
      previous_pilot = in.pilot;

      delayed = delay_line[leaving];
      delay_line[write_count] = {in.q, in.i};
      write_count = (write_count + 1) % 1024;

      // Look up the slot of a frame start leaving the delay
      if (start_out) begin
        in_frame = 1;
        frame_count = 0;
        found = -1;
        if (tag_valid) begin
          for (int s = 0; s < 8; s++) begin
            if (found < 0 && map_word[s][8] && map_word[s][7:0] == tag) found = s;
          end
          tag_valid = 0;
        end
        frame_learn = (found >= 0);
        frame_slot = (found >= 0) ? found : 0;
        frame_map = (found >= 0) ? map_word[found] : 32'd0;
        if (frame_learn) frames_learned++;
        else frames_coasted++;
      end else if (in_frame && frame_count < 32'h4000_0000) begin
        frame_count++;
      end
      if (!in_frame) return record;

      record.valid = 1;
      record.frame_start = start_out;
      record.pilot = pilot_state;
      record.count = frame_count;
      record.learn = frame_learn;
      record.slot = frame_slot;
      record.map = frame_map;
      cordic(delayed[11:0], delayed[23:12], record.radius, record.theta);
      return record;
    endfunction

    function int table_angle_of(int entry, int override_entry, int override_angle);
      if (entry == override_entry) return override_angle;
      return table_angle[entry];
    endfunction

    function int ring_radius_of(int ring, int override_ring, bit [15:0] override_radius);
      if (ring == override_ring) return int'(override_radius);
      return int'(ring_radius[ring]);
    endfunction

    // Ring and angular decision against the table, with one entry and one ring radius optionally replaced
    function void decide(int radius, int theta_c, bit [31:0] map,
                         int override_entry, int override_angle, int override_ring, bit [15:0] override_radius,
                         output int winner, output int ring);
      int rings;
      int first;
      int last;
      int two_theta;
      int x_first;
      int wrap;
      rings = ring_count(map);
      ring = rings - 1;
      for (int j = 0; j < rings - 1; j++) begin
        if (2 * radius < ring_radius_of(j, override_ring, override_radius) + ring_radius_of(j + 1, override_ring, override_radius)) begin
          ring = j;
          break;
        end
      end
      first = ring_first(map, ring);
      last = ring_last(map, ring);
      two_theta = 2 * theta_c;
      x_first = two_theta - table_angle_of(last, override_entry, override_angle)
                - table_angle_of(first, override_entry, override_angle) + 65536;
      wrap = (x_first < 0) ? 1 : ((x_first >= 131072) ? -1 : 0);
      winner = first;
      for (int k = first + 1; k <= last; k++) begin
        if (two_theta - table_angle_of(k - 1, override_entry, override_angle)
            - table_angle_of(k, override_entry, override_angle) + 131072 * wrap >= 0) winner = k;
      end
    endfunction

    function void write_back(int slot, bit [31:0] map);
      int rings;
      int owner;
      bit [63:0] word;
      bit [63:0] known;
      bit [17:0] angle;
      rings = ring_count(map);
      for (int k = 0; k < 32; k++) begin
        owner = -1;
        for (int j = 0; j < rings; j++) begin
          if (k >= ring_first(map, j) && k <= ring_last(map, j)) owner = j;
        end
        angle = 18'(table_angle[k]);
        word = 64'(table_radius[k]);
        word[33:16] = angle;
        word[38:34] = table_label[k];
        word[54:39] = (owner >= 0) ? ring_radius[owner] : 16'd0;
        known = '1;
        if (owner < 0) known[54:39] = 16'd0;
        if (!table_known[k]) known[38:0] = 39'd0;
        previous_word[k] = stat_word[32 * slot + k];
        previous_known[k] = stat_known[32 * slot + k];
        stat_word[32 * slot + k] = word;
        stat_known[32 * slot + k] = known;
      end
      write_backs++;
      last_write_back = 1;
      write_back_slot = slot;
    endfunction

    function void load_slot(int slot, bit [31:0] map);
      bit [63:0] word;
      bit        complete;
      int        rings;
      complete = 1;
      rings = ring_count(map);
      for (int k = 0; k < 32; k++) begin
        word = stat_word[32 * slot + k];
        table_radius[k] = word[15:0];
        table_angle[k] = signed18(int'(word[33:16]));
        table_label[k] = word[38:34];
        table_known[k] = &stat_known[32 * slot + k][38:0];
        if (k <= ring_last(map, rings - 1) && !table_known[k]) complete = 0;
      end
      for (int j = 0; j < rings; j++) begin
        ring_radius[j] = stat_word[32 * slot + ring_first(map, j)][54:39];
        if (!(&stat_known[32 * slot + ring_first(map, j)][54:39])) complete = 0;
      end
      if (!complete) unseeded_loads++;
    endfunction

    // Class, decision, update and pending write (stage C)
    function void stage_c_work(ref symbol_record_t record);
      int winner;
      int ring;
      int stale_winner;
      int stale_ring;
      int error;
      int stale_error;
      int magnitude;
      int shift;
      bit allow;
      int old_angle;
      bit [15:0] old_ring_radius;
      record.error = 0;
      record.point = 0;
      c_count = record.count;

      // Write back, then load, at a frame boundary. A frame start that meets the write-back or load of
      // the previous one leaves the sequencer and the slots alone, and its frame coasts.
      if (record.frame_start) begin
        last_write_back = 0;
        frame_refused = edge_count <= sequence_end_edge;
        if (frame_refused) begin
          frames_refused++;
        end else begin
          sequence_end_edge = edge_count + (last_learned ? 32 : 0) + (record.learn ? 36 : 0);
          if (last_learned) write_back(last_slot, last_map);
          if (record.learn) load_slot(record.slot, record.map);
          last_slot = record.slot;
          last_map = record.map;
        end
        last_learned = record.learn && !frame_refused;
        angle_learn = 0;
        frame_start_c_edge = edge_count;
      end

      if (record.count < HEADER_LENGTH) begin
        pending_valid = 0;
        return;
      end
      if (record.pilot) begin
        record.error = signed16(int'(record.theta_c) - PILOT_ANGLE);
        angle_learn = 1;
        pending_valid = 0;
        pilot_symbols++;
        return;
      end
      if (!record.learn || frame_refused) begin
        pending_valid = 0;
        return;
      end

      // Decide a data symbol of a learning frame
      data_symbols++;
      decide(int'(record.radius), int'(record.theta_c), record.map, -1, 0, -1, 16'd0, winner, ring);
      error = signed16(int'(record.theta_c) - (table_angle[winner] & 32'hFFFF));
      record.error = error;
      record.point = table_label[winner];

      // Repeat the decision against the table before the previous update
      if (pending_valid) begin
        decide(int'(record.radius), int'(record.theta_c), record.map, pending_entry, pending_angle,
               pending_ring, pending_ring_radius, stale_winner, stale_ring);
        stale_error = signed16(int'(record.theta_c) - (table_angle_of(stale_winner, pending_entry, pending_angle) & 32'hFFFF));
        loop1_checked++;
        if (stale_winner != winner || stale_error != error) loop1_sensitive++;
        if (table_label[stale_winner] != table_label[winner]) loop1_point_changed++;
      end

      // Write the table unless the update gate cancels it
      allow = 1;
      if (gate != 0) begin
        magnitude = (error < 0) ? -error : error;
        if (magnitude > 32767) magnitude = 32767;
        if ((magnitude >> 8) >= gate) allow = 0;
      end
      if (!allow) begin
        gated_updates++;
        pending_valid = 0;
        return;
      end
      shift = learn + 4;
      old_angle = table_angle[winner];
      old_ring_radius = ring_radius[ring];
      table_radius[winner] = 16'(int'(table_radius[winner]) + rounded_shift(int'(record.radius) - int'(table_radius[winner]), shift));
      if (angle_learn) table_angle[winner] = signed18(table_angle[winner] + rounded_shift(error, shift));
      ring_radius[ring] = 16'(int'(ring_radius[ring]) + rounded_shift(int'(record.radius) - int'(ring_radius[ring]), shift));
      pending_valid = 1;
      pending_entry = winner;
      pending_angle = old_angle;
      pending_ring = ring;
      pending_ring_radius = old_ring_radius;
    endfunction

    // Advance one clk_core edge with the inputs sampled on it
    function void step(lane_input_t in);
      symbol_record_t entering;
      bit [23:0] phi_before;
      bit [23:0] acc_before;
      bit [23:0] scaled;
      entering = '{default: 0};
      if (enabled) entering = accept(in);
      transit[(edge_count + 13) % 16] = entering;
      phi_before = phi;
      acc_before = acc;

      // Update the NCO and output registers (stage N)
      if (stage_f.valid) begin
        phi = phi + acc + prop;
        out.dem_valid = 1;
        out.dem_radius = stage_f.radius[15:4];
        out.dem_angle = stage_f.theta_c[15:4];
        out.dem_point = stage_f.point;
      end else begin
        out.dem_valid = 0;
      end
      freq_pin = freq_middle;
      freq_middle = acc_before[23:8];
      out.freq_estimate = freq_pin;

      // Filter the phase error (stage F)
      if (stage_c.valid) begin
        scaled = 24'(stage_c.error * 256);
        acc = acc + 24'($signed(scaled) >>> ki);
        prop = 24'($signed(scaled) >>> kp);
      end
      stage_f = stage_c;

      // Decide (stage C)
      stage_c = stage_d;
      if (stage_c.valid) stage_c_work(stage_c);

      // Derotate with the phase before this edge (stage D)
      stage_d = transit[edge_count % 16];
      if (stage_d.valid) stage_d.theta_c = stage_d.theta - phi_before[23:8];
      edge_count++;
    endfunction

    function bit [31:0] status_word();
      bit [31:0] word;
      word = 0;
      word[0] = in_frame;
      word[1] = in_frame && frame_learn;
      word[2] = overflow;
      word[3] = angle_learn;
      word[6:4] = 3'(frame_slot);
      word[31:16] = acc[23:8];
      return word;
    endfunction

    function bit [31:0] frames_word();
      return {16'(frames_coasted), 16'(frames_learned)};
    endfunction
  endclass

  // Symbol stream of one lane with frames, bubbles, tags and a carrier
  class cpr_symbol_source;
    int          lane;
    int          mode;
    int          gap_mode;
    int          gap_percent;
    bit          garbage_on_bubbles;
    real         phase_turns;
    real         frequency_turns;
    real         noise;
    frame_plan_t plans [$];
    lane_input_t listed [$];
    frame_plan_t plan;
    bit          in_plan;
    int          index;
    bit          tag_done;
    bit          tag2_done;
    bit          bubble_toggle;
    int          frames_started;
    cpr_constellation kinds [KIND_COUNT];

    function new(int lane_in);
      lane = lane_in;
      mode = SOURCE_IDLE;
      gap_mode = GAP_NONE;
      gap_percent = 0;
      garbage_on_bubbles = 1;
      phase_turns = 0.0;
      frequency_turns = 0.0;
      noise = 0.0;
      in_plan = 0;
      index = 0;
      tag_done = 0;
      tag2_done = 0;
      bubble_toggle = 0;
      frames_started = 0;
      for (int k = 0; k < KIND_COUNT; k++) kinds[k] = new(k);
    endfunction

    static function frame_plan_t default_plan(int length, int kind, bit [7:0] modcod);
      frame_plan_t result;
      result.length = length;
      result.kind = kind;
      result.modcod = modcod;
      result.tag_offset = 20;
      result.modcod2 = 0;
      result.tag2_offset = -1;
      result.tag_in_bubble = 0;
      result.pilot_first = 0;
      result.pilot_length = 36;
      result.pilot_period = 0;
      result.pilot_from_start = 0;
      result.toggle_from = 0;
      result.toggle_count = 0;
      result.kick_index = -1;
      result.kick_degrees = 0.0;
      result.edge_every = 0;
      result.uniform = 0;
      return result;
    endfunction

    function void add_frame(frame_plan_t frame);
      plans.push_back(frame);
      if (mode != SOURCE_FRAMES) mode = SOURCE_FRAMES;
    endfunction

    // Play a list of inputs planned in advance, one a cycle
    function void play(lane_input_t inputs [$]);
      listed = inputs;
      mode = SOURCE_LIST;
    endfunction

    function void stop();
      mode = SOURCE_IDLE;
      plans.delete();
      listed.delete();
      in_plan = 0;
    endfunction

    function bit busy();
      if (mode == SOURCE_LIST) return listed.size() > 0;
      return mode == SOURCE_FRAMES && (in_plan || plans.size() > 0);
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = (real'($urandom % 1000000) + 1.0) / 1000001.0;
      u2 = real'($urandom % 1000000) / 1000000.0;
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction

    function void set_iq(ref lane_input_t in, input real amplitude, input real degrees, input bit with_noise);
      real angle;
      real x;
      real y;
      int i_value;
      int q_value;
      angle = (degrees / 360.0 + phase_turns) * 6.283185307179586;
      x = amplitude * $cos(angle);
      y = amplitude * $sin(angle);
      if (with_noise) begin
        x += noise * gauss();
        y += noise * gauss();
      end
      i_value = int'(x);
      q_value = int'(y);
      if (i_value > 2047) i_value = 2047;
      if (i_value < -2047) i_value = -2047;
      if (q_value > 2047) q_value = 2047;
      if (q_value < -2047) q_value = -2047;
      in.i = 12'(i_value);
      in.q = 12'(q_value);
    endfunction

    function lane_input_t bubble_word();
      lane_input_t in;
      in = '0;
      if (garbage_on_bubbles) begin
        in.frame_start = 1'($urandom);
        in.pilot = 1'($urandom);
        in.modcod = 8'($urandom);
        in.i = 12'($urandom);
        in.q = 12'($urandom);
      end
      return in;
    endfunction

    function bit pick_bubble();
      case (gap_mode)
        GAP_RANDOM: return ($urandom % 100) < gap_percent;
        GAP_ALTERNATE: begin
          bubble_toggle = !bubble_toggle;
          return !bubble_toggle;
        end
        default: return 0;
      endcase
    endfunction

    function bit pilot_flag(int position);
      if (plan.toggle_count > 0 && position >= plan.toggle_from && position < plan.toggle_from + plan.toggle_count)
        return ((position - plan.toggle_from) % 2) == 0;
      if (position < plan.pilot_from_start) return 1;
      if (plan.pilot_first > 0 && position >= plan.pilot_first) begin
        if (plan.pilot_period == 0) return position < plan.pilot_first + plan.pilot_length;
        return ((position - plan.pilot_first) % plan.pilot_period) < plan.pilot_length;
      end
      return 0;
    endfunction

    function lane_input_t next();
      lane_input_t in;
      bit bubble;
      bit pilot;
      int point;
      real amplitude;
      real degrees;
      cpr_constellation shape;
      in = bubble_word();
      if (mode == SOURCE_IDLE) return in;
      if (mode == SOURCE_LIST) begin
        if (listed.size() == 0) begin
          mode = SOURCE_IDLE;
          return in;
        end
        return listed.pop_front();
      end
      bubble = pick_bubble();

      // Send symbols without framing events
      if (mode == SOURCE_PLAIN || mode == SOURCE_EVENTS) begin
        if (bubble) return in;
        in.valid = 1;
        in.i = 12'($urandom);
        in.q = 12'($urandom);
        in.frame_start = 0;
        in.pilot = 0;
        in.modcod_valid = 0;
        if (mode == SOURCE_EVENTS) begin
          in.frame_start = ($urandom % 4) == 0;
          in.pilot = 1'($urandom);
          in.modcod_valid = ($urandom % 3) == 0;
        end
        return in;
      end

      // Start the next frame
      if (!in_plan) begin
        if (plans.size() == 0) begin
          mode = SOURCE_IDLE;
          return in;
        end
        plan = plans.pop_front();
        in_plan = 1;
        index = 0;
        tag_done = 0;
        tag2_done = 0;
        frames_started++;
      end

      // Send MODCOD tags
      if (!tag_done && plan.tag_offset >= 0 && index >= plan.tag_offset && (plan.tag_in_bubble ? bubble : !bubble)) begin
        in.modcod_valid = 1;
        in.modcod = plan.modcod;
        tag_done = 1;
      end else if (tag_done && !tag2_done && plan.tag2_offset >= 0 && index >= plan.tag2_offset && !bubble) begin
        in.modcod_valid = 1;
        in.modcod = plan.modcod2;
        tag2_done = 1;
      end
      if (bubble) return in;

      // Form the symbol
      in.valid = 1;
      in.frame_start = (index == 0);
      pilot = pilot_flag(index);
      in.pilot = pilot;
      shape = kinds[plan.kind];
      if (pilot) begin
        set_iq(in, 1000.0, 45.0, 1);
      end else if (index < HEADER_LENGTH) begin
        set_iq(in, 900.0, 45.0 + 90.0 * (index % 2) + 180.0 * ($urandom % 2), 1);
      end else if (plan.uniform) begin
        set_iq(in, 250.0 + real'($urandom % 1250), real'($urandom % 36000) / 100.0, 0);
      end else begin
        point = $urandom % shape.count;
        amplitude = shape.amplitude[point] * (1.0 - 0.04 * shape.amplitude[point] / 1500.0);
        degrees = shape.degrees[point] + 2.0 * shape.amplitude[point] / 1500.0;
        set_iq(in, amplitude, degrees, 1);
        if (plan.edge_every > 0 && (index % plan.edge_every) == 0) corner_value(in, index / plan.edge_every);
      end
      if (index == plan.kick_index) set_iq(in, 1000.0, 45.0 + plan.kick_degrees, 0);

      phase_turns += frequency_turns;
      if (phase_turns >= 1.0) phase_turns -= 1.0;
      if (phase_turns < 0.0) phase_turns += 1.0;
      index++;
      if (index >= plan.length) in_plan = 0;
      return in;
    endfunction

    // Full-scale and near-zero inputs for the converter
    function void corner_value(ref lane_input_t in, input int which);
      case (which % 12)
        0: begin in.i = 12'h800; in.q = 12'h800; end
        1: begin in.i = 12'h800; in.q = 12'h000; end
        2: begin in.i = 12'h000; in.q = 12'h800; end
        3: begin in.i = 12'h000; in.q = 12'h000; end
        4: begin in.i = 12'h7FF; in.q = 12'h7FF; end
        5: begin in.i = 12'h800; in.q = 12'h7FF; end
        6: begin in.i = 12'h7FF; in.q = 12'h800; end
        7: begin in.i = 12'h001; in.q = 12'h000; end
        8: begin in.i = 12'hFFF; in.q = 12'h000; end
        9: begin in.i = 12'h000; in.q = 12'h001; end
        10: begin in.i = 12'h000; in.q = 12'hFFF; end
        default: begin in.i = 12'hFFF; in.q = 12'hFFF; end
      endcase
    endfunction
  endclass

endpackage
