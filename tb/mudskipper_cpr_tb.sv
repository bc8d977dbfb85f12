// Mudskipper-CPR top-level testbench

`timescale 1ns / 1ps

module mudskipper_cpr_tb;
  import cpr_bench_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_VECTOR_LINES = 40000;
  // Lanes a line of the vector files hold
  localparam int VECTOR_LANES = 6;
  localparam int MAX_PRINTS = 40;

  // Register map
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CORE = 12'h004;
  localparam bit [11:0] ADDRESS_MBOX_CMD = 12'h010;
  localparam bit [11:0] ADDRESS_MBOX_WDATA0 = 12'h014;
  localparam bit [11:0] ADDRESS_MBOX_WDATA1 = 12'h018;
  localparam bit [11:0] ADDRESS_MBOX_RDATA0 = 12'h01C;
  localparam bit [11:0] ADDRESS_MBOX_RDATA1 = 12'h020;
  localparam bit [11:0] ADDRESS_MBOX_STATUS = 12'h024;
  localparam bit [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};

  // Readable bits of the RW registers. GATE (27:24) reads zero in the base design, and the reference
  // takes the gate from the CTRL value read back.
  localparam bit [31:0] CTRL_MASK = 32'h0000_0FFF;
  localparam bit [31:0] SLOT_MAP_MASK = 32'h007F_FFFF;
  localparam bit [31:0] MBOX_CMD_MASK = 32'h0001_07FF;

  // AHB encodings
  localparam bit [1:0] HTRANS_IDLE = 2'b00;
  localparam bit [1:0] HTRANS_BUSY = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

  // A lane takes new control within this many clk_fabric cycles after a CTRL or SLOT_MAP write ends
  // (about 12 for the transfer wait, two synchronizer stages and the capture). The bench changes control
  // only while the lane's inputs are idle and its pipeline has drained, and resumes them after this window.
  localparam int CONTROL_SETTLE = 40;

  // Standard frame length of the runs that place resets and control changes inside frames
  localparam int FRAME_LENGTH = 800;

  // Boundary probes follow the pilot block of a frame in slot 4, in pairs of an anchor near one entry
  // of the outer ring and a probe on a boundary of that entry as the anchor's update moves it
  localparam int PROBE_START = HEADER_LENGTH + 36;
  localparam int PROBE_PAIRS = 128;
  localparam int PROBE_FRAME_LENGTH = PROBE_START + 2 * PROBE_PAIRS + 512 + 40;
  localparam int PROBE_OFFSET [8] = '{300, -300, 150, -600, 700, -150, 600, -1100};

  // Transfers after a fabric reset: QPSK in slot 0 under MODCOD 0xC8, and an entry that no lane uses
  localparam bit [31:0] TRANSFER_CONTROL = 32'h0000_05CB;
  localparam bit [31:0] TRANSFER_MAP = 32'h0000_01C8;
  localparam bit [31:0] TRANSFER_UNUSED_MAP = 32'h0000_01C9;
  localparam int TRANSFER_UNUSED_SLOT = 5;
  localparam int TRANSFER_FRAME_LENGTH = 900;
  localparam int TRANSFER_RESET_CYCLE = 2500;
  localparam int TRANSFER_WRITE_DELAY = 300;

  // Shift mode runs both clocks at 25 MHz
  localparam real SHIFT_PERIOD = 40.0;
  localparam int SHIFT_CYCLES = 400;

  // Fabric reset times of the capture race, from the MBOX_CMD address phase
  localparam real CAPTURE_START = 3.0;
  localparam real CAPTURE_STEP = 0.5;
  localparam int CAPTURE_POINTS = 24;

  // Runs that keep one lane apart use the last one
  localparam int SPARE_LANE = LANES - 1;
  localparam bit [LANES-1:0] ALL_LANES = '1;
  localparam bit [LANES-1:0] RUNNING_LANES = ALL_LANES >> 1;
  localparam bit [LANES-1:0] SPARE_LANES = ALL_LANES ^ RUNNING_LANES;

  function automatic bit [LANES-1:0] lane_mask(int lane);
    bit [LANES-1:0] mask;
    mask = '0;
    mask[lane] = 1'b1;
    return mask;
  endfunction

  function automatic bit [11:0] slot_map_address(int slot);
    return 12'(12'h040 + 4 * slot);
  endfunction

  function automatic bit [11:0] ctrl_address(int lane);
    return 12'(12'h100 + 32 * lane);
  endfunction

  function automatic bit [11:0] status_address(int lane);
    return 12'(12'h104 + 32 * lane);
  endfunction

  function automatic bit [11:0] frames_address(int lane);
    return 12'(12'h108 + 32 * lane);
  endfunction

  function automatic bit [7:0] slot_modcod(int slot);
    return 8'(8'h11 + 8'(slot * 23));
  endfunction

  // Split a comma-separated list of tests, which one run takes in turn
  function automatic void split_tests(string names, ref string parts [$]);
    int start;
    parts.delete();
    start = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names.getc(k) == ",") begin
        parts.push_back(names.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  // Clocks
  string test_name;
  real   core_period;
  real   fabric_period;
  real   fabric_offset;
  logic  clk_core;
  logic  clk_fabric;

  function automatic void read_clock_settings();
    string parts [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.25;
    split_tests(test_name, parts);

    // Set the clocks by the first test of the run. Runs that cross handshakes let the two clocks drift by
    // 0.56% a cycle. The capture race runs clk_fabric nearly as fast as clk_core, which is faster than the
    // held data allows. The register block clears it two clk_fabric edges after ahb_hresetn falls, and a
    // lane can still capture on the third clk_core edge after its request rises, so the data is stable
    // under every capture only with a clk_fabric period above 1.5 clk_core periods.
    if (parts[0] == "handshake_sweep" || parts[0] == "core_reset" || parts[0] == "disable" || parts[0] == "gaps")
      fabric_period = core_period * 2.0112;
    else if (parts[0] == "capture_race")
      fabric_period = core_period * 1.0037;
    else
      fabric_period = core_period * 2.0;
    if ($test$plusargs("fabric_period_ns=")) void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    fabric_offset = core_period * 0.27;
  endfunction

  initial begin
    clk_core = 1'b0;
    read_clock_settings();
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    read_clock_settings();
    #(fabric_offset);
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  // Design ports
  logic                rst_core_n;
  logic                ahb_hresetn;
  logic [LANES-1:0]    sym_valid;
  logic [12*LANES-1:0] sym_i;
  logic [12*LANES-1:0] sym_q;
  logic [LANES-1:0]    sym_frame_start;
  logic [LANES-1:0]    sym_pilot;
  logic [8*LANES-1:0]  sym_modcod;
  logic [LANES-1:0]    sym_modcod_valid;
  wire  [16*LANES-1:0] freq_estimate;
  wire  [LANES-1:0]    dem_valid;
  wire  [12*LANES-1:0] dem_radius;
  wire  [12*LANES-1:0] dem_angle;
  wire  [5*LANES-1:0]  dem_point;
  logic                ahb_hsel;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic                ahb_hmastlock;
  wire                 ahb_hready;
  logic [31:0]         ahb_hwdata;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;
  wire  [15:0]         scan_out;

  // The bench is the only other bus party, and hold_hready stands for another slave inserting wait states
  logic hold_hready;
  assign ahb_hready = ahb_hreadyout & ~hold_hready;

  mudskipper_cpr dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fabric      (clk_fabric),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_frame_start (sym_frame_start),
    .sym_pilot       (sym_pilot),
    .sym_modcod      (sym_modcod),
    .sym_modcod_valid(sym_modcod_valid),
    .freq_estimate   (freq_estimate),
    .dem_valid       (dem_valid),
    .dem_radius      (dem_radius),
    .dem_angle       (dem_angle),
    .dem_point       (dem_point),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Reference lanes and symbol sources
  cpr_lane_model    model [LANES];
  cpr_symbol_source source [LANES];
  cpr_constellation shapes [KIND_COUNT];

  // Results
  int checks_output;
  int mismatches_output;
  int checks_vector;
  int mismatches_vector;
  int mismatches_reference;
  int checks_register;
  int mismatches_register;
  int checks_protocol;
  int mismatches_protocol;
  int checks_mailbox;
  int mismatches_mailbox;
  int checks_status;
  int mismatches_status;
  int checks_directed;
  int mismatches_directed;
  int failures_sequence;
  int prints;
  string notes [$];

  function automatic void fail(string category, string message);
    case (category)
      "output": mismatches_output++;
      "vector": mismatches_vector++;
      "reference": mismatches_reference++;
      "register": mismatches_register++;
      "protocol": mismatches_protocol++;
      "mailbox": mismatches_mailbox++;
      "status": mismatches_status++;
      "directed": mismatches_directed++;
      default: failures_sequence++;
    endcase
    if (prints < MAX_PRINTS) $display("MISMATCH %s at %0.3f ns: %s", category, $realtime, message);
    if (prints == MAX_PRINTS) $display("MISMATCH further mismatches are counted but not printed");
    prints++;
  endfunction

  function automatic void note(string message);
    notes.push_back(message);
    $display("NOTE %s", message);
  endfunction

  // Core-side state that the test threads set and read
  int          core_cycle;
  bit          compare_enabled;
  bit          model_in_reset;
  // Parts of the control that a transfer carries: bit 0 the control word, bit 1 + s slot map entry s.
  // parts_written collects them from the writes and the core reset until a lane's reference takes them.
  bit          control_request [LANES];
  bit [31:0]   control_value [LANES];
  bit [8:0]    control_parts [LANES];
  bit [8:0]    parts_written [LANES];
  bit [31:0]   control_map [8];
  bit          disable_watch [LANES];
  bit          disable_optional [LANES];
  int          disable_deadline [LANES];
  bit          disable_seen [LANES];
  int          record_count [LANES];
  bit          record_on [LANES];
  bit [11:0]   record_angle [LANES][512];
  int          last_invalid_cycle [LANES];

  // Vector runs
  logic [215:0] vector_stim [MAX_VECTOR_LINES];
  logic [287:0] vector_expect [MAX_VECTOR_LINES];
  int          vector_lines;
  int          vector_index;
  bit          vector_active;

  // Throughput figure
  bit          measure_on;
  bit          measure_started;
  real         measure_start_time;
  real         measure_stop_time;
  int          measure_valid [LANES];
  int          measure_cycles;
  int          measure_lanes;

  function automatic lane_output_t dut_output(int lane);
    lane_output_t result;
    result.dem_valid = dem_valid[lane];
    result.dem_point = dem_point[5*lane +: 5];
    result.dem_radius = dem_radius[12*lane +: 12];
    result.dem_angle = dem_angle[12*lane +: 12];
    result.freq_estimate = freq_estimate[16*lane +: 16];
    return result;
  endfunction

  function automatic void report_output(string category, string against, int lane, int line,
                                        lane_output_t expected, lane_output_t got);
    string where;
    where = $sformatf("cycle %0d%s lane %0d", core_cycle, (line >= 0) ? $sformatf(" line %0d", line) : "", lane);
    if (expected.dem_valid !== got.dem_valid)
      fail(category, $sformatf("%s dem_valid %s %0d got %0d", where, against, expected.dem_valid, got.dem_valid));
    if (expected.dem_point !== got.dem_point)
      fail(category, $sformatf("%s dem_point %s %0d got %0d", where, against, expected.dem_point, got.dem_point));
    if (expected.dem_radius !== got.dem_radius)
      fail(category, $sformatf("%s dem_radius %s 0x%03h got 0x%03h", where, against, expected.dem_radius, got.dem_radius));
    if (expected.dem_angle !== got.dem_angle)
      fail(category, $sformatf("%s dem_angle %s 0x%03h got 0x%03h", where, against, expected.dem_angle, got.dem_angle));
    if (expected.freq_estimate !== got.freq_estimate)
      fail(category, $sformatf("%s freq_estimate %s 0x%04h got 0x%04h", where, against, expected.freq_estimate, got.freq_estimate));
  endfunction

  // Compare a lane with its reference. A watched lane is disabled in the reference on the edge where it
  // stops or, when idle, where its held outputs clear.
  function automatic void compare_lane(int lane);
    lane_output_t got;
    lane_output_t expected;
    got = dut_output(lane);
    if (disable_watch[lane] && ((got.dem_valid === 1'b0 && model[lane].out.dem_valid) || (got === '0 && model[lane].out != '0))) begin
      model[lane].disable_now();
      disable_watch[lane] = 0;
      disable_seen[lane] = 1;
      $display("PROGRESS lane %0d stopped at cycle %0d", lane, core_cycle);
    end
    if (disable_watch[lane] && core_cycle > disable_deadline[lane]) begin
      disable_watch[lane] = 0;
      if (!disable_optional[lane])
        fail("sequence", $sformatf("lane %0d still running at cycle %0d after ENABLE was cleared", lane, core_cycle));
    end
    expected = model[lane].out;
    checks_output++;
    if (got !== expected) report_output("output", "expected", lane, -1, expected, got);
    if (got.dem_valid !== 1'b1) last_invalid_cycle[lane] = core_cycle;
    if (record_on[lane] && got.dem_valid === 1'b1 && record_count[lane] < 512) begin
      record_angle[lane][record_count[lane]] = got.dem_angle;
      record_count[lane]++;
    end
  endfunction

  // Compare the outputs of the last rising edge, then drive the inputs of the next one and step the
  // reference over it, all at the falling edge of clk_core
  always @(negedge clk_core) begin
    lane_output_t from_file;
    lane_input_t  next_input;
    bit           all_valid;

    // Follow the asynchronous core reset, after which every lane is sent all of its control again
    if (rst_core_n !== 1'b1) begin
      if (!model_in_reset) begin
        for (int n = 0; n < LANES; n++) begin
          model[n].core_reset();
          disable_watch[n] = 0;
          parts_written[n] = '1;
        end
        model_in_reset = 1;
      end
    end else begin
      model_in_reset = 0;
    end

    // Apply control that the test threads declare taken
    for (int n = 0; n < LANES; n++) begin
      if (control_request[n]) begin
        model[n].set_control(control_value[n], control_map, control_parts[n]);
        control_request[n] = 0;
      end
    end

    // Compare the outputs of the last edge
    if (compare_enabled) begin
      for (int n = 0; n < LANES; n++) compare_lane(n);
    end
    // Lanes past the width of the files stay idle and hold zero outputs
    if (vector_active && vector_index >= 1 && vector_index <= vector_lines) begin
      for (int n = 0; n < LANES; n++) begin
        from_file = '0;
        if (n < VECTOR_LANES) from_file = vector_expect[vector_index - 1][48*n +: 46];
        checks_vector++;
        if (dut_output(n) !== from_file) report_output("vector", "file", n, vector_index - 1, from_file, dut_output(n));
        if (model[n].out !== from_file) report_output("reference", "file", n, vector_index - 1, from_file, model[n].out);
      end
    end

    // Count the throughput over the steady part
    if (measure_on) begin
      all_valid = 1;
      for (int n = 0; n < measure_lanes; n++) if (dem_valid[n] !== 1'b1) all_valid = 0;
      if (!measure_started && all_valid) begin
        measure_started = 1;
        measure_start_time = $realtime;
      end
      if (measure_started && !all_valid) measure_on = 0;
      if (measure_started && measure_on) begin
        measure_cycles++;
        measure_stop_time = $realtime + core_period;
        for (int n = 0; n < LANES; n++) if (dem_valid[n] === 1'b1) measure_valid[n]++;
      end
    end

    // Drive the inputs of the next edge
    for (int n = 0; n < LANES; n++) begin
      if (vector_active) begin
        if (vector_index < vector_lines && n < VECTOR_LANES) next_input = vector_stim[vector_index][36*n +: 36];
        else next_input = '0;
      end else begin
        next_input = source[n].next();
      end
      sym_valid[n] = next_input.valid;
      sym_frame_start[n] = next_input.frame_start;
      sym_pilot[n] = next_input.pilot;
      sym_modcod_valid[n] = next_input.modcod_valid;
      sym_modcod[8*n +: 8] = next_input.modcod;
      sym_i[12*n +: 12] = next_input.i;
      sym_q[12*n +: 12] = next_input.q;
      if (model_in_reset) model[n].step('0);
      else model[n].step(next_input);
    end
    if (vector_active) vector_index++;
    core_cycle++;
  end

  // Count the snapshots of each lane's status handshake, from its reset synchronizers, two-flop crossings
  // and four phases. The count is exact only while no edges of the two clocks meet, as in runs where
  // clk_fabric has twice the clk_core period.
  bit lane_reset_first;
  bit lane_reset_done;
  bit fabric_reset_first;
  bit fabric_running;
  bit core_reset_first;
  bit core_running;
  int snapshot_edges [LANES];

  // Follow the resets into the other domain
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_reset_first <= 1'b0;
      lane_reset_done <= 1'b0;
    end else begin
      lane_reset_first <= 1'b1;
      lane_reset_done <= lane_reset_first;
    end
  end

  always @(posedge clk_core) begin
    fabric_reset_first <= ahb_hresetn;
    fabric_running <= fabric_reset_first;
  end

  always @(posedge clk_fabric) begin
    core_reset_first <= rst_core_n;
    core_running <= core_reset_first;
  end

  for (genvar n = 0; n < LANES; n++) begin : g_snapshot_reference
    bit [1:0] reset_release;
    bit [1:0] acknowledge_sync;
    bit       loaded;
    bit       request;
    bit [1:0] request_sync;
    bit       request_seen;
    bit       acknowledge;
    bit       load;
    bit       capture;
    int       edges;

    assign load = reset_release[1] & ~loaded & ~request & ~acknowledge_sync[1] & fabric_running;
    assign capture = request_sync[1] & ~request_seen & core_running;
    assign snapshot_edges[n] = edges;

    // Load a snapshot while idle, request it a cycle later and drop the request on the acknowledge
    always @(posedge clk_core or negedge lane_reset_done) begin
      if (!lane_reset_done) begin
        reset_release <= 2'b00;
        acknowledge_sync <= 2'b00;
        loaded <= 1'b0;
        request <= 1'b0;
      end else begin
        reset_release <= {reset_release[0], 1'b1};
        acknowledge_sync <= {acknowledge_sync[0], acknowledge};
        if (!fabric_running) begin
          request <= 1'b0;
        end else if (request) begin
          if (acknowledge_sync[1]) begin
            loaded <= 1'b0;
            request <= 1'b0;
          end
        end else if (loaded) begin
          if (!acknowledge_sync[1]) request <= 1'b1;
        end else if (load) begin
          loaded <= 1'b1;
        end
      end
    end

    // Take the snapshot on the first synchronized cycle of the request
    always @(posedge clk_fabric or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        request_sync <= 2'b00;
        request_seen <= 1'b0;
        acknowledge <= 1'b0;
      end else begin
        request_sync <= {request_sync[0], request};
        if (!core_running) begin
          request_seen <= 1'b0;
          acknowledge <= 1'b0;
        end else begin
          request_seen <= request_sync[1];
          if (capture) begin
            acknowledge <= 1'b1;
            edges <= edges + 1;
          end else if (!request_sync[1]) begin
            acknowledge <= 1'b0;
          end
        end
      end
    end
  end

  // AHB-Lite master with overlapping address and data phases, driven and sampled at the falling edge
  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    int        waits;
    bit        error_first;
  } ahb_response_t;

  ahb_request_t  ahb_queue [16];
  ahb_response_t ahb_result [16];
  int            ahb_mark;
  event          ahb_mark_event;
  int            ahb_max_waits;

  function automatic ahb_request_t request(bit write, bit [11:0] address, bit [31:0] wdata);
    ahb_request_t result;
    result.select = 1;
    result.trans = HTRANS_NONSEQ;
    result.write = write;
    result.address = address;
    result.size = 3'd2;
    result.wdata = wdata;
    return result;
  endfunction

  function automatic void drive_address(int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      return;
    end
    ahb_hsel = ahb_queue[index].select;
    ahb_htrans = ahb_queue[index].trans;
    ahb_hwrite = ahb_queue[index].write;
    ahb_haddr = ahb_queue[index].address;
    ahb_hsize = ahb_queue[index].size;

    // Unused by the slave, so they carry anything
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    ahb_hmastlock = 1'($urandom);
  endfunction

  // Register shadow of the fabric side
  bit [31:0] shadow_ctrl [LANES];
  bit [31:0] shadow_map [8];
  bit [31:0] shadow_cmd;
  bit [31:0] shadow_wdata0;
  bit [31:0] shadow_wdata1;
  bit [31:0] shadow_rdata0;
  bit [31:0] shadow_rdata1;

  function automatic void shadow_reset();
    foreach (shadow_ctrl[n]) shadow_ctrl[n] = 0;
    foreach (shadow_map[s]) shadow_map[s] = 0;
    shadow_cmd = 0;
    shadow_wdata0 = 0;
    shadow_wdata1 = 0;
    shadow_rdata0 = 0;
    shadow_rdata1 = 0;
  endfunction

  function automatic void shadow_write(bit [11:0] address, bit [31:0] data);
    int lane;
    int slot;
    if (int'(address) >= 'h100 && int'(address) < 'h100 + 32 * LANES && address[4:0] == 5'h00) begin
      lane = (int'(address) - 'h100) / 32;
      shadow_ctrl[lane] = data & CTRL_MASK;
      parts_written[lane][0] = 1'b1;
    end
    if (address >= 12'h040 && address < 12'h060) begin
      slot = (int'(address) - 'h040) / 4;
      shadow_map[slot] = data & SLOT_MAP_MASK;
      foreach (parts_written[n]) parts_written[n][1 + slot] = 1'b1;
    end
    if (address == ADDRESS_MBOX_WDATA0) shadow_wdata0 = data;
    if (address == ADDRESS_MBOX_WDATA1) shadow_wdata1 = data;
    if (address == ADDRESS_MBOX_CMD) shadow_cmd = data & MBOX_CMD_MASK;
  endfunction

  // Wait states a write may take: CTRL and SLOT_MAP until the transfers are idle, MBOX_CMD one. The LANE
  // check of MBOX_CMD needs HWDATA, and the AHB input and output budgets together take the whole clk_fabric
  // period, so its response can only come a cycle later.
  function automatic int write_waits(bit [11:0] address);
    if (address >= 12'h040 && address < 12'h060) return 16;
    if (int'(address) >= 'h100 && int'(address) < 'h100 + 32 * LANES && address[4:0] == 5'h00) return 16;
    if (address == ADDRESS_MBOX_CMD) return 1;
    return 0;
  endfunction

  function automatic int signed12(int value);
    bit [11:0] low;
    low = value[11:0];
    return int'($signed(low));
  endfunction

  // Configuration functions
  function automatic int label_offset(int lane, int slot);
    return lane * 3 + slot * 5;
  endfunction

  function automatic bit lane_steady(int lane, int length);
    if (core_cycle - last_invalid_cycle[lane] < 32) return 0;
    if (model[lane].c_count < 160 || model[lane].c_count > length - 60) return 0;
    return 1;
  endfunction

  // Slot and control of each lane in the loops run
  function automatic int loop_kind(int lane);
    case (lane)
      2: return 6;
      3: return 2;
      6: return 3;
      default: return lane;
    endcase
  endfunction

  function automatic bit [31:0] loop_control(int lane);
    int gate;
    gate = (lane == LANES - 1) ? 3 : 0;
    case (lane)
      0, 1: return control_word(1, 0, 15, 0, 0);
      4: return control_word(1, 2, 8, 0, gate);
      5: return control_word(1, 4, 10, 1, gate);
      6: return control_word(1, 3, 8, 1, gate);
      default: return control_word(1, 3, 9, 0, gate);
    endcase
  endfunction

  // LEARN of each lane in the two probe passes, so that every lane meets two learning shifts
  function automatic int probe_learn(int lane, int pass);
    return (7 - 3 * pass + 5 * lane) % 8;
  endfunction

  function automatic bit sources_busy(bit [LANES-1:0] mask);
    for (int n = 0; n < LANES; n++) if (mask[n] && source[n].busy()) return 1;
    return 0;
  endfunction

  function automatic bit [31:0] running_control(int lane);
    return control_word(int'(model[lane].enabled), model[lane].kp, model[lane].ki, model[lane].learn, model[lane].gate);
  endfunction

  // Frame plans
  function automatic frame_plan_t learning_frame(int length, int slot, int tag_offset, int pilot_period);
    frame_plan_t plan;
    plan = cpr_symbol_source::default_plan(length, slot, slot_modcod(slot));
    plan.tag_offset = tag_offset;
    if (pilot_period > 0) begin
      plan.pilot_first = HEADER_LENGTH + 60 + (tag_offset % 100);
      plan.pilot_period = pilot_period;
      plan.pilot_length = 36;
    end
    return plan;
  endfunction

  function automatic void carrier(int lane, real noise, real frequency, real phase);
    source[lane].noise = noise;
    source[lane].frequency_turns = frequency;
    source[lane].phase_turns = phase;
  endfunction

  // Converter angles that some input near amplitude 1600 reaches, each with one such input. The
  // angle is a sum of signed arctangent steps, so only about one angle in eight is reachable.
  bit        angle_reachable [65536];
  bit [11:0] angle_i [65536];
  bit [11:0] angle_q [65536];
  bit        angles_marked;

  // Boundary probes and the reference state that their plan predicts
  int        probes_planned;
  int        probes_exact;
  int        probes_class [4];
  bit [23:0] planned_phi [LANES];
  bit [23:0] planned_acc [LANES];
  int        planned_angle [LANES][32];

  // Counts of mailbox commands and of the outcomes of the reset sweeps
  int mailbox_commands;
  int sweep_captured;
  int sweep_not_captured;
  int sweep_mailbox_error;
  int sweep_mailbox_done;
  int sweep_mailbox_new;
  int sweep_mailbox_refused;

  // Run control
  real watchdog_us;

  function automatic real test_watchdog_us(string name);
    case (name)
      "workload": return 500.0;
      "gaps": return 500.0;
      "constellations": return 400.0;
      "handshake_sweep": return 300.0;
      "loops": return 400.0;
      "tags": return 400.0;
      default: return 200.0;
    endcase
  endfunction

  // Timed procedures stand in a class, whose methods the C++ build compiles once instead of copying
  // them into every caller
  class bench_procedures;

    task ahb_execute(int count, bit start_now = 0);
      int next;
      int bus;
      int data;
      bit bus_taken;
      bit ready;
      bit response;
      bit [31:0] read_data;
      int guard;
      next = 0;
      bus = -1;
      data = -1;
      bus_taken = 1;
      guard = 0;
      for (int k = 0; k < count; k++) ahb_result[k] = '{default: 0};
      while (next < count || bus >= 0 || data >= 0) begin
        if (guard > 0 || !start_now) @(negedge clk_fabric);
        ready = (ahb_hready === 1'b1);
        response = (ahb_hresp === 1'b1);
        read_data = ahb_hrdata;

        // Drive the address phase for the coming edge
        if (bus_taken) begin
          if (next < count) begin
            bus = next;
            next++;
          end else begin
            bus = -1;
          end
        end
        drive_address(bus);
        if (data >= 0 && ahb_queue[data].write) ahb_hwdata = ahb_queue[data].wdata;
        else ahb_hwdata = $urandom;

        // Check the response on the coming edge
        checks_protocol++;
        if (data >= 0) begin
          if (ready) begin
            ahb_result[data].rdata = read_data;
            ahb_result[data].error = response;
            if (response != ahb_result[data].error_first)
              fail("protocol", $sformatf("address 0x%03h: ERROR response without its two cycles", ahb_queue[data].address));
            data = -1;
          end else begin
            if (ahb_result[data].error_first)
              fail("protocol", $sformatf("address 0x%03h: HREADYOUT low after the first ERROR cycle", ahb_queue[data].address));
            ahb_result[data].waits++;
            ahb_result[data].error_first = response;
          end
        end else if (!ready || response) begin
          fail("protocol", "slave not ready or not OKAY without a transfer in data phase");
        end
        if (ahb_hreadyout !== 1'b1 && ahb_hreadyout !== 1'b0) fail("protocol", "HREADYOUT unknown");
        bus_taken = ready;
        if (bus_taken && bus >= 0) begin
          data = bus;
          if (bus == ahb_mark) ->ahb_mark_event;
        end
        guard++;
        if (guard > 400) begin
          fail("protocol", "AHB transfer did not complete in 400 clk_fabric cycles");
          break;
        end
      end
      for (int k = 0; k < count; k++) if (ahb_result[k].waits > ahb_max_waits) ahb_max_waits = ahb_result[k].waits;
      ahb_mark = -1;
    endtask

    task ahb_single(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size, bit [1:0] trans,
                    output ahb_response_t result);
      ahb_queue[0] = request(write, address, wdata);
      ahb_queue[0].size = size;
      ahb_queue[0].trans = trans;
      ahb_execute(1);
      result = ahb_result[0];
    endtask

    task reg_write(bit [11:0] address, bit [31:0] data);
      ahb_response_t result;
      ahb_single(1, address, data, 3'd2, HTRANS_NONSEQ, result);
      checks_register++;
      if (result.error) fail("register", $sformatf("write 0x%08h to 0x%03h got ERROR", data, address));
      else shadow_write(address, data);
      if (result.waits > write_waits(address))
        fail("protocol", $sformatf("write to 0x%03h took %0d wait states", address, result.waits));
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      ahb_response_t result;
      ahb_single(0, address, 32'd0, 3'd2, HTRANS_NONSEQ, result);
      checks_register++;
      if (result.error) fail("register", $sformatf("read of 0x%03h got ERROR", address));
      else if (result.waits != 0) fail("protocol", $sformatf("read of 0x%03h took %0d wait states", address, result.waits));
      data = result.rdata;
    endtask

    task expect_read(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      reg_read(address, data);
      if (((data ^ expected) & mask) != 0)
        fail("register", $sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
    endtask

    task expect_error(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, string what);
      ahb_response_t result;
      ahb_single(write, address, data, size, HTRANS_NONSEQ, result);
      checks_protocol++;
      if (!result.error) fail("protocol", $sformatf("%s: 0x%03h size %0d answered OKAY, ERROR expected", what, address, size));
      else if (result.waits < 1 || result.waits > 1 + (write ? write_waits(address) : 0))
        fail("protocol", $sformatf("%s: ERROR response took %0d cycles with HREADYOUT low", what, result.waits));
    endtask

    task mailbox_wait(output bit [31:0] status);
      int polls;
      polls = 0;
      status = 32'h1;
      while (status[0] && polls < 300) begin
        reg_read(ADDRESS_MBOX_STATUS, status);
        polls++;
      end
      if (status[0]) fail("mailbox", "MBOX_STATUS still BUSY after 300 reads");
    endtask

    task mailbox_start(int lane, int address, bit write, bit [63:0] data);
      int count;
      bit [31:0] command;
      count = 0;
      if (write) begin
        ahb_queue[count++] = request(1, ADDRESS_MBOX_WDATA0, data[31:0]);
        ahb_queue[count++] = request(1, ADDRESS_MBOX_WDATA1, data[63:32]);
      end
      command = 32'h8000_0000 | (32'(write) << 16) | (32'(lane & 7) << 8) | 32'(address & 255);
      ahb_queue[count++] = request(1, ADDRESS_MBOX_CMD, command);
      ahb_execute(count);
      for (int k = 0; k < count; k++) begin
        checks_register++;
        if (ahb_result[k].error) fail("mailbox", $sformatf("mailbox register write 0x%03h got ERROR", ahb_queue[k].address));
        else shadow_write(ahb_queue[k].address, ahb_queue[k].wdata);
        if (ahb_result[k].waits > write_waits(ahb_queue[k].address))
          fail("protocol", $sformatf("write to 0x%03h took %0d wait states", ahb_queue[k].address, ahb_result[k].waits));
      end
      mailbox_commands++;
    endtask

    // One mailbox command with its outcome checked against the interface description
    task mailbox_access(int lane, int address, bit write, bit [63:0] data, output bit [63:0] read_data);
      bit [31:0] status;
      bit [63:0] expected;
      bit refused;
      mailbox_start(lane, address, write, data);
      mailbox_wait(status);
      refused = write && model[lane].enabled;
      checks_mailbox++;
      if (!status[1] || status[2] != refused)
        fail("mailbox", $sformatf("%s lane %0d word %0d: MBOX_STATUS 0x%08h, expected DONE%s", write ? "write" : "read",
                                  lane, address, status, refused ? " and ERROR" : ""));
      read_data = 0;
      if (write) begin
        if (!status[2]) model[lane].sram_write(address, data);
        return;
      end
      ahb_queue[0] = request(0, ADDRESS_MBOX_RDATA0, 0);
      ahb_queue[1] = request(0, ADDRESS_MBOX_RDATA1, 0);
      ahb_execute(2);
      read_data = {ahb_result[1].rdata, ahb_result[0].rdata};
      shadow_rdata0 = read_data[31:0];
      shadow_rdata1 = read_data[63:32];
      expected = model[lane].stat_word[address];
      checks_mailbox++;
      if (((read_data ^ expected) & model[lane].stat_known[address]) != 0)
        fail("mailbox", $sformatf("lane %0d word %0d reads 0x%016h, expected 0x%016h under mask 0x%016h",
                                  lane, address, read_data, expected, model[lane].stat_known[address]));
    endtask

    task mailbox_write(int lane, int address, bit [63:0] data);
      bit [63:0] unused;
      mailbox_access(lane, address, 1, data, unused);
    endtask

    task mailbox_read(int lane, int address);
      bit [63:0] unused;
      mailbox_access(lane, address, 0, 0, unused);
    endtask

    task seed_slot(int lane, int slot, int kind);
      slot_access(lane, slot, kind, 1);
    endtask

    task read_slot(int lane, int slot);
      slot_access(lane, slot, 0, 0);
    endtask

    task slot_access(int lane, int slot, int kind, bit write);
      bit [63:0] unused;
      for (int k = 0; k < 32; k++) begin
        if (write) mailbox_access(lane, 32 * slot + k, 1, shapes[kind].seed_word(k, label_offset(lane, slot)), unused);
        else mailbox_access(lane, 32 * slot + k, 0, 0, unused);
      end
    endtask

    // Map slot s to constellation s with its own MODCOD, and slot 7 as not valid
    task write_standard_map();
      for (int s = 0; s < 7; s++) reg_write(slot_map_address(s), shapes[s].map_word(slot_modcod(s)));
      reg_write(slot_map_address(7), shapes[0].map_word(slot_modcod(7)) & ~32'h100);
    endtask

    task wait_core(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_fabric(int cycles);
      repeat (cycles) @(posedge clk_fabric);
    endtask

    // Hand the parts of CTRL and the slot map that each lane in mask was sent since its last hand-over, as
    // read back, to its reference once CONTROL_SETTLE cycles have passed. The inputs of those lanes must be
    // idle from before the writes until then, unless the parts change nothing that the lane uses.
    task apply_control(bit [LANES-1:0] mask);
      bit [31:0] value;
      wait_fabric(CONTROL_SETTLE);
      for (int s = 0; s < 8; s++) begin
        expect_read(slot_map_address(s), shadow_map[s], 32'hFFFF_FFFF, "SLOT_MAP");
        control_map[s] = shadow_map[s];
      end
      for (int n = 0; n < LANES; n++) begin
        if (!mask[n]) continue;
        reg_read(ctrl_address(n), value);
        checks_register++;
        if ((value & CTRL_MASK) != shadow_ctrl[n] || (value & ~32'h0F00_0FFF) != 0)
          fail("register", $sformatf("CTRL[%0d] reads 0x%08h after writing 0x%08h", n, value, shadow_ctrl[n]));
        control_value[n] = value;
        control_parts[n] = parts_written[n];
        parts_written[n] = '0;
        control_request[n] = 1;
      end
      wait_core(2);
    endtask

    // A cleared ENABLE shows at the ports only if the lane holds outputs, so the watch is optional
    task write_control(int lane, bit [31:0] value);
      if (!value[0] && model[lane].enabled && !disable_watch[lane]) begin
        disable_optional[lane] = 1;
        disable_seen[lane] = 0;
        disable_deadline[lane] = core_cycle + 8 * CONTROL_SETTLE;
        disable_watch[lane] = 1;
      end
      reg_write(ctrl_address(lane), value);
    endtask

    // Hold every lane's inputs in bubbles, in mid-frame if need be, and let the pipelines drain
    task pause_lanes(bit on);
      for (int n = 0; n < LANES; n++) begin
        source[n].gap_mode = on ? GAP_RANDOM : GAP_NONE;
        source[n].gap_percent = 100;
      end
      if (on) wait_core(24);
    endtask

    // Stop the inputs of the lanes in mask and let their pipelines drain
    task stop_lanes(bit [LANES-1:0] mask);
      for (int n = 0; n < LANES; n++) if (mask[n]) source[n].stop();
      wait_core(24);
    endtask

    // Wait until no lane in mask has a frame start at stage C in the last 120 cycles or the next 60
    task wait_mid_frame(bit [LANES-1:0] mask, int length);
      bit ready;
      int guard;
      guard = 0;
      ready = 0;
      while (!ready && guard < 4 * length) begin
        @(posedge clk_core);
        ready = 1;
        for (int n = 0; n < LANES; n++) begin
          if (mask[n] && model[n].in_frame && (model[n].c_count < 120 || model[n].c_count > length - 60)) ready = 0;
        end
        guard++;
      end
      if (!ready) fail("sequence", "lanes never reached the middle of a frame together");
    endtask

    // Compare STATUS and FRAMES with the reference of an idle lane
    task check_status(int lane);
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] mask;
      wait_fabric(30);
      expected = model[lane].status_word();
      mask = 32'hFFFF_000F;
      if (expected[1]) mask[6:4] = 3'b111;
      if (!model[lane].counters_known) mask[2] = 1'b0;
      reg_read(status_address(lane), value);
      checks_status++;
      if (((value ^ expected) & mask) != 0)
        fail("status", $sformatf("STATUS[%0d] reads 0x%08h, expected 0x%08h under mask 0x%08h", lane, value, expected, mask));
      if (model[lane].counters_known) begin
        reg_read(frames_address(lane), value);
        checks_status++;
        if (value != model[lane].frames_word())
          fail("status", $sformatf("FRAMES[%0d] reads 0x%08h, expected 0x%08h (learned %0d, coasted %0d)", lane, value,
                                   model[lane].frames_word(), model[lane].frames_learned, model[lane].frames_coasted));
      end
    endtask

    task release_resets();
      @(negedge clk_fabric);
      ahb_hresetn = 1'b1;
      @(negedge clk_core);
      rst_core_n = 1'b1;
      wait_fabric(8);
    endtask

    // Seed the slots of each lane, write the map and enable the lanes with the given gains
    task standard_setup(bit [LANES-1:0] enable_mask, int slots_per_lane);
      int kind;
      for (int n = 0; n < LANES; n++) begin
        for (int k = 0; k < slots_per_lane; k++) begin
          kind = (n + 3 * k) % 7;
          seed_slot(n, kind, kind);
        end
      end
      $display("PROGRESS statistics seeded with %0d mailbox commands by cycle %0d", mailbox_commands, core_cycle);
      write_standard_map();
      for (int n = 0; n < LANES; n++) begin
        if (enable_mask[n]) write_control(n, control_word(1, 2 + n % 4, 8 + n % 5, n % 8, 0));
      end
      apply_control(enable_mask);
    endtask

    // Queue frames of the lane's seeded slots
    task queue_frames(int lane, int frames, int length_min, int length_max);
      int kind;
      int length;
      frame_plan_t plan;
      for (int f = 0; f < frames; f++) begin
        kind = (lane + 3 * (f % 2)) % 7;
        length = (length_min == length_max) ? length_min : length_min + $urandom % (length_max - length_min + 1);
        plan = learning_frame(length, kind, 5 + $urandom % 380, (f % 3 == 2) ? 0 : 240 + $urandom % 200);
        source[lane].add_frame(plan);
      end
    endtask

    task run_vectors(string name, output bit found);
      int fd;
      bit [43:0] cfg [8192];
      int cfg_lines;
      int stim_lines;
      bit driven;
      string prefix;
      bit [31:0] status;
      found = 0;
      prefix = {"tests/cases/", name};
      fd = $fopen({prefix, ".cfg.hex"}, "r");
      if (fd == 0) return;
      $fclose(fd);
      fd = $fopen({prefix, ".stim.hex"}, "r");
      if (fd == 0) begin
        fail("sequence", {prefix, ".cfg.hex is present without its stim file"});
        return;
      end
      $fclose(fd);
      fd = $fopen({prefix, ".expect.hex"}, "r");
      if (fd == 0) begin
        fail("sequence", {prefix, ".cfg.hex is present without its expect file"});
        return;
      end
      $fclose(fd);
      found = 1;

      // Mark unwritten lines with a value the files never hold
      foreach (cfg[k]) cfg[k] = '1;
      foreach (vector_stim[k]) vector_stim[k] = '1;
      foreach (vector_expect[k]) vector_expect[k] = '1;
      $readmemh({prefix, ".cfg.hex"}, cfg);
      $readmemh({prefix, ".stim.hex"}, vector_stim);
      $readmemh({prefix, ".expect.hex"}, vector_expect);
      cfg_lines = 0;
      while (cfg_lines < 8192 && cfg[cfg_lines] !== '1) cfg_lines++;
      vector_lines = 0;
      while (vector_lines < MAX_VECTOR_LINES && vector_expect[vector_lines][47:46] === 2'b00) vector_lines++;
      stim_lines = 0;
      while (stim_lines < MAX_VECTOR_LINES && vector_stim[stim_lines] !== '1) stim_lines++;
      $display("PROGRESS %s: %0d register writes, %0d cycles of vectors", prefix, cfg_lines, vector_lines);
      if (vector_lines == 0) fail("sequence", {prefix, ".expect.hex holds no lines"});
      if (stim_lines != vector_lines)
        fail("sequence", $sformatf("%s holds %0d stimulus lines and %0d expected lines", prefix, stim_lines, vector_lines));

      // Check that the files drive the lanes of the design and no other
      for (int n = 0; n < VECTOR_LANES; n++) begin
        driven = 0;
        for (int t = 0; t < stim_lines && !driven; t++) driven = (vector_stim[t][36*n + 35] === 1'b1);
        if (n < LANES && !driven)
          fail("sequence", $sformatf("%s.stim.hex never drives lane %0d, so it was made for fewer lanes", prefix, n));
        if (n >= LANES && driven)
          fail("sequence", $sformatf("%s.stim.hex drives lane %0d, which the design does not have", prefix, n));
      end
      if (LANES > VECTOR_LANES) note($sformatf("lanes %0d and up are past the width of the vector files and stay idle", VECTOR_LANES));

      // Apply the register writes, each mailbox GO ending DONE without ERROR
      for (int k = 0; k < cfg_lines; k++) begin
        if (cfg[k][43:32] == ADDRESS_MBOX_CMD && cfg[k][31]) begin
          ahb_queue[0] = request(1, ADDRESS_MBOX_CMD, cfg[k][31:0]);
          ahb_execute(1);
          checks_register++;
          if (ahb_result[0].error) fail("mailbox", "vector mailbox command got ERROR");
          mailbox_commands++;
          mailbox_wait(status);
          checks_mailbox++;
          if (!status[1] || status[2]) fail("mailbox", $sformatf("vector mailbox command ended with MBOX_STATUS 0x%08h", status));
          else if (cfg[k][16]) model[cfg[k][10:8]].sram_write(int'(cfg[k][7:0]), {shadow_wdata1, shadow_wdata0});
        end else begin
          reg_write(cfg[k][43:32], cfg[k][31:0]);
        end
      end
      apply_control('1);
      wait_fabric(200);

      // Drive the stimulus lines from the next falling edge on
      @(posedge clk_core);
      vector_index = 0;
      vector_active = 1;
      while (vector_index < vector_lines + 40) begin
        @(posedge clk_core);
        if (vector_index % 4000 == 0) $display("PROGRESS line %0d of %0d", vector_index, vector_lines);
      end
      vector_active = 0;
    endtask

    task test_workload();
      bit found;
      int cycles;
      real figure;
      real lane_figure;
      measure_on = 1;
      measure_lanes = (LANES < VECTOR_LANES) ? LANES : VECTOR_LANES;
      run_vectors("workload", found);
      if (!found) begin
        note("tests/cases/workload vectors absent: the run uses its own stimulus and the second reference is not checked");
        measure_lanes = LANES;
        standard_setup('1, 2);
        for (int n = 0; n < LANES; n++) begin
          carrier(n, 18.0 + 4 * n, (n - (LANES - 1) / 2.0) * 1.5e-5, 0.01 * n);
          queue_frames(n, 26, 600, 700);
        end
        cycles = 0;
        while (source[0].busy() && cycles < 40000) begin
          wait_core(1000);
          cycles += 1000;
          $display("PROGRESS cycle %0d, lane 0 frame %0d", core_cycle, source[0].frames_started);
        end
      end
      measure_on = 0;
      wait_core(40);
      figure = 1.0e9;
      for (int n = 0; n < measure_lanes; n++) begin
        lane_figure = measure_valid[n] * 1000.0 / (measure_stop_time - measure_start_time);
        if (lane_figure < figure) figure = lane_figure;
      end
      $display("PROGRESS steady window %0d cycles from %0.1f ns to %0.1f ns", measure_cycles, measure_start_time, measure_stop_time);
      $display("FIGURE lane_msym_per_s %0.1f", figure);
      checks_directed++;
      if (measure_cycles < 10000) fail("directed", $sformatf("steady window of %0d cycles is shorter than 10000", measure_cycles));
      if (figure < 999.0 / core_period)
        fail("directed", $sformatf("lane throughput %0.2f Msymbol/s is below one symbol per cycle", figure));
      for (int n = 0; n < LANES; n++) check_status(n);
    endtask

    // Vectors with bubbles, then bubbles carrying garbage and MODCOD tags
    task test_gaps();
      bit found;
      int cycles;
      frame_plan_t plan;
      run_vectors("gaps", found);
      if (found) begin
        for (int n = 0; n < LANES; n++) check_status(n);
        for (int n = 0; n < LANES; n++) write_control(n, 0);
        apply_control('1);
      end else begin
        note("tests/cases/gaps vectors absent: the run uses its own stimulus alone");
      end
      standard_setup('1, 2);
      for (int n = 0; n < LANES; n++) begin
        carrier(n, 20.0, ((LANES - 1) / 2.0 - n) * 1.0e-5, 0.02 * n);
        source[n].gap_mode = GAP_RANDOM;
        source[n].gap_percent = 10 + 8 * n;
        for (int f = 0; f < 6; f++) begin
          plan = learning_frame(600 + $urandom % 150, (n + 3 * (f % 2)) % 7, 5 + $urandom % 300, 200 + 50 * (f % 3));
          plan.tag_in_bubble = (f % 2 == 1);
          source[n].add_frame(plan);
        end
      end
      cycles = 0;
      while (source[LANES - 1].busy() && cycles < 60000) begin
        wait_core(2000);
        cycles += 2000;
        $display("PROGRESS cycle %0d, lane %0d frame %0d", core_cycle, LANES - 1, source[LANES - 1].frames_started);
      end
      stop_lanes('1);
      for (int n = 0; n < LANES; n++) check_status(n);
    endtask

    task test_constellations();
      frame_plan_t plan;
      for (int n = 0; n < LANES; n++) begin
        for (int s = 0; s < KIND_COUNT; s++) seed_slot(n, s, s);
      end
      $display("PROGRESS every slot seeded in every lane");
      write_standard_map();
      reg_write(slot_map_address(7), shapes[7].map_word(slot_modcod(7)));
      for (int n = 0; n < LANES; n++) write_control(n, control_word(1, 1 + n, 7 + n, n + 1, 0));
      apply_control('1);
      for (int n = 0; n < LANES; n++) begin
        carrier(n, 12.0 + 3 * n, 0.0, 0.005 * n);
        for (int f = 0; f < 8; f++) begin
          plan = learning_frame(620, (f + n) % KIND_COUNT, 30 + 40 * n, 180);
          plan.edge_every = 37 + n;
          source[n].add_frame(plan);
        end
      end
      while (source[0].busy()) begin
        wait_core(1000);
        $display("PROGRESS cycle %0d, lane 0 frame %0d", core_cycle, source[0].frames_started);
      end
      stop_lanes('1);
      for (int n = 0; n < LANES; n++) check_status(n);

      // Read the learned statistics of two slots back
      for (int n = 0; n < 2; n++) read_slot(n, 2 + n);
    endtask

    // Check loop 2. The first pilot (symbol 120) is 30 degrees off, and its correction of -341 output LSB
    // must reach symbol 124 at full rate and symbol 122 with a bubble after every symbol. The pilots between
    // stay at 45 degrees.
    task check_loop2(int lane, int reach);
      int base;
      int angle;
      int expected;
      checks_directed++;
      if (record_count[lane] < 140) begin
        fail("directed", $sformatf("lane %0d gave %0d outputs for the loop-2 frame", lane, record_count[lane]));
        return;
      end
      base = PILOT_ANGLE / 16;
      for (int k = 121; k <= 126; k++) begin
        angle = int'(record_angle[lane][k]);
        expected = (k < 120 + reach) ? base : base - 341;
        if (signed12(angle - expected) > 3 || signed12(angle - expected) < -3)
          fail("directed", $sformatf("lane %0d symbol %0d: dem_angle 0x%03h, expected about 0x%03h for a correction at symbol %0d",
                                     lane, k, angle, 12'(expected), 120 + reach));
        if (k == 120 + reach) break;
      end
    endtask

    // Mark the reachable angles and keep one input for each
    function void mark_reachable_angles();
      int q_low;
      int q_high;
      foreach (angle_reachable[a]) angle_reachable[a] = 0;
      for (int i = -1615; i <= 1615; i++) begin
        q_high = int'($floor($sqrt(real'(1615 * 1615 - i * i))));
        q_low = (i * i >= 1585 * 1585) ? 0 : int'($ceil($sqrt(real'(1585 * 1585 - i * i))));
        for (int q = q_low; q <= q_high; q++) begin
          mark_input(i, q);
          mark_input(i, -q);
        end
      end
      angles_marked = 1;
    endfunction

    function void mark_input(int i, int q);
      bit [15:0] radius;
      bit [15:0] theta;
      cordic(12'(i), 12'(q), radius, theta);
      if (!angle_reachable[theta]) begin
        angle_reachable[theta] = 1;
        angle_i[theta] = 12'(i);
        angle_q[theta] = 12'(q);
      end
    endfunction

    function bit [15:0] nearest_angle(bit [15:0] target);
      int distance;
      distance = 0;
      while (distance < 256 && !angle_reachable[16'(int'(target) + distance)] && !angle_reachable[16'(int'(target) - distance)])
        distance++;
      if (angle_reachable[16'(int'(target) + distance)]) return 16'(int'(target) + distance);
      return 16'(int'(target) - distance);
    endfunction

    // Twice the angle of the boundary below an entry of the outer ring, below entry 16 the closing one
    function int boundary_sum(cpr_lane_model lane_model, int entry);
      if (entry == 16) return lane_model.table_angle[31] + lane_model.table_angle[16] - 65536;
      return lane_model.table_angle[entry - 1] + lane_model.table_angle[entry];
    endfunction

    // Class of a probe by the boundary parity and the anchor's pending step: 0 on the boundary with the
    // step rounded down, 1 half an LSB below it with the entry moving up, 2 on it with the step rounded up
    // and the entry moving down, 3 half an LSB below it with the step rounded up. Other pairs have none.
    function int probe_class(int sum, int step, bit round_bit);
      if ((sum & 1) == 0) begin
        if (!round_bit) return 0;
        if (step < 0) return 2;
        return -1;
      end
      if (step > 0) return 1;
      if (round_bit) return 3;
      return -1;
    endfunction

    // Plan a frame in slot 4 whose data symbols start with anchor and probe pairs. A copy of the reference
    // runs ahead to give the phase and the table that each planned symbol meets at stage D. Each pair
    // prefers one boundary, anchor side and class, and falls back to any boundary that gives the class
    // with a probe angle the converter reaches exactly.
    function void plan_probe_frame(int lane);
      cpr_symbol_source generator;
      cpr_lane_model ahead;
      lane_input_t inputs [$];
      frame_plan_t plan;
      int learn_shift;
      int position;
      int pair;
      int wanted;
      int entry;
      int boundary;
      int sum;
      int error;
      int step;
      int winner;
      int ring;
      int found;
      int fallback;
      int candidate;
      int pair_boundary [PROBE_PAIRS];
      int pair_class [PROBE_PAIRS];
      bit [15:0] phase;
      bit [15:0] anchor_angle;
      bit [15:0] probe_angle;
      bit [15:0] radius;
      bit [15:0] theta;

      if (!angles_marked) mark_reachable_angles();

      // Draw the frame as the source sends it, without noise
      generator = new(lane);
      plan = cpr_symbol_source::default_plan(PROBE_FRAME_LENGTH, 4, slot_modcod(4));
      plan.pilot_first = HEADER_LENGTH;
      generator.add_frame(plan);
      for (int t = 0; t < PROBE_FRAME_LENGTH; t++) inputs.push_back(generator.next());

      ahead = new model[lane];
      learn_shift = ahead.learn + 4;
      for (int t = 0; t < PROBE_FRAME_LENGTH + 40; t++) begin
        phase = ahead.phi[23:8];
        ahead.step((t < PROBE_FRAME_LENGTH) ? inputs[t] : '0);
        position = ahead.stage_d.count - PROBE_START;
        if (!ahead.stage_d.valid || position < 0 || position >= 2 * PROBE_PAIRS) continue;
        pair = position / 2;

        // Place the anchor, trying boundaries from the preferred one on, both sides and every offset
        if (position % 2 == 0) begin
          wanted = (pair / 32) % 4;
          found = -1;
          fallback = -1;
          for (candidate = 0; candidate < 256 && found < 0; candidate++) begin
            boundary = 16 + (pair + candidate / 16) % 16;
            entry = (((pair / 16) + candidate / 8) % 2 == 0) ? boundary : ((boundary == 16) ? 31 : boundary - 1);
            anchor_angle = nearest_angle(16'(ahead.table_angle[entry] + PROBE_OFFSET[(pair + candidate) % 8] + int'(phase)));
            cordic(angle_i[anchor_angle], angle_q[anchor_angle], radius, theta);
            ahead.decide(int'(radius), int'(16'(theta - phase)), ahead.stage_d.map, -1, 0, -1, 16'd0, winner, ring);
            if (winner != entry) continue;
            error = signed16(int'(theta) - int'(phase) - ahead.table_angle[entry]);
            step = ahead.angle_learn ? rounded_shift(error, learn_shift) : 0;
            sum = boundary_sum(ahead, boundary) + step;
            probe_angle = 16'((sum >>> 1) + int'(ahead.phi[23:8]));
            if (!angle_reachable[probe_angle]) continue;
            if (fallback < 0) fallback = candidate;
            if (probe_class(sum, step, 1'((error >>> (learn_shift - 1)) & 1)) == wanted) found = candidate;
          end
          if (found < 0) found = (fallback < 0) ? 0 : fallback;

          // Repeat the chosen candidate's arithmetic and patch the anchor into the frame and the copy
          boundary = 16 + (pair + found / 16) % 16;
          entry = (((pair / 16) + found / 8) % 2 == 0) ? boundary : ((boundary == 16) ? 31 : boundary - 1);
          anchor_angle = nearest_angle(16'(ahead.table_angle[entry] + PROBE_OFFSET[(pair + found) % 8] + int'(phase)));
          error = signed16(int'(anchor_angle) - int'(phase) - ahead.table_angle[entry]);
          step = ahead.angle_learn ? rounded_shift(error, learn_shift) : 0;
          pair_boundary[pair] = boundary;
          pair_class[pair] = probe_class(boundary_sum(ahead, boundary) + step, step, 1'((error >>> (learn_shift - 1)) & 1));
          patch_symbol(ahead, inputs, anchor_angle, phase);
        end else begin
          // Put the probe on the boundary as the anchor's update left it
          boundary = pair_boundary[pair];
          probe_angle = 16'((boundary_sum(ahead, boundary) >>> 1) + int'(phase));
          probes_planned++;
          if (angle_reachable[probe_angle]) begin
            probes_exact++;
            if (pair_class[pair] >= 0) probes_class[pair_class[pair]]++;
          end
          patch_symbol(ahead, inputs, nearest_angle(probe_angle), phase);
        end
      end
      planned_phi[lane] = ahead.phi;
      planned_acc[lane] = ahead.acc;
      foreach (planned_angle[lane][k]) planned_angle[lane][k] = ahead.table_angle[k];
      source[lane].play(inputs);
    endfunction

    // Replace the symbol at stage D of the copy, and in the frame, by the input that gives an angle
    function void patch_symbol(cpr_lane_model ahead, ref lane_input_t inputs [$], input bit [15:0] angle, input bit [15:0] phase);
      bit [15:0] radius;
      bit [15:0] theta;
      cordic(angle_i[angle], angle_q[angle], radius, theta);
      ahead.stage_d.radius = radius;
      ahead.stage_d.theta = theta;
      ahead.stage_d.theta_c = theta - phase;
      inputs[ahead.stage_d.count].i = angle_i[angle];
      inputs[ahead.stage_d.count].q = angle_q[angle];
    endfunction

    // Seed slot 4 with the outer ring's angles moved by up to 300 LSB each, so that the boundaries leave
    // the 4096 LSB grid of the seeds
    task seed_probe_slot(int lane);
      bit [63:0] word;
      for (int k = 0; k < 32; k++) begin
        word = shapes[4].seed_word(k, label_offset(lane, 4));
        if (k >= 16) word[33:16] = word[33:16] + 18'($urandom_range(600)) - 18'd300;
        mailbox_write(lane, 32 * 4 + k, word);
      end
    endtask

    // Run one probe frame in every lane, reseeded and with the LEARN of the pass
    task run_probe_frames(int pass);
      for (int n = 0; n < LANES; n++) write_control(n, 0);
      apply_control('1);
      for (int n = 0; n < LANES; n++) seed_probe_slot(n);
      for (int n = 0; n < LANES; n++) write_control(n, control_word(1, 6, 13, probe_learn(n, pass), 0));
      apply_control('1);
      for (int n = 0; n < LANES; n++) plan_probe_frame(n);
      while (sources_busy(ALL_LANES)) wait_core(200);
      stop_lanes('1);
      check_probe_plan();
    endtask

    // Check that every reference lane ended as its plan did
    task check_probe_plan();
      bit same;
      for (int n = 0; n < LANES; n++) begin
        same = (model[n].phi == planned_phi[n]) && (model[n].acc == planned_acc[n]);
        foreach (planned_angle[n][k]) if (model[n].table_angle[k] != planned_angle[n][k]) same = 0;
        checks_directed++;
        if (!same) fail("directed", $sformatf("lane %0d did not end its probe frame as planned", n));
      end
    endtask

    task test_loops();
      frame_plan_t plan;
      int point_changed;
      int stale_decisions;
      for (int n = 2; n < LANES; n++) seed_slot(n, loop_kind(n), loop_kind(n));
      write_standard_map();
      for (int n = 0; n < LANES; n++) write_control(n, loop_control(n));
      apply_control('1);

      // Run loop 2 on coasting frames, so that only the pilots move the phase
      for (int n = 0; n < 2; n++) begin
        carrier(n, 0.0, 0.0, 0.0);
        plan = cpr_symbol_source::default_plan(700, 0, 8'hEE);
        plan.pilot_first = 120;
        plan.pilot_length = 40;
        plan.kick_index = 120;
        plan.kick_degrees = 30.0;
        source[n].add_frame(plan);
        record_count[n] = 0;
        record_on[n] = 1;
      end
      source[1].gap_mode = GAP_ALTERNATE;

      // Learn fast on the densest constellations, with the update gate in the last lane. A single learning
      // lane takes five frames to reach the loop-1 count checked below.
      for (int n = 2; n < LANES; n++) begin
        carrier(n, 40.0, 2.0e-5, 0.0);
        for (int f = 0; f < ((LANES > 3) ? 3 : 5); f++) begin
          plan = learning_frame(900, loop_kind(n), 10, 150);
          plan.uniform = (f != 1);
          source[n].add_frame(plan);
        end
      end
      while (source[0].busy() || source[1].busy() || source[2].busy()) wait_core(500);
      wait_core(600);
      stop_lanes('1);
      check_loop2(0, 4);
      check_loop2(1, 2);
      record_on[0] = 0;
      record_on[1] = 0;
      for (int n = 0; n < LANES; n++) check_status(n);

      // Require decisions that the table before the last update would have got wrong
      point_changed = 0;
      stale_decisions = 0;
      for (int n = 2; n < LANES; n++) begin
        point_changed += model[n].loop1_point_changed;
        stale_decisions += model[n].loop1_sensitive;
      end
      checks_directed++;
      if (point_changed == 0 || stale_decisions < 50)
        fail("directed", $sformatf("only %0d decisions and %0d points depended on the update of the symbol before",
                                   stale_decisions, point_changed));

      // Probe the boundaries through the pending write in every lane, in two passes
      run_probe_frames(0);
      run_probe_frames(1);
      $display("PROGRESS boundary probes: %0d planned, %0d exact, classes %0d %0d %0d %0d", probes_planned, probes_exact,
               probes_class[0], probes_class[1], probes_class[2], probes_class[3]);
      checks_directed++;
      if (probes_exact * 10 < probes_planned * 9 || probes_class[0] == 0 || probes_class[1] == 0 || probes_class[2] == 0
          || probes_class[3] == 0)
        fail("directed", "too few boundary probes were exact or of each class");
    endtask

    // Core reset in mid-traffic, an AHB access on the first clk_fabric cycle after it, resend and statistics
    task test_core_reset();
      bit [31:0] value;
      standard_setup('1, 2);
      for (int n = 0; n < LANES; n++) begin
        carrier(n, 20.0, 1.0e-5, 0.0);
        for (int f = 0; f < 4; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, (n + 3 * (f % 2)) % 7, 40, 250));
      end
      wait_core(3 * FRAME_LENGTH + 200);
      wait_mid_frame('1, FRAME_LENGTH);
      $display("PROGRESS core reset asserted at cycle %0d", core_cycle);
      pulse_core_reset(core_period * 0.37);

      // Check the register block while the core is in reset
      wait_fabric(4);
      expect_read(ADDRESS_CORE, 32'h1, 32'hFFFF_FFFF, "CORE.IN_RESET during core reset");
      expect_error(1, ADDRESS_MBOX_CMD, 32'h8000_0000, 3'd2, "MBOX_CMD write during core reset");
      expect_error(0, status_address(2), 0, 3'd2, "STATUS read during core reset");
      expect_error(0, frames_address(LANES - 1), 0, 3'd2, "FRAMES read during core reset");
      write_control(LANES - 1, control_word(1, 5, 11, 3, 0));
      write_control(LANES - 1, control_word(1, 6, 12, 4, 0));
      expect_read(ctrl_address(LANES - 1), control_word(1, 6, 12, 4, 0), CTRL_MASK, "CTRL written during core reset");
      expect_read(ADDRESS_MBOX_STATUS, 32'h2, 32'h7, "MBOX_STATUS after the refused command");

      // Release between clk_fabric edges, with a CTRL write on the next edge and an ID read on the one after
      @(negedge clk_fabric);
      ahb_queue[0] = request(1, ctrl_address(0), control_word(1, 1, 10, 2, 0));
      ahb_queue[1] = request(0, ADDRESS_ID, 0);
      fork
        begin
          #(fabric_period * 0.3);
          rst_core_n = 1'b1;
          $display("PROGRESS core reset released at %0.3f ns", $realtime);
        end
      join_none
      ahb_execute(2, 1);
      checks_register += 2;
      if (ahb_result[0].error) fail("register", "CTRL write on the first cycle after the core reset got ERROR");
      else shadow_write(ctrl_address(0), control_word(1, 1, 10, 2, 0));
      if (ahb_result[1].error || ahb_result[1].rdata != ID_VALUE) fail("register", "ID read on the second cycle after the core reset");

      // Send event-free symbols until the lanes have certainly taken their control again
      wait_core(2);
      for (int n = 0; n < LANES; n++) source[n].mode = SOURCE_PLAIN;
      value = 1;
      for (int k = 0; k < 40 && value[0]; k++) reg_read(ADDRESS_CORE, value);
      checks_register++;
      if (value[0]) fail("register", "CORE.IN_RESET stays set after the core reset");
      apply_control('1);
      wait_core(30);

      // Read one slot of every lane back while the lanes see no frames
      for (int n = 0; n < LANES; n++) read_slot(n, n);
      $display("PROGRESS statistics read back after the core reset");
      for (int n = 0; n < LANES; n++) begin
        source[n].stop();
        for (int f = 0; f < 4; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, (n + 3 * (f % 2)) % 7, 60, 230));
      end
      wait_write_back(0);
      wait_mid_frame('1, FRAME_LENGTH);
      pause_lanes(1);
      for (int n = 0; n < LANES; n++) check_status(n);
      pause_lanes(0);

      // Cut the next write-back of every lane short with a core reset 14 cycles into it
      wait_write_back(0);
      wait_core(14);
      pulse_core_reset(core_period * 0.37);
      $display("PROGRESS core reset 14 cycles after a frame start reached stage C");
      recover_core_reset('1);
      for (int n = 0; n < LANES; n++) check_cut_write_back(n);
      for (int n = 0; n < LANES; n++) check_status(n);

      // Reset once more in mid-frame and clear every ENABLE while the core is in reset, so that the lanes
      // stay off after the resend and their STATUS shows what the reset alone cleared
      for (int n = 0; n < LANES; n++) begin
        for (int f = 0; f < 2; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, (n + 3 * (f % 2)) % 7, 60, 230));
      end
      wait_core(FRAME_LENGTH);
      wait_mid_frame('1, FRAME_LENGTH);
      pulse_core_reset(core_period * 0.37);
      wait_fabric(4);
      for (int n = 0; n < LANES; n++) write_control(n, running_control(n) & ~32'h1);
      recover_core_reset('1);
      $display("PROGRESS lanes left disabled by a core reset at cycle %0d", core_cycle);
      for (int n = 0; n < LANES; n++) check_status(n);
    endtask

    // Read back a slot whose write-back a core reset cut short: every word is the old or the new one
    task check_cut_write_back(int lane);
      bit [31:0] status;
      bit [63:0] word;
      int slot;
      int address;
      int landed;
      slot = model[lane].write_back_slot;
      landed = 0;
      for (int k = 0; k < 32; k++) begin
        address = 32 * slot + k;
        mailbox_start(lane, address, 0, 0);
        mailbox_wait(status);
        ahb_queue[0] = request(0, ADDRESS_MBOX_RDATA0, 0);
        ahb_queue[1] = request(0, ADDRESS_MBOX_RDATA1, 0);
        ahb_execute(2);
        word = {ahb_result[1].rdata, ahb_result[0].rdata};
        checks_mailbox++;
        if (((word ^ model[lane].stat_word[address]) & model[lane].stat_known[address]) == 0) begin
          landed++;
        end else if (((word ^ model[lane].previous_word[k]) & model[lane].previous_known[k]) == 0) begin
          model[lane].stat_word[address] = model[lane].previous_word[k];
          model[lane].stat_known[address] = model[lane].previous_known[k];
        end else begin
          fail("mailbox", $sformatf("lane %0d word %0d reads 0x%016h after a write-back cut short, neither old 0x%016h nor new 0x%016h",
                                    lane, address, word, model[lane].previous_word[k], model[lane].stat_word[address]));
        end
      end
      $display("PROGRESS lane %0d kept %0d written-back words of slot %0d", lane, landed, slot);
    endtask

    // Write back what the lanes hold
    task restore_registers();
      for (int n = 0; n < LANES; n++) write_control(n, running_control(n));
      for (int s = 0; s < 8; s++) reg_write(slot_map_address(s), control_map[s]);
    endtask

    task fabric_reset_pulse(real delay);
      #(delay);
      ahb_hresetn = 1'b0;
      shadow_reset();
      repeat (3) begin
        @(negedge clk_fabric);
        checks_protocol++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("protocol", "HREADYOUT low or HRESP high while ahb_hresetn is low");
      end
    endtask

    // Fabric reset in mid-traffic, with writes on the first and second cycles after it read back
    task test_fabric_reset();
      bit [31:0] kept_control;
      standard_setup(RUNNING_LANES, 2);
      write_control(SPARE_LANE, control_word(1, 3, 9, 2, 0));
      apply_control(SPARE_LANES);
      for (int n = 0; n < LANES - 1; n++) begin
        carrier(n, 20.0, -1.0e-5, 0.1);
        for (int f = 0; f < 5; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, (n + 3 * (f % 2)) % 7, 40, 250));
      end
      wait_core(2 * FRAME_LENGTH);
      wait_mid_frame(RUNNING_LANES, FRAME_LENGTH);

      // Reset, then write CTRL and MBOX_WDATA1 in the first two cycles
      kept_control = control_word(1, 7, 13, 5, 0);
      fabric_reset_pulse(fabric_period * 0.41);
      ahb_queue[0] = request(1, ctrl_address(SPARE_LANE), kept_control);
      ahb_queue[1] = request(1, ADDRESS_MBOX_WDATA1, 32'hA5C3_0F96);
      ahb_hresetn = 1'b1;
      ahb_execute(2, 1);
      $display("PROGRESS fabric reset released");
      checks_register += 2;
      if (ahb_result[0].error || ahb_result[1].error) fail("register", "write on the first cycles after the fabric reset got ERROR");
      shadow_write(ctrl_address(SPARE_LANE), kept_control);
      shadow_write(ADDRESS_MBOX_WDATA1, 32'hA5C3_0F96);
      expect_read(ctrl_address(SPARE_LANE), kept_control, CTRL_MASK, "CTRL of the spare lane written on the first cycle after the fabric reset");
      expect_read(ADDRESS_MBOX_WDATA1, 32'hA5C3_0F96, '1, "MBOX_WDATA1 written on the second cycle after the fabric reset");

      // Check that every other register is back at its reset value
      for (int n = 0; n < LANES - 1; n++) expect_read(ctrl_address(n), 0, '1, "CTRL after the fabric reset");
      for (int s = 0; s < 8; s++) expect_read(slot_map_address(s), 0, '1, "SLOT_MAP after the fabric reset");
      expect_read(ADDRESS_MBOX_CMD, 0, '1, "MBOX_CMD after the fabric reset");
      expect_read(ADDRESS_MBOX_WDATA0, 0, '1, "MBOX_WDATA0 after the fabric reset");
      expect_read(ADDRESS_MBOX_STATUS, 0, '1, "MBOX_STATUS after the fabric reset");
      expect_read(ADDRESS_CORE, 0, '1, "CORE after the fabric reset");

      // Run the lanes on what they hold through a frame boundary
      wait_core(FRAME_LENGTH + 100);
      mailbox_read(1, 32 * 1 + 5);
      mailbox_read(LANES - 2, 32 * (LANES - 2) + 17);
      wait_mid_frame(RUNNING_LANES, FRAME_LENGTH);

      // Pause the traffic, restore the registers the lanes hold and carry on
      pause_lanes(1);
      restore_registers();
      apply_control('1);
      pause_lanes(0);
      carrier(SPARE_LANE, 15.0, 0.0, 0.0);
      source[SPARE_LANE].add_frame(learning_frame(FRAME_LENGTH, SPARE_LANE % 7, 30, 200));
      source[SPARE_LANE].add_frame(learning_frame(FRAME_LENGTH, (SPARE_LANE + 3) % 7, 30, 200));
      while (source[0].busy() || source[SPARE_LANE].busy()) wait_core(500);
      stop_lanes('1);
      for (int n = 0; n < LANES; n++) check_status(n);
    endtask

    // Disable lane 2 mid-frame at full rate, use the mailbox while it is off, enable it again
    task test_disable();
      bit [31:0] running;
      standard_setup('1, 2);
      for (int n = 0; n < LANES; n++) begin
        carrier(n, 20.0, 1.0e-5, 0.0);
        for (int f = 0; f < 6; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, (n + 3 * (f % 2)) % 7, 40, 250));
      end
      wait_core(2 * FRAME_LENGTH + 300);
      wait_mid_frame(lane_mask(2), FRAME_LENGTH);
      running = running_control(2);
      disable_optional[2] = 0;
      disable_seen[2] = 0;
      disable_deadline[2] = core_cycle + 4 * CONTROL_SETTLE;
      disable_watch[2] = 1;
      write_control(2, running & ~32'h1);
      wait_fabric(2 * CONTROL_SETTLE + 4);
      checks_directed++;
      if (!disable_seen[2]) fail("directed", "lane 2 did not stop after ENABLE was cleared");

      // Use the mailbox while the lane is off and its inputs still arrive
      mailbox_read(2, 32 * 2 + 3);
      mailbox_read(2, 32 * 5 + 30);
      seed_slot(2, 4, 4);
      mailbox_read(2, 32 * 4 + 7);
      mailbox_write(1, 32 * 3 + 1, 64'h0123_4567_89AB_CDEF);
      wait_core(300);

      // Enable again with idle inputs and a new frame in the freshly seeded slot
      source[2].stop();
      wait_core(24);
      write_control(2, running);
      apply_control(lane_mask(2));
      source[2].add_frame(learning_frame(FRAME_LENGTH, 4, 40, 250));
      source[2].add_frame(learning_frame(FRAME_LENGTH, 2, 40, 250));
      source[2].add_frame(learning_frame(FRAME_LENGTH, 4, 40, 250));
      while (source[2].busy()) wait_core(500);
      stop_lanes('1);
      check_status(2);
      read_slot(2, 4);
    endtask

    // Wait for the next frame start of a lane to reach stage C with a write-back
    task wait_write_back(int lane);
      int boundary;
      int guard;
      boundary = model[lane].frame_start_c_edge;
      guard = 0;
      while ((model[lane].frame_start_c_edge == boundary || !model[lane].last_write_back) && guard < 4 * FRAME_LENGTH) begin
        @(posedge clk_core);
        guard++;
      end
      if (guard >= 4 * FRAME_LENGTH) fail("sequence", $sformatf("no write-back on lane %0d", lane));
    endtask

    // Mailbox rules: enabled lane, disabled lane, read during the frame boundary, errors
    task test_mailbox();
      bit [31:0] status;
      int slot;
      standard_setup(ALL_LANES & ~lane_mask(1), 2);
      for (int n = 0; n < LANES; n++) begin
        if (n == 1) continue;
        carrier(n, 20.0, 0.0, 0.0);
        for (int f = 0; f < 12; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, (n + 3 * (f % 2)) % 7, 40, 250));
      end

      // Seed an enabled lane, which is refused
      mailbox_write(0, 32 * 6 + 2, 64'h0000_1111_2222_3333);
      mailbox_read(0, 32 * 6 + 2);

      // Seed slot 6 of the disabled lane 1, then learn in it over three frames
      seed_slot(1, 6, 6);
      mailbox_read(1, 32 * 6 + 2);
      write_control(1, control_word(1, 3, 10, 1, 0));
      apply_control(lane_mask(1));
      carrier(1, 15.0, 0.0, 0.0);
      for (int f = 0; f < 3; f++) source[1].add_frame(learning_frame(FRAME_LENGTH, 6, 40, 250));

      // Read while the write-back runs, which returns the written-back word
      for (int k = 0; k < 3; k++) begin
        wait_write_back(0);
        slot = model[0].write_back_slot;
        mailbox_read(0, 32 * slot + 4 + k);
      end

      // Read the slot back two frame boundaries after the seed
      for (int guard = 0; guard < 100 && model[1].write_backs < 2; guard++) wait_core(100);
      wait_mid_frame(lane_mask(1), FRAME_LENGTH);
      read_slot(1, 6);

      // Check that refused commands change nothing, with a read held up by a frame boundary to keep BUSY set
      wait_write_back(LANES - 1);
      mailbox_start(LANES - 1, 32 * 3 + 2, 0, 0);
      ahb_queue[0] = request(1, ADDRESS_MBOX_WDATA0, 32'hDEAD_0001);
      ahb_queue[1] = request(1, ADDRESS_MBOX_CMD, 32'h8001_0000 | (32'(LANES - 1) << 8));
      ahb_queue[2] = request(1, ADDRESS_MBOX_WDATA1, 32'hDEAD_0002);
      ahb_execute(3);
      checks_protocol++;
      if (!ahb_result[0].error || !ahb_result[1].error || !ahb_result[2].error)
        fail("protocol", "writes to the mailbox while BUSY were not refused");
      mailbox_wait(status);
      expect_read(ADDRESS_MBOX_CMD, shadow_cmd, '1, "MBOX_CMD after refused writes");
      expect_read(ADDRESS_MBOX_WDATA0, shadow_wdata0, '1, "MBOX_WDATA0 after a refused write");
      expect_read(ADDRESS_MBOX_WDATA1, shadow_wdata1, '1, "MBOX_WDATA1 after a refused write");
      expect_error(1, ADDRESS_MBOX_CMD, 32'h8000_0000 | (32'(LANES) << 8), 3'd2, "MBOX_CMD with LANE equal to LANES");
      expect_error(1, ADDRESS_MBOX_CMD, 32'h8001_0700, 3'd2, "MBOX_CMD with LANE 7");
      expect_error(1, ADDRESS_MBOX_CMD, 32'h0001_0000 | (32'(LANES) << 8), 3'd2, "MBOX_CMD without GO and with LANE equal to LANES");
      expect_read(ADDRESS_MBOX_CMD, shadow_cmd, '1, "MBOX_CMD after a refused command");
      expect_read(ADDRESS_MBOX_STATUS, 32'h2, '1, "MBOX_STATUS after a refused command");

      // Check that a write leaves the read data alone
      mailbox_read(LANES - 1, 32 * (LANES - 1) + 8);
      mailbox_write(1, 32 * 7 + 8, 64'h0055_AA55_AA55_AA55);
      expect_read(ADDRESS_MBOX_RDATA0, shadow_rdata0, '1, "MBOX_RDATA0 after a write command");
      expect_read(ADDRESS_MBOX_RDATA1, shadow_rdata1, '1, "MBOX_RDATA1 after a write command");
      stop_lanes('1);
      for (int n = 0; n < LANES; n++) check_status(n);
      read_slot(1, 6);
    endtask

    // MODCOD tags (late, unmapped, invalid slot, duplicate, in a bubble, with the frame start), the event queue overflow,
    // a frame start during the write-back and the status snapshot edges
    task test_tags();
      frame_plan_t plan;
      standard_setup('0, 2);
      seed_slot(1, 3, 3);
      reg_write(slot_map_address(7), shapes[0].map_word(slot_modcod(7)) & ~32'h100);
      reg_write(slot_map_address(6), shapes[6].map_word(slot_modcod(3)));
      for (int n = 0; n < LANES; n++) write_control(n, control_word(1, 2 + n % 4, 8 + n % 5, n % 8, 0));
      apply_control('1);
      for (int n = 0; n < LANES; n++) carrier(n, 18.0, 0.0, 0.0);

      // Lane 0: on time, late, with the frame start, two tags, pilots from the first symbol
      plan = learning_frame(900, 0, 30, 250);
      source[0].add_frame(plan);
      plan.tag_offset = 560;
      source[0].add_frame(plan);
      plan.tag_offset = 0;
      source[0].add_frame(plan);
      plan.tag_offset = 10;
      plan.modcod = 8'hF0;
      plan.modcod2 = slot_modcod(3);
      plan.tag2_offset = 200;
      plan.kind = 3;
      source[0].add_frame(plan);
      plan = learning_frame(900, 3, 30, 0);
      plan.pilot_from_start = 110;
      source[0].add_frame(plan);

      // Lane 1: unmapped, slot not valid, MODCOD of slot 3 also in slot 6, no tag at all
      plan = learning_frame(700, 1, 30, 250);
      plan.modcod = 8'h03;
      source[1].add_frame(plan);
      plan.modcod = slot_modcod(7);
      source[1].add_frame(plan);
      plan = learning_frame(700, 3, 30, 250);
      source[1].add_frame(plan);
      plan.tag_offset = -1;
      source[1].add_frame(plan);
      source[1].add_frame(learning_frame(700, 1, 30, 250));

      // Lane 1: a malformed learning frame of 50 symbols in slot 4, then an untagged one of 120 that starts
      // while the write-back of slot 1 and the load of slot 4 still run. The slot 4 tag comes 150 symbols
      // into the frame after them, because every frame start entering the delay clears the held tag.
      plan = learning_frame(50, 4, -1, 0);
      source[1].add_frame(plan);
      plan = learning_frame(120, 1, -1, 0);
      source[1].add_frame(plan);
      plan = learning_frame(700, 4, 150, 0);
      source[1].add_frame(plan);

      // Overflow the event queue of lane 2 with pilot toggles, then send ordinary frames
      plan = learning_frame(900, 2, 30, 0);
      plan.toggle_from = 300;
      plan.toggle_count = 12;
      source[2].add_frame(plan);
      for (int f = 0; f < 3; f++) source[2].add_frame(learning_frame(700, (f % 2 == 1) ? 5 : 2, 30, 250));

      // Send tags in bubbles on lanes 3 and up, or on lane 2 after its own frames when there are only three lanes
      for (int n = (LANES > 3) ? 3 : 2; n < LANES; n++) begin
        source[n].gap_mode = GAP_RANDOM;
        source[n].gap_percent = 25;
        for (int f = 0; f < 4; f++) begin
          plan = learning_frame(650, (n + 3 * (f % 2)) % 7, 40 + 20 * f, 250);
          plan.tag_in_bubble = 1;
          source[n].add_frame(plan);
        end
      end
      while (sources_busy(ALL_LANES)) wait_core(500);
      stop_lanes('1);
      for (int n = 0; n < LANES; n++) check_status(n);
      checks_directed++;
      if (!model[2].overflow) fail("directed", "the pilot toggles did not overflow the event queue of lane 2");

      // Check that the frame start held off during the sequence left the written-back slot 1 alone. The
      // table after the malformed frame is undefined, so slot 4 is not judged.
      checks_directed++;
      if (model[1].frames_refused != 1)
        fail("directed", $sformatf("lane 1 met %0d frame starts during a write-back or load, 1 expected", model[1].frames_refused));
      read_slot(1, 1);
      $display("PROGRESS lane 1: slot 1 read back after a frame start during its write-back");

      // Poll every lane's snapshot through alternating learning and coasting frames
      for (int n = 0; n < LANES; n++) poll_snapshots(n);

      // Watch each lane's snapshot edges while a carrier offset keeps its frequency estimate moving
      for (int n = 0; n < LANES; n++) begin
        carrier(n, 18.0, 1.0e-5, 0.0);
        for (int f = 0; f < 7; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, (n + 3 * (f % 2)) % 7, 40, 250));
      end
      wait_core(600);
      for (int n = 0; n < LANES; n++) watch_snapshot_edges(n, 500);
      while (sources_busy(ALL_LANES)) wait_core(500);
      stop_lanes('1);
    endtask

    // Read STATUS of a lane in every clk_fabric cycle while it runs, and check that the value changes only
    // after an edge where the handshake reference has the register block take a snapshot
    task watch_snapshot_edges(int lane, int cycles);
      bit [31:0] value;
      bit [31:0] previous;
      int edges;
      int previous_edges;
      int changes;
      int taken;
      changes = 0;
      taken = 0;
      previous = 0;
      previous_edges = 0;
      if (fabric_period != 2.0 * core_period) begin
        fail("directed", $sformatf("snapshot edges of lane %0d need clk_fabric at twice the clk_core period", lane));
        return;
      end
      @(negedge clk_fabric);
      ahb_queue[0] = request(0, status_address(lane), 0);
      drive_address(0);
      for (int k = 1; k <= cycles; k++) begin
        @(negedge clk_fabric);
        value = ahb_hrdata;
        edges = snapshot_edges[lane];
        checks_protocol++;
        if (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0) fail("protocol", $sformatf("STATUS[%0d] read waited or got ERROR", lane));
        if (k < cycles) drive_address(0);
        else drive_address(-1);
        if (k > 1) begin
          checks_status++;
          if (edges != previous_edges) taken++;
          if (value != previous) changes++;
          if (value != previous && edges == previous_edges)
            fail("status", $sformatf("STATUS[%0d] changed from 0x%08h to 0x%08h at a clk_fabric edge without a snapshot", lane, previous, value));
        end
        previous = value;
        previous_edges = edges;
      end
      $display("PROGRESS lane %0d: STATUS changed %0d times at %0d snapshot edges in %0d clk_fabric cycles", lane, changes, taken, cycles);
      checks_directed++;
      if (changes < 8) fail("directed", $sformatf("STATUS[%0d] changed only %0d times, too few to check the snapshot edges", lane, changes));
    endtask

    // Read FRAMES and STATUS of a lane alternately, back to back. Flags and counters come from one
    // snapshot, so a STATUS read between two equal FRAMES reads must show the frame state that went with
    // those counters. Frame lengths and batch starts vary, because the status handshake would otherwise
    // meet each frame start at the same phase.
    task poll_snapshots(int lane);
      frame_plan_t plan;
      bit [6:0] flags_at [bit [31:0]];
      bit [31:0] frames_before;
      bit [31:0] frames_after;
      int compared;
      carrier(lane, 18.0, 0.0, 0.0);
      for (int f = 0; f < 16; f++) begin
        plan = learning_frame(200 + $urandom % 40, lane % 7, 30, 0);
        if (f % 2 == 1) plan.modcod = 8'h03;
        source[lane].add_frame(plan);
      end
      compared = 0;
      while (source[lane].busy()) begin
        flags_at[model[lane].frames_word()] = model[lane].status_word()[6:0] & 7'h73;

        // Start each batch at a random clk_fabric phase of the status handshake
        wait_fabric($urandom % 3);
        for (int k = 0; k < 15; k++) ahb_queue[k] = request(0, (k % 2 == 0) ? frames_address(lane) : status_address(lane), 0);
        ahb_execute(15);
        for (int k = 1; k < 15; k += 2) begin
          frames_before = ahb_result[k - 1].rdata;
          frames_after = ahb_result[k + 1].rdata;
          if (ahb_result[k - 1].error || ahb_result[k].error || ahb_result[k + 1].error)
            fail("status", $sformatf("STATUS or FRAMES read of lane %0d got ERROR", lane));
          if (frames_before != frames_after || !flags_at.exists(frames_before)) continue;
          compared++;
          checks_status++;
          if ((ahb_result[k].rdata[6:0] & 7'h73) != flags_at[frames_before])
            fail("status", $sformatf("STATUS[%0d] reads 0x%08h between FRAMES reads of 0x%08h, whose frame had flags 0x%02h",
                                     lane, ahb_result[k].rdata, frames_before, flags_at[frames_before]));
        end
      end
      stop_lanes(lane_mask(lane));
      $display("PROGRESS lane %0d: %0d STATUS reads checked against the FRAMES around them", lane, compared);
    endtask

    // AHB-Lite slave rules
    task test_ahb();
      ahb_response_t result;
      bit [31:0] value;
      expect_read(ADDRESS_ID, ID_VALUE, '1, "ID");
      expect_read(ADDRESS_CORE, 0, '1, "CORE");
      expect_read(ADDRESS_MBOX_STATUS, 0, '1, "MBOX_STATUS after reset");

      // Refuse unmapped, unaligned and wrong-size transfers
      expect_error(0, 12'h008, 0, 3'd2, "unmapped read");
      expect_error(1, 12'h00C, 32'h1, 3'd2, "unmapped write");
      expect_error(0, 12'h028, 0, 3'd2, "unmapped read");
      expect_error(0, 12'h060, 0, 3'd2, "unmapped read");
      expect_error(1, 12'h10C, 32'h1, 3'd2, "unmapped write in a lane block");
      expect_error(0, 12'h11C, 0, 3'd2, "unmapped read in a lane block");
      expect_error(1, ctrl_address(LANES), 32'h1, 3'd2, "CTRL of a lane that does not exist");
      expect_error(0, status_address(LANES), 0, 3'd2, "STATUS of a lane that does not exist");
      expect_error(0, frames_address(LANES + 1), 0, 3'd2, "FRAMES of a lane that does not exist");
      expect_error(0, 12'hFFC, 0, 3'd2, "unmapped read");
      expect_error(0, 12'h002, 0, 3'd2, "unaligned read");
      expect_error(1, 12'h101, 32'h1, 3'd2, "unaligned write");
      expect_error(1, 12'h046, 32'h1, 3'd2, "unaligned write");
      expect_error(0, ADDRESS_ID, 0, 3'd0, "byte read");
      expect_error(1, ctrl_address(0), 32'h1, 3'd1, "halfword write");
      expect_error(1, slot_map_address(0), 32'h1, 3'd3, "doubleword write");
      expect_error(1, ADDRESS_MBOX_WDATA0, 32'h1, 3'd0, "byte write");
      expect_read(ctrl_address(0), 0, '1, "CTRL[0] after refused writes");
      expect_read(slot_map_address(0), 0, '1, "SLOT_MAP[0] after refused writes");
      expect_read(ADDRESS_MBOX_WDATA0, 0, '1, "MBOX_WDATA0 after refused writes");

      // Answer IDLE and BUSY with OKAY at once, even when selected
      ahb_single(1, ctrl_address(1), 32'h1, 3'd2, HTRANS_IDLE, result);
      checks_protocol++;
      if (result.error || result.waits != 0) fail("protocol", "IDLE transfer not answered OKAY at once");
      ahb_single(1, ctrl_address(1), 32'h1, 3'd2, HTRANS_BUSY, result);
      checks_protocol++;
      if (result.error || result.waits != 0) fail("protocol", "BUSY transfer not answered OKAY at once");
      ahb_single(1, 12'h00C, 32'h1, 3'd0, HTRANS_BUSY, result);
      checks_protocol++;
      if (result.error || result.waits != 0) fail("protocol", "BUSY transfer to an unmapped address not answered OKAY at once");
      expect_read(ctrl_address(1), 0, '1, "CTRL[1] after IDLE and BUSY transfers");

      // Ignore a write that is not selected, and an address phase while another slave holds HREADY low
      ahb_queue[0] = request(1, ctrl_address(2), 32'h0000_0FFE);
      ahb_queue[0].select = 0;
      ahb_execute(1);
      expect_read(ctrl_address(2), 0, '1, "CTRL[2] after an unselected write");
      @(negedge clk_fabric);
      hold_hready = 1'b1;
      ahb_queue[0] = request(1, slot_map_address(3), 32'h0000_0155);
      drive_address(0);
      @(negedge clk_fabric);
      drive_address(-1);
      hold_hready = 1'b0;
      expect_read(slot_map_address(3), 0, '1, "SLOT_MAP[3] after an address phase without HREADY");

      // Read unmapped bits as zero
      reg_write(slot_map_address(5), 32'hFFFF_FFFF);
      expect_read(slot_map_address(5), SLOT_MAP_MASK, '1, "SLOT_MAP all ones");
      reg_write(ctrl_address(LANES - 2), 32'hFFFF_FFFE);
      expect_read(ctrl_address(LANES - 2), 32'hFFFF_FFFE & CTRL_MASK, '1, "CTRL all ones but ENABLE");
      reg_write(ADDRESS_MBOX_CMD, 32'h7FFF_F8FF | (32'(LANES - 1) << 8));
      expect_read(ADDRESS_MBOX_CMD, (32'h7FFF_F8FF | (32'(LANES - 1) << 8)) & MBOX_CMD_MASK, '1, "MBOX_CMD without GO");
      expect_read(ADDRESS_MBOX_STATUS, 0, '1, "MBOX_STATUS after MBOX_CMD without GO");
      reg_write(ADDRESS_MBOX_WDATA0, 32'h8765_4321);
      reg_write(ADDRESS_MBOX_WDATA1, 32'hFEDC_BA98);
      expect_read(ADDRESS_MBOX_WDATA0, 32'h8765_4321, '1, "MBOX_WDATA0");
      expect_read(ADDRESS_MBOX_WDATA1, 32'hFEDC_BA98, '1, "MBOX_WDATA1");

      // Keep read-only registers under writes
      reg_read(ADDRESS_MBOX_RDATA0, value);
      ahb_single(1, ADDRESS_ID, 32'h0, 3'd2, HTRANS_NONSEQ, result);
      ahb_single(1, ADDRESS_MBOX_STATUS, 32'h7, 3'd2, HTRANS_NONSEQ, result);
      ahb_single(1, ADDRESS_MBOX_RDATA0, ~value, 3'd2, HTRANS_NONSEQ, result);
      expect_read(ADDRESS_ID, ID_VALUE, '1, "ID after a write");
      expect_read(ADDRESS_MBOX_STATUS, 0, '1, "MBOX_STATUS after a write");
      expect_read(ADDRESS_MBOX_RDATA0, value, '1, "MBOX_RDATA0 after a write");

      // Hold back-to-back CTRL and SLOT_MAP writes until the transfers are idle
      ahb_max_waits = 0;
      for (int k = 0; k < 4; k++) begin
        ahb_queue[0] = request(1, ctrl_address(0), control_word(0, k, 3, 1, 0));
        ahb_queue[1] = request(1, ctrl_address(0), control_word(0, k + 1, 4, 2, 0));
        ahb_queue[2] = request(1, slot_map_address(1), 32'h0000_1100 + k);
        ahb_queue[3] = request(1, ctrl_address(LANES - 1), control_word(0, 9, 9, 3, 0));
        ahb_queue[4] = request(0, ctrl_address(0), 0);
        ahb_execute(5);
        checks_protocol++;
        if (ahb_result[1].waits == 0) fail("protocol", "second back-to-back CTRL[0] write had no wait state");
        if (ahb_result[2].waits == 0) fail("protocol", "SLOT_MAP write behind a CTRL write had no wait state");
        for (int j = 0; j < 5; j++) begin
          if (ahb_result[j].error) fail("protocol", $sformatf("back-to-back transfer %0d got ERROR", j));
          if (ahb_result[j].waits > 16) fail("protocol", $sformatf("back-to-back transfer %0d waited %0d cycles", j, ahb_result[j].waits));
        end
        if ((ahb_result[4].rdata & CTRL_MASK) != control_word(0, k + 1, 4, 2, 0)) fail("register", "CTRL[0] after back-to-back writes");
        shadow_write(ctrl_address(0), control_word(0, k + 1, 4, 2, 0));
        shadow_write(slot_map_address(1), 32'h0000_1100 + k);
        shadow_write(ctrl_address(LANES - 1), control_word(0, 9, 9, 3, 0));
      end
      $display("PROGRESS longest CTRL or SLOT_MAP wait %0d cycles", ahb_max_waits);

      // Enable one lane with the standard map and compare two frames
      write_standard_map();
      seed_slot(LANES - 2, 4, 4);
      write_control(LANES - 2, control_word(1, 2, 9, 3, 0));
      apply_control('1);
      carrier(LANES - 2, 20.0, 0.0, 0.0);
      source[LANES - 2].add_frame(learning_frame(FRAME_LENGTH, 4, 50, 300));
      source[LANES - 2].add_frame(learning_frame(FRAME_LENGTH, 4, 50, 300));
      while (source[LANES - 2].busy()) wait_core(500);
      stop_lanes('1);
      check_status(LANES - 2);
      for (int n = 0; n < LANES; n++) begin
        reg_read(status_address(n), value);
        reg_read(frames_address(n), value);
      end
    endtask

    // Resets swept across the control and mailbox handshakes
    task pulse_core_reset(real delay);
      #(delay);
      rst_core_n = 1'b0;
      for (int n = 0; n < LANES; n++) if (source[n].mode != SOURCE_IDLE) begin
        source[n].stop();
        source[n].mode = SOURCE_EVENTS;
      end
    endtask

    // Recover from a core reset with event-free inputs, wait for the resend and hand the registers to the reference
    task recover_core_reset(bit [LANES-1:0] traffic);
      bit [31:0] value;
      wait_fabric(5);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      wait_core(2);
      for (int n = 0; n < LANES; n++) if (traffic[n]) source[n].mode = SOURCE_PLAIN;
      value = 1;
      for (int k = 0; k < 40 && value[0]; k++) reg_read(ADDRESS_CORE, value);
      if (value[0]) fail("register", "CORE.IN_RESET stays set after the core reset");
      apply_control('1);
      for (int n = 0; n < LANES; n++) source[n].stop();
      wait_core(24);
    endtask

    task sweep_fabric_point(int point, int lane, bit mailbox_point);
      bit [31:0] running;
      bit [31:0] status;
      bit [63:0] old_word;
      bit [63:0] new_word;
      bit [63:0] read_back;
      int word;
      real delay;
      delay = mailbox_point ? 9.3 * (point / 2) + 0.7 : 13.1 * (point / 2) + 0.7;
      running = running_control(lane);

      // Make an odd or even number of transfers before the swept one
      for (int k = 0; k <= point % 2; k++) begin
        if (mailbox_point) mailbox_read(SPARE_LANE, 32 * 7 + k);
        else write_control(lane, running);
      end
      word = 32 * 7 + 8 + point % 24;
      old_word = model[SPARE_LANE].stat_word[word];
      new_word = {$urandom, $urandom};
      wait_fabric(20);

      // Make the swept transfer with ahb_hresetn falling some time after its address phase
      if (mailbox_point) begin
        ahb_queue[0] = request(1, ADDRESS_MBOX_WDATA0, new_word[31:0]);
        ahb_queue[1] = request(1, ADDRESS_MBOX_WDATA1, new_word[63:32]);
        ahb_queue[2] = request(1, ADDRESS_MBOX_CMD, 32'h8001_0000 | (32'(SPARE_LANE) << 8) | word);
        ahb_mark = 2;
        fork
          begin
            @(ahb_mark_event);
            fabric_reset_pulse(fabric_period / 2.0 + delay);
          end
        join_none
        ahb_execute(3);
      end else begin
        disable_optional[lane] = 1;
        disable_seen[lane] = 0;
        disable_deadline[lane] = core_cycle + 6 * CONTROL_SETTLE;
        disable_watch[lane] = 1;
        ahb_queue[0] = request(1, ctrl_address(lane), running & ~32'h1);
        ahb_mark = 0;
        fork
          begin
            @(ahb_mark_event);
            fabric_reset_pulse(fabric_period / 2.0 + delay);
          end
        join_none
        ahb_execute(1);
      end
      while (ahb_hresetn) @(negedge clk_fabric);
      repeat (4) @(negedge clk_fabric);
      ahb_hresetn = 1'b1;

      // Check the registers at reset and the mailbox idle and staying idle
      expect_read(ctrl_address(lane), 0, '1, "CTRL after the fabric reset");
      expect_read(ADDRESS_MBOX_STATUS, 0, '1, "MBOX_STATUS after the fabric reset");
      wait_fabric(30);
      expect_read(ADDRESS_MBOX_STATUS, 0, '1, "MBOX_STATUS 30 cycles after the fabric reset");
      if (mailbox_point) begin
        mailbox_start(SPARE_LANE, word, 0, 0);
        mailbox_wait(status);
        ahb_queue[0] = request(0, ADDRESS_MBOX_RDATA0, 0);
        ahb_queue[1] = request(0, ADDRESS_MBOX_RDATA1, 0);
        ahb_execute(2);
        read_back = {ahb_result[1].rdata, ahb_result[0].rdata};
        checks_mailbox++;
        if (!status[1] || status[2]) fail("mailbox", $sformatf("read after the fabric reset ended with MBOX_STATUS 0x%08h", status));
        if (read_back == new_word) begin
          sweep_mailbox_new++;
          model[SPARE_LANE].sram_write(word, new_word);
        end else if (read_back != old_word) begin
          fail("mailbox", $sformatf("word %0d of lane %0d reads 0x%016h after a fabric reset during its write, old 0x%016h new 0x%016h",
                                    word, SPARE_LANE, read_back, old_word, new_word));
        end
        mailbox_read(SPARE_LANE, 0);
      end
      wait_fabric(6 * CONTROL_SETTLE / 2);
      if (!mailbox_point) begin
        if (disable_seen[lane]) sweep_captured++;
        else sweep_not_captured++;
        disable_watch[lane] = 0;
      end

      // Pause, restore what the lanes hold and enable again a lane that took the disable
      wait_mid_frame(RUNNING_LANES, FRAME_LENGTH);
      pause_lanes(1);
      restore_registers();
      if (!model[lane].enabled && lane != SPARE_LANE) begin
        source[lane].stop();
        write_control(lane, running);
        apply_control(1 << lane);
        for (int f = 0; f < 30; f++) source[lane].add_frame(learning_frame(FRAME_LENGTH, 0, 30, 250));
      end else begin
        apply_control('0);
      end
      pause_lanes(0);
    endtask

    task sweep_core_point(int point, int lane);
      bit [31:0] value;
      real delay;
      delay = 9.7 * point + 1.3;

      // Write CTRL an odd or even number of times before the swept write, with the lane idle
      for (int k = 0; k <= point % 2; k++) write_control(lane, running_control(lane));
      wait_fabric(20);
      value = control_word(1, (point + 3) % 8, 9 + point % 6, point % 8, 0);
      ahb_queue[0] = request(1, ctrl_address(lane), value);
      ahb_mark = 0;
      fork
        begin
          @(ahb_mark_event);
          pulse_core_reset(fabric_period / 2.0 + delay);
        end
      join_none
      ahb_execute(1);
      checks_register++;
      if (ahb_result[0].error) fail("register", "CTRL write during the core reset sweep got ERROR");
      else shadow_write(ctrl_address(lane), value);
      while (rst_core_n) @(negedge clk_fabric);
      recover_core_reset(RUNNING_LANES);
      expect_read(ctrl_address(lane), value, CTRL_MASK, "CTRL after the core reset");
      for (int n = 0; n < LANES - 1; n++) begin
        source[n].add_frame(learning_frame(FRAME_LENGTH, 0, 30, 180));
        source[n].add_frame(learning_frame(FRAME_LENGTH, 0, 30, 180));
      end
      wait_core(FRAME_LENGTH + 300);
    endtask

    task sweep_mailbox_core_point(int point);
      bit [31:0] status;
      bit [63:0] old_word;
      bit [63:0] new_word;
      bit [63:0] read_back;
      bit [31:0] swept_status;
      bit refused;
      int word;
      real delay;
      delay = 15.1 * point + 0.9;
      for (int k = 0; k <= point % 2; k++) mailbox_write(SPARE_LANE, 32 * 7 + 20 + k, {$urandom, $urandom});
      wait_fabric(4);
      word = 32 * 7 + point % 16;
      old_word = model[SPARE_LANE].stat_word[word];
      new_word = {$urandom, $urandom};
      ahb_queue[0] = request(1, ADDRESS_MBOX_WDATA0, new_word[31:0]);
      ahb_queue[1] = request(1, ADDRESS_MBOX_WDATA1, new_word[63:32]);
      ahb_queue[2] = request(1, ADDRESS_MBOX_CMD, 32'h8001_0000 | (32'(SPARE_LANE) << 8) | word);
      ahb_mark = 2;
      fork
        begin
          @(ahb_mark_event);
          pulse_core_reset(fabric_period / 2.0 + delay);
        end
      join_none
      ahb_execute(3);
      refused = ahb_result[2].error;
      while (rst_core_n) @(negedge clk_fabric);
      wait_fabric(3);
      mailbox_wait(swept_status);
      checks_mailbox++;
      if (!swept_status[1]) fail("mailbox", $sformatf("command in flight at the core reset ended with MBOX_STATUS 0x%08h", swept_status));
      if (refused) sweep_mailbox_refused++;
      else if (swept_status[2]) sweep_mailbox_error++;
      else sweep_mailbox_done++;
      recover_core_reset('0);
      mailbox_start(SPARE_LANE, word, 0, 0);
      mailbox_wait(status);
      ahb_queue[0] = request(0, ADDRESS_MBOX_RDATA0, 0);
      ahb_queue[1] = request(0, ADDRESS_MBOX_RDATA1, 0);
      ahb_execute(2);
      read_back = {ahb_result[1].rdata, ahb_result[0].rdata};
      checks_mailbox++;
      if (read_back == new_word) begin
        sweep_mailbox_new++;
        model[SPARE_LANE].sram_write(word, new_word);
      end else if (read_back != old_word || (!swept_status[2] && !refused)) begin
        fail("mailbox", $sformatf("word %0d of lane %0d reads 0x%016h after a core reset during its write (ERROR %0d), old 0x%016h new 0x%016h",
                                  word, SPARE_LANE, read_back, swept_status[2], old_word, new_word));
      end
    endtask

    task test_handshake_sweep();
      int lane;
      for (int n = 0; n < LANES - 1; n++) seed_slot(n, 0, 0);
      seed_slot(SPARE_LANE, 7, 0);
      mailbox_write(SPARE_LANE, 0, 64'h0013_5799_BDF0_2468);
      write_standard_map();
      for (int n = 0; n < LANES - 1; n++) write_control(n, control_word(1, 2 + n % 4, 8 + n % 5, n % 8, 0));
      apply_control('1);
      for (int n = 0; n < LANES - 1; n++) begin
        carrier(n, 20.0, 0.0, 0.0);
        for (int f = 0; f < 40; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, 0, 30, 250));
      end
      wait_core(FRAME_LENGTH + 200);

      // Sweep ahb_hresetn across CTRL and mailbox transfers with the lanes running
      for (int point = 0; point < 16; point++) begin
        lane = -1;
        for (int guard = 0; guard < 3 * FRAME_LENGTH && lane < 0; guard++) begin
          for (int n = 0; n < LANES - 1; n++) if (lane < 0 && lane_steady((n + point) % (LANES - 1), FRAME_LENGTH)) lane = (n + point) % (LANES - 1);
          if (lane < 0) @(posedge clk_core);
        end
        if (lane < 0) begin
          fail("sequence", "no lane in the middle of a frame for the fabric reset sweep");
          break;
        end
        sweep_fabric_point(point, (point % 2 == 1) ? SPARE_LANE : lane, point % 2 == 1);
      end
      $display("PROGRESS fabric reset sweep: disable taken %0d times, not taken %0d times, mailbox write landed %0d times",
               sweep_captured, sweep_not_captured, sweep_mailbox_new);

      // Sweep rst_core_n across CTRL transfers of an idle lane while the others run
      sweep_mailbox_new = 0;
      for (int point = 0; point < 6; point++) begin
        lane = point % (LANES - 1);
        source[lane].stop();
        wait_mid_frame(RUNNING_LANES & ~lane_mask(lane), FRAME_LENGTH);
        sweep_core_point(point, lane);
      end
      $display("PROGRESS core reset sweep across CTRL transfers done");

      // Sweep rst_core_n across mailbox commands with idle lanes
      stop_lanes('1);
      for (int point = 0; point < 10; point++) sweep_mailbox_core_point(point);
      $display("PROGRESS core reset sweep across mailbox writes: ERROR %0d, DONE alone %0d, refused %0d, write landed %0d",
               sweep_mailbox_error, sweep_mailbox_done, sweep_mailbox_refused, sweep_mailbox_new);
      read_slot(SPARE_LANE, 7);
    endtask

    // Fabric resets swept in fine steps across each lane's capture of a mailbox write, with clk_fabric
    // nearly as fast as clk_core
    task test_capture_race();
      int landed;
      for (int n = 0; n < LANES; n++) begin
        seed_slot(n, 7, 0);
        mailbox_write(n, 0, {16'h0013, 16'(n), 32'h9BDF_2468});
      end
      for (int n = 0; n < LANES; n++) begin
        sweep_mailbox_new = 0;
        for (int point = 0; point < CAPTURE_POINTS; point++) sweep_mailbox_capture(n, point);
        $display("PROGRESS lane %0d: write landed at %0d of %0d fabric reset times", n, sweep_mailbox_new, CAPTURE_POINTS);
      end
      for (int n = 0; n < LANES; n++) read_slot(n, 7);
    endtask

    // The fabric reset clears the held mailbox command two clk_fabric edges after it falls, so a write
    // that the lane has taken must still land at its own word, or not at all, and word 0 must keep its value.
    // At this clock ratio some resets clear the command before the lane takes it, which the lane then
    // takes as a read of word 0.
    task sweep_mailbox_capture(int lane, int point);
      bit [31:0] status;
      bit [63:0] old_word;
      bit [63:0] new_word;
      bit [63:0] read_back;
      int word;
      word = 32 * 7 + 1 + point % 31;
      old_word = model[lane].stat_word[word];
      new_word = {$urandom, $urandom};
      ahb_queue[0] = request(1, ADDRESS_MBOX_WDATA0, new_word[31:0]);
      ahb_queue[1] = request(1, ADDRESS_MBOX_WDATA1, new_word[63:32]);
      ahb_queue[2] = request(1, ADDRESS_MBOX_CMD, 32'h8001_0000 | (32'(lane) << 8) | word);
      ahb_mark = 2;
      fork
        begin
          @(ahb_mark_event);
          fabric_reset_pulse(CAPTURE_START * fabric_period + CAPTURE_STEP * point);
        end
      join_none
      ahb_execute(3);
      while (ahb_hresetn) @(negedge clk_fabric);
      repeat (4) @(negedge clk_fabric);
      ahb_hresetn = 1'b1;
      wait_fabric(20);

      // Read the addressed word, then word 0
      mailbox_start(lane, word, 0, 0);
      mailbox_wait(status);
      ahb_queue[0] = request(0, ADDRESS_MBOX_RDATA0, 0);
      ahb_queue[1] = request(0, ADDRESS_MBOX_RDATA1, 0);
      ahb_execute(2);
      read_back = {ahb_result[1].rdata, ahb_result[0].rdata};
      checks_mailbox++;
      if (!status[1] || status[2]) fail("mailbox", $sformatf("read after the fabric reset ended with MBOX_STATUS 0x%08h", status));
      if (read_back == new_word) begin
        sweep_mailbox_new++;
        model[lane].sram_write(word, new_word);
      end else if (read_back != old_word) begin
        fail("mailbox", $sformatf("word %0d of lane %0d reads 0x%016h after a fabric reset during its write, old 0x%016h new 0x%016h",
                                  word, lane, read_back, old_word, new_word));
      end
      mailbox_read(lane, 0);
    endtask

    // Assert both resets with idle inputs, compare the lanes from then on and release the resets as at
    // the start of a run
    task reset_both();
      for (int n = 0; n < LANES; n++) source[n].stop();
      wait_core(24);
      @(negedge clk_core);
      #(core_period * 0.37);
      rst_core_n = 1'b0;
      ahb_hresetn = 1'b0;
      shadow_reset();
      @(negedge clk_core);
      compare_enabled = 1;
      wait_fabric(4);
      release_resets();
    endtask

    // Reset, then map MODCOD 0xC8 to QPSK in slot 0, seed it in every lane and enable every lane. Each
    // lane is sent frames of that MODCOD with a symbol in every cycle.
    task transfer_setup(int frames);
      frame_plan_t plan;
      reset_both();
      reg_write(slot_map_address(0), TRANSFER_MAP);
      for (int n = 0; n < LANES; n++) seed_slot(n, 0, 0);
      for (int n = 0; n < LANES; n++) write_control(n, TRANSFER_CONTROL);
      apply_control('1);
      for (int n = 0; n < LANES; n++) begin
        carrier(n, 90.0, (n - (LANES - 1) / 2.0) * 1.0e-5, 0.03 * n);
        source[n].gap_mode = GAP_NONE;
        for (int f = 0; f < frames; f++) begin
          plan = learning_frame(TRANSFER_FRAME_LENGTH, 0, 40 + 10 * n, 300);
          plan.modcod = TRANSFER_MAP[7:0];
          source[n].add_frame(plan);
        end
      end
    endtask

    // Pulse ahb_hresetn alone in the traffic
    task transfer_fabric_reset();
      int start;
      start = core_cycle;
      wait_core(TRANSFER_RESET_CYCLE);
      fabric_reset_pulse(fabric_period * 0.41);
      ahb_hresetn = 1'b1;
      $display("PROGRESS fabric reset alone released at cycle %0d, %0d cycles into the traffic", core_cycle, core_cycle - start);
    endtask

    // Finish the traffic and check that every lane learned in every frame
    task transfer_finish(int frames);
      while (sources_busy(ALL_LANES)) wait_core(200);
      stop_lanes('1);
      for (int n = 0; n < LANES; n++) begin
        check_status(n);
        checks_directed++;
        if (!model[n].enabled || model[n].frames_learned != frames || model[n].frames_coasted != 0)
          fail("directed", $sformatf("lane %0d: the reference is %s and learned %0d frames and coasted %0d, expected %0d learned",
                                     n, model[n].enabled ? "enabled" : "disabled", model[n].frames_learned,
                                     model[n].frames_coasted, frames));
      end
    endtask

    // A SLOT_MAP write after a fabric reset alone, to a slot that no lane uses, must leave every lane's
    // control and map alone while the lanes track
    task test_transfer_slot_map();
      transfer_setup(4);
      transfer_fabric_reset();
      wait_core(TRANSFER_WRITE_DELAY);
      reg_write(slot_map_address(TRANSFER_UNUSED_SLOT), TRANSFER_UNUSED_MAP);
      $display("PROGRESS SLOT_MAP[%0d] written at cycle %0d", TRANSFER_UNUSED_SLOT, core_cycle);
      apply_control('1);
      transfer_finish(4);
    endtask

    // A CTRL write after a fabric reset alone, with the value that the lane holds, must leave the lane's
    // slot map alone, so that every later frame still learns
    task test_transfer_ctrl();
      transfer_setup(5);
      transfer_fabric_reset();
      wait_core(TRANSFER_WRITE_DELAY);
      for (int n = 0; n < LANES; n++) write_control(n, TRANSFER_CONTROL);
      $display("PROGRESS CTRL written again at cycle %0d", core_cycle);
      for (int n = 0; n < LANES; n++) expect_read(ctrl_address(n), TRANSFER_CONTROL, CTRL_MASK, "CTRL written again after the fabric reset");
      apply_control('1);
      transfer_finish(5);
    endtask

    // Stop the traffic in mid-frame, shift with both clocks at 25 MHz and the resets released, then reset,
    // configure again and run traffic once more. The shift starts with the last symbols still in the
    // pipeline, so that the lanes decide them with every entry clock gate open. Only scan_out is specified
    // in the shift mode, so no lane output is compared from the shift until the resets.
    task test_shift_stretch();
      real core_functional;
      real fabric_functional;
      int decided [LANES];
      reset_both();
      shift_setup();
      for (int n = 0; n < LANES; n++) begin
        carrier(n, 30.0, 1.0e-5, 0.02 * n);
        source[n].gap_mode = GAP_NONE;
        for (int f = 0; f < 3; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, 4, 30 + 20 * n, 250));
      end
      wait_core(FRAME_LENGTH + 600);
      wait_mid_frame('1, FRAME_LENGTH);

      // Shift
      for (int n = 0; n < LANES; n++) begin
        source[n].stop();
        decided[n] = model[n].data_symbols;
      end
      core_functional = core_period;
      fabric_functional = fabric_period;
      @(negedge clk_core);
      compare_enabled = 0;
      scan_en = 1'b1;
      scan_mode = 1'b1;
      core_period = SHIFT_PERIOD;
      fabric_period = SHIFT_PERIOD;
      $display("PROGRESS shift mode at cycle %0d", core_cycle);
      for (int k = 0; k < SHIFT_CYCLES; k++) begin
        @(negedge clk_core);
        scan_in = 16'($urandom);
      end
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = '0;
      core_period = core_functional;
      fabric_period = fabric_functional;
      for (int n = 0; n < LANES; n++) begin
        decided[n] = model[n].data_symbols - decided[n];
        checks_directed++;
        if (decided[n] == 0) fail("directed", $sformatf("lane %0d decided no symbol in the shift mode", n));
      end
      $display("PROGRESS functional mode again at cycle %0d, after %0d %0d %0d %0d decisions in the shift mode", core_cycle,
               decided[0], decided[1], decided[2], decided[LANES - 1]);

      // Configure again after both resets, since the shift leaves the statistics undefined
      reset_both();
      shift_setup();
      for (int n = 0; n < LANES; n++) begin
        for (int f = 0; f < 2; f++) source[n].add_frame(learning_frame(FRAME_LENGTH, 4, 30 + 20 * n, 250));
      end
      while (sources_busy(ALL_LANES)) wait_core(200);
      stop_lanes('1);
      for (int n = 0; n < LANES; n++) check_status(n);
    endtask

    // Seed slot 4 (32APSK, whose middle ring runs from entry 4 to 15) in every lane, write the map and enable
    task shift_setup();
      write_standard_map();
      for (int n = 0; n < LANES; n++) seed_slot(n, 4, 4);
      for (int n = 0; n < LANES; n++) write_control(n, control_word(1, 3, 11, 1 + n % 3, 0));
      apply_control('1);
    endtask

    task finish_run();
      int total;
      int loop1_checked;
      int loop1_sensitive;
      int loop1_point;
      int gated;
      int data_symbols;
      int pilot_symbols;
      int write_backs;
      for (int n = 0; n < LANES; n++) source[n].stop();
      wait_core(40);
      compare_enabled = 0;
      loop1_checked = 0;
      loop1_sensitive = 0;
      loop1_point = 0;
      gated = 0;
      data_symbols = 0;
      pilot_symbols = 0;
      write_backs = 0;
      for (int n = 0; n < LANES; n++) begin
        data_symbols += model[n].data_symbols;
        pilot_symbols += model[n].pilot_symbols;
        write_backs += model[n].write_backs;
        loop1_checked += model[n].loop1_checked;
        loop1_sensitive += model[n].loop1_sensitive;
        loop1_point += model[n].loop1_point_changed;
        gated += model[n].gated_updates;
        if (model[n].unseeded_loads > 0)
          note($sformatf("lane %0d loaded %0d slots with words the run never wrote", n, model[n].unseeded_loads));
      end
      $display("SUMMARY test %s, %0d clk_core cycles, %0.1f us", test_name, core_cycle, $realtime / 1000.0);
      $display("SUMMARY outputs: %0d lane-cycles compared, %0d mismatches", checks_output, mismatches_output);
      $display("SUMMARY symbols: %0d data symbols decided, %0d pilot symbols, %0d statistics write-backs",
               data_symbols, pilot_symbols, write_backs);
      if (checks_vector > 0)
        $display("SUMMARY vectors: %0d lane-cycles compared, %0d design mismatches, %0d reference mismatches",
                 checks_vector, mismatches_vector, mismatches_reference);
      $display("SUMMARY loop 1: %0d decisions followed an update, %0d differ on the table before it (%0d in the point), %0d updates gated",
               loop1_checked, loop1_sensitive, loop1_point, gated);
      $display("SUMMARY registers: %0d checks, %0d mismatches", checks_register, mismatches_register);
      $display("SUMMARY protocol: %0d checks, %0d mismatches", checks_protocol, mismatches_protocol);
      $display("SUMMARY mailbox: %0d commands, %0d checks, %0d mismatches", mailbox_commands, checks_mailbox, mismatches_mailbox);
      $display("SUMMARY status: %0d checks, %0d mismatches", checks_status, mismatches_status);
      $display("SUMMARY directed: %0d checks, %0d mismatches", checks_directed, mismatches_directed);
      $display("SUMMARY sequence failures: %0d", failures_sequence);
      foreach (notes[k]) $display("SUMMARY note: %s", notes[k]);
      $display("FIGURE cycles %0d", core_cycle);
      total = mismatches_output + mismatches_vector + mismatches_reference + mismatches_register + mismatches_protocol
            + mismatches_mailbox + mismatches_status + mismatches_directed + failures_sequence;
      if (checks_output == 0) begin
        total++;
        $display("SUMMARY no output was compared");
      end
      if (total == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d mismatches", total);
      $finish;
    endtask

    task run(string name);
      string parts [$];
      wait_core(6);
      compare_enabled = 1;
      release_resets();
      expect_read(ADDRESS_ID, ID_VALUE, '1, "ID");

      split_tests(name, parts);
      foreach (parts[p]) begin
        case (parts[p])
          "workload": test_workload();
          "gaps": test_gaps();
          "constellations": test_constellations();
          "loops": test_loops();
          "core_reset": test_core_reset();
          "fabric_reset": test_fabric_reset();
          "disable": test_disable();
          "mailbox": test_mailbox();
          "tags": test_tags();
          "ahb": test_ahb();
          "handshake_sweep": test_handshake_sweep();
          "capture_race": test_capture_race();
          "transfer_slot_map": test_transfer_slot_map();
          "transfer_ctrl": test_transfer_ctrl();
          "shift_stretch": test_shift_stretch();
          default: fail("sequence", {"unknown test ", parts[p]});
        endcase
      end
      finish_run();
    endtask
  endclass

  bench_procedures procedures;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Ports and bench state
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    sym_valid = '0;
    sym_i = '0;
    sym_q = '0;
    sym_frame_start = '0;
    sym_pilot = '0;
    sym_modcod = '0;
    sym_modcod_valid = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    hold_hready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    compare_enabled = 0;
    model_in_reset = 0;
    vector_active = 0;
    vector_lines = 0;
    vector_index = 0;
    measure_on = 0;
    measure_started = 0;
    measure_cycles = 0;
    measure_lanes = LANES;
    measure_start_time = 0.0;
    measure_stop_time = 0.0;
    ahb_mark = -1;
    ahb_max_waits = 0;
    mailbox_commands = 0;
    prints = 0;
    checks_output = 0;
    mismatches_output = 0;
    checks_vector = 0;
    mismatches_vector = 0;
    mismatches_reference = 0;
    checks_register = 0;
    mismatches_register = 0;
    checks_protocol = 0;
    mismatches_protocol = 0;
    checks_mailbox = 0;
    mismatches_mailbox = 0;
    checks_status = 0;
    mismatches_status = 0;
    checks_directed = 0;
    mismatches_directed = 0;
    failures_sequence = 0;
    sweep_captured = 0;
    sweep_not_captured = 0;
    sweep_mailbox_error = 0;
    sweep_mailbox_done = 0;
    sweep_mailbox_new = 0;
    sweep_mailbox_refused = 0;
    probes_planned = 0;
    probes_exact = 0;
    foreach (probes_class[c]) probes_class[c] = 0;
    angles_marked = 0;
    shadow_reset();
    foreach (control_map[s]) control_map[s] = 0;
    for (int k = 0; k < KIND_COUNT; k++) shapes[k] = new(k);
    for (int n = 0; n < LANES; n++) begin
      model[n] = new(n);
      source[n] = new(n);
      control_request[n] = 0;
      control_value[n] = 0;
      control_parts[n] = '0;
      parts_written[n] = '0;
      disable_watch[n] = 0;
      disable_optional[n] = 0;
      disable_deadline[n] = 0;
      disable_seen[n] = 0;
      record_count[n] = 0;
      record_on[n] = 0;
      last_invalid_cycle[n] = 0;
      measure_valid[n] = 0;
    end

    begin
      string parts [$];
      split_tests(test_name, parts);
      watchdog_us = 0.0;
      foreach (parts[p]) watchdog_us += test_watchdog_us(parts[p]);
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, watchdog_us);
        $finish;
      end
    join_none

    $display("PROGRESS test %s, clk_core %0.3f ns, clk_fabric %0.3f ns, seed %0d", test_name, core_period, fabric_period, seed);
    procedures = new;
    procedures.run(test_name);
  end

endmodule
