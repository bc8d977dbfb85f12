// Centroid-update gate, logic added on the routed database

module cpr_gate_patch #(
  parameter int LANES = 4
) (
  // Judgement of the held error against the bound forms held beside it
  input  logic [LANES-1:0][15:0] pending_error,
  input  logic [LANES-1:0][15:0] pending_error_n,
  input  logic [LANES-1:0][3:0]  bound_not,
  input  logic [LANES-1:0][3:0]  bound_not_n,
  input  logic [LANES-1:0][3:0]  bound_less,
  input  logic [LANES-1:0][3:0]  bound_less_n,
  output logic [LANES-1:0]       gate_open,
  output logic [LANES-1:0][3:0]  bound_not_next,
  output logic [LANES-1:0][3:0]  bound_less_next,

  // GATE in each lane, captured with the rest of CTRL
  input  logic [LANES-1:0][3:0]  lane_gate,
  input  logic [LANES-1:0]       ctrl_request_sync,
  input  logic [LANES-1:0]       ctrl_request_seen,
  input  logic [LANES-1:0]       control_part,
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

  // Judge the held error in four cell levels a lane
  for (genvar n = 0; n < LANES; n++) begin : lane
    logic [15:0] e;
    logic [15:0] e_n;
    logic [3:0]  nb;
    logic [3:0]  nb_n;
    logic [3:0]  bm;
    logic [3:0]  bm_n;
    logic        ctrl_capture;

    assign e = pending_error[n];
    assign e_n = pending_error_n[n];
    assign nb = bound_not[n];
    assign nb_n = bound_not_n[n];
    assign bm = bound_less[n];
    assign bm_n = bound_less_n[n];

    // Hold the bound as ~GATE and GATE - 1 at the decision
    assign bound_not_next[n] = ~lane_gate[n];
    assign bound_less_next[n] = lane_gate[n] - 4'd1;

    // Keep the judgement's cells as built, since synthesis would buffer its inner nets
    (* dont_touch = "true" *)
    cpr_gate_judgement u_judgement (
      .e      (e),
      .e_n    (e_n),
      .nb     (nb),
      .nb_n   (nb_n),
      .bm     (bm),
      .bm_n   (bm_n),
      .open   (gate_open[n])
    );

    // Capture GATE on the rising edge of the lane's synchronized request, when the transfer carries CTRL
    assign ctrl_capture = ctrl_request_sync[n] & ~ctrl_request_seen[n] & fabric_reset_core_n & control_part[n];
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

// Judgement in four cell levels

module cpr_gate_judgement (
  input  logic [15:0] e,
  input  logic [15:0] e_n,
  input  logic [3:0]  nb,
  input  logic [3:0]  nb_n,
  input  logic [3:0]  bm,
  input  logic [3:0]  bm_n,
  output logic        open
);

  // Positive error: e[15:12] == 0 and no carry out of e[11:8] + ~B + 1
  logic [3:0] pos_p;
  logic [2:1] pos_g;
  logic       high_any;
  logic       pos_k;
  logic       pos_pair_n;
  logic       pos_low_n;
  logic       pos_n;

  for (genvar i = 0; i < 4; i++) begin : pos_bit
    sg13g2_nand2_2 u_p (.A(e_n[8 + i]), .B(nb_n[i]), .Y(pos_p[i]));
  end
  for (genvar i = 1; i < 3; i++) begin : pos_gen
    sg13g2_nor2_2 u_g (.A(e_n[8 + i]), .B(nb_n[i]), .Y(pos_g[i]));
  end
  sg13g2_nand4_1  u_high_any (.A(e_n[15]), .B(e_n[14]), .C(e_n[13]), .D(e_n[12]), .Y(high_any));
  sg13g2_a221oi_1 u_pos_k (.A1(pos_p[3]), .A2(pos_g[2]), .B1(e[11]), .B2(nb[3]), .C1(high_any), .Y(pos_k));
  sg13g2_nand2_2  u_pos_pair (.A(pos_p[3]), .B(pos_p[2]), .Y(pos_pair_n));
  sg13g2_a21oi_2  u_pos_low (.A1(pos_p[1]), .A2(pos_p[0]), .B1(pos_g[1]), .Y(pos_low_n));
  sg13g2_o21ai_1  u_pos (.A1(pos_pair_n), .A2(pos_low_n), .B1(pos_k), .Y(pos_n));

  // Negative error: e[15:12] == 15 and a carry out of e[11:8] + (B - 1) + (e[7:0] != 0),
  // taken as the carry without the low byte, or all bits propagating with it
  logic [3:1] neg_p_n;
  logic [2:0] neg_g_n;
  logic       neg_g3;
  logic [3:0] neg_same;
  logic       high_ones;
  logic       high_ones_n;
  logic [1:0] low_zero;
  logic       neg_pair;
  logic       neg_pair_g;
  logic       neg_low;
  logic       neg_byte;
  logic       neg_propagate;
  logic       neg_carry_n;

  for (genvar i = 1; i < 4; i++) begin : neg_prop
    sg13g2_nor2_2 u_p (.A(e[8 + i]), .B(bm[i]), .Y(neg_p_n[i]));
  end
  for (genvar i = 0; i < 3; i++) begin : neg_gen
    sg13g2_nand2_2 u_g (.A(e[8 + i]), .B(bm[i]), .Y(neg_g_n[i]));
  end
  for (genvar i = 0; i < 4; i++) begin : neg_diff
    sg13g2_a22oi_1 u_same (.A1(e[8 + i]), .A2(bm_n[i]), .B1(e_n[8 + i]), .B2(bm[i]), .Y(neg_same[i]));
  end
  sg13g2_nor2_2  u_neg_g3 (.A(e_n[11]), .B(bm_n[3]), .Y(neg_g3));
  sg13g2_nor4_2  u_high_ones (.A(e_n[15]), .B(e_n[14]), .C(e_n[13]), .D(e_n[12]), .Y(high_ones));
  sg13g2_nand4_1 u_high_ones_n (.A(e[15]), .B(e[14]), .C(e[13]), .D(e[12]), .Y(high_ones_n));
  sg13g2_nor4_2  u_low_zero_0 (.A(e[0]), .B(e[1]), .C(e[2]), .D(e[3]), .Y(low_zero[0]));
  sg13g2_nor4_2  u_low_zero_1 (.A(e[4]), .B(e[5]), .C(e[6]), .D(e[7]), .Y(low_zero[1]));
  sg13g2_nor3_2  u_neg_pair (.A(high_ones_n), .B(neg_p_n[3]), .C(neg_p_n[2]), .Y(neg_pair));
  sg13g2_nor3_2  u_neg_pair_g (.A(high_ones_n), .B(neg_p_n[3]), .C(neg_g_n[2]), .Y(neg_pair_g));
  sg13g2_o21ai_1 u_neg_low (.A1(neg_p_n[1]), .A2(neg_g_n[0]), .B1(neg_g_n[1]), .Y(neg_low));
  sg13g2_a21oi_2 u_neg_byte (.A1(low_zero[0]), .A2(low_zero[1]), .B1(high_ones_n), .Y(neg_byte));
  sg13g2_nor4_2  u_neg_propagate (.A(neg_same[0]), .B(neg_same[1]), .C(neg_same[2]), .D(neg_same[3]), .Y(neg_propagate));
  sg13g2_a221oi_1 u_neg_carry (.A1(neg_pair), .A2(neg_low), .B1(high_ones), .B2(neg_g3), .C1(neg_pair_g), .Y(neg_carry_n));

  // Bound zero: ~B all ones
  logic zero;
  logic zero_or_byte_n;

  sg13g2_nor4_2  u_zero (.A(nb_n[0]), .B(nb_n[1]), .C(nb_n[2]), .D(nb_n[3]), .Y(zero));
  sg13g2_a21oi_2 u_zero_or_byte (.A1(neg_byte), .A2(neg_propagate), .B1(zero), .Y(zero_or_byte_n));

  // Open the gate on any of the four
  sg13g2_nand3_1 u_open (.A(pos_n), .B(neg_carry_n), .C(zero_or_byte_n), .Y(open));

endmodule
