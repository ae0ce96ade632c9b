# ============================================================================
# top_cts_pre.tcl
# Top clock trunk, tile branches and register H-tree
# ============================================================================

source $::env(LBS_ROOT)/flow/cts/cts_pre.tcl
source $::env(LBS_ROOT)/flow/scan/scan_gates.tcl
lbs_gate_scan_ports scan_out*
source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

global lbs_trunk
set lbs_trunk [dict create leaves {} tiles {} nodes {} points {} count 0]
set ::lbs_trunk_sinks {}

set node_master   [$db findMaster BUFx16f_ASAP7_75t_L]
set ::lbs_repeat_um 100.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc trunk_buffer { master x y input } {
  global lbs_trunk
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index [dict get $lbs_trunk count]
  dict set lbs_trunk count [incr index]
  set inst [odb::dbInst_create $block $master lbs_trunk_$index]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set output [odb::dbNet_create $block lbs_trunk_${index}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  dict lappend lbs_trunk points [list $output $x $y]
  return $output
}

# Repeaters every repeat_um along a path of points in um, and a buffer at
# its end
proc trunk_wire { master points input } {
  global lbs_repeat_um
  set net $input
  set carried 0.0
  for { set leg 0 } { $leg < [llength $points] - 1 } { incr leg } {
    lassign [lindex $points $leg] x0 y0
    lassign [lindex $points [expr {$leg + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $length <= 0.0 } {
      continue
    }
    set position [expr {$lbs_repeat_um - $carried}]
    while { $position < $length - 10.0 } {
      set fraction [expr {$position / $length}]
      set net [trunk_buffer $master [expr {$x0 + $fraction * ($x1 - $x0)}] \
                 [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
      set position [expr {$position + $lbs_repeat_um}]
    }
    set carried [expr {$length - ($position - $lbs_repeat_um)}]
  }
  lassign [lindex $points end] x y
  return [trunk_buffer $master $x $y $net]
}

# ----------------------------------------------------------------------------
# Floorplan points
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set port_net   [$clock_port getNet]
set port_box   [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_y     [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set south_y    [expr {($core_y0 + $tile_y) / 2.0}]
set north_y    [expr {($north_y0 + $core_y1) / 2.0}]
set middle_y   [expr {$tile_y + $tile_height / 2.0}]
set center_x   [expr {[lindex $tile_x 2] - $channel / 2.0}]
set west_x     [expr {($core_x0 + $band_x0) / 2.0}]
set band_length [expr {$core_x1 - $band_x0}]
dict set lbs_trunk center_x $center_x

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# From the west pin across the west region to the south band, east along
# it to the middle channel, and up the channel to the centre point
set loads [$port_net getITerms]
set trunk_start [trunk_buffer $node_master [expr {$core_x0 + 2.0}] $port_y $port_net]
set west_tap [trunk_wire $node_master [list [list [expr {$core_x0 + 2.0}] $port_y] \
                [list $west_x $port_y] [list $west_x $south_y]] $trunk_start]
set channel_tap [trunk_wire $node_master [list [list $west_x $south_y] \
                   [list [expr {[lindex $tile_x 1] - $channel / 2.0}] $south_y]] $west_tap]
set center_net [trunk_wire $node_master [list \
                  [list [expr {[lindex $tile_x 1] - $channel / 2.0}] $south_y] \
                  [list $center_x $south_y] [list $center_x $middle_y]] $channel_tap]

# Points along the south band, where tile branches may leave the trunk
set tile_candidates {}
foreach point [dict get $lbs_trunk points] {
  if { abs([lindex $point 2] - $south_y) < 0.5 } {
    lappend tile_candidates $point
  }
}

# ----------------------------------------------------------------------------
# Register H-tree
# ----------------------------------------------------------------------------

# A buffer at the centre point starts the registers' side. Arms of equal
# length reach the
# middle of each band and then halve the band three times, which leaves
# eight leaves a band, 154 um apart.
set register_root [trunk_buffer $node_master [expr {$center_x + 1.0}] $middle_y $center_net]

proc htree { master net x y half level band } {
  global lbs_trunk
  if { $level == 1 } {
    set side [expr {$x < [dict get $lbs_trunk center_x] ? "west" : "east"}]
    dict set lbs_trunk nodes ${band}_1_$side $net
  }
  if { $level == 3 } {
    dict set lbs_trunk leaves ${band}_[dict size [dict get $lbs_trunk leaves]] $net
    return
  }
  foreach side {-1 1} {
    set child_x [expr {$x + $side * $half / 2.0}]
    set child [trunk_wire $master [list [list $x $y] [list $child_x $y]] $net]
    htree $master $child $child_x $y [expr {$half / 2.0}] [expr {$level + 1}] $band
  }
}

foreach {band band_y} [list north $north_y south $south_y] {
  set arm [trunk_wire $node_master [list [list $center_x $middle_y] [list $center_x $band_y]] \
             $register_root]
  if { $band eq "south" } {
    lappend tile_candidates [list $arm $center_x $south_y]
  }
  htree $node_master $arm $center_x $band_y [expr {$band_length / 2.0}] 0 $band
}

# The tree builder skips a listed net that a buffer drives (CTS-0105), so
# each leaf is driven by an AND gate with both inputs on its branch
set gate_master [$db findMaster AND2x6_ASAP7_75t_L]
dict for {name net} [dict get $lbs_trunk leaves] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  set location [$buffer getLocation]
  set gate_name [$buffer getName]_leaf
  odb::dbInst_destroy $buffer
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  $gate setSourceType TIMING
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $input
  [$gate findITerm Y] connect $net
}

# Leaf nets by band and eighth, west to east
set leaf_nets {}
foreach band {north south} {
  set nets {}
  dict for {name net} [dict get $lbs_trunk leaves] {
    if { [string match ${band}_* $name] } {
      lappend nets $net
    }
  }
  dict set leaf_nets $band $nets
}

# Every other load of the port moves to the leaf of its band and eighth
set moved 0
foreach iterm $loads {
  if { [$iterm getNet] ne $port_net } {
    continue
  }
  lassign [$iterm getAvgXY] -> x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set band [expr {$y >= $middle_y ? "north" : "south"}]
  set eighth [expr {max(0, min(7, int(floor(($x - $band_x0) / ($band_length / 8.0)))))}]
  set leaf [lindex [dict get $leaf_nets $band] $eighth]
  $iterm disconnect
  $iterm connect $leaf
  dict lappend ::lbs_trunk_sinks [$leaf getName] \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  incr moved
}

# In the scan modes the clock mux passes core_clk to the lite_clk tree, which
# then lies behind the mux and its own tree. Its input takes the leaf's
# branch four buffers ahead of the leaf gate, so that the common post-tree
# step only adds delay to it.
if { [$block findInst u_clock_reset.u_lite_clock_mux.u_mux] ne "NULL" } {
  set mux_input [[$block findInst u_clock_reset.u_lite_clock_mux.u_mux] findITerm A1]
  foreach iterm [[$mux_input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_gate [$iterm getInst]
    }
  }
  set branch [[$leaf_gate findITerm A] getNet]
  for { set level 0 } { $level < 4 } { incr level } {
    foreach iterm [$branch getITerms] {
      if { [$iterm isOutputSignal] } {
        set branch [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  $mux_input disconnect
  $mux_input connect $branch
}

# ----------------------------------------------------------------------------
# Tile branches
# ----------------------------------------------------------------------------

# Each tile pin faces the west region or a channel at the tile's middle,
# and must see the registers' arrival less the tile tree's insertion delay.
# The registers' arrival is estimated from the leaf gates' inputs and the
# trees below them. Each tile branch leaves the trunk or the south arm at
# the latest point from which the branch's wire, along the south band and
# up the channel, still reaches the pin by that target, so that tile and
# registers share as much of the tree as they can. The post-tree step pads
# the branches to the measured target.
set tree_below_gate_ps 100.0
set branch_ps_per_um 0.53
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_arrival 0.0
dict for {name net} [dict get $lbs_trunk leaves] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate_pin [get_pins [[$iterm getInst] getName]/A]
      set gate_arrival [expr {max($gate_arrival, [get_property $gate_pin arrival_max_rise])}]
    }
  }
}
set insertion_file [open $::env(LBS_BLOCK_INSERTION_FILE)]
set tile_insertion [string trim [read $insertion_file]]
close $insertion_file
set tile_target [expr {$gate_arrival + $tree_below_gate_ps - $tile_insertion}]
set candidate_arrivals {}
foreach candidate $tile_candidates {
  lassign $candidate net x y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [get_pins [[$iterm getInst] getName]/Y]
      lappend candidate_arrivals [list $net $x $y [get_property $pin arrival_max_rise]]
    }
  }
}

set tile_entries {}
foreach entry $lbs_macro_clocks {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if { [$inst getMaster] ne $tile_master } {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set end_x [expr {$pin_x - 3.0}]
  set source ""
  set best_arrival -1.0
  foreach candidate $candidate_arrivals {
    lassign $candidate net x y arrival
    set estimate [expr {$arrival + $branch_ps_per_um * (abs($x - $end_x) + abs($y - $pin_y))}]
    set pad [expr {$tile_target - $estimate}]
    if { $pad >= 0.0 && $arrival > $best_arrival } {
      set best_arrival $arrival
      set best_pad $pad
      set source $candidate
    }
  }
  if { $source eq "" } {
    utl::error FLW 996 "no trunk point reaches $inst_name/$pin_name by [format %.1f $tile_target] ps"
  }
  lassign $source source_net node_x
  utl::info FLW 997 [format "%s: branch from %.1f um, estimated pad %.1f ps to %.1f ps" \
    $inst_name $node_x $best_pad $tile_target]
  set points [list [list $node_x $south_y] [list $end_x $south_y] [list $end_x $pin_y]]
  set net [trunk_wire $node_master $points $source_net]
  $iterm connect $net
  dict lappend lbs_trunk tiles [list $inst_name $pin_name $net]
  lappend tile_entries $entry
}

# The tile pins are on their branches now, so the common post-tree step
# leaves them alone
set remaining {}
foreach entry $lbs_macro_clocks {
  if { $entry ni $tile_entries } {
    lappend remaining $entry
  }
}
set lbs_macro_clocks $remaining

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# Only the leaves get a tree, with the lite_clk branch behind the clock mux
# and tck
set tree_nets {}
dict for {name net} [dict get $lbs_trunk leaves] {
  if { [llength [$net getITerms]] > 1 } {
    lappend tree_nets [$net getName]
    continue
  }
  set driver [lindex [$net getITerms] 0]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  dict unset lbs_trunk leaves $name
}
set lite_mux [$block findInst u_clock_reset.u_lite_clock_mux.u_mux]
if { $lite_mux ne "NULL" } {
  lappend tree_nets [[[$lite_mux findITerm Y] getNet] getName]
}
lappend tree_nets [[[$block findBTerm tck] getNet] getName]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
utl::info FLW 992 "Trunk of [dict get $lbs_trunk count] buffers, [llength [dict get $lbs_trunk tiles]]\
  tile branches, $moved loads on 16 leaves"
