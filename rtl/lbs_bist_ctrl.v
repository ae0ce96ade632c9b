// ============================================================================
// lbs_bist_ctrl.v
// Memory BIST controller, group-table march and results
// ============================================================================

module lbs_bist_ctrl (
  input              core_clk,
  input              core_rst,
  input              tck,
  input              trst_n,
  input              test_mode,

  // TAP side
  input              start_toggle,
  output             done_tck,
  output     [29:0]  result_fail,
  output     [239:0] result_fail_addr,

  // Run status, core domain
  output             bist_mode,
  output             bist_done,

  // Tiles
  output             bist_start,
  input      [3:0]   tile_done,
  input      [27:0]  tile_fail,
  input      [223:0] tile_fail_addr,

  // Group-table collars, copy c on bit c
  output     [1:0]   table_bist_ce,
  output     [1:0]   table_bist_we,
  output     [7:0]   table_bist_addr,
  output     [4:0]   table_bist_code,
  output     [1:0]   table_bist_check,
  input      [1:0]   table_bist_fail
);

endmodule
