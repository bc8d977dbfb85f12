// Alignment delay and frame tracking

module cpr_align_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         sym_valid,
  input  logic [11:0]  sym_i,
  input  logic [11:0]  sym_q,
  input  logic         sym_frame_start,
  input  logic         sym_pilot,
  input  logic [7:0]   sym_modcod,
  input  logic         sym_modcod_valid,
  // Only the MODCOD and VALID fields of each slot are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [183:0] slot_map,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s5_valid,
  output logic [11:0]  s5_i,
  output logic [11:0]  s5_q,
  output logic [6:0]   s5_side,
  output logic         event_overflow,
  output logic         in_frame,
  output logic         learning,
  output logic [2:0]   slot,
  output logic [15:0]  frames_learned,
  output logic [15:0]  frames_coasted
);

  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_PILOT_ON = 2'd1;
  localparam logic [1:0] KIND_PILOT_OFF = 2'd2;

  localparam logic [1:0] CLASS_HEADER = 2'd0;
  localparam logic [1:0] CLASS_PILOT = 2'd1;
  localparam logic [1:0] CLASS_DATA = 2'd2;
  localparam logic [1:0] CLASS_COAST = 2'd3;

  localparam logic [6:0] HEADER_LENGTH = 7'd90;

  // Register the ports (stage 0)
  logic        s0_valid;
  logic [11:0] s0_i;
  logic [11:0] s0_q;
  logic        s0_frame_start;
  logic        s0_pilot;
  logic [7:0]  s0_modcod;
  logic        s0_modcod_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_modcod_valid <= 1'b0;
    end else if (clear) begin
      s0_valid <= 1'b0;
      s0_modcod_valid <= 1'b0;
    end else begin
      s0_valid <= sym_valid;
      s0_modcod_valid <= sym_modcod_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_i <= '0;
      s0_q <= '0;
      s0_frame_start <= 1'b0;
      s0_pilot <= 1'b0;
      s0_modcod <= '0;
    end else begin
      s0_i <= sym_i;
      s0_q <= sym_q;
      s0_frame_start <= sym_frame_start;
      s0_pilot <= sym_pilot;
      s0_modcod <= sym_modcod;
    end
  end

  // Count entering symbols
  logic [9:0] write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (clear) begin
      write_count <= '0;
    end else if (s0_valid) begin
      write_count <= write_count + 10'd1;
    end
  end

  // Request the access (stage 1)
  logic        s1_valid;
  logic        s1_write;
  logic        s1_read;
  logic [7:0]  s1_address;
  logic [47:0] s1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_write <= 1'b0;
      s1_read <= 1'b0;
    end else if (clear) begin
      s1_valid <= 1'b0;
      s1_write <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_write <= s0_valid & write_count[0];
      s1_read <= s0_valid & ~write_count[0];
    end
  end

  // Pair symbols into one word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_address <= '0;
      s1_data <= '0;
    end else begin
      s1_address <= write_count[8:1];
      if (s0_valid & ~write_count[0]) begin
        s1_data[23:0] <= {s0_q, s0_i};
      end
      if (s0_valid & write_count[0]) begin
        s1_data[47:24] <= {s0_q, s0_i};
      end
    end
  end

  // Store 512 symbols
  logic [47:0] sram_data_out;

  cpr_sram_256x48 u_sram (
    .clk  (clk),
    .men  (s1_valid),
    .wen  (s1_write),
    .ren  (s1_read),
    .addr (s1_address),
    .din  (s1_data),
    .dout (sram_data_out)
  );

  // Match events to the leaving symbol
  logic [9:0] event_position [8];
  logic [1:0] event_kind [8];
  logic [2:0] event_head;
  logic [3:0] event_count;
  logic [7:0] event_match;
  logic [9:0] leaving_position;
  logic [2:0] event_second;

  assign leaving_position = write_count ^ 10'd512;
  assign event_second = event_head + 3'd1;

  for (genvar e = 0; e < 8; e++) begin : g_match
    assign event_match[e] = event_position[e] == leaving_position;
  end

  // Pop up to two events
  logic pop_first;
  logic pop_second;
  logic popped_frame;
  logic pilot_state;
  logic pilot_next;

  assign pop_first = s0_valid & (event_count != 4'd0) & event_match[event_head];
  assign pop_second = pop_first & (event_count > 4'd1) & event_match[event_second];
  assign popped_frame = pop_first & (event_kind[event_head] == KIND_FRAME);

  always_comb begin
    pilot_next = pilot_state;
    if (pop_second) begin
      pilot_next = event_kind[event_second] == KIND_PILOT_ON;
    end else if (pop_first & ~popped_frame) begin
      pilot_next = event_kind[event_head] == KIND_PILOT_ON;
    end
  end

  // Push up to two events
  logic       pilot_previous;
  logic       push_frame;
  logic       push_pilot;
  logic       push_first;
  logic       push_second;
  logic [1:0] pilot_kind;
  logic [1:0] first_kind;
  logic [3:0] count_after_pop;
  logic       accept_first;
  logic       accept_second;
  logic       event_dropped;
  logic [2:0] event_tail;
  logic [2:0] event_tail_second;

  assign push_frame = s0_valid & s0_frame_start;
  assign push_pilot = s0_valid & (s0_pilot != pilot_previous);
  assign push_first = push_frame | push_pilot;
  assign push_second = push_frame & push_pilot;
  assign pilot_kind = s0_pilot ? KIND_PILOT_ON : KIND_PILOT_OFF;
  assign first_kind = push_frame ? KIND_FRAME : pilot_kind;
  assign count_after_pop = event_count - {3'd0, pop_first} - {3'd0, pop_second};
  assign accept_first = push_first & (count_after_pop < 4'd8);
  assign accept_second = push_second & (count_after_pop < 4'd7);
  assign event_dropped = (push_first & ~accept_first) | (push_second & ~accept_second);
  assign event_tail = event_head + event_count[2:0];
  assign event_tail_second = event_tail + 3'd1;

  // Write the queue entries
  for (genvar e = 0; e < 8; e++) begin : g_event
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_position[e] <= '0;
        event_kind[e] <= '0;
      end else if (accept_first && event_tail == 3'(e)) begin
        event_position[e] <= write_count;
        event_kind[e] <= first_kind;
      end else if (accept_second && event_tail_second == 3'(e)) begin
        event_position[e] <= write_count;
        event_kind[e] <= pilot_kind;
      end
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_head <= '0;
      event_count <= '0;
      event_overflow <= 1'b0;
      pilot_previous <= 1'b0;
      pilot_state <= 1'b0;
    end else if (clear) begin
      event_head <= '0;
      event_count <= '0;
      event_overflow <= 1'b0;
      pilot_previous <= 1'b0;
      pilot_state <= 1'b0;
    end else begin
      event_head <= event_head + {2'd0, pop_first} + {2'd0, pop_second};
      event_count <= count_after_pop + {3'd0, accept_first} + {3'd0, accept_second};
      if (event_dropped) begin
        event_overflow <= 1'b1;
      end
      if (s0_valid) begin
        pilot_previous <= s0_pilot;
      end
      pilot_state <= pilot_next;
    end
  end

  // Hold the MODCOD tag
  logic [7:0] tag;
  logic       tag_valid;
  logic       tag_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (s0_modcod_valid) begin
      tag <= s0_modcod;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else if (clear) begin
      tag_valid <= 1'b0;
    end else if (s0_modcod_valid) begin
      tag_valid <= 1'b1;
    end else if (push_frame | tag_used) begin
      tag_valid <= 1'b0;
    end
  end

  // Carry flags to stage 3
  logic s1_frame_start;
  logic s2_valid;
  logic s2_odd;
  logic s2_frame_start;
  logic s2_pilot;
  logic s3_valid;
  logic s3_odd;
  logic s3_frame_start;
  logic s3_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_frame_start <= 1'b0;
      s2_valid <= 1'b0;
      s2_odd <= 1'b0;
      s2_frame_start <= 1'b0;
      s2_pilot <= 1'b0;
      s3_valid <= 1'b0;
      s3_odd <= 1'b0;
      s3_frame_start <= 1'b0;
      s3_pilot <= 1'b0;
    end else if (clear) begin
      s1_frame_start <= 1'b0;
      s2_valid <= 1'b0;
      s2_odd <= 1'b0;
      s2_frame_start <= 1'b0;
      s2_pilot <= 1'b0;
      s3_valid <= 1'b0;
      s3_odd <= 1'b0;
      s3_frame_start <= 1'b0;
      s3_pilot <= 1'b0;
    end else begin
      s1_frame_start <= popped_frame;
      s2_valid <= s1_valid;
      s2_odd <= s1_write;
      s2_frame_start <= s1_frame_start;
      s2_pilot <= pilot_state;
      s3_valid <= s2_valid;
      s3_odd <= s2_odd;
      s3_frame_start <= s2_frame_start;
      s3_pilot <= s2_pilot;
    end
  end

  // Capture the read word every cycle, with no logic ahead of the flops, because it
  // arrives 5.2 ns after the clock at the slow corner (stage 3)
  logic [47:0] s3_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_word <= '0;
    end else begin
      s3_word <= sram_data_out;
    end
  end

  // Carry the flags to stage 4
  logic        s4_valid;
  logic [11:0] s4_i;
  logic [11:0] s4_q;
  logic        s4_frame_start;
  logic        s4_pilot;
  logic [23:0] odd_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_frame_start <= 1'b0;
      s4_pilot <= 1'b0;
    end else if (clear) begin
      s4_valid <= 1'b0;
      s4_frame_start <= 1'b0;
      s4_pilot <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_frame_start <= s3_frame_start;
      s4_pilot <= s3_pilot;
    end
  end

  // Select the delayed half. The odd half waits for the next symbol, which makes
  // no read of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_half <= '0;
      s4_i <= '0;
      s4_q <= '0;
    end else begin
      if (s3_valid & ~s3_odd) begin
        odd_half <= s3_word[47:24];
      end
      if (s3_odd) begin
        s4_i <= odd_half[11:0];
        s4_q <= odd_half[23:12];
      end else begin
        s4_i <= s3_word[11:0];
        s4_q <= s3_word[23:12];
      end
    end
  end

  // Look up the tag in the slot map
  logic [7:0] slot_match;
  logic       tag_learns;
  logic [2:0] tag_slot;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign slot_match[s] = slot_map[23 * s + 8] & (slot_map[23 * s +: 8] == tag);
  end

  assign tag_learns = tag_valid & (slot_match != 8'd0);

  always_comb begin
    tag_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (slot_match[s]) begin
        tag_slot = 3'(s);
      end
    end
  end

  // Classify the leaving symbol
  logic [6:0] header_count;
  logic       frame_starting;
  logic       frame_symbol;
  logic       symbol_learns;
  logic [2:0] symbol_slot;
  logic [1:0] symbol_class;

  assign frame_starting = s4_valid & s4_frame_start;
  assign frame_symbol = s4_valid & (s4_frame_start | in_frame);
  assign tag_used = frame_starting;
  assign symbol_learns = s4_frame_start ? tag_learns : learning;
  assign symbol_slot = s4_frame_start ? (tag_learns ? tag_slot : 3'd0) : slot;

  always_comb begin
    if (s4_frame_start | (header_count != HEADER_LENGTH)) begin
      symbol_class = CLASS_HEADER;
    end else if (s4_pilot) begin
      symbol_class = CLASS_PILOT;
    end else if (learning) begin
      symbol_class = CLASS_DATA;
    end else begin
      symbol_class = CLASS_COAST;
    end
  end

  // Track the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      learning <= 1'b0;
      slot <= '0;
      header_count <= '0;
      frames_learned <= '0;
      frames_coasted <= '0;
    end else if (clear) begin
      in_frame <= 1'b0;
      learning <= 1'b0;
      slot <= '0;
      header_count <= '0;
      frames_learned <= '0;
      frames_coasted <= '0;
    end else if (frame_starting) begin
      in_frame <= 1'b1;
      learning <= tag_learns;
      slot <= symbol_slot;
      header_count <= 7'd1;
      if (tag_learns) begin
        frames_learned <= frames_learned + 16'd1;
      end else begin
        frames_coasted <= frames_coasted + 16'd1;
      end
    end else if (frame_symbol && header_count != HEADER_LENGTH) begin
      header_count <= header_count + 7'd1;
    end
  end

  // Register stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (clear) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= frame_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_i <= '0;
      s5_q <= '0;
      s5_side <= '0;
    end else begin
      s5_i <= s4_i;
      s5_q <= s4_q;
      s5_side <= {symbol_learns, symbol_slot, symbol_class, s4_frame_start};
    end
  end

endmodule
