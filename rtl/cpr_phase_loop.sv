// Derotation and phase loop

module cpr_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  // Read only by the assertions, which judge in functional use alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic        in_valid,
  input  logic [15:0] in_radius,
  input  logic [15:0] in_angle,
  input  logic [6:0]  in_side,
  output logic        d_valid,
  output logic [15:0] d_radius,
  output logic [15:0] d_angle,
  output logic [6:0]  d_side,
  input  logic        c_valid,
  input  logic [15:0] c_error,
  output logic [15:0] frequency
);

  logic        [23:0] phi;
  logic signed [23:0] acc;
  logic signed [23:0] prop;
  logic               f_valid;

  // Derotate by phi (stage D)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (clear) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_radius <= '0;
      d_angle <= '0;
      d_side <= '0;
    end else begin
      d_radius <= in_radius;
      d_angle <= in_angle - phi[23:8];
      d_side <= in_side;
    end
  end

  // Scale the phase error by the loop gains
  logic signed [23:0] error_wide;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional;

  assign error_wide = {c_error, 8'd0};
  assign integral_step = error_wide >>> ki;
  assign proportional = error_wide >>> kp;

  // Filter the error (stage F)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      acc <= '0;
    end else if (clear) begin
      f_valid <= 1'b0;
      acc <= '0;
    end else begin
      f_valid <= c_valid;
      if (c_valid) begin
        acc <= acc + integral_step;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prop <= '0;
    end else begin
      prop <= proportional;
    end
  end

  // Advance the oscillator (stage N)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
    end else if (clear) begin
      phi <= '0;
    end else if (f_valid) begin
      phi <= phi + acc + prop;
    end
  end

  assign frequency = acc[23:8];

`ifndef SYNTHESIS

  // The assertions sample rst_n, which is otherwise an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */

  // Check that phi takes a stage C correction two edges after C is loaded.
  // The lane clock stops through a core reset, so the first edges after it
  // still see older samples; lane_clear is high on the first of them.
  property correction_applied;
    @(posedge clk) disable iff (!rst_n || test_mode)
    !clear && $past(c_valid && !clear, 2) && $past(!clear) |-> phi == $past(phi) + $past(acc) + $past(prop);
  endproperty

  property phase_held;
    @(posedge clk) disable iff (!rst_n || test_mode)
    !clear && !$past(c_valid && !clear, 2) && $past(!clear) |-> phi == $past(phi);
  endproperty

  // Check that derotation uses phi as it stands
  property derotation_current;
    @(posedge clk) disable iff (!rst_n || test_mode)
    !clear && $past(!clear) |-> d_angle == $past(in_angle) - $past(phi[23:8]);
  endproperty

  assert property (correction_applied);
  assert property (phase_held);
  assert property (derotation_current);

  /* verilator lint_on SYNCASYNCNET */

`endif

endmodule
