# ============================================================================
# top_global_route.tcl
# Channel leads and per-mode repair at the top's global route
# ============================================================================

# The placement pass of the channel leads named its buffers and nets from
# 1, and this pass, for the scan nets, does the same
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match lbs_channel_* [$inst getName]] } {
    $inst rename lbs_place_[string range [$inst getName] 4 end]
  }
}
foreach net [$block getNets] {
  if { [string match lbs_channel_* [$net getName]] } {
    $net rename lbs_place_[string range [$net getName] 4 end]
  }
}
source $::env(LBS_ROOT)/flow/scan/scan_gates.tcl
lbs_gate_scan_ports scan_in*
source $::env(LBS_ROOT)/flow/scan/block_scan_gates.tcl
lbs_gate_block_scan_inputs
source $::env(LBS_ROOT)/flow/route/band_crossing.tcl
source $::env(LBS_ROOT)/flow/common/mode_repair.tcl
source $::env(LBS_ROOT)/flow/common/reset_delays.tcl

# Repair runs here, before the global route, on placement parasitics with
# the leads and gates in place. On global-route parasitics, design repair
# took about a minute per 1,000 nets, evenly over all 45,000 nets rather
# than on a few long ones (run 17); run on placement parasitics after the
# route, it left nets that the router did not know, and the incremental
# placement that follows crashed in grt::GlobalRouter::addDirtyNet; and
# hold repair went through about 30 iterations a minute against 1,476
# endpoints (run 19). Setup is repaired in the functional mode, then hold
# in every mode with its own constraints, ending with the functional mode,
# whose constraints the later stages keep. The hold margin covers the
# -94 ps that the global route's parasitics showed against the tree
# stage's +10 ps.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
set ::env(SDC_FILE) $::env(LBS_SDC_FILE)
lbs_repair_hold_modes {bist shift capture func} $::env(LBS_MODE_SETUP_MARGIN) \
  $::env(LBS_ROUTE_HOLD_MARGIN) $::env(LBS_MAX_BUFFER_PERCENT)
detailed_placement
source $::env(LBS_ROOT)/flow/common/supplies.tcl
