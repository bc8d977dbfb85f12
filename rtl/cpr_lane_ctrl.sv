// Lane control, core side of the crossings

module cpr_lane_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_reset,
  input  logic         ctrl_request,
  output logic         ctrl_acknowledge,
  // Leave the reserved control bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ctrl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [183:0] slot_map_data,
  input  logic [8:0]   ctrl_parts,
  input  logic         mbox_request,
  output logic         mbox_acknowledge,
  input  logic         mbox_write,
  input  logic [7:0]   mbox_address,
  input  logic [63:0]  mbox_write_data,
  output logic [63:0]  mbox_read_data,
  output logic         mbox_error,
  output logic         status_request,
  input  logic         status_acknowledge,
  output logic [63:0]  status_data,
  output logic         lane_enable,
  output logic         lane_clear,
  output logic         gate_enable,
  output logic [3:0]   kp,
  output logic [3:0]   ki,
  output logic [2:0]   learn,
  output logic [183:0] slot_map,
  output logic         mb_request,
  output logic         mb_write,
  output logic [7:0]   mb_address,
  output logic [63:0]  mb_write_data,
  input  logic         mb_done,
  input  logic [63:0]  mb_read_data,
  input  logic [31:0]  lane_status,
  input  logic [31:0]  lane_frames
);

  // Synchronize the incoming handshake lines
  logic ctrl_request_sync;
  logic mbox_request_sync;
  logic status_acknowledge_sync;

  cpr_sync u_ctrl_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_request),
    .q     (ctrl_request_sync)
  );

  cpr_sync u_mbox_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbox_request),
    .q     (mbox_request_sync)
  );

  cpr_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // Detect a rising control request
  logic ctrl_request_seen;
  logic ctrl_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_request_seen <= 1'b0;
    end else if (fabric_reset) begin
      ctrl_request_seen <= 1'b0;
    end else begin
      ctrl_request_seen <= ctrl_request_sync;
    end
  end

  assign ctrl_capture = ctrl_request_sync & ~ctrl_request_seen & ~fabric_reset;

  // Capture the parts of the transfer that ctrl_parts marks: the control
  // word (bit 0) and each marked slot map entry (bit 1 + s)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      kp <= '0;
      ki <= '0;
      learn <= '0;
      slot_map <= '0;
    end else if (ctrl_capture) begin
      if (ctrl_parts[0]) begin
        lane_enable <= ctrl_data[0];
        kp <= ctrl_data[4:1];
        ki <= ctrl_data[8:5];
        learn <= ctrl_data[11:9];
      end
      for (int s = 0; s < 8; s++) begin
        if (ctrl_parts[1 + s]) begin
          slot_map[23*s +: 23] <= slot_map_data[23*s +: 23];
        end
      end
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_acknowledge <= 1'b0;
    end else if (fabric_reset) begin
      ctrl_acknowledge <= 1'b0;
    end else if (ctrl_capture) begin
      ctrl_acknowledge <= 1'b1;
    end else if (!ctrl_request_sync) begin
      ctrl_acknowledge <= 1'b0;
    end
  end

  // Close the lane gate only after lane_clear has been high at two gated
  // edges, so that the synchronous clear acts first. On enable, open the gate
  // one cycle before lane_clear falls.
  logic clear_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clear <= 1'b1;
      clear_delayed <= 1'b1;
      gate_enable <= 1'b0;
    end else begin
      lane_clear <= ~(lane_enable & gate_enable);
      clear_delayed <= lane_clear;
      gate_enable <= lane_enable | ~(lane_clear & clear_delayed);
    end
  end

  // Detect a rising mailbox request only while no abandoned command is left
  // in the statistics server, because the server takes one command at a time.
  logic mbox_request_seen;
  logic mbox_capture;
  logic command_pending;
  logic command_outstanding;
  logic write_refused;
  logic command_send;
  logic response_wanted;
  logic response_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbox_request_seen <= 1'b0;
    end else if (fabric_reset) begin
      mbox_request_seen <= 1'b0;
    end else if (!command_outstanding) begin
      mbox_request_seen <= mbox_request_sync;
    end
  end

  assign mbox_capture = mbox_request_sync & ~mbox_request_seen & ~command_outstanding & ~fabric_reset;

  // Capture the command
  always_ff @(posedge clk) begin
    if (mbox_capture) begin
      mb_write <= mbox_write;
      mb_address <= mbox_address;
      mb_write_data <= mbox_write_data;
    end
  end

  // Refuse a write to an enabled lane, otherwise pass the command on
  assign write_refused = command_pending & mb_write & lane_enable;
  assign command_send = command_pending & ~write_refused & ~fabric_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      mb_request <= 1'b0;
    end else begin
      command_pending <= mbox_capture;
      mb_request <= command_send;
    end
  end

  // Track the command in the statistics server
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_outstanding <= 1'b0;
    end else if (command_send) begin
      command_outstanding <= 1'b1;
    end else if (mb_done) begin
      command_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_wanted <= 1'b0;
    end else if (fabric_reset) begin
      response_wanted <= 1'b0;
    end else if (command_send) begin
      response_wanted <= 1'b1;
    end else if (mb_done) begin
      response_wanted <= 1'b0;
    end
  end

  // Load the response
  always_ff @(posedge clk) begin
    if (write_refused) begin
      mbox_error <= 1'b1;
    end else if (mb_done && response_wanted) begin
      mbox_error <= 1'b0;
      mbox_read_data <= mb_read_data;
    end
  end

  // Acknowledge one cycle after the response is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      mbox_acknowledge <= 1'b0;
    end else if (fabric_reset) begin
      response_ready <= 1'b0;
      mbox_acknowledge <= 1'b0;
    end else begin
      response_ready <= write_refused | (mb_done & response_wanted);
      mbox_acknowledge <= mbox_request_sync & (response_ready | mbox_acknowledge);
    end
  end

  // Hold the snapshot for two edges after reset, because the fabric can still
  // capture a request from before the reset, and the acknowledge synchronizer
  // shows its reset value until then
  logic [1:0] reset_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_release <= 2'b00;
    end else begin
      reset_release <= {reset_release[0], 1'b1};
    end
  end

  // Load a status snapshot while the handshake is idle and raise the request
  // one cycle later, so that the data is settled before the request rises. A
  // fabric reset drops the request but keeps the snapshot, which is sent again,
  // because the register block can still capture the old request.
  logic status_loaded;
  logic status_load;

  assign status_load = reset_release[1] & ~status_loaded & ~status_request & ~status_acknowledge_sync & ~fabric_reset;

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_data <= {lane_frames, lane_status};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_loaded <= 1'b0;
      status_request <= 1'b0;
    end else if (fabric_reset) begin
      status_request <= 1'b0;
    end else if (status_request) begin
      if (status_acknowledge_sync) begin
        status_loaded <= 1'b0;
        status_request <= 1'b0;
      end
    end else if (status_loaded) begin
      if (!status_acknowledge_sync) begin
        status_request <= 1'b1;
      end
    end else if (status_load) begin
      status_loaded <= 1'b1;
    end
  end

endmodule
