# ============================================================================
# pins.tcl
# Tile pins by edge, following the data flow
# ============================================================================

source $::env(LBS_ROOT)/flow/common/pins.tcl
source $::env(LBS_ROOT)/flow/lbs_tile/geometry.tcl

set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set banks_start [lindex $pair_x 0]
set banks_end   [lindex $pair_x 2]

# North edge
# Lookups and flags at the west end run to the top's west region through
# its north band. Crossbar A's input lies over the cell buffer pairs, which
# it writes. The ingress stream and crossbar A's output take the east end
# over the ingress logic.
lbs_pin_row [lbs_ports lookup_* mid_full_out* peer_full_in*] north 1.0 $banks_start
lbs_pin_row [lbs_ports xa_in_*] north $banks_start $banks_end
lbs_pin_row [lbs_ports ing_t* xa_out_*] north $banks_end [expr {$die_x1 - 1.0}]

# South edge
# Crossbar B's output lies under the cell buffer pairs, which it reads.
# Crossbar B's input and the egress stream take the east end under the
# reorder buffer pair.
lbs_pin_row [lbs_ports credit_*] south 1.0 $banks_start
lbs_pin_row [lbs_ports xb_out_*] south $banks_start $banks_end
lbs_pin_row [lbs_ports xb_in_* egr_*] south $banks_end [expr {$die_x1 - 1.0}]

# West edge
# Clock, reset, rotation reference, BIST, scan and counter pulses face
# the top's west region and the channels to its bands.
lbs_pin_row [lbs_ports core_clk tile_rst tile_id* slot_sync test_mode scan_en \
               ing_cells ing_framing] west [expr {$die_y1 / 2 - 6}] [expr {$die_y1 / 2 + 6}]
lbs_pin_row [lbs_ports bist_* scan_in* scan_out*] west 2.0 [expr {$die_y1 / 2 - 8}]
