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

# ----------------------------------------------------------------------------
# Balance at the slow corner
# ----------------------------------------------------------------------------

# The leaves' trees differ in size, and the tile branches in length. Each
# leaf gets delay buffers after its gate up to a common target, and each
# tile pin then takes the registers' mean arrival less the tile tree's
# insertion delay.
global lbs_trunk
source $::env(LBS_ROOT)/flow/common/reset_delays.tcl
set ::clock_tree_built 1
read_sdc $::env(LBS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach entry [dict get $lbs_trunk tiles] {
  lassign $entry inst_name pin_name
  catch { unset_clock_latency [get_pins $inst_name/$pin_name] }
}
set_propagated_clock [all_clocks]

set ::lbs_pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::lbs_pad_count 0

proc trunk_mean { pin_names } {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 || [get_property $pin lib_pin_name] ne "CLK" } {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr {$sum / $count}]
}

# Buffers between a net and its driver
proc trunk_pad { net count } {
  global lbs_pad_master lbs_pad_count
  set block [ord::get_db_block]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] -> x y
  set upstream [odb::dbNet_create $block lbs_trunk_pad_[incr lbs_pad_count]_in]
  $upstream setSigType CLOCK
  $driver disconnect
  $driver connect $upstream
  for { set index 1 } { $index <= $count } { incr index } {
    set inst [odb::dbInst_create $block $lbs_pad_master lbs_trunk_pad_${lbs_pad_count}_$index]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $upstream
    if { $index == $count } {
      [$inst findITerm Y] connect $net
    } else {
      set upstream [odb::dbNet_create $block lbs_trunk_pad_${lbs_pad_count}_${index}_clock]
      $upstream setSigType CLOCK
      [$inst findITerm Y] connect $upstream
    }
  }
}

# Pads each net by its shortfall in three rounds, at about 25 ps a pad
# buffer at the slow corner
proc trunk_balance { label nets_and_targets measure } {
  set step 25.0
  for { set round 1 } { $round <= 3 } { incr round } {
    estimate_parasitics -placement
    set added 0
    foreach {net target} $nets_and_targets {
      set shortfall [expr {$target - [{*}$measure $net]}]
      set count [expr {int(floor(($shortfall - 4.0) / $step))}]
      if { $round == 3 } {
        set count [expr {min($count, 1)}]
      }
      if { $count > 0 } {
        trunk_pad $net $count
        incr added $count
      }
    }
    utl::info FLW 993 "$label round $round: $added pad buffers"
    if { $added == 0 } {
      break
    }
  }
  estimate_parasitics -placement
}

proc leaf_arrival { net } {
  global lbs_trunk
  return [trunk_mean [dict get $::lbs_trunk_sinks [$net getName]]]
}

proc tile_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                arrival_max_rise]
    }
  }
}

set insertion_file [open $::env(LBS_BLOCK_INSERTION_FILE)]
set tile_insertion [string trim [read $insertion_file]]
close $insertion_file

# Group-table SRAMs
# The common post-tree step would hang each SRAM clock pin on a leaf
# branch of the registers, whose registers its load then made 170 ps late
# (trial on the run-11 placement). Each pin gets a buffer of its own on its
# leaf's branch ahead of the leaf gate instead, padded below to 50 ps ahead
# of the registers, as every SRAM input needs.
global lbs_macro_clocks
set sram_master [$db findMaster BUFx4_ASAP7_75t_L]
set sram_nets {}
set remaining {}
foreach entry $lbs_macro_clocks {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if { ![string match fake* [[$inst getMaster] getName]] } {
    lappend remaining $entry
    continue
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set branch "NULL"
  set best 1e12
  dict for {name leaf} [dict get $lbs_trunk leaves] {
    foreach leaf_iterm [$leaf getITerms] {
      if { [$leaf_iterm isOutputSignal] } {
        set gate [$leaf_iterm getInst]
      }
    }
    lassign [[$gate findITerm A] getAvgXY] -> gate_x gate_y
    set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
    if { $distance < $best } {
      set best $distance
      set branch [[$gate findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_master lbs_sram_clock_[llength $sram_nets]]
  $buffer setLocation [expr {round($pin_x - 3 * $dbu)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block lbs_sram_clock_[llength $sram_nets]_pin]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_nets $net
}
set lbs_macro_clocks $remaining

# Leaves, to the latest leaf or to the latest tile branch plus the tile's
# insertion delay, whichever is later
estimate_parasitics -placement
set leaves {}
set latest 0.0
dict for {name net} [dict get $lbs_trunk leaves] {
  if { ![dict exists $::lbs_trunk_sinks [$net getName]] } {
    continue
  }
  set arrival [leaf_arrival $net]
  if { $arrival eq "" } {
    continue
  }
  lappend leaves $net
  set latest [expr {max($latest, $arrival)}]
  utl::info FLW 994 [format "Leaf %-10s %5d sinks  %7.1f ps" $name \
    [llength [dict get $::lbs_trunk_sinks [$net getName]]] $arrival]
}
set latest_tile 0.0
foreach entry [dict get $lbs_trunk tiles] {
  set latest_tile [expr {max($latest_tile, [tile_arrival [lindex $entry 2]])}]
}
set leaf_target [expr {max($latest, $latest_tile + $tile_insertion + 5.0)}]
utl::info FLW 995 [format "Latest leaf %.1f ps, latest tile pin %.1f ps, insertion %.1f ps,\
  leaf target %.1f ps" $latest $latest_tile $tile_insertion $leaf_target]
set targets {}
foreach net $leaves {
  lappend targets $net $leaf_target
}
trunk_balance leaves $targets leaf_arrival

# Tiles
set register_arrival 0.0
foreach net $leaves {
  set register_arrival [expr {$register_arrival + [leaf_arrival $net]}]
}
set register_arrival [expr {$register_arrival / [llength $leaves]}]
set targets {}
foreach entry [dict get $lbs_trunk tiles] {
  lappend targets [lindex $entry 2] [expr {$register_arrival - $tile_insertion}]
}
trunk_balance tiles $targets tile_arrival

set targets {}
foreach net $sram_nets {
  lappend targets $net [expr {$register_arrival - 50.0}]
}
if { [llength $targets] > 0 } {
  trunk_balance srams $targets tile_arrival
}

set report [open $::env(REPORTS_DIR)/clock_trunk.txt w]
puts $report [format "%-34s %6s %9s" branch sinks arrival]
dict for {name net} [dict get $lbs_trunk leaves] {
  if { [dict exists $::lbs_trunk_sinks [$net getName]] && [leaf_arrival $net] ne "" } {
    puts $report [format "%-34s %6d %9.1f" "leaf $name" \
      [llength [dict get $::lbs_trunk_sinks [$net getName]]] [leaf_arrival $net]]
  }
}
foreach entry [dict get $lbs_trunk tiles] {
  lassign $entry inst_name pin_name net
  puts $report [format "%-34s %6d %9.1f" "$inst_name/$pin_name + [format %.1f $tile_insertion]" 1 \
    [expr {[tile_arrival $net] + $tile_insertion}]]
}
puts $report [format "Register mean %.1f ps" $register_arrival]
close $report

source $::env(LBS_ROOT)/flow/cts/cts_post.tcl

# ----------------------------------------------------------------------------
# Forwarded lite_clk
# ----------------------------------------------------------------------------

# The AXI4-Lite budgets count from lite_clk_out, so the port should see the
# lite_clk registers' own arrival. Its buffer moves from the root of their
# tree to the branch near the port whose arrival comes nearest the
# registers' mean less the buffer's own delay.
set port_buffer [$block findInst lbs_lite_clk_out_buffer]
if { $port_buffer ne "NULL" } {
  estimate_parasitics -placement
  set buffer_input  [get_pins lbs_lite_clk_out_buffer/A]
  set buffer_output [get_pins lbs_lite_clk_out_buffer/Y]
  set buffer_delay  [expr {[get_property $buffer_output arrival_max_rise] -
                           [get_property $buffer_input arrival_max_rise]}]
  set target [expr {[lbs_lite_arrival] - $buffer_delay}]
  set root [[[$block findInst u_clock_reset.u_lite_clock_mux.u_mux] findITerm Y] getNet]
  lassign [[$port_buffer findITerm A] getAvgXY] -> buffer_x buffer_y
  set best "NULL"
  set best_error 1e9
  foreach branch [lbs_tree_branches $root] {
    set driver [lbs_branch_driver $branch]
    if { $driver eq "NULL" || [$driver getInst] eq $port_buffer } {
      continue
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    if { (abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / double($dbu) > 80.0 } {
      continue
    }
    set error [expr {abs([lbs_arrival $driver] - $target)}]
    if { $error < $best_error } {
      set best $branch
      set best_error $error
    }
  }
  if { $best ne "NULL" } {
    set input [$port_buffer findITerm A]
    $input disconnect
    $input connect $best
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 998 [format "lite_clk_out %.1f ps, lite_clk registers %.1f ps" \
    [get_property $buffer_output arrival_max_rise] [lbs_lite_arrival]]
}
