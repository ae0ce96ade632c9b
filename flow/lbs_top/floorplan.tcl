# ============================================================================
# floorplan.tcl
# Top floorplan additions after the outline
# ============================================================================

source $::env(LBS_ROOT)/flow/common/scan_swap.tcl
