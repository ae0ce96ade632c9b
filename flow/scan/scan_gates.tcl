# ============================================================================
# scan_gates.tcl
# Scan ports gated by test_mode
# ============================================================================

# The scan ports carry chain data only while test_mode is 1. The scan flops'
# SI inputs are timed whatever scan_en holds, so in the functional and BIST
# modes every chain's first and last cells, up to 1,100 um from the west
# edge, would need the ports' 400 ps budgets at 1 GHz. Gated, scan_out holds
# 0 in those modes, as the RTL ties it, and scan_in reaches no flop. Each
# gate sits beside its port. The tree step gates the outputs; the inputs are
# gated before the global route, after the chains have been reordered by
# the arrival of their data.
proc lbs_gate_scan_ports { pattern } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set test_mode_net [[$block findBTerm test_mode] getNet]

  set count 0
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set port_net [$bterm getNet]
    set name lbs_[string map {* {}} $pattern]_gate_[incr count]
    set chain_net [odb::dbNet_create $block ${name}_chain]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    set box [$bterm getBBox]
    set gate [odb::dbInst_create $block $gate_master $name]
    $gate setLocation [expr {[$box xMax] + round(2 * $dbu)}] [$box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm B] connect $test_mode_net
    if { [$bterm getIoType] eq "INPUT" } {
      [$gate findITerm A] connect $port_net
      [$gate findITerm Y] connect $chain_net
    } else {
      [$gate findITerm A] connect $chain_net
      [$gate findITerm Y] connect $port_net
    }
  }
  utl::info FLW 999 "$count ports $pattern gated by test_mode"
}
