# ============================================================================
# cts_pre.tcl
# Clock wire model and SRAM clock pins before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, where the tree's M5
# wires have 19
set_wire_rc -clock -layer M5

# SRAM and block clock pins
# The tree builder puts macros on a macro tree of their own and balances it
# badly. On the top it clocked the tiles 500 to 700 ps after the registers.
# The pins are taken off the tree here and hung on a branch afterwards:
# SRAMs about 50 ps ahead of the registers, because every SRAM input needs
# 50 ps of hold, and blocks ahead by their own tree's insertion delay.
global lbs_macro_clocks
set lbs_macro_clocks {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [string match fake* [$master getName]] } {
    set clock_pins {clk wclk rclk}
  } else {
    set clock_pins {core_clk}
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { $pin_name ni $clock_pins } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 950 "[$inst getName]/$pin_name has no clock net"
    }
    lappend lbs_macro_clocks [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 951 "[llength $lbs_macro_clocks] macro clock pins taken off the tree"

# Forwarded clock port
# The tree builder skips a clock net that already drives a buffer, and the
# port buffer of lite_clk_out sits on the clock mux's output, which would
# leave the lite_clk registers without a tree. The port buffer is taken
# out here and put back after the tree.
global lbs_forwarded_ports
set lbs_forwarded_ports {}

set block [ord::get_db_block]
set mux [$block findInst u_clock_reset.u_lite_clock_mux.u_mux]
if { $mux ne "NULL" } {
  set mux_net [[$mux findITerm Y] getNet]
  foreach iterm [$mux_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set port_net [[$inst findITerm Y] getNet]
    set ports [$port_net getBTerms]
    if { [llength $ports] == 0 } {
      continue
    }
    set master [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    foreach port $ports {
      $port connect $mux_net
      lappend lbs_forwarded_ports [list [$port getName] $master]
    }
    odb::dbNet_destroy $port_net
  }

  # With the port on the mux's net, its forwarded clock overlaps lite_clk
  # (CTS-0114). It is defined again with the SDC after the tree.
  if { [llength $lbs_forwarded_ports] > 0 } {
    delete_generated_clock [get_clocks lite_clk_out]
  }
}
