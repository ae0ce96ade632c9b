# ============================================================================
# top_resize.tcl
# Channel leads ahead of the top's placement repair
# ============================================================================

# Leads placed here are sized and repeated by repair_design with every
# other net. The global-route hook runs the same script again for the scan
# nets, which the stitch adds after placement.
source $::env(LBS_ROOT)/flow/common/scan_enable.tcl
source $::env(LBS_ROOT)/flow/route/band_crossing.tcl
