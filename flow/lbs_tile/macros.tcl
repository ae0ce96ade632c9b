# ============================================================================
# macros.tcl
# Tile macro row and its channel keep-outs
# ============================================================================

source $::env(LBS_ROOT)/flow/lbs_tile/geometry.tcl

proc lbs_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Residue file
# Its pins face east, toward the intermediate logic and cell buffer banks.
place_macro -macro_name [lbs_macro *u_residue*] \
  -location [list $residue_x $residue_y] -orientation MY

# Mirrored pairs
# The west macro of a pair is mirrored (MY), so its pins face east into
# the channel, and the east macro keeps R0 with its pins facing west.
set pairs {
  {*u_cell_buffer_0* *u_cell_buffer_1*}
  {*u_cell_buffer_2* *u_cell_buffer_3*}
  {*u_rob_bank0*     *u_rob_bank1*}
}
foreach pair $pairs x $pair_x {
  lassign $pair west east
  place_macro -macro_name [lbs_macro $west] -location [list $x $row_y] -orientation MY
  place_macro -macro_name [lbs_macro $east] \
    -location [list [expr {$x + $sram_width + $pair_channel}] $row_y] -orientation R0
}

# Channel keep-outs
# Global placement fills each pin channel to half at most, to leave room
# for the collar's hold buffers after the clock tree. The blockages are
# made soft through odb, because create_blockage drops -soft when given a
# density and the detailed placer takes any hard one as full.
set row_top [expr {$row_y + $sram_height}]
set channels [list [list [expr {$residue_x + $residue_width}] [lindex $pair_x 0]]]
foreach x $pair_x {
  lappend channels [list [expr {$x + $sram_width}] [expr {$x + $sram_width + $pair_channel}]]
}
foreach channel $channels {
  lassign $channel x0 x1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
                  [expr {round($row_y * $dbu)}] [expr {round($x1 * $dbu)}] \
                  [expr {round($row_top * $dbu)}]]
  $blockage setMaxDensity 50
  $blockage setSoft
}
