// Scan shift check

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int LANES = 6;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int REPORT_LIMIT = 10;

  // Chain lengths and polarities from the tracer
  `include "scan_chains.svh"

  // Pattern: 0011 four times, then a lone one among zeros
  localparam int PATTERN_LENGTH = 32;
  localparam logic [PATTERN_LENGTH-1:0] PATTERN = {16'b0011_0011_0011_0011, 16'b0000_1000_0000_0000};

  function automatic logic pattern_bit(input int index);
    if (index < 0 || index >= PATTERN_LENGTH) begin
      return 1'b0;
    end
    return PATTERN[PATTERN_LENGTH - 1 - index];
  endfunction

  // Both clocks at the shift period, in phase
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2) clk_fabric = ~clk_fabric;

  // Design ports
  logic [16*LANES-1:0] freq_estimate;
  logic [LANES-1:0]    dem_valid;
  logic [12*LANES-1:0] dem_radius;
  logic [12*LANES-1:0] dem_angle;
  logic [5*LANES-1:0]  dem_point;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  // Hold both resets inactive and every functional input still
  mudskipper_cpr u_dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .clk_fabric       (clk_fabric),
    .sym_valid        ('0),
    .sym_i            ('0),
    .sym_q            ('0),
    .sym_frame_start  ('0),
    .sym_pilot        ('0),
    .sym_modcod       ('0),
    .sym_modcod_valid ('0),
    .freq_estimate    (freq_estimate),
    .dem_valid        (dem_valid),
    .dem_radius       (dem_radius),
    .dem_angle        (dem_angle),
    .dem_point        (dem_point),
    .ahb_hresetn      (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       ('0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hburst       ('0),
    .ahb_hprot        ('0),
    .ahb_hmastlock    (1'b0),
    .ahb_hready       (1'b1),
    .ahb_hwdata       ('0),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Shift and compare
  int failures = 0;
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int longest = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (SCAN_CHAIN_LENGTH[chain] > longest) begin
        longest = SCAN_CHAIN_LENGTH[chain];
      end
    end
    $display("scan-shift: %0d chains, longest %0d flops, %0d pattern bits, %0.1f ns period",
             SCAN_CHAINS, longest, PATTERN_LENGTH, SHIFT_PERIOD);

    // Enter shift mode and present the first pattern bit
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = {16{pattern_bit(0)}};

    // After a number of shifts, each chain shows the bit that entered its length of shifts earlier
    for (int cycles = 1; cycles <= longest + PATTERN_LENGTH; cycles++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int offset;
        logic expected;
        offset = cycles - SCAN_CHAIN_LENGTH[chain];
        if (offset >= 0 && offset < PATTERN_LENGTH) begin
          expected = pattern_bit(offset) ^ SCAN_CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            failures++;
            if (failures <= REPORT_LIMIT) begin
              $display("scan-shift: %t: chain %0d shows %b after %0d shifts, expected %b (pattern bit %0d)",
                       $realtime, chain, scan_out[chain], cycles, expected, offset);
            end
          end
        end
      end
      scan_in = {16{pattern_bit(cycles)}};
      if (cycles % 500 == 0) begin
        $display("scan-shift: %0d shifts done", cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan-shift: chain %2d: %5d flops, %0d bits compared, %0d wrong", chain,
               SCAN_CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (compared[chain] != PATTERN_LENGTH) begin
        failures++;
        $display("scan-shift: chain %0d was not compared over the whole pattern", chain);
      end
    end
    if (failures == 0) begin
      $display("scan-shift: PASS");
    end else begin
      $display("scan-shift: FAIL");
      $error("scan-shift: %0d failures", failures);
    end
    $finish;
  end

endmodule
