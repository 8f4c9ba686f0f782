module reset_sync #(
  parameter bit ASYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // two-stage synchronizer
  if (ASYNC_ASSERT) begin : async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end else begin : sync_assert
    // clk_core and clk_cfg are timed together, so an asynchronous clear of one
    // would reach the other untimed; assertion waits for a clock edge instead
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end
  end

  // scan shift holds the reset inactive
  assign rst_out_n = stage[1] | scan_mode;

endmodule
