// AHB-Lite register block

module cpr_regs #(
  parameter LANES = 6
) (
  input  logic                clk_fabric,
  // Sample the reset for the held data clear as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                ahb_hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                core_reset,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  // Leave the unused AHB-Lite controls unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic                ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                ahb_hready,
  input  logic [31:0]         ahb_hwdata,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [LANES-1:0]    ctrl_request,
  input  logic [LANES-1:0]    ctrl_acknowledge,
  output logic [32*LANES-1:0] ctrl_data,
  output logic [183:0]        slot_map_data,
  output logic [9*LANES-1:0]  ctrl_parts,
  output logic [LANES-1:0]    mbox_request,
  input  logic [LANES-1:0]    mbox_acknowledge,
  output logic                mbox_write,
  output logic [7:0]          mbox_address,
  output logic [63:0]         mbox_write_data,
  input  logic [64*LANES-1:0] mbox_read_data,
  input  logic [LANES-1:0]    mbox_error,
  input  logic [LANES-1:0]    status_request,
  output logic [LANES-1:0]    status_acknowledge,
  // Leave the unmapped status bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64*LANES-1:0] status_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [3:0]  LANE_COUNT = 4'(LANES);
  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CORE = 10'd1;
  localparam logic [9:0] WORD_MBOX_CMD = 10'd4;
  localparam logic [9:0] WORD_MBOX_WDATA0 = 10'd5;
  localparam logic [9:0] WORD_MBOX_WDATA1 = 10'd6;
  localparam logic [9:0] WORD_MBOX_RDATA0 = 10'd7;
  localparam logic [9:0] WORD_MBOX_RDATA1 = 10'd8;
  localparam logic [9:0] WORD_MBOX_STATUS = 10'd9;

  typedef enum logic [1:0] {
    RESPONSE_OKAY,
    RESPONSE_CHECK,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_LAST
  } response_t;

  // Decode a word index
  function automatic logic is_slot_map(input logic [9:0] word);
    return word >= 10'd16 && word <= 10'd23;
  endfunction

  function automatic logic is_lane_register(input logic [9:0] word);
    return word[9:6] == 4'd1 && {1'b0, word[5:3]} < LANE_COUNT && word[2:0] <= 3'd2;
  endfunction

  function automatic logic is_control(input logic [9:0] word);
    return is_lane_register(word) && word[2:0] == 3'd0;
  endfunction

  function automatic logic is_lane_status(input logic [9:0] word);
    return is_lane_register(word) && word[2:0] != 3'd0;
  endfunction

  function automatic logic is_mapped(input logic [9:0] word);
    return word == WORD_ID
        || word == WORD_CORE
        || (word >= WORD_MBOX_CMD && word <= WORD_MBOX_STATUS)
        || is_slot_map(word)
        || is_lane_register(word);
  endfunction

  // Hold the register contents and status snapshots
  logic [LANES-1:0][11:0] control;
  logic [7:0][22:0]       slot_entry;
  logic [LANES-1:0][8:0]  transfer_parts;
  logic [2:0]             mbox_lane;
  logic                   mbox_busy;
  logic                   mbox_done;
  logic                   mbox_failed;
  logic                   mbox_pending;
  logic [63:0]            mbox_read_word;
  logic [LANES-1:0][6:0]  status_flags;
  logic [LANES-1:0][15:0] status_frequency;
  logic [LANES-1:0][31:0] status_frames;

  // Track the lane handshakes
  logic [LANES-1:0] ctrl_acknowledge_sync;
  logic [LANES-1:0] mbox_acknowledge_sync;
  logic [LANES-1:0] status_request_sync;
  logic [LANES-1:0] lane_busy;

  // Check the address phase
  logic       address_valid;
  logic [9:0] address_word;
  logic       address_mailbox_data;
  logic       address_error;

  assign address_valid = ahb_hsel & ahb_htrans[1];
  assign address_word = ahb_haddr[11:2];
  assign address_mailbox_data = address_word == WORD_MBOX_WDATA0 || address_word == WORD_MBOX_WDATA1;

  assign address_error = ahb_hsize != 3'd2
                      || ahb_haddr[1:0] != 2'd0
                      || !is_mapped(address_word)
                      || (ahb_hwrite && address_mailbox_data && mbox_busy)
                      || (!ahb_hwrite && is_lane_status(address_word) && core_reset);

  // Hold the data phase
  response_t  response;
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_word;
  logic [2:0] phase_lane;
  logic       transfer_wait;
  logic       ready;
  logic       command_refused;

  assign phase_lane = phase_word[5:3];

  // Stretch a control or slot map write until its transfers are idle
  always_comb begin
    transfer_wait = 1'b0;
    if (phase_valid && phase_write && response == RESPONSE_OKAY) begin
      if (is_slot_map(phase_word)) begin
        transfer_wait = |lane_busy;
      end
      for (int n = 0; n < LANES; n++) begin
        if (is_control(phase_word) && phase_lane == 3'(n)) begin
          transfer_wait = lane_busy[n];
        end
      end
    end
  end

  assign ready = response != RESPONSE_CHECK && response != RESPONSE_ERROR_FIRST && !transfer_wait;

  assign ahb_hreadyout = ready;
  assign ahb_hresp = response == RESPONSE_ERROR_FIRST || response == RESPONSE_ERROR_LAST;

  // Decide on a mailbox command in its first data cycle, once its lane is known
  assign command_refused = mbox_busy || core_reset || {1'b0, ahb_hwdata[10:8]} >= LANE_COUNT;

  // Step the response. An MBOX_CMD write takes one wait state, because its
  // ERROR depends on the LANE field in ahb_hwdata and ahb_hresp comes from a flop.
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      response <= RESPONSE_OKAY;
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= '0;
    end else if (ahb_hready && ready) begin
      phase_write <= ahb_hwrite;
      phase_word <= address_word;
      if (!address_valid) begin
        response <= RESPONSE_OKAY;
        phase_valid <= 1'b0;
      end else if (address_error) begin
        response <= RESPONSE_ERROR_FIRST;
        phase_valid <= 1'b0;
      end else if (ahb_hwrite && address_word == WORD_MBOX_CMD) begin
        response <= RESPONSE_CHECK;
        phase_valid <= 1'b1;
      end else begin
        response <= RESPONSE_OKAY;
        phase_valid <= 1'b1;
      end
    end else if (ready) begin
      response <= RESPONSE_OKAY;
      phase_valid <= 1'b0;
    end else if (response == RESPONSE_ERROR_FIRST) begin
      response <= RESPONSE_ERROR_LAST;
    end else if (response == RESPONSE_CHECK) begin
      response <= command_refused ? RESPONSE_ERROR_FIRST : RESPONSE_OKAY;
      phase_valid <= 1'b0;
    end
  end

  // Commit writes
  logic write_commit;
  logic command_commit;
  logic command_start;

  assign write_commit = phase_valid & phase_write & ready;
  assign command_commit = response == RESPONSE_CHECK && !command_refused;
  assign command_start = command_commit & ahb_hwdata[31];

  // Clear the held transfer data only at the second edge of a fabric reset,
  // after the lanes have seen the reset, so that the data never changes under
  // a capture. The clear ends as soon as the reset is released.
  logic reset_held;
  logic hold_reset;

  always_ff @(posedge clk_fabric) begin
    reset_held <= ~ahb_hresetn;
  end

  assign hold_reset = reset_held & ~ahb_hresetn;

  // Write control registers and the slot map
  always_ff @(posedge clk_fabric) begin
    if (hold_reset) begin
      control <= '0;
      slot_entry <= '0;
    end else if (write_commit) begin
      for (int n = 0; n < LANES; n++) begin
        if (is_control(phase_word) && phase_lane == 3'(n)) begin
          control[n] <= ahb_hwdata[11:0];
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (is_slot_map(phase_word) && phase_word[2:0] == 3'(s)) begin
          slot_entry[s] <= ahb_hwdata[22:0];
        end
      end
    end
  end

  // Mark the parts that each lane's next transfer carries: bit 0 its control
  // word, bit 1 + s slot map entry s. A CTRL write marks its lane's control, a
  // SLOT_MAP write its entry in every lane, and a core reset everything for the
  // resend at its release. Writes commit only while the lane's handshake is
  // idle, so the marks never change under a capture, and the fabric reset
  // clears them with the held data.
  always_ff @(posedge clk_fabric) begin
    if (hold_reset) begin
      transfer_parts <= '0;
    end else if (core_reset) begin
      transfer_parts <= '1;
    end else if (write_commit) begin
      for (int n = 0; n < LANES; n++) begin
        if (is_control(phase_word) && phase_lane == 3'(n)) begin
          transfer_parts[n] <= 9'd1;
        end
        if (is_slot_map(phase_word)) begin
          transfer_parts[n] <= {8'd1 << phase_word[2:0], 1'b0};
        end
      end
    end
  end

  // Write mailbox command and data
  always_ff @(posedge clk_fabric) begin
    if (hold_reset) begin
      mbox_address <= '0;
      mbox_lane <= '0;
      mbox_write <= 1'b0;
      mbox_write_data <= '0;
    end else begin
      if (command_commit) begin
        mbox_address <= ahb_hwdata[7:0];
        mbox_lane <= ahb_hwdata[10:8];
        mbox_write <= ahb_hwdata[16];
      end
      if (write_commit && phase_word == WORD_MBOX_WDATA0) begin
        mbox_write_data[31:0] <= ahb_hwdata;
      end
      if (write_commit && phase_word == WORD_MBOX_WDATA1) begin
        mbox_write_data[63:32] <= ahb_hwdata;
      end
    end
  end

  // Drive the held control data and its parts
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      ctrl_data[32*n +: 32] = {20'd0, control[n]};
    end
    for (int s = 0; s < 8; s++) begin
      slot_map_data[23*s +: 23] = slot_entry[s];
    end
    for (int n = 0; n < LANES; n++) begin
      ctrl_parts[9*n +: 9] = transfer_parts[n];
    end
  end

  // Start handshakes only from the second edge after reset, because the
  // acknowledge synchronizers show their reset value until then and could
  // hide an acknowledge that is still high
  logic [1:0] reset_release;
  logic       handshake_enable;

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      reset_release <= 2'b00;
    end else begin
      reset_release <= {reset_release[0], 1'b1};
    end
  end

  assign handshake_enable = reset_release[1] & ~core_reset;

  // Run the per-lane handshakes
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic ctrl_written;
    logic ctrl_start;
    logic status_capture;

    cpr_sync u_ctrl_acknowledge_sync (
      .clk   (clk_fabric),
      .rst_n (ahb_hresetn),
      .d     (ctrl_acknowledge[n]),
      .q     (ctrl_acknowledge_sync[n])
    );

    cpr_sync u_mbox_acknowledge_sync (
      .clk   (clk_fabric),
      .rst_n (ahb_hresetn),
      .d     (mbox_acknowledge[n]),
      .q     (mbox_acknowledge_sync[n])
    );

    cpr_sync u_status_request_sync (
      .clk   (clk_fabric),
      .rst_n (ahb_hresetn),
      .d     (status_request[n]),
      .q     (status_request_sync[n])
    );

    // Raise the control request a cycle after the data is written; a core
    // reset holds it low and queues a resend for the release
    logic pending;
    logic request;

    assign ctrl_written = write_commit && (is_slot_map(phase_word) || (is_control(phase_word) && phase_lane == 3'(n)));
    assign ctrl_start = pending & ~request & ~ctrl_acknowledge_sync[n] & handshake_enable;

    always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        pending <= 1'b0;
      end else if (core_reset) begin
        pending <= 1'b1;
      end else if (ctrl_start) begin
        pending <= 1'b0;
      end else if (ctrl_written) begin
        pending <= 1'b1;
      end
    end

    always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        request <= 1'b0;
      end else if (core_reset) begin
        request <= 1'b0;
      end else if (ctrl_start) begin
        request <= 1'b1;
      end else if (ctrl_acknowledge_sync[n]) begin
        request <= 1'b0;
      end
    end

    assign ctrl_request[n] = request;
    assign lane_busy[n] = (pending & ~core_reset) | request | ctrl_acknowledge_sync[n];

    // Detect a rising status request
    logic request_seen;
    logic acknowledge;

    assign status_capture = status_request_sync[n] & ~request_seen & ~core_reset;

    always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        request_seen <= 1'b0;
        acknowledge <= 1'b0;
      end else if (core_reset) begin
        request_seen <= 1'b0;
        acknowledge <= 1'b0;
      end else begin
        request_seen <= status_request_sync[n];
        if (status_capture) begin
          acknowledge <= 1'b1;
        end else if (!status_request_sync[n]) begin
          acknowledge <= 1'b0;
        end
      end
    end

    assign status_acknowledge[n] = acknowledge;

    // Capture the status snapshot
    logic [6:0]  flags;
    logic [15:0] frequency;
    logic [31:0] frames;

    always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        flags <= '0;
        frequency <= '0;
        frames <= '0;
      end else if (status_capture) begin
        flags <= status_data[64*n +: 7];
        frequency <= status_data[64*n+16 +: 16];
        frames <= status_data[64*n+32 +: 32];
      end
    end

    assign status_flags[n] = flags;
    assign status_frequency[n] = frequency;
    assign status_frames[n] = frames;
  end

  // Select the mailbox lane
  logic        selected_request;
  logic        selected_acknowledge;
  logic        selected_error;
  logic [63:0] selected_read_data;
  logic        mbox_start;
  logic        mbox_response;

  always_comb begin
    selected_request = 1'b0;
    selected_acknowledge = 1'b0;
    selected_error = 1'b0;
    selected_read_data = '0;
    for (int n = 0; n < LANES; n++) begin
      if (mbox_lane == 3'(n)) begin
        selected_request = mbox_request[n];
        selected_acknowledge = mbox_acknowledge_sync[n];
        selected_error = mbox_error[n];
        selected_read_data = mbox_read_data[64*n +: 64];
      end
    end
  end

  // Start a command once the lane's mailbox handshake is idle
  assign mbox_start = mbox_pending & ~selected_request & ~selected_acknowledge & handshake_enable;
  assign mbox_response = selected_request & selected_acknowledge;

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      mbox_pending <= 1'b0;
    end else if (core_reset) begin
      mbox_pending <= 1'b0;
    end else if (command_start) begin
      mbox_pending <= 1'b1;
    end else if (mbox_start) begin
      mbox_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      mbox_request <= '0;
    end else if (core_reset) begin
      mbox_request <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (mbox_start && mbox_lane == 3'(n)) begin
          mbox_request[n] <= 1'b1;
        end else if (mbox_acknowledge_sync[n]) begin
          mbox_request[n] <= 1'b0;
        end
      end
    end
  end

  // End a command with its response, or with an error at a core reset
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      mbox_busy <= 1'b0;
      mbox_done <= 1'b0;
      mbox_failed <= 1'b0;
    end else if (core_reset) begin
      if (mbox_busy) begin
        mbox_busy <= 1'b0;
        mbox_done <= 1'b1;
        mbox_failed <= 1'b1;
      end
    end else if (command_start) begin
      mbox_busy <= 1'b1;
      mbox_done <= 1'b0;
      mbox_failed <= 1'b0;
    end else if (mbox_response) begin
      mbox_busy <= 1'b0;
      mbox_done <= 1'b1;
      mbox_failed <= selected_error;
    end
  end

  // Keep the word of the last read
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      mbox_read_word <= '0;
    end else if (mbox_response && !mbox_write && !selected_error && !core_reset) begin
      mbox_read_word <= selected_read_data;
    end
  end

  // Read registers
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (phase_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CORE:        read_value = {31'd0, core_reset};
      WORD_MBOX_CMD:    read_value = {mbox_busy, 14'd0, mbox_write, 5'd0, mbox_lane, mbox_address};
      WORD_MBOX_WDATA0: read_value = mbox_write_data[31:0];
      WORD_MBOX_WDATA1: read_value = mbox_write_data[63:32];
      WORD_MBOX_RDATA0: read_value = mbox_read_word[31:0];
      WORD_MBOX_RDATA1: read_value = mbox_read_word[63:32];
      WORD_MBOX_STATUS: read_value = {29'd0, mbox_failed, mbox_done, mbox_busy};
      default:          read_value = '0;
    endcase
    for (int s = 0; s < 8; s++) begin
      if (is_slot_map(phase_word) && phase_word[2:0] == 3'(s)) begin
        read_value = {9'd0, slot_entry[s]};
      end
    end
    for (int n = 0; n < LANES; n++) begin
      if (is_lane_register(phase_word) && phase_lane == 3'(n)) begin
        if (phase_word[2:0] == 3'd0) begin
          read_value = {20'd0, control[n]};
        end else if (phase_word[2:0] == 3'd1) begin
          read_value = {status_frequency[n], 9'd0, status_flags[n]};
        end else begin
          read_value = status_frames[n];
        end
      end
    end
  end

  assign ahb_hrdata = (phase_valid && !phase_write) ? read_value : '0;

endmodule
