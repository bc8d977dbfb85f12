// Clock gate cell model for simulation

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  // Follow the enables while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end
  /* verilator lint_on LATCH */

  // Pass the clock while the latched enable is high
  assign GCLK = CLK & enable_latch;

endmodule
