# ============================================================================
# floorplan.tcl
# Top floorplan additions after the outline
# ============================================================================

source $::env(LBS_ROOT)/flow/common/scan_swap.tcl

# Tile clock pins
# The clock-tree stage hangs each tile's clock pin ahead of the registers by
# the tile tree's insertion delay, which the tile's timing view counts into
# every arc. Until the tree exists, a negative ideal latency at the pins
# stands for that, so that placement sees the tile's boundary as it will be.
set insertion_file [open $::env(LBS_BLOCK_INSERTION_FILE)]
set tile_insertion [string trim [read $insertion_file]]
close $insertion_file
set_clock_latency -$tile_insertion [get_pins u_tile*/core_clk]
utl::info FLW 960 "Tile clock pins planned $tile_insertion ps ahead of the registers"
