// ============================================================================
// lbs_tap.v
// IEEE 1149.1 test access port with MBIST registers
// ============================================================================

module lbs_tap (
  input          tck,
  input          trst_n,
  input          test_mode,
  input          tms,
  input          tdi,
  output         tdo,

  // BIST controller
  output         start_toggle,
  input          done_tck,
  input  [29:0]  result_fail,
  input  [239:0] result_fail_addr
);

endmodule
