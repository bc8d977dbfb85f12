// Reset synchronizer

module cpr_reset_sync #(
  parameter SYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  generate
    if (SYNC_ASSERT != 0) begin : g_sync_assert
      // Sample the reset like data, so both edges take two clocks
      always_ff @(posedge clk) begin
        first_stage <= rst_in_n;
        second_stage <= first_stage;
      end
    end else begin : g_async_assert
      // Assert at once, release after two clocks
      always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          first_stage <= 1'b0;
          second_stage <= 1'b0;
        end else begin
          first_stage <= 1'b1;
          second_stage <= first_stage;
        end
      end
    end
  endgenerate

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
