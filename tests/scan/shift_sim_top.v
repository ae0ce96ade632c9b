// ============================================================================
// shift_sim_top.v
// Scan shift through the stitched lbs_top netlist
// ============================================================================

`timescale 1ns/1ps

module shift_sim_top;

  wire        core_clk;
  wire        test_mode;
  wire        scan_en;
  wire [47:0] scan_in;
  wire [47:0] scan_out;

  shift_sim_check #(
    .CHAINS (48)
  ) u_check (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // test_mode selects core_clk for lite_clk. Functional inputs stay open,
  // since with scan_en at 1 their X never enters a chain.
  lbs_top u_top (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .lite_rst_n (1'b1),
    .tck        (1'b0),
    .trst_n     (1'b0),
    .tms        (1'b0),
    .tdi        (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
