# ============================================================================
# geometry.tcl
# Tile macro row positions, shared by pins and macros
# ============================================================================

# The row runs west to east across the middle of the core: the residue
# file, then three mirrored pairs of 64x256 SRAMs (cell buffer banks 0 and
# 1, banks 2 and 3, reorder banks 0 and 1). Each pair faces its pin edges
# across one channel, and neighbouring pairs stand back to back.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set db    [ord::get_db]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set sram_master    [$db findMaster fakeram7_64x256]
set residue_master [$db findMaster fakeregfile_128x64]
set sram_width     [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height    [expr {[$sram_master getHeight] / double($dbu)}]
set residue_width  [expr {[$residue_master getWidth] / double($dbu)}]
set residue_height [expr {[$residue_master getHeight] / double($dbu)}]

# Channel widths
# A pair channel holds the collar muxes of both macros and about five hold
# buffers per macro input (2 x 265 x 5 x 0.0875 um2 = 232 um2), at half
# density over the macro height. It also takes the 1,042 macro pins' M4
# stubs, whose wires leave north and south on M3 and M5.
set residue_offset  4.32
set residue_channel 8.64
set pair_channel    19.44

# Positions, lower left corners in microns
set row_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $sram_height) / 2 / 0.27) * 0.27}]
set residue_x [expr {$core_x0 + $residue_offset}]
set residue_y [expr {$row_y + ($sram_height - $residue_height) / 2}]
set pair_x {}
set x [expr {$residue_x + $residue_width + $residue_channel}]
for { set pair 0 } { $pair < 3 } { incr pair } {
  lappend pair_x $x
  set x [expr {$x + 2 * $sram_width + $pair_channel}]
}
set row_x_end $x
