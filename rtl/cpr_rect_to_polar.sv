// Rectangular to polar converter

module cpr_rect_to_polar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [6:0]  in_side,
  output logic        out_valid,
  output logic [15:0] out_radius,
  output logic [15:0] out_angle,
  output logic [6:0]  out_side
);

  localparam logic [15:0] ATAN [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // Pass the valid flags on the lane clock
  logic valid [5:12];

  assign valid[5] = in_valid;

  for (genvar s = 6; s <= 12; s++) begin : g_valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else if (clear) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= valid[s - 1];
      end
    end
  end

  assign out_valid = valid[12];

  // Gate each stage clock by its valid flag
  logic stage_clock [6:12];

  for (genvar s = 6; s <= 12; s++) begin : g_gate
    cpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[s - 1]),
      .test_enable (test_mode),
      .gclk        (stage_clock[s])
    );
  end

  // Rotate into the right half-plane (stage 6)
  logic signed [17:0] x [6:11];
  logic signed [17:0] y [6:11];
  logic        [15:0] z [6:11];
  logic        [6:0]  side [6:11];
  logic signed [17:0] i_wide;
  logic signed [17:0] q_wide;
  logic signed [17:0] x_start;
  logic signed [17:0] y_start;
  logic        [15:0] z_start;

  assign i_wide = 18'(signed'(in_i));
  assign q_wide = 18'(signed'(in_q));
  assign x_start = in_i[11] ? -(i_wide <<< 3) : i_wide <<< 3;
  assign y_start = in_i[11] ? -(q_wide <<< 3) : q_wide <<< 3;
  assign z_start = in_i[11] ? 16'd32768 : 16'd0;

  always_ff @(posedge stage_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      x[6] <= '0;
      y[6] <= '0;
      z[6] <= '0;
      side[6] <= '0;
    end else begin
      x[6] <= x_start;
      y[6] <= y_start;
      z[6] <= z_start;
      side[6] <= in_side;
    end
  end

  // Run two iterations a stage (stages 7 to 12)
  for (genvar s = 7; s <= 12; s++) begin : g_stage
    localparam int FIRST = 2 * (s - 7);
    localparam int SECOND = FIRST + 1;

    logic signed [17:0] x_mid;
    logic signed [17:0] y_mid;
    logic        [15:0] z_mid;
    logic        [15:0] z_next;

    always_comb begin
      if (y[s - 1] >= 0) begin
        x_mid = x[s - 1] + (y[s - 1] >>> FIRST);
        y_mid = y[s - 1] - (x[s - 1] >>> FIRST);
        z_mid = z[s - 1] + ATAN[FIRST];
      end else begin
        x_mid = x[s - 1] - (y[s - 1] >>> FIRST);
        y_mid = y[s - 1] + (x[s - 1] >>> FIRST);
        z_mid = z[s - 1] - ATAN[FIRST];
      end
    end

    always_comb begin
      if (y_mid >= 0) begin
        z_next = z_mid + ATAN[SECOND];
      end else begin
        z_next = z_mid - ATAN[SECOND];
      end
    end

    if (s < 12) begin : g_inner
      logic signed [17:0] x_next;
      logic signed [17:0] y_next;
      logic signed [17:0] x_held;
      logic signed [17:0] y_held;
      logic        [15:0] z_held;
      logic        [6:0]  side_held;

      always_comb begin
        if (y_mid >= 0) begin
          x_next = x_mid + (y_mid >>> SECOND);
          y_next = y_mid - (x_mid >>> SECOND);
        end else begin
          x_next = x_mid - (y_mid >>> SECOND);
          y_next = y_mid + (x_mid >>> SECOND);
        end
      end

      always_ff @(posedge stage_clock[s] or negedge rst_n) begin
        if (!rst_n) begin
          x_held <= '0;
          y_held <= '0;
          z_held <= '0;
          side_held <= '0;
        end else begin
          x_held <= x_next;
          y_held <= y_next;
          z_held <= z_next;
          side_held <= side[s - 1];
        end
      end

      assign x[s] = x_held;
      assign y[s] = y_held;
      assign z[s] = z_held;
      assign side[s] = side_held;
    end else begin : g_last
      logic [15:0] radius_next;

      // Keep X[15:0] only, because the radius stays below 38,152
      always_comb begin
        if (y_mid >= 0) begin
          radius_next = 16'(x_mid + (y_mid >>> SECOND));
        end else begin
          radius_next = 16'(x_mid - (y_mid >>> SECOND));
        end
      end

      always_ff @(posedge stage_clock[s] or negedge rst_n) begin
        if (!rst_n) begin
          out_radius <= '0;
          out_angle <= '0;
          out_side <= '0;
        end else begin
          out_radius <= radius_next;
          out_angle <= z_next;
          out_side <= side[s - 1];
        end
      end
    end
  end

endmodule
