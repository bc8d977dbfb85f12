// Exhaustive check of the gate judgement

module judge_tb;

  localparam int REPORT_LIMIT = 64;
  localparam int CASES = 16 * 65536;

  // Open cases of the definition: every error at a zero bound, 512 * B - 1 errors at each other B
  localparam int OPEN_CASES = 65536 + 512 * 120 - 15;

  logic [15:0] error;
  logic [3:0]  bound;
  logic [3:0]  bound_not;
  logic [3:0]  bound_less;
  logic        rtl_open;
  logic [3:0]  cell_bound_not;
  logic [3:0]  cell_bound_less;
  logic        cell_open;

  // RTL form, with the held forms of the bound
  assign bound_not = ~bound;
  assign bound_less = bound - 4'd1;

  cpr_gate_judge u_rtl (
    .error      (error),
    .bound_not  (bound_not),
    .bound_less (bound_less),
    .open       (rtl_open)
  );

  // Cell form of one lane, its bound flops read from its own next-state outputs
  cpr_gate_patch #(.LANES(1)) u_cells (
    .pending_error      (error),
    .pending_error_n    (~error),
    .bound_not          (cell_bound_not),
    .bound_not_n        (~cell_bound_not),
    .bound_less         (cell_bound_less),
    .bound_less_n       (~cell_bound_less),
    .gate_open          (cell_open),
    .bound_not_next     (cell_bound_not),
    .bound_less_next    (cell_bound_less),
    .lane_gate          (bound),
    .ctrl_request_sync  (1'b0),
    .ctrl_request_seen  (1'b0),
    .control_part       (1'b0),
    .fabric_reset_stage (1'b0),
    .scan_mode          (1'b0),
    .ahb_hresetn        (1'b0),
    .lane_gate_next     (),
    .regs_gate          (4'd0),
    .reset_held         (1'b0),
    .phase_valid        (1'b0),
    .phase_write        (1'b0),
    .phase_word         (10'd0),
    .ready              (1'b0),
    .ahb_hwdata         (4'd0),
    .read_base          (4'd0),
    .regs_gate_next     (),
    .read_data          ()
  );

  // Open below 256 * bound in magnitude, or always with a zero bound
  function automatic bit expected_open(logic [15:0] e, logic [3:0] b);
    int value;
    int magnitude;
    value = int'($signed(e));
    magnitude = (value < 0) ? -value : value;
    return b == 4'd0 || magnitude < 256 * int'(b);
  endfunction

  int cases;
  int opened;
  int rtl_mismatches;
  int cell_mismatches;
  bit expected;

  // Report a mismatch of one form, up to a limit
  function automatic void report(string form, int count, logic [15:0] e, logic [3:0] b, logic got, bit want);
    if (count <= REPORT_LIMIT) begin
      $display("judge: MISMATCH %s bound %0d error %0d open %b expected %0d", form, b, $signed(e), got, want);
    end
  endfunction

  initial begin
    cases = 0;
    opened = 0;
    rtl_mismatches = 0;
    cell_mismatches = 0;

    // Run every bound over every error
    for (int b = 0; b < 16; b++) begin
      for (int e = 0; e < 65536; e++) begin
        bound = 4'(b);
        error = 16'(e);
        #1;
        expected = expected_open(error, bound);
        cases++;
        if (expected) opened++;
        if (rtl_open !== expected) begin
          rtl_mismatches++;
          report("rtl", rtl_mismatches, error, bound, rtl_open, expected);
        end
        if (cell_open !== expected) begin
          cell_mismatches++;
          report("cells", cell_mismatches, error, bound, cell_open, expected);
        end
      end
      $display("judge: bound %0d done, %0d cases, %0d RTL and %0d cell mismatches so far", b, cases, rtl_mismatches,
               cell_mismatches);
    end

    // Give the verdict over both forms
    $display("judge: %0d cases, %0d open by the definition, %0d RTL mismatches, %0d cell mismatches", cases, opened,
             rtl_mismatches, cell_mismatches);
    if (cases != CASES || opened != OPEN_CASES) begin
      $fatal(1, "judge: FAIL, %0d cases run and %0d open, instead of %0d and %0d", cases, opened, CASES, OPEN_CASES);
    end
    if (rtl_mismatches != 0 || cell_mismatches != 0) begin
      $fatal(1, "judge: FAIL, %0d RTL and %0d cell mismatches", rtl_mismatches, cell_mismatches);
    end
    $display("judge: PASS");
    $finish;
  end

endmodule
