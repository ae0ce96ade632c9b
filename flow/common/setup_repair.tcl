# ============================================================================
# setup_repair.tcl
# Placement repair limited to setup
# ============================================================================

# Hold is repaired after the tree. Before it, clocks are ideal and each
# tile's planned lead is one latency for both corners, while its timing
# view's insertion delay differs by corner, so the fast corner's hold
# figures at the tile boundary are off by about 120 ps.
if { [info commands lbs_repair_timing_both] eq "" } {
  rename repair_timing lbs_repair_timing_both
  proc repair_timing { args } {
    lbs_repair_timing_both -setup {*}$args
  }
}
