// Mudskipper-CPR carrier phase tracker

module mudskipper_cpr #(
  parameter LANES = 4
) (
  input  logic                clk_core,
  // Sample each reset in the other domain as well as using it as a reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                clk_fabric,
  input  logic [LANES-1:0]    sym_valid,
  input  logic [12*LANES-1:0] sym_i,
  input  logic [12*LANES-1:0] sym_q,
  input  logic [LANES-1:0]    sym_frame_start,
  input  logic [LANES-1:0]    sym_pilot,
  input  logic [8*LANES-1:0]  sym_modcod,
  input  logic [LANES-1:0]    sym_modcod_valid,
  output logic [16*LANES-1:0] freq_estimate,
  output logic [LANES-1:0]    dem_valid,
  output logic [12*LANES-1:0] dem_radius,
  output logic [12*LANES-1:0] dem_angle,
  output logic [5*LANES-1:0]  dem_point,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                ahb_hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic                ahb_hmastlock,
  input  logic                ahb_hready,
  input  logic [31:0]         ahb_hwdata,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  // Leave the scan inputs unread until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  // Synchronize the core reset for the lanes
  logic lane_reset_n;
  logic lane_reset_sync_n;

  cpr_reset_sync #(
    .SYNC_ASSERT (0)
  ) u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (scan_mode),
    .rst_out_n (lane_reset_n)
  );

  cpr_reset_sync #(
    .SYNC_ASSERT (1)
  ) u_core_reset_sync_assert (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (scan_mode),
    .rst_out_n (lane_reset_sync_n)
  );

  // Pass each domain's reset to the other side of the crossings
  logic fabric_reset_core_n;
  logic core_reset_fabric_n;
  logic fabric_reset;
  logic core_reset;

  cpr_reset_sync #(
    .SYNC_ASSERT (1)
  ) u_fabric_reset_core_sync (
    .clk       (clk_core),
    .rst_in_n  (ahb_hresetn),
    .test_mode (scan_mode),
    .rst_out_n (fabric_reset_core_n)
  );

  cpr_reset_sync #(
    .SYNC_ASSERT (1)
  ) u_core_reset_fabric_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .test_mode (scan_mode),
    .rst_out_n (core_reset_fabric_n)
  );

  assign fabric_reset = ~fabric_reset_core_n;
  assign core_reset = ~core_reset_fabric_n;

  // Connect the register block
  logic [LANES-1:0]    ctrl_request;
  logic [LANES-1:0]    ctrl_acknowledge;
  logic [32*LANES-1:0] ctrl_data;
  logic [183:0]        slot_map_data;
  logic [9*LANES-1:0]  ctrl_parts;
  logic [LANES-1:0]    mbox_request;
  logic [LANES-1:0]    mbox_acknowledge;
  logic                mbox_write;
  logic [7:0]          mbox_address;
  logic [63:0]         mbox_write_data;
  logic [64*LANES-1:0] mbox_read_data;
  logic [LANES-1:0]    mbox_error;
  logic [LANES-1:0]    status_request;
  logic [LANES-1:0]    status_acknowledge;
  logic [64*LANES-1:0] status_data;

  cpr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_fabric         (clk_fabric),
    .ahb_hresetn        (ahb_hresetn),
    .core_reset         (core_reset),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hmastlock      (ahb_hmastlock),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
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
    .status_data        (status_data)
  );

  // Instantiate the lanes
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    cpr_lane u_lane (
      .clk_core           (clk_core),
      .rst_n              (lane_reset_n),
      .rst_sync_n         (lane_reset_sync_n),
      .fabric_reset       (fabric_reset),
      .scan_mode          (scan_mode),
      .sym_valid          (sym_valid[n]),
      .sym_i              (sym_i[12*n +: 12]),
      .sym_q              (sym_q[12*n +: 12]),
      .sym_frame_start    (sym_frame_start[n]),
      .sym_pilot          (sym_pilot[n]),
      .sym_modcod         (sym_modcod[8*n +: 8]),
      .sym_modcod_valid   (sym_modcod_valid[n]),
      .freq_estimate      (freq_estimate[16*n +: 16]),
      .dem_valid          (dem_valid[n]),
      .dem_radius         (dem_radius[12*n +: 12]),
      .dem_angle          (dem_angle[12*n +: 12]),
      .dem_point          (dem_point[5*n +: 5]),
      .ctrl_request       (ctrl_request[n]),
      .ctrl_acknowledge   (ctrl_acknowledge[n]),
      .ctrl_data          (ctrl_data[32*n +: 32]),
      .slot_map_data      (slot_map_data),
      .ctrl_parts         (ctrl_parts[9*n +: 9]),
      .mbox_request       (mbox_request[n]),
      .mbox_acknowledge   (mbox_acknowledge[n]),
      .mbox_write         (mbox_write),
      .mbox_address       (mbox_address),
      .mbox_write_data    (mbox_write_data),
      .mbox_read_data     (mbox_read_data[64*n +: 64]),
      .mbox_error         (mbox_error[n]),
      .status_request     (status_request[n]),
      .status_acknowledge (status_acknowledge[n]),
      .status_data        (status_data[64*n +: 64])
    );
  end

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
