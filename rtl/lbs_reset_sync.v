// ============================================================================
// lbs_reset_sync.v
// Reset synchronizer, asynchronous assert
// ============================================================================

module lbs_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg [1:0] stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Tester drives the reset directly in scan mode
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
