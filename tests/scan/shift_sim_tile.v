// ============================================================================
// shift_sim_tile.v
// Scan shift through the stitched lbs_tile netlist
// ============================================================================

`timescale 1ns/1ps

module shift_sim_tile;

  wire        core_clk;
  wire        test_mode;
  wire        scan_en;
  wire [11:0] scan_in;
  wire [11:0] scan_out;

  shift_sim_check #(
    .CHAINS (12)
  ) u_check (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs stay open. With scan_en at 1 every scan flop and
  // clock gate takes its scan input, so their X never enters a chain.
  lbs_tile u_tile (
    .core_clk   (core_clk),
    .tile_rst   (1'b0),
    .tile_id    (2'd0),
    .slot_sync  (1'b0),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
