// Centroid-update gate, logic added on the routed database

module cpr_gate_patch #(
  parameter int LANES = 4
) (
  // Judgement of the held error against the held bound, beside the pending write
  input  logic [LANES-1:0][15:0] pending_error,
  input  logic [LANES-1:0][3:0]  pending_bound,
  output logic [LANES-1:0]       gate_open,

  // GATE in each lane, captured with the rest of CTRL
  input  logic [LANES-1:0][3:0]  lane_gate,
  input  logic [LANES-1:0]       ctrl_request_sync,
  input  logic [LANES-1:0]       ctrl_request_seen,
  input  logic                   fabric_reset_stage,
  input  logic                   scan_mode,
  input  logic                   ahb_hresetn,
  output logic [LANES-1:0][3:0]  lane_gate_next,

  // GATE in the register block, written and read with CTRL
  input  logic [LANES-1:0][3:0]  regs_gate,
  input  logic                   reset_held,
  input  logic                   phase_valid,
  input  logic                   phase_write,
  input  logic [9:0]             phase_word,
  input  logic                   ready,
  input  logic [27:24]           ahb_hwdata,
  input  logic [27:24]           read_base,
  output logic [LANES-1:0][3:0]  regs_gate_next,
  output logic [27:24]           read_data
);

  logic control_word;
  logic fabric_reset_core_n;
  logic hold_reset;
  logic [27:24] read_gate;

  // Judge the held error, as the changed decision unit does
  for (genvar n = 0; n < LANES; n++) begin : lane
    logic [4:0] gate_sum;
    logic       gate_positive;
    logic       gate_negative;
    logic       ctrl_capture;

    assign gate_sum = {1'b0, pending_error[n][11:8]} + {1'b0, pending_bound[n]} + 5'(|pending_error[n][7:0]);
    assign gate_positive = (pending_error[n][15:12] == 4'h0) & (pending_error[n][11:8] < pending_bound[n]);
    assign gate_negative = (pending_error[n][15:12] == 4'hf) & (gate_sum > 5'd16);
    assign gate_open[n] = (pending_bound[n] == 4'd0) | gate_positive | gate_negative;

    // Capture GATE on the rising edge of the lane's synchronized request
    assign ctrl_capture = ctrl_request_sync[n] & ~ctrl_request_seen[n] & fabric_reset_core_n;
    assign lane_gate_next[n] = ctrl_capture ? regs_gate[n] : lane_gate[n];

    // Write GATE with CTRL, and clear it with the held transfer data
    assign regs_gate_next[n] = hold_reset ? 4'd0
                             : (phase_valid & phase_write & ready & control_word & (phase_word[5:3] == 3'(n))) ? ahb_hwdata
                             : regs_gate[n];
  end

  assign fabric_reset_core_n = scan_mode ? ahb_hresetn : fabric_reset_stage;
  assign hold_reset = reset_held & ~ahb_hresetn;
  assign control_word = (phase_word[9:6] == 4'd1) & (phase_word[2:0] == 3'd0);

  // Read GATE back in CTRL[27:24], where the base reads zero
  always_comb begin
    read_gate = '0;
    for (int n = 0; n < LANES; n++) begin
      read_gate = read_gate | ((phase_word[5:3] == 3'(n)) ? regs_gate[n] : 4'd0);
    end
  end

  assign read_data = read_base | ({4{phase_valid & ~phase_write & control_word}} & read_gate);

endmodule
