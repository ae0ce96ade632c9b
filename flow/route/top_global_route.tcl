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

# Design repair on global-route parasitics took about a minute per 1,000
# nets, evenly over all 45,000 nets rather than on a few long ones (run
# 17). Run on placement parasitics after the global route, it left nets
# that the router did not know, and the incremental placement that follows
# crashed in grt::GlobalRouter::addDirtyNet (run 19). Design repair
# therefore runs here, on placement parasitics with the leads and gates in
# place, before the global route, and timing repair follows the global
# route on its parasitics.
estimate_parasitics -placement
repair_design_helper
detailed_placement
source $::env(LBS_ROOT)/flow/common/supplies.tcl
if { [info commands lbs_repair_design_stock] eq "" } {
  rename repair_design_helper lbs_repair_design_stock
  proc repair_design_helper { } {
    utl::info FLW 976 "Design repair ran before the global route"
  }
}

# The flow repairs setup and hold in the functional mode after global
# routing. Hold is then repaired in each mode with its own constraints and
# a setup margin, ending with the functional mode, whose constraints the
# later stages keep.
if { [info commands lbs_repair_timing_stock] eq "" } {
  rename repair_timing_helper lbs_repair_timing_stock
  proc repair_timing_helper { args } {
    lbs_repair_timing_stock {*}$args
    set ::env(SDC_FILE) $::env(LBS_SDC_FILE)
    lbs_repair_hold_modes {bist shift capture func} $::env(LBS_MODE_SETUP_MARGIN) \
      $::env(HOLD_SLACK_MARGIN) $::env(LBS_MAX_BUFFER_PERCENT)
  }
}
