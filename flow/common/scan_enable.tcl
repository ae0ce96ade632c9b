# ============================================================================
# scan_enable.tcl
# Scan enable left free for placement repair
# ============================================================================

# The functional SDC holds scan_en at 0, and repair leaves a constant net
# alone. Unbuffered, the tile's scan_en pin came to 10.7 pF in its timing
# view, which the top's repair could not drive. Freed here, the enable
# network is buffered and its paths are timed at the functional clock.
unset_case_analysis [get_ports scan_en]
