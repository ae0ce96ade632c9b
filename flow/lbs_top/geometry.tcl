# ============================================================================
# geometry.tcl
# Top regions and tile positions, shared by pins, macros and reports
# ============================================================================

# West to east: the west region, then the four tiles with channels between
# them. The south band lies under the tiles and the north band over them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set db    [ord::get_db]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set tile_master [$db findMaster lbs_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set table_master [$db findMaster fakeram7_256x32]
set table_width  [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# Tile origins sit on multiples of 0.432 um in x (M5 pitch and site width)
# and 2.16 um in y (M4 pitch and row height), so that the tiles' pins lie
# on the top's tracks.
set west_width   40.392
set channel      11.664
set south_band   50.76

set tile_y [expr {$core_y0 + $south_band}]
set tile_x {}
for { set tile 0 } { $tile < 4 } { incr tile } {
  lappend tile_x [expr {$core_x0 + $west_width + $tile * ($tile_width + $channel)}]
}
set band_x0 [expr {$core_x0 + $west_width}]
set north_y0 [expr {$tile_y + $tile_height}]

# Regions for the congestion report, in database units
set report_regions {}
foreach {name x0 y0 x1 y1} [list \
    north_band  $band_x0 $north_y0 $core_x1 $core_y1 \
    south_band  $band_x0 $core_y0  $core_x1 $tile_y \
    west_region $core_x0 $core_y0  $band_x0 $core_y1] {
  lappend report_regions $name [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                     [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
for { set tile 1 } { $tile < 4 } { incr tile } {
  set x0 [expr {[lindex $tile_x [expr {$tile - 1}]] + $tile_width}]
  set x1 [lindex $tile_x $tile]
  lappend report_regions channel_$tile [list [expr {round($x0 * $dbu)}] [expr {round($tile_y * $dbu)}] \
                                             [expr {round($x1 * $dbu)}] [expr {round($north_y0 * $dbu)}]]
}
