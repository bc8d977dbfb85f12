// Carrier phase tracking lane

module cpr_lane (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         fabric_reset,
  input  logic         scan_mode,
  input  logic         sym_valid,
  input  logic [11:0]  sym_i,
  input  logic [11:0]  sym_q,
  input  logic         sym_frame_start,
  input  logic         sym_pilot,
  input  logic [7:0]   sym_modcod,
  input  logic         sym_modcod_valid,
  output logic [15:0]  freq_estimate,
  output logic         dem_valid,
  output logic [11:0]  dem_radius,
  output logic [11:0]  dem_angle,
  output logic [4:0]   dem_point,
  input  logic         ctrl_request,
  output logic         ctrl_acknowledge,
  input  logic [31:0]  ctrl_data,
  input  logic [183:0] slot_map_data,
  input  logic [8:0]   ctrl_parts,
  input  logic         mbox_request,
  output logic         mbox_acknowledge,
  input  logic         mbox_write,
  input  logic [7:0]   mbox_address,
  input  logic [63:0]  mbox_write_data,
  output logic [63:0]  mbox_read_data,
  output logic         mbox_error,
  output logic         status_request,
  input  logic         status_acknowledge,
  output logic [63:0]  status_data
);

  // Receive control and status
  logic         lane_clear;
  logic         gate_enable;
  logic [3:0]   kp;
  logic [3:0]   ki;
  logic [2:0]   learn;
  logic [183:0] slot_map;
  logic         mb_request;
  logic         mb_write;
  logic [7:0]   mb_address;
  logic [63:0]  mb_write_data;
  logic         mb_done;
  logic [63:0]  mb_read_data;
  logic [31:0]  lane_status;
  logic [31:0]  lane_frames;

  // Leave lane_enable open, because the lane runs from gate_enable and lane_clear.
  /* verilator lint_off PINCONNECTEMPTY */
  cpr_lane_ctrl u_control (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .fabric_reset       (fabric_reset),
    .ctrl_request       (ctrl_request),
    .ctrl_acknowledge   (ctrl_acknowledge),
    .ctrl_data          (ctrl_data),
    .slot_map_data      (slot_map_data),
    .ctrl_parts         (ctrl_parts),
    .mbox_request       (mbox_request),
    .mbox_acknowledge   (mbox_acknowledge),
    .mbox_write         (mbox_write),
    .mbox_address       (mbox_address),
    .mbox_write_data    (mbox_write_data),
    .mbox_read_data     (mbox_read_data),
    .mbox_error         (mbox_error),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data),
    .lane_enable        (),
    .lane_clear         (lane_clear),
    .gate_enable        (gate_enable),
    .kp                 (kp),
    .ki                 (ki),
    .learn              (learn),
    .slot_map           (slot_map),
    .mb_request         (mb_request),
    .mb_write           (mb_write),
    .mb_address         (mb_address),
    .mb_write_data      (mb_write_data),
    .mb_done            (mb_done),
    .mb_read_data       (mb_read_data),
    .lane_status        (lane_status),
    .lane_frames        (lane_frames)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Gate the lane clock
  logic lane_clock;

  cpr_clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (lane_clock)
  );

  // Delay and frame the symbols
  logic        s5_valid;
  logic [11:0] s5_i;
  logic [11:0] s5_q;
  logic [6:0]  s5_side;
  logic        event_overflow;
  logic        in_frame;
  logic        learning;
  logic [2:0]  slot;
  logic [15:0] frames_learned;
  logic [15:0] frames_coasted;

  cpr_align_delay u_align (
    .clk              (lane_clock),
    .rst_n            (rst_n),
    .clear            (lane_clear),
    .sym_valid        (sym_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_frame_start  (sym_frame_start),
    .sym_pilot        (sym_pilot),
    .sym_modcod       (sym_modcod),
    .sym_modcod_valid (sym_modcod_valid),
    .slot_map         (slot_map),
    .s5_valid         (s5_valid),
    .s5_i             (s5_i),
    .s5_q             (s5_q),
    .s5_side          (s5_side),
    .event_overflow   (event_overflow),
    .in_frame         (in_frame),
    .learning         (learning),
    .slot             (slot),
    .frames_learned   (frames_learned),
    .frames_coasted   (frames_coasted)
  );

  // Convert to polar form
  logic        s12_valid;
  logic [15:0] s12_radius;
  logic [15:0] s12_angle;
  logic [6:0]  s12_side;

  cpr_rect_to_polar u_polar (
    .clk        (lane_clock),
    .rst_n      (rst_n),
    .clear      (lane_clear),
    .test_mode  (scan_mode),
    .in_valid   (s5_valid),
    .in_i       (s5_i),
    .in_q       (s5_q),
    .in_side    (s5_side),
    .out_valid  (s12_valid),
    .out_radius (s12_radius),
    .out_angle  (s12_angle),
    .out_side   (s12_side)
  );

  // Derotate and close loop 2
  logic        d_valid;
  logic [15:0] d_radius;
  logic [15:0] d_angle;
  logic [6:0]  d_side;
  logic        c_valid;
  logic [15:0] c_error;
  logic [15:0] frequency;

  cpr_phase_loop u_phase (
    .clk       (lane_clock),
    .rst_n     (rst_n),
    .clear     (lane_clear),
    .test_mode (scan_mode),
    .kp        (kp),
    .ki        (ki),
    .in_valid  (s12_valid),
    .in_radius (s12_radius),
    .in_angle  (s12_angle),
    .in_side   (s12_side),
    .d_valid   (d_valid),
    .d_radius  (d_radius),
    .d_angle   (d_angle),
    .d_side    (d_side),
    .c_valid   (c_valid),
    .c_error   (c_error),
    .frequency (frequency)
  );

  // Decide and learn
  logic        o_valid;
  logic [11:0] o_radius;
  logic [11:0] o_angle;
  logic [4:0]  o_point;
  logic        angle_learn;

  cpr_centroid u_centroid (
    .clk           (lane_clock),
    .clk_free      (clk_core),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .clear         (lane_clear),
    .test_mode     (scan_mode),
    .learn         (learn),
    .slot_map      (slot_map),
    .d_valid       (d_valid),
    .d_radius      (d_radius),
    .d_angle       (d_angle),
    .d_side        (d_side),
    .c_valid       (c_valid),
    .c_error       (c_error),
    .o_valid       (o_valid),
    .o_radius      (o_radius),
    .o_angle       (o_angle),
    .o_point       (o_point),
    .angle_learn   (angle_learn),
    .mb_request    (mb_request),
    .mb_write      (mb_write),
    .mb_address    (mb_address),
    .mb_write_data (mb_write_data),
    .mb_done       (mb_done),
    .mb_read_data  (mb_read_data)
  );

  // Register the outputs (stage 16)
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      dem_valid <= 1'b0;
      dem_radius <= '0;
      dem_angle <= '0;
      dem_point <= '0;
    end else if (lane_clear) begin
      dem_valid <= 1'b0;
      dem_radius <= '0;
      dem_angle <= '0;
      dem_point <= '0;
    end else begin
      dem_valid <= o_valid;
      if (o_valid) begin
        dem_radius <= o_radius;
        dem_angle <= o_angle;
        dem_point <= o_point;
      end
    end
  end

  // Return the frequency through two registers
  logic [15:0] frequency_midway;

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      frequency_midway <= '0;
      freq_estimate <= '0;
    end else if (lane_clear) begin
      frequency_midway <= '0;
      freq_estimate <= '0;
    end else begin
      frequency_midway <= frequency;
      freq_estimate <= frequency_midway;
    end
  end

  // Assemble the status words
  assign lane_status = {frequency_midway, 9'd0, slot, angle_learn, event_overflow, learning, in_frame};
  assign lane_frames = {frames_coasted, frames_learned};

endmodule
