# ============================================================================
# top_cts_post.tcl
# Top clock branches led around the tiles
# ============================================================================

# The global router's grid has no free track over a tile on any layer, M7
# included, and it searches near each net's pins. A tree branch with
# pins in both bands over one tile was therefore routed straight through
# the tile's blocked layers (run 11: clknet_5_20_0 and clknet_5_21_0 of
# core_clk, 404 gcells of overflow). Each such branch is led through the
# nearer channel here, before the timing repair, by two buffers of the
# driver's size: one in the driver's band at the channel and one in the
# far band at the channel, which drives the far pins. Repair and the
# tiles' clock chains then see the branch as it will be routed. The
# common post-tree steps follow.
source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

set lbs_tile_y0 [expr {round($tile_y * $dbu)}]
set lbs_tile_y1 [expr {round($north_y0 * $dbu)}]
set lbs_spans {}
foreach x $tile_x {
  lappend lbs_spans [list [expr {round($x * $dbu)}] [expr {round(($x + $tile_width) * $dbu)}]]
}

set lbs_crossing_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver "NULL"
  set south {}
  set north {}
  set x_min 1e12
  set x_max -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      set driver_north [expr {$y >= $lbs_tile_y1}]
      set driver_south [expr {$y < $lbs_tile_y0}]
    } elseif { $y < $lbs_tile_y0 } {
      lappend south $iterm
    } elseif { $y >= $lbs_tile_y1 } {
      lappend north $iterm
    }
  }
  if { $driver eq "NULL" || !($driver_north || $driver_south) } {
    continue
  }
  set far [expr {$driver_north ? $south : $north}]
  if { [llength $far] == 0 } {
    continue
  }
  foreach span $lbs_spans {
    lassign $span x0 x1
    if { $x_min > $x0 && $x_max < $x1 } {
      lappend lbs_crossing_nets [list $net $driver $driver_north $far $x0 $x1 $x_min $x_max]
    }
  }
}

set lbs_count 0
foreach entry $lbs_crossing_nets {
  lassign $entry net driver driver_north far x0 x1 x_min x_max
  set master [[$driver getInst] getMaster]
  if { ![string match BUF* [$master getName]] } {
    set master [$db findMaster BUFx24_ASAP7_75t_L]
  }
  set center [expr {($x_min + $x_max) / 2}]
  set channel_x [expr {$center - $x0 < $x1 - $center ? $x0 - round(8 * $dbu) : $x1 + round(2 * $dbu)}]
  if { $driver_north } {
    set near_y [expr {$lbs_tile_y1 + round(2.16 * $dbu)}]
    set far_y  [expr {$lbs_tile_y0 - round(4.32 * $dbu)}]
  } else {
    set near_y [expr {$lbs_tile_y0 - round(4.32 * $dbu)}]
    set far_y  [expr {$lbs_tile_y1 + round(2.16 * $dbu)}]
  }
  set name lbs_clock_channel_[incr lbs_count]
  set near_buffer [odb::dbInst_create $block $master ${name}_near]
  set far_buffer  [odb::dbInst_create $block $master ${name}_far]
  $near_buffer setLocation $channel_x $near_y
  $far_buffer  setLocation $channel_x $far_y
  foreach buffer [list $near_buffer $far_buffer] {
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
  }
  set channel_net [odb::dbNet_create $block ${name}_channel]
  set far_net     [odb::dbNet_create $block ${name}_far]
  $channel_net setSigType CLOCK
  $far_net setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$near_buffer findITerm A] connect $net
  [$near_buffer findITerm Y] connect $channel_net
  [$far_buffer findITerm A] connect $channel_net
  [$far_buffer findITerm Y] connect $far_net
  utl::info FLW 966 "[$net getName]: [llength $far] far pins led through the channel at\
    [format %.1f [expr {$channel_x / double($dbu)}]] um"
}
utl::info FLW 967 "$lbs_count clock branches across a tile led through the channels"

source $::env(LBS_ROOT)/flow/cts/cts_post.tcl
