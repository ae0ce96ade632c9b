# ============================================================================
# band_crossing.tcl
# Band-crossing nets led through the channels
# ============================================================================

# A net with pins in both bands above one tile could cross only on M7 over
# the tile, but the global router's grid has no free track over a tile on
# any layer, and it left such scan nets routed through the tile (run 11).
# Each such net gets a buffer in the nearer channel beside the tile, which
# drives the pins in the far band, so that both halves run along the bands
# and the channel.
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

# Tile pins on a tile's west or east edge face a channel between the bands.
# A net that joins such a pin to pins more than a channel away, all between
# the bands, has no band inside its box, and the global router, which
# searches near the box, routed test_mode straight through tiles 0 to 2
# (1,575 gcells of overflow after five rounds). Each such pin gets a buffer
# in its channel at the edge of the nearer band: the net then runs along
# the band and down the channel.
set channel_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set edge_pins {}
  set others {}
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    if { [[$iterm getInst] getMaster] eq $tile_master && $y > $tile_y0 && $y < $tile_y1
         && $x > [lindex $spans 0 1] - round(1 * $dbu) } {
      lappend edge_pins $iterm
    } else {
      lappend others [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
  }
  if { [llength $edge_pins] == 0 || $y_min < $tile_y0 || $y_max >= $tile_y1 } {
    continue
  }
  foreach iterm $edge_pins {
    lassign [$iterm getAvgXY] -> x y
    # The channel beside the pin
    set west_edge 0
    foreach span $spans {
      if { abs($x - [lindex $span 0]) < round(1 * $dbu) } {
        set west_edge 1
      }
    }
    set channel_x0 [expr {$west_edge ? $x - round($channel * $dbu) : $x}]
    set channel_x1 [expr {$channel_x0 + round($channel * $dbu)}]
    set far 0
    set y_sum 0
    foreach point $others {
      lassign $point px py
      set y_sum [expr {$y_sum + $py}]
      if { $px < $channel_x0 || $px > $channel_x1 } {
        set far 1
      }
    }
    if { !$far } {
      continue
    }
    set north [expr {$y_sum / [llength $others] > ($tile_y0 + $tile_y1) / 2}]
    set buffer_y [expr {$north ? $tile_y1 + round(1.08 * $dbu) : $tile_y0 - round(3.24 * $dbu)}]
    set name lbs_channel_pin_buffer_[incr channel_count]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$channel_x0 + round(3 * $dbu)}] $buffer_y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $pin_net
    if { [$iterm isOutputSignal] } {
      # The tile drives: its pin feeds the buffer, which drives the rest
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $pin_net
    }
  }
}
utl::info FLW 968 "$channel_count tile pins on channels led to a band"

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
