# ============================================================================
# supplies.tcl
# Supply pins of cells added since the grid
# ============================================================================

# Repair and buffering create cells after the power grid step, and ORFS
# connects their supply pins only at its final report.
global_connect
