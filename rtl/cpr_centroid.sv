// Decision and centroid learning

module cpr_centroid (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         clear,
  input  logic         test_mode,
  input  logic [2:0]   learn,
  input  logic [183:0] slot_map,
  input  logic         d_valid,
  input  logic [15:0]  d_radius,
  input  logic [15:0]  d_angle,
  input  logic [6:0]   d_side,
  output logic         c_valid,
  output logic [15:0]  c_error,
  output logic         o_valid,
  output logic [11:0]  o_radius,
  output logic [11:0]  o_angle,
  output logic [4:0]   o_point,
  output logic         angle_learn,
  input  logic         mb_request,
  input  logic         mb_write,
  input  logic [7:0]   mb_address,
  input  logic [63:0]  mb_write_data,
  output logic         mb_done,
  output logic [63:0]  mb_read_data
);

  // Shift by learn + 4 with a one-hot select, zero when no select bit is set
  function automatic logic [12:0] shift_step(input logic [16:0] value, input logic [7:0] select);
    logic [23:0] extended;
    extended = {{7{value[16]}}, value};
    shift_step = '0;
    for (int i = 0; i < 8; i++) begin
      shift_step = shift_step | (select[i] ? extended[i + 4 +: 13] : 13'd0);
    end
  endfunction

  // Tabulate signs of the top three bits plus t - 2
  function automatic logic [4:0][7:0] negative_after_table();
    for (int t = 0; t < 5; t++) begin
      for (int h = 0; h < 8; h++) begin
        negative_after_table[t][h] = (((h + t - 2) + 8) % 8) >= 4;
      end
    end
  endfunction

  localparam logic [4:0][7:0] NEGATIVE_AFTER = negative_after_table();

  // Stage D symbol
  logic                  frame_start;
  logic                  data_symbol;
  logic                  pilot_symbol;
  logic                  decide;

  // Frame state and configuration
  logic                  frame_learning;
  logic [2:0]            frame_slot;
  logic [2:0]            previous_slot;
  logic [13:0]           frame_fields;
  logic [7:0][1:0]       ring_index;
  logic [7:0][1:0]       previous_ring_index;
  logic [7:0][3:0]       ring_member;
  logic [7:0]            group_first;
  logic [6:0]            last_of_ring;
  logic [7:0][7:0]       closing_select;
  logic [7:0][7:0]       first_select;
  logic [2:0]            threshold_valid;

  // Ring layout decode
  logic [1:0]            rings_minus_one;
  logic [3:0][2:0]       ring_end;
  logic [7:0][1:0]       next_ring_index;
  logic [7:0]            next_active;
  logic [7:0][3:0]       next_ring_member;
  logic [7:0]            next_group_first;
  logic [6:0]            next_last_of_ring;
  logic [7:0][7:0]       next_closing_select;
  logic [7:0][7:0]       next_first_select;

  // Sequencer and SRAM port
  logic                  sequence_busy;
  logic                  sequence_start;
  logic                  writeback_active;
  logic                  load_active;
  logic [4:0]            word_count;
  logic [63:0]           writeback_word;
  logic                  mailbox_pending;
  logic                  mailbox_write;
  logic [7:0]            mailbox_address;
  logic [63:0]           mailbox_data;
  logic                  mailbox_grant;
  logic                  request_enable;
  logic                  request_write;
  logic                  request_read;
  logic [7:0]            request_address;
  logic [63:0]           request_data;
  logic                  request_load;
  logic                  request_mailbox;
  logic [63:0]           sram_read_data;
  logic                  sram_load;
  logic                  sram_mailbox;
  logic [4:0]            sram_index;
  logic [63:0]           capture_word;
  logic                  capture_load;
  logic                  capture_mailbox;
  logic [4:0]            capture_index;
  logic                  table_load_valid;
  logic [4:0]            table_load_index;
  logic [54:0]           table_load_word;

  // Table
  logic [15:0]           table_radius [32];
  logic [17:0]           table_angle [32];
  logic [4:0]            table_label [32];
  logic [15:0]           ring_radius [4];
  logic [31:0]           entry_write;
  logic [7:0]            neighbour_write;
  logic [7:0][18:0]      neighbour_angle;
  logic [31:0]           load_hit;
  logic [3:0]            load_ring;
  logic [15:0]           write_radius;
  logic [17:0]           write_angle;

  // Pending write
  logic                  pending_valid;
  logic                  pending_step_valid;
  logic [31:0]           pending_winner;
  logic [31:0]           pending_correct;
  logic [31:0]           pending_entry;
  logic [15:0]           pending_error;
  logic [15:0]           pending_angle;
  logic [15:0]           pending_symbol_radius;
  logic [2:0]            pending_learn;
  logic [7:0]            pending_angle_select;
  logic [3:0]            pending_ring;
  logic [15:0]           pending_ring_radius;
  logic [31:0]           pending_hit;
  logic [3:0]            pending_ring_hit;
  logic [7:0]            pending_radius_select;
  logic [16:0]           pending_error_extended;
  logic [12:0]           pending_step;
  logic                  pending_round;
  logic [3:0][15:3]      quarter_error;
  logic [3:0][7:0]       quarter_select;
  logic [3:0][19:0]      correction_row;
  logic [3:0]            correction_round;
  logic [17:0]           pending_old_angle;
  logic [15:0]           pending_old_radius;
  logic [17:0]           pending_new_angle;
  logic [16:0]           pending_radius_difference;
  logic [12:0]           pending_radius_step;
  logic [15:0]           pending_new_radius;
  logic [15:0]           pending_entry_error;
  (* keep *) logic [15:0] held_entry_error;
  (* keep *) logic [15:0] stepped_entry_error;

  // Decision
  logic [7:0]            radius_shift_select;
  logic [7:0]            angle_shift_select;
  logic [15:0]           next_ring_radius [4];
  logic [2:0]            above_threshold;
  logic [3:0]            ring_choice;
  logic [31:0]           carry_low;
  logic [31:0][1:0][2:0] boundary_sign;
  (* keep *) logic [31:0][1:0][1:0][2:0] form_sign;
  (* keep *) logic [31:0][1:0] form_carry;
  logic [7:0][1:0][1:0][2:0] first_form_sign;
  logic [7:0][1:0][2:0]  first_sign;
  logic [7:0]            first_carry;
  logic [7:0][1:0][2:0]  closing_sign;
  logic [7:0]            closing_carry;
  logic [7:0]            group_selected;
  logic [31:0]           winner;
  logic [31:0]           correct_next;
  logic [31:0]           in_sector;
  logic [15:0]           group_error [8];
  logic [15:0]           next_pending_ring_radius;
  logic [15:0]           phase_error [32];
  logic [15:0]           selected_ring_radius;
  logic [15:0]           symbol_error;
  logic [4:0]            winner_label;

  // Stage C
  logic                  stage_valid;
  logic [11:0]           stage_radius;
  logic [11:0]           stage_angle;

  // Classify stage D symbol
  assign frame_start = d_valid & d_side[0];
  assign data_symbol = d_valid & (d_side[2:1] == 2'd2);
  assign pilot_symbol = d_valid & (d_side[2:1] == 2'd1);
  assign decide = data_symbol & frame_learning & ~clear;

  // Latch frame state and the slot's ring fields at the frame start
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frame_learning <= 1'b0;
      frame_slot <= '0;
      previous_slot <= '0;
      frame_fields <= '0;
      previous_ring_index <= '0;
    end else if (clear) begin
      frame_learning <= 1'b0;
    end else if (frame_start) begin
      frame_learning <= d_side[6] & ~sequence_busy;
      if (!sequence_busy) begin
        frame_slot <= d_side[5:3];
        previous_slot <= frame_slot;
        frame_fields <= slot_map[23 * d_side[5:3] + 9 +: 14];
        previous_ring_index <= ring_index;
      end
    end
  end

  // Split ring fields
  assign rings_minus_one = frame_fields[1:0];
  assign ring_end[0] = frame_fields[4:2];
  assign ring_end[1] = frame_fields[7:5];
  assign ring_end[2] = frame_fields[10:8];
  assign ring_end[3] = frame_fields[13:11];

  // Decode ring layout per group of four entries
  for (genvar g = 0; g < 8; g++) begin : group_decode
    logic [1:0] index;
    logic [2:0] ring_start;
    if (g == 0) begin : origin
      assign index = 2'd0;
      assign next_active[g] = 1'b1;
      assign next_group_first[g] = 1'b1;
    end else begin : later
      assign index = 2'((rings_minus_one > 2'd0) && (ring_end[0] < 3'(g))) + 2'((rings_minus_one > 2'd1) && (ring_end[1] < 3'(g))) + 2'((rings_minus_one > 2'd2) && (ring_end[2] < 3'(g)));
      assign next_active[g] = 3'(g) <= ring_end[rings_minus_one];
      assign next_group_first[g] = next_active[g] & (index != next_ring_index[g - 1]);
    end
    assign next_ring_index[g] = index;
    assign ring_start = (index == 2'd0) ? 3'd0 : ring_end[index - 2'd1] + 3'd1;
    if (g < 7) begin : closed
      assign next_last_of_ring[g] = next_active[g] & (3'(g) == ring_end[index]);
    end
    for (genvar j = 0; j < 4; j++) begin : member
      assign next_ring_member[g][j] = next_active[g] & (index == 2'(j));
    end
    for (genvar h = 0; h < 8; h++) begin : select
      assign next_closing_select[g][h] = next_group_first[g] & (3'(h) == ring_end[index]);
      assign next_first_select[g][h] = next_active[g] & (3'(h) == ring_start);
    end
  end

  // Register decoded layout, which settles one cycle after the frame start
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ring_index <= '0;
      ring_member <= '0;
      group_first <= '0;
      last_of_ring <= '0;
      closing_select <= '0;
      first_select <= '0;
      threshold_valid <= '0;
    end else begin
      ring_index <= next_ring_index;
      ring_member <= next_ring_member;
      group_first <= next_group_first;
      last_of_ring <= next_last_of_ring;
      closing_select <= next_closing_select;
      first_select <= next_first_select;
      threshold_valid <= {rings_minus_one > 2'd2, rings_minus_one > 2'd1, rings_minus_one > 2'd0};
    end
  end

  // Hold a new frame off the SRAM until the previous sequence has reached the table
  assign sequence_busy = writeback_active | load_active | request_load | sram_load | capture_load | table_load_valid;
  assign sequence_start = frame_start & ~sequence_busy;

  // Step write-back then load, one word a cycle
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      writeback_active <= 1'b0;
      load_active <= 1'b0;
      word_count <= '0;
    end else if (clear) begin
      writeback_active <= 1'b0;
      load_active <= 1'b0;
      word_count <= '0;
    end else if (sequence_start) begin
      writeback_active <= frame_learning;
      load_active <= d_side[6] & ~frame_learning;
      word_count <= '0;
    end else if (writeback_active) begin
      word_count <= word_count + 5'd1;
      if (word_count == 5'd31) begin
        writeback_active <= 1'b0;
        load_active <= frame_learning;
      end
    end else if (load_active) begin
      word_count <= word_count + 5'd1;
      if (word_count == 5'd31) begin
        load_active <= 1'b0;
      end
    end
  end

  // Form write-back word from the table
  assign writeback_word = {9'd0, ring_radius[previous_ring_index[word_count[4:2]]], table_label[word_count], table_angle[word_count], table_radius[word_count]};

  // Hold mailbox command
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mailbox_pending <= 1'b0;
      mailbox_write <= 1'b0;
      mailbox_address <= '0;
      mailbox_data <= '0;
    end else if (mb_request) begin
      mailbox_pending <= 1'b1;
      mailbox_write <= mb_write;
      mailbox_address <= mb_address;
      mailbox_data <= mb_write_data;
    end else if (mailbox_grant) begin
      mailbox_pending <= 1'b0;
    end
  end

  // Serve mailbox in a cycle the sequencer leaves free
  assign mailbox_grant = mailbox_pending & ~writeback_active & ~load_active;

  // Register SRAM request
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_read <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_load <= 1'b0;
      request_mailbox <= 1'b0;
    end else begin
      request_enable <= writeback_active | load_active | mailbox_grant;
      request_write <= writeback_active | (mailbox_grant & mailbox_write);
      request_read <= load_active | (mailbox_grant & ~mailbox_write);
      request_address <= writeback_active ? {previous_slot, word_count} : load_active ? {frame_slot, word_count} : mailbox_address;
      request_data <= writeback_active ? writeback_word : mailbox_data;
      request_load <= load_active & ~clear;
      request_mailbox <= mailbox_grant;
    end
  end

  // Statistics SRAM
  cpr_sram_256x64 u_statistics (
    .clk  (clk_free),
    .men  (request_enable),
    .wen  (request_write),
    .ren  (request_read),
    .addr (request_address),
    .din  (request_data),
    .dout (sram_read_data)
  );

  // Track read tags beside the SRAM
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sram_load <= 1'b0;
      sram_mailbox <= 1'b0;
      sram_index <= '0;
    end else begin
      sram_load <= request_load & ~clear;
      sram_mailbox <= request_mailbox;
      sram_index <= request_address[4:0];
    end
  end

  // Capture read data at the SRAM pins
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      capture_word <= '0;
      capture_load <= 1'b0;
      capture_mailbox <= 1'b0;
      capture_index <= '0;
    end else begin
      capture_word <= sram_read_data;
      capture_load <= sram_load & ~clear;
      capture_mailbox <= sram_mailbox;
      capture_index <= sram_index;
    end
  end

  // Answer mailbox
  assign mb_done = capture_mailbox;
  assign mb_read_data = capture_word;

  // Carry loaded word towards the table
  always_ff @(posedge clk_free or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      table_load_valid <= 1'b0;
      table_load_index <= '0;
      table_load_word <= '0;
    end else begin
      table_load_valid <= capture_load & ~clear;
      table_load_index <= capture_index;
      table_load_word <= capture_word[54:0];
    end
  end

  // Expand pending write
  for (genvar k = 0; k < 32; k++) begin : hit_decode
    assign load_hit[k] = table_load_valid & (table_load_index == 5'(k));
    assign pending_hit[k] = pending_valid & pending_winner[k];
    assign entry_write[k] = pending_hit[k] | load_hit[k];
  end

  // Decode radius shift of the pending symbol
  for (genvar i = 0; i < 8; i++) begin : pending_shift_decode
    assign pending_radius_select[i] = pending_learn == 3'(i);
  end

  // Round the pending angle step, zero without angle learning or without a pending write
  assign pending_error_extended = {pending_error[15], pending_error};
  assign pending_step = shift_step(pending_error_extended, pending_angle_select);
  assign pending_round = |(pending_angle_select & pending_error_extended[10:3]);

  // Read the pending entry back from the table, its valid bit being needed only by the write
  always_comb begin
    pending_old_angle = '0;
    pending_old_radius = '0;
    for (int k = 0; k < 32; k++) begin
      pending_old_angle = pending_old_angle | (pending_entry[k] ? table_angle[k] : 18'd0);
      pending_old_radius = pending_old_radius | (pending_entry[k] ? table_radius[k] : 16'd0);
    end
  end

  // Update pending entry for the table write
  assign pending_new_angle = pending_old_angle + {{5{pending_step[12]}}, pending_step} + 18'(pending_round);
  assign pending_radius_difference = {1'b0, pending_symbol_radius} - {1'b0, pending_old_radius};
  assign pending_radius_step = shift_step(pending_radius_difference, pending_radius_select);
  assign pending_new_radius = pending_old_radius + {{3{pending_radius_step[12]}}, pending_radius_step} + 16'(|(pending_radius_select & pending_radius_difference[10:3]));

  // Share write data, load first
  assign write_radius = table_load_valid ? table_load_word[15:0] : pending_new_radius;
  assign write_angle = table_load_valid ? table_load_word[33:16] : pending_new_angle;

  // Write table entries through their own clock gates
  for (genvar k = 0; k < 32; k++) begin : entry
    logic        entry_clock;
    logic [15:0] radius_register;
    logic [17:0] angle_register;
    logic [4:0]  label_register;

    cpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (test_mode),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        radius_register <= '0;
        angle_register <= '0;
        label_register <= '0;
      end else begin
        radius_register <= write_radius;
        angle_register <= write_angle;
        label_register <= load_hit[k] ? table_load_word[38:34] : label_register;
      end
    end

    assign table_radius[k] = radius_register;
    assign table_angle[k] = angle_register;
    assign table_label[k] = label_register;
  end

  // Copy each group's first-entry neighbour when that entry is written, a ring's last entry one turn
  // down, so that the compare takes it from a flop and needs no closing term
  for (genvar g = 0; g < 8; g++) begin : neighbour_copy
    always_comb begin
      neighbour_write[g] = 1'b0;
      if (g > 0) begin
        neighbour_write[g] = ~group_first[g] & entry_write[(4 * g + 31) % 32];
      end
      for (int h = g; h < 8; h++) begin
        neighbour_write[g] = neighbour_write[g] | (closing_select[g][h] & entry_write[4 * h + 3]);
      end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        neighbour_angle[g] <= '0;
      end else if (neighbour_write[g]) begin
        neighbour_angle[g] <= {write_angle[17], write_angle} - (group_first[g] ? 19'sd65536 : 19'sd0);
      end
    end
  end

  // Load ring radius from the word of each ring's first entry
  always_comb begin
    load_ring = '0;
    for (int g = 0; g < 8; g++) begin
      load_ring = load_ring | ((table_load_valid && table_load_index == {3'(g), 2'd0} && group_first[g]) ? ring_member[g] : 4'd0);
    end
  end

  // Write ring radii
  for (genvar j = 0; j < 4; j++) begin : ring
    logic [15:0] radius_register;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        radius_register <= '0;
      end else if (load_ring[j]) begin
        radius_register <= table_load_word[54:39];
      end else if (pending_ring_hit[j]) begin
        radius_register <= pending_ring_radius;
      end
    end

    assign ring_radius[j] = radius_register;
    assign pending_ring_hit[j] = pending_valid & pending_ring[j];
  end

  // Decode learning shifts, the angle one only while angle learning is on
  for (genvar i = 0; i < 8; i++) begin : shift_decode
    assign radius_shift_select[i] = learn == 3'(i);
    assign angle_shift_select[i] = angle_learn & (learn == 3'(i));
  end

  // Compare radius with the thresholds between adjacent rings, once with the held ring radii and
  // once with the pending write in either ring, so that the bypass chooses between finished compares
  for (genvar j = 0; j < 3; j++) begin : threshold
    (* keep *) logic [2:0] above;

    for (genvar v = 0; v < 3; v++) begin : bypass
      logic [17:0] operand_radius;
      logic [17:0] operand_lower;
      logic [17:0] operand_upper;
      logic [17:0] partial_sum;
      logic [17:0] partial_carry;

      assign operand_radius = {1'b0, d_radius, 1'b0};
      assign operand_lower = ~{2'b00, (v == 1) ? pending_ring_radius : ring_radius[j]};
      assign operand_upper = ~{2'b00, (v == 2) ? pending_ring_radius : ring_radius[j + 1]};
      assign partial_sum = operand_radius ^ operand_lower ^ operand_upper;
      assign partial_carry = {(operand_radius[16:0] & operand_lower[16:0]) | (operand_radius[16:0] & operand_upper[16:0]) | (operand_lower[16:0] & operand_upper[16:0]), 1'b0};
      assign above[v] = $signed(partial_sum + partial_carry + 18'd2) >= 18'sd0;
    end

    assign above_threshold[j] = threshold_valid[j] & (pending_ring_hit[j] ? above[1] : pending_ring_hit[j + 1] ? above[2] : above[0]);
  end

  // Choose the lowest ring below its threshold
  assign ring_choice[0] = ~above_threshold[0];
  assign ring_choice[1] = above_threshold[0] & ~above_threshold[1];
  assign ring_choice[2] = above_threshold[0] & above_threshold[1] & ~above_threshold[2];
  assign ring_choice[3] = above_threshold[0] & above_threshold[1] & above_threshold[2];

  // Update ring radii speculatively, each from its flop and once from the pending write, so that
  // the bypass chooses between finished sums
  for (genvar j = 0; j < 5; j++) begin : ring_update
    logic [15:0] base;
    logic [16:0] difference;
    logic [12:0] step;
    (* keep *) logic [15:0] updated;

    assign base = (j == 4) ? pending_ring_radius : ring_radius[j % 4];
    assign difference = {1'b0, d_radius} - {1'b0, base};
    assign step = shift_step(difference, radius_shift_select);
    assign updated = base + {{3{step[12]}}, step} + 16'(|(radius_shift_select & difference[10:3]));
    if (j == 4) begin : pending
      assign next_pending_ring_radius = updated;
    end else begin : held
      assign next_ring_radius[j] = pending_ring_hit[j] ? next_pending_ring_radius : updated;
    end
  end

  // Round the pending step again in each quarter of the table, from its own copies of the error
  // and shift, to share out the load on the critical corrections
  for (genvar q = 0; q < 4; q++) begin : quarter_step
    logic [16:0] extended;
    logic [12:0] step;

    assign extended = {quarter_error[q][15], quarter_error[q], 3'd0};
    assign step = shift_step(extended, quarter_select[q]);
    assign correction_row[q] = ~{{7{step[12]}}, step};
    assign correction_round[q] = |(quarter_select[q] & extended[10:3]);
  end

  // Form phase error against the pending entry's old and new angle. The old angle is the pending
  // symbol's angle less its error, modulo one turn, so the table need not be read back here. Both
  // sums are kept whole, so that the step's valid bit only chooses between them.
  assign held_entry_error = d_angle - pending_angle + pending_error;
  assign stepped_entry_error = d_angle - pending_angle + pending_error - {{3{pending_step[12]}}, pending_step} - 16'(pending_round);
  assign pending_entry_error = pending_step_valid ? stepped_entry_error : held_entry_error;

  // Compare every entry's lower boundary against the held angles and against the angles that the
  // pending write moves, and let the correction mark choose the finished compare
  for (genvar k = 0; k < 32; k++) begin : decision
    logic [18:0] neighbour;
    logic        correction;
    logic [19:0] row_neighbour;
    logic [19:0] row_self;
    logic [19:0] row_theta;
    logic [19:0] theta_sum;
    logic [19:0] held_carry;
    logic [19:0] moved_carry;
    logic [19:0] corrected_sum;
    logic [19:0] corrected_carry;
    (* keep *) logic held_low_carry;
    (* keep *) logic [2:0] held_high_base;
    (* keep *) logic moved_low_carry;
    (* keep *) logic [2:0] moved_high_base;
    logic        low_carry;

    // Pick angular neighbour, the ring's last entry a turn down for a first entry
    if (k % 4 == 0) begin : boundary
      assign neighbour = neighbour_angle[k / 4];
    end else begin : inner
      assign neighbour = {table_angle[k - 1][17], table_angle[k - 1]};
    end

    // Compress 2 * theta, neighbour and entry. The spare low bits of the rows hold the ones that
    // complete the negations, so the carries below need no constant.
    assign row_theta = {3'b000, d_angle, 1'b1};
    assign row_neighbour = ~{neighbour[18], neighbour};
    assign row_self = ~{{2{table_angle[k][17]}}, table_angle[k]};
    assign theta_sum = row_theta ^ row_neighbour ^ row_self;
    assign held_carry = {(row_theta[18:0] & row_neighbour[18:0]) | (row_theta[18:0] & row_self[18:0]) | (row_neighbour[18:0] & row_self[18:0]), 1'b1};
    assign moved_carry = {held_carry[19:1], ~correction_round[k / 8]};

    // Subtract the pending step in the second form, for the angles that the pending write moves
    assign corrected_sum = theta_sum ^ moved_carry ^ correction_row[k / 8];
    assign corrected_carry = {(theta_sum[18:0] & moved_carry[18:0]) | (theta_sum[18:0] & correction_row[k / 8][18:0]) | (moved_carry[18:0] & correction_row[k / 8][18:0]), 1'b1};

    // Resolve the carry into bit 17 once for the three window copies, which differ by 2^17, and sum
    // the top three bits ahead of it, in each form
    assign held_low_carry = ({1'b0, theta_sum[16:0]} + {1'b0, held_carry[16:0]}) > 18'h1ffff;
    assign held_high_base = theta_sum[19:17] + held_carry[19:17];
    assign moved_low_carry = ({1'b0, corrected_sum[16:0]} + {1'b0, corrected_carry[16:0]}) > 18'h1ffff;
    assign moved_high_base = corrected_sum[19:17] + corrected_carry[19:17];

    // Take the signs of X - 2^17, X and X + 2^17 for either carry in each form, ahead of the carry,
    // each straight from the top bits rather than through a second sum
    assign form_carry[k] = {moved_low_carry, held_low_carry};
    for (genvar f = 0; f < 2; f++) begin : form
      logic [2:0] high_base;

      assign high_base = (f == 1) ? moved_high_base : held_high_base;
      for (genvar c = 0; c < 2; c++) begin : carried
        assign form_sign[k][f][c][0] = NEGATIVE_AFTER[c + 1][high_base];
        assign form_sign[k][f][c][1] = NEGATIVE_AFTER[c + 2][high_base];
        assign form_sign[k][f][c][2] = NEGATIVE_AFTER[c + 3][high_base];

        // Shift a first entry's boundary one turn up, where it closes the ring above the last entry
        if (k % 4 == 0) begin : turn
          assign first_form_sign[k / 4][f][c] = {form_sign[k][f][c][1], form_sign[k][f][c][0], NEGATIVE_AFTER[c][high_base]};
        end
      end
    end

    // Choose the finished form by the correction mark
    assign correction = pending_correct[k];
    assign low_carry = correction ? form_carry[k][1] : form_carry[k][0];
    assign boundary_sign[k] = correction ? form_sign[k][1] : form_sign[k][0];
    assign carry_low[k] = low_carry;
    if (k % 4 == 0) begin : turn_choice
      assign first_sign[k / 4] = correction ? first_form_sign[k / 4][1] : first_form_sign[k / 4][0];
      assign first_carry[k / 4] = low_carry;
    end

    // Form phase error against the entry as held in the table
    assign phase_error[k] = d_angle - table_angle[k][15:0];

    // Check carry-save compare against the effective angles
    assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) d_valid |-> boundary_sign[k][low_carry][1] == ($signed(21'({5'd0, d_angle}) * 21'sd2 - 21'($signed(neighbour)) - 21'($signed(table_angle[k])) - (correction ? 21'($signed(pending_step)) + 21'(pending_round) : 21'sd0)) < 21'sd0));
  end

  // Bring each ring's closing boundary to the group that ends the ring
  for (genvar g = 0; g < 8; g++) begin : closing
    always_comb begin
      closing_sign[g] = '0;
      for (int f = 0; f < 8; f++) begin
        closing_sign[g] = closing_sign[g] | (first_select[g][f] ? first_sign[f] : 6'd0);
      end
    end

    assign closing_carry[g] = |(first_select[g] & first_carry);
    assign group_selected[g] = decide & |(ring_member[g] & ring_choice);
  end

  // Win where one window copy of the symbol lies between the entry's lower and upper boundaries.
  // For a ring in rising angle this is the highest entry reached in the ring's own window, found
  // without waiting for the first entry to place the symbol in that window.
  for (genvar k = 0; k < 32; k++) begin : sector
    logic [1:0][2:0] upper;
    logic            upper_carry;
    logic [1:0]      below_window;
    logic [1:0]      above_window;
    logic [3:0]      choice;

    if (k == 31) begin : top
      assign upper = closing_sign[7];
      assign upper_carry = closing_carry[7];
    end else if (k % 4 == 3) begin : group_end
      assign upper = last_of_ring[k / 4] ? closing_sign[k / 4] : boundary_sign[k + 1];
      assign upper_carry = last_of_ring[k / 4] ? closing_carry[k / 4] : carry_low[k + 1];
    end else begin : inner
      assign upper = boundary_sign[k + 1];
      assign upper_carry = carry_low[k + 1];
    end

    // A ring shifted by more than half a turn can leave the symbol's copy outside its window, and the
    // copy then falls to the ring's first or last entry, as the highest entry reached
    if (k % 4 == 0) begin : ring_start
      assign below_window[0] = group_first[k / 4] & boundary_sign[k][0][2];
      assign below_window[1] = group_first[k / 4] & boundary_sign[k][1][2];
    end else begin : ring_inside
      assign below_window = 2'b00;
    end
    if (k == 31) begin : ring_top
      assign above_window[0] = ~upper[0][0];
      assign above_window[1] = ~upper[1][0];
    end else if (k % 4 == 3) begin : ring_end
      assign above_window[0] = last_of_ring[k / 4] & ~upper[0][0];
      assign above_window[1] = last_of_ring[k / 4] & ~upper[1][0];
    end else begin : ring_middle
      assign above_window = 2'b00;
    end

    // Decide for each pair of low carries, then pick by the carries
    for (genvar c = 0; c < 4; c++) begin : pair
      assign choice[c] = |(~boundary_sign[k][c / 2] & upper[c % 2]) | below_window[c / 2] | above_window[c % 2];
    end

    // Pick the sector by the carries, then the winner in the decided ring
    assign in_sector[k] = choice[{carry_low[k], upper_carry}];
    assign winner[k] = group_selected[k / 4] & in_sector[k];
  end

  // Mark the winner and the entry above it, whose lower boundary the winner's update moves
  for (genvar k = 0; k < 32; k++) begin : moved
    if (k % 4 == 0) begin : boundary
      always_comb begin
        correct_next[k] = winner[k];
        if (k > 0) begin
          correct_next[k] = correct_next[k] | (~group_first[k / 4] & winner[(k + 31) % 32]);
        end
        for (int h = k / 4; h < 8; h++) begin
          correct_next[k] = correct_next[k] | (closing_select[k / 4][h] & winner[4 * h + 3]);
        end
      end
    end else begin : inner
      assign correct_next[k] = winner[k] | winner[k - 1];
    end
  end

  // Select each group's error by sector, against the pending write's new angle for the entry that
  // it moves, before the ring is known
  for (genvar g = 0; g < 8; g++) begin : group_result
    always_comb begin
      group_error[g] = (|(in_sector[4 * g +: 4] & pending_winner[4 * g +: 4])) ? pending_entry_error : 16'd0;
      for (int m = 0; m < 4; m++) begin
        group_error[g] = group_error[g] | ((in_sector[4 * g + m] && !pending_winner[4 * g + m]) ? phase_error[4 * g + m] : 16'd0);
      end
    end
  end

  // Choose the decided ring's error last, or the pilot error against the known pilot angle 8192
  always_comb begin
    symbol_error = (pilot_symbol && !clear) ? d_angle - 16'd8192 : 16'd0;
    for (int g = 0; g < 8; g++) begin
      symbol_error = symbol_error | (group_selected[g] ? group_error[g] : 16'd0);
    end
  end

  // Select decided ring radius
  always_comb begin
    selected_ring_radius = '0;
    for (int j = 0; j < 4; j++) begin
      selected_ring_radius = selected_ring_radius | (ring_choice[j] ? next_ring_radius[j] : 16'd0);
    end
  end

  // Load pending write and stage C, with a copy of the winner that only reads the table back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_step_valid <= 1'b0;
      pending_winner <= '0;
      pending_correct <= '0;
      pending_entry <= '0;
      pending_error <= '0;
      pending_angle <= '0;
      pending_symbol_radius <= '0;
      pending_learn <= '0;
      pending_angle_select <= '0;
      quarter_error <= '0;
      quarter_select <= '0;
      pending_ring <= '0;
      pending_ring_radius <= '0;
      stage_valid <= 1'b0;
      stage_radius <= '0;
      stage_angle <= '0;
    end else begin
      pending_valid <= decide;
      pending_step_valid <= decide & angle_learn;
      pending_winner <= winner;
      pending_correct <= correct_next;
      pending_entry <= winner;
      pending_error <= symbol_error;
      pending_angle <= d_angle;
      pending_symbol_radius <= d_radius;
      pending_learn <= learn;
      pending_angle_select <= angle_shift_select & {8{decide}};
      quarter_error <= {4{symbol_error[15:3]}};
      quarter_select <= {4{angle_shift_select & {8{decide}}}};
      pending_ring <= ring_choice;
      pending_ring_radius <= selected_ring_radius;
      stage_valid <= d_valid & ~clear;
      stage_radius <= d_radius[15:4];
      stage_angle <= d_angle[15:4];
    end
  end

  assign c_valid = stage_valid;
  assign c_error = pending_error;

  // Turn angle learning on at the frame's first pilot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_learn <= 1'b0;
    end else if (clear || frame_start) begin
      angle_learn <= 1'b0;
    end else if (pilot_symbol) begin
      angle_learn <= 1'b1;
    end
  end

  // Look up winner's label
  always_comb begin
    winner_label = '0;
    for (int k = 0; k < 32; k++) begin
      winner_label = winner_label | (pending_entry[k] ? table_label[k] : 5'd0);
    end
  end

  // Load stage 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      o_radius <= '0;
      o_angle <= '0;
      o_point <= '0;
    end else if (clear) begin
      o_valid <= 1'b0;
      o_radius <= '0;
      o_angle <= '0;
      o_point <= '0;
    end else begin
      o_valid <= stage_valid;
      if (stage_valid) begin
        o_radius <= stage_radius;
        o_angle <= stage_angle;
        o_point <= winner_label;
      end
    end
  end

  // Check the pending write reaches the table one cycle later, unless the lane is disabled
  for (genvar k = 0; k < 32; k++) begin : bypass_check
    assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || clear || test_mode) pending_hit[k] |=> table_radius[k] == $past(pending_new_radius) && table_angle[k] == $past(pending_new_angle));
  end

  // Check pending write only for data symbols of a learning frame
  assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) pending_valid |-> $past(data_symbol && frame_learning));

  // Check load has reached the table before the frame's data
  assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) data_symbol && frame_learning |-> !sequence_busy);

  // Check write-back starts after the pending write has reached the table
  assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) writeback_active |-> !pending_valid);

  // Check load and pending write never meet on the table
  assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) !(pending_valid && table_load_valid));

  // Check one winner, which needs the table in rising angle within each ring
  assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) decide |-> $onehot(winner));

  // Check neighbour copies against the table for a decision
  for (genvar g = 0; g < 8; g++) begin : neighbour_check
    if (g > 0) begin : previous
      assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) decide && !group_first[g] |-> neighbour_angle[g] == {table_angle[4 * g - 1][17], table_angle[4 * g - 1]});
    end
    for (genvar h = g; h < 8; h++) begin : closing
      assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) decide && closing_select[g][h] |-> neighbour_angle[g] == {table_angle[4 * h + 3][17], table_angle[4 * h + 3]} - 19'd65536);
    end
  end

  // Check quarter copies against the pending write
  for (genvar q = 0; q < 4; q++) begin : quarter_check
    assert property (@(posedge clk) disable iff (!rst_n || !rst_sync_n || test_mode) quarter_error[q] == pending_error[15:3] && quarter_select[q] == pending_angle_select);
  end

endmodule
