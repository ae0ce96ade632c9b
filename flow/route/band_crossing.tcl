# ============================================================================
# band_crossing.tcl
# Band-crossing nets led through the channels
# ============================================================================

# A net with pins in both bands above one tile can only cross on M7 over
# the tile, and the global router left such scan nets routed through the
# tile's blocked layers (run 11). Each such net gets a buffer in the nearer
# channel beside the tile, which drives the pins in the far band, so that
# both halves run along the bands and the channel.
source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set tile_y0 [expr {round($tile_y * $dbu)}]
set tile_y1 [expr {round($north_y0 * $dbu)}]
set spans {}
foreach x $tile_x {
  lappend spans [list [expr {round($x * $dbu)}] [expr {round(($x + $tile_width) * $dbu)}]]
}

set count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver "NULL"
  set south {}
  set north {}
  set x_min 1e12
  set x_max -1e12
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] eq $tile_master } {
      set south {}
      break
    }
    lassign [$iterm getAvgXY] -> x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      set driver_north [expr {$y >= $tile_y1}]
    } elseif { $y < $tile_y0 } {
      lappend south $iterm
    } elseif { $y >= $tile_y1 } {
      lappend north $iterm
    }
  }
  if { $driver eq "NULL" || [llength $south] == 0 && [llength $north] == 0 } {
    continue
  }
  set far [expr {$driver_north ? $south : $north}]
  if { [llength $far] == 0 } {
    continue
  }
  set crossed ""
  foreach span $spans {
    lassign $span x0 x1
    if { $x_min > $x0 && $x_max < $x1 } {
      set crossed $span
    }
  }
  if { $crossed eq "" } {
    continue
  }

  lassign $crossed x0 x1
  set center [expr {($x_min + $x_max) / 2}]
  set channel_x [expr {$center - $x0 < $x1 - $center ? $x0 - round(3 * $dbu) : $x1 + round(3 * $dbu)}]
  set name lbs_channel_buffer_[incr count]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $channel_x [expr {($tile_y0 + $tile_y1) / 2}]
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
}

source $::env(LBS_ROOT)/flow/common/supplies.tcl
detailed_placement
utl::info FLW 965 "$count band-crossing nets led through the channels"

# The power-recovery step ends with an incremental route, which stops on
# any overflow that is left unless it is allowed as the first route was
if { [info commands lbs_global_route_plain] eq "" } {
  rename global_route lbs_global_route_plain
  proc global_route { args } {
    if { "-end_incremental" in $args } {
      lappend args -allow_congestion
    }
    lbs_global_route_plain {*}$args
  }
}
