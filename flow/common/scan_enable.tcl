# ============================================================================
# scan_enable.tcl
# Scan enable left free for placement repair
# ============================================================================

# The functional SDC holds scan_en at 0, and repair leaves a constant net
# alone. Unbuffered, the tile's scan_en pin came to 10.7 pF in its timing
# view, which the top's repair could not drive. Freed here, the enable
# network gets buffers for slew and load. Timing repair holds it again,
# since 1 GHz paths to the scan enables of the far tiles do not exist in
# any mode.
unset_case_analysis [get_ports scan_en]
