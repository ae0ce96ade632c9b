# ============================================================================
# block_scan_gates.tcl
# Tile scan inputs gated by test_mode
# ============================================================================

# The tiles' timing views time their scan_in pins in every mode, so the
# top's chains into the tiles would need 1 GHz paths across the strip in
# the functional and BIST modes. Each tile scan input is gated beside its
# pin, as the top's own scan ports are (scan_gates.tcl).
proc lbs_gate_block_scan_inputs { } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set test_mode_net [[$block findBTerm test_mode] getNet]

  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set chain_net [$iterm getNet]
      set name lbs_block_scan_in_gate_[incr count]
      set pin_net [odb::dbNet_create $block ${name}_pin]
      $iterm disconnect
      $iterm connect $pin_net
      lassign [$iterm getAvgXY] -> pin_x pin_y
      set gate [odb::dbInst_create $block $gate_master $name]
      $gate setLocation [expr {$pin_x - round(3 * $dbu)}] $pin_y
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $chain_net
      [$gate findITerm B] connect $test_mode_net
      [$gate findITerm Y] connect $pin_net
    }
  }
  utl::info FLW 998 "$count tile scan inputs gated by test_mode"
}
