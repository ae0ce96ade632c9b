# ============================================================================
# pins.tcl
# Top pins: streams at their tiles, control on the west edge
# ============================================================================

source $::env(LBS_ROOT)/flow/common/pins.tcl
source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Each ingress pin stands on the north edge straight above the same pin of
# its tile, and each egress pin on the south edge straight below it, so the
# streams cross the bands on vertical tracks only.
proc lbs_place_over_tile { ports prefix tile tile_x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster lbs_tile]
  foreach port $ports {
    set tile_port [regsub "^$prefix$tile" $port $prefix]
    set mterm [$master findMTerm $tile_port]
    if { $mterm eq "NULL" } {
      utl::error FLW 930 "tile has no pin $tile_port for $port"
    }
    set box [$mterm getBBox]
    set x [expr {$tile_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.096} -force_to_die_boundary
  }
}

for { set tile 0 } { $tile < 4 } { incr tile } {
  set x [lindex $tile_x $tile]
  lbs_place_over_tile [lbs_ports ing${tile}_*] ing $tile $x $die_y1
  lbs_place_over_tile [lbs_ports egr${tile}_*] egr $tile $x 0
}

# West edge, south to north
# Test and scan pins face the scan fan-out, the TAP and the AXI4-Lite port
# sit in the middle, and clock and resets enter beside the group table.
lbs_pin_row [lbs_ports test_mode scan_en scan_in* scan_out*] west 2.0 [expr {$die_y1 * 0.40}]
lbs_pin_row [lbs_ports tck trst_n tms tdi tdo s_axil_*] west \
  [expr {$die_y1 * 0.40}] [expr {$die_y1 * 0.85}]
lbs_pin_row [lbs_ports core_clk core_rst_n lite_rst_n lite_clk_out] west \
  [expr {$die_y1 * 0.85}] [expr {$die_y1 - 2.0}]
