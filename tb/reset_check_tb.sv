// Four-state reset check

`timescale 1ns/1ps

module reset_check_tb;

  localparam int LANES = 4;
  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int SYMBOL_CYCLES = 800;
  localparam int REPORT_LIMIT = 10;

  // Clocks, in phase at the start
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #3.125 clk_core = ~clk_core;
  always #6.25 clk_fabric = ~clk_fabric;

  // Design ports
  logic                rst_core_n;
  logic [LANES-1:0]    sym_valid;
  logic [12*LANES-1:0] sym_i;
  logic [12*LANES-1:0] sym_q;
  logic [LANES-1:0]    sym_frame_start;
  logic [LANES-1:0]    sym_pilot;
  logic [8*LANES-1:0]  sym_modcod;
  logic [LANES-1:0]    sym_modcod_valid;
  logic [16*LANES-1:0] freq_estimate;
  logic [LANES-1:0]    dem_valid;
  logic [12*LANES-1:0] dem_radius;
  logic [12*LANES-1:0] dem_angle;
  logic [5*LANES-1:0]  dem_point;
  logic                ahb_hresetn;
  logic                ahb_hsel;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic                ahb_hmastlock;
  logic                ahb_hready;
  logic [31:0]         ahb_hwdata;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  // The RTL default and the netlist both have four lanes
  mudskipper_cpr u_dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_fabric       (clk_fabric),
    .sym_valid        (sym_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_frame_start  (sym_frame_start),
    .sym_pilot        (sym_pilot),
    .sym_modcod       (sym_modcod),
    .sym_modcod_valid (sym_modcod_valid),
    .freq_estimate    (freq_estimate),
    .dem_valid        (dem_valid),
    .dem_radius       (dem_radius),
    .dem_angle        (dem_angle),
    .dem_point        (dem_point),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hmastlock    (ahb_hmastlock),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Follow the slave on the bus, with a known value while it is unknown
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // Failure counts
  int failures = 0;
  int checks = 0;
  int symbols_out = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("reset-check: %t: %s", $realtime, message);
    end
    if (failures == REPORT_LIMIT) begin
      $display("reset-check: further failures are counted but not shown");
    end
  endfunction

  // Check phases of each domain
  logic core_in_reset = 1'b0;
  logic core_released = 1'b0;
  logic bus_in_reset = 1'b0;
  logic bus_released = 1'b0;

  // Check the core side at each falling clk_core edge
  always @(negedge clk_core) begin
    if (core_in_reset) begin
      checks++;
      if (dem_valid !== '0) begin
        fail($sformatf("dem_valid is %b in reset, expected 0", dem_valid));
      end
      if ($isunknown(freq_estimate)) begin
        fail($sformatf("freq_estimate is %h in reset", freq_estimate));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b in reset", scan_out));
      end
    end
    if (core_released) begin
      checks++;
      if ($isunknown(dem_valid)) begin
        fail($sformatf("dem_valid is %b", dem_valid));
      end
      if ($isunknown(freq_estimate)) begin
        fail($sformatf("freq_estimate is %h", freq_estimate));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b", scan_out));
      end
      for (int n = 0; n < LANES; n++) begin
        if (dem_valid[n] === 1'b1) begin
          symbols_out++;
        end
        if (dem_valid[n] === 1'b1 && $isunknown({dem_radius[12*n +: 12], dem_angle[12*n +: 12], dem_point[5*n +: 5]})) begin
          fail($sformatf("lane %0d output symbol is radius %h angle %h point %h", n,
                         dem_radius[12*n +: 12], dem_angle[12*n +: 12], dem_point[5*n +: 5]));
        end
      end
    end
  end

  // Check the AHB side at each falling clk_fabric edge
  always @(negedge clk_fabric) begin
    if (bus_in_reset) begin
      checks++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b in reset, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      end
    end
    if (bus_released) begin
      checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // Bus transfers, driven and sampled at falling clk_fabric edges
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endtask

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;

    // Drive the address phase
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    // Drive the data phase and wait for the slave
    @(negedge clk_fabric);
    bus_idle();
    ahb_hwdata = write ? write_data : 32'd0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 40) begin
      @(negedge clk_fabric);
      waits++;
    end
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("%s of 0x%03h not done after %0d wait states", write ? "write" : "read", address, waits));
    end else if (ahb_hresp !== 1'b0) begin
      fail($sformatf("%s of 0x%03h ended with ERROR", write ? "write" : "read", address));
    end
  endtask

  task automatic read_known(input logic [11:0] address, input string name, output logic [31:0] value);
    bus_transfer(1'b0, address, 32'd0, value);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("ahb_hrdata is %h during a read of %s", value, name));
    end
    $display("reset-check: %s reads %h", name, value);
  endtask

  // Stimulus
  logic [31:0] value;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset-check: start from an unknown state, both resets low");

    // Drive every input to a known value with both resets low
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    sym_valid = '0;
    sym_i = '0;
    sym_q = '0;
    sym_frame_start = '0;
    sym_pilot = '0;
    sym_modcod = '0;
    sym_modcod_valid = '0;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bus_idle();

    // Hold both resets for a few clk_fabric cycles
    repeat (2) @(posedge clk_fabric);
    core_in_reset = 1'b1;
    bus_in_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk_fabric);

    // Release the core reset between edges and the AHB reset after a clk_fabric edge
    #1;
    core_in_reset = 1'b0;
    core_released = 1'b1;
    rst_core_n = 1'b1;
    $display("reset-check: rst_core_n released at %t", $realtime);
    @(posedge clk_fabric);
    #1;
    bus_in_reset = 1'b0;
    bus_released = 1'b1;
    ahb_hresetn = 1'b1;
    $display("reset-check: ahb_hresetn released at %t", $realtime);

    // Run idle
    repeat (IDLE_CYCLES) @(posedge clk_fabric);

    // Read the identification and status registers
    read_known(12'h000, "ID", value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    end
    read_known(12'h004, "CORE", value);
    if (value !== 32'd0) begin
      fail($sformatf("CORE reads %h after release, expected 0", value));
    end
    read_known(12'h024, "MBOX_STATUS", value);

    // Enable every lane
    for (int n = 0; n < LANES; n++) begin
      bus_transfer(1'b1, 12'h100 + 12'(32 * n), 32'h0000_0001, value);
    end
    $display("reset-check: every lane enabled");
    repeat (16) @(posedge clk_fabric);

    // Send one frame of constant symbols into every lane
    @(negedge clk_core);
    sym_valid = '1;
    sym_frame_start = '1;
    for (int n = 0; n < LANES; n++) begin
      sym_i[12*n +: 12] = 12'sd600;
      sym_q[12*n +: 12] = -12'sd300;
    end
    @(negedge clk_core);
    sym_frame_start = '0;
    repeat (SYMBOL_CYCLES) @(negedge clk_core);
    sym_valid = '0;
    repeat (32) @(negedge clk_core);
    if (dem_valid !== '0) begin
      fail($sformatf("dem_valid is %b after the symbols end", dem_valid));
    end
    $display("reset-check: %0d output symbols seen", symbols_out);
    if (symbols_out == 0) begin
      fail("no lane gave an output symbol");
    end

    // Read each lane's status once the snapshots are fresh
    repeat (32) @(posedge clk_fabric);
    for (int n = 0; n < LANES; n++) begin
      read_known(12'h104 + 12'(32 * n), $sformatf("STATUS[%0d]", n), value);
      read_known(12'h108 + 12'(32 * n), $sformatf("FRAMES[%0d]", n), value);
    end

    // Report
    $display("reset-check: outputs checked: dem_valid[%0d:0], ahb_hreadyout, ahb_hresp, freq_estimate, scan_out,",
             LANES - 1);
    $display("reset-check:   dem_radius, dem_angle and dem_point with dem_valid, ahb_hrdata in register reads");
    $display("reset-check: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("reset-check: PASS");
    end else begin
      $display("reset-check: FAIL");
      $error("reset-check: %0d failures", failures);
    end
    $finish;
  end

endmodule
