// ============================================================================
// lbs_clock_gate.v
// Latch-based integrated clock gate
// ============================================================================

module lbs_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg enable_latch;

  // Transparent while clk is low
  /* verilator lint_off LATCH */
  always @* begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end
  /* verilator lint_on LATCH */

  assign gated_clk = clk & enable_latch;

endmodule
