// ============================================================================
// activity.vlt
// Trace scopes of the activity simulation
// ============================================================================

`verilator_config

// Only the cells of u_tile0 are dumped. The other tiles keep their ports,
// which are pins at the top, and lose the trace code of their cells.
tracing_off -scope "lbs_tb.dut.u_tile1.*.*"
tracing_off -scope "lbs_tb.dut.u_tile2.*.*"
tracing_off -scope "lbs_tb.dut.u_tile3.*.*"
