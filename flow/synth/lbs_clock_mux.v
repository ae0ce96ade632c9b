// ============================================================================
// lbs_clock_mux.v
// Clock multiplexer as kit cells, for synthesis
// ============================================================================

module lbs_clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  wire select_n;

  // Both clocks pass only through u_mux, whose output Y carries the
  // generated clock. The kit has no 2:1 mux cell, so AO22 takes its place.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
