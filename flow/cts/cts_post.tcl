# ============================================================================
# cts_post.tcl
# Macro clocks, propagated constraints and repair after the tree
# ============================================================================

global lbs_macro_clocks
global lbs_forwarded_ports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Propagated constraints
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists. ORFS has cleared SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(LBS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The placement-time latency of block clock pins gives way to the tree
foreach entry $lbs_macro_clocks {
  lassign $entry inst_name pin_name
  if { ![string match fake* [[[$block findInst $inst_name] getMaster] getName]] } {
    catch { unset_clock_latency [get_pins $inst_name/$pin_name] }
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc lbs_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc lbs_register_arrival { } {
  set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc lbs_branch_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Nets below a root through buffers only, so gated branches are left out
proc lbs_tree_branches { root } {
  set branches [list $root]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend branches [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $branches
}

proc lbs_clock_buffer { master name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Puts delay buffers in front of a pin until it arrives within 10 ps of the
# target; returns the number added
proc lbs_delay_to { iterm net target master prefix x y } {
  set added 0
  estimate_parasitics -placement
  set arrival [lbs_arrival $iterm]
  while { $arrival < $target - 10.0 && $added < 80 } {
    $iterm disconnect
    set net [lbs_clock_buffer $master ${prefix}_[incr added] $x $y $net]
    $iterm connect $net
    if { $added % 4 == 0 || $target - $arrival < 100.0 } {
      estimate_parasitics -placement
      set arrival [lbs_arrival $iterm]
    }
  }
  return $added
}

set chain_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set block_pins {}
set sram_entries {}
foreach entry $lbs_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { [string match fake* [[$inst getMaster] getName]] } {
    lappend sram_entries $entry
  } else {
    lappend block_pins [$inst findITerm $pin_name]
  }
}

set report [open $::env(REPORTS_DIR)/macro_clocks.txt w]
puts $report [format "%-44s %-8s %-40s %9s %9s" macro pin branch target arrival]

# ----------------------------------------------------------------------------
# Block clock chains
# ----------------------------------------------------------------------------

# Each block's registers see its pin's arrival plus the block tree's own
# insertion delay, which its timing view counts into every arc. Each block
# gets a chain of its own from the clock port, a driver every 150 um along
# the band below it and up its channel. Where the farthest chain arrives
# later than the registers less that insertion delay, a delay line between
# the port and all other loads makes the whole tree later to match, and the
# nearer chains take delay buffers beside their pins.
if { [llength $block_pins] > 0 } {
  set insertion_file [open $::env(LBS_BLOCK_INSERTION_FILE)]
  set block_early_ps [string trim [read $insertion_file]]
  close $insertion_file

  set clock_port [$block findBTerm core_clk]
  set root_net   [$clock_port getNet]
  set port_box   [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
  set port_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2 + 2 * $dbu}]
  set port_y     [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set root_loads [$root_net getITerms]
  set step_um    150.0

  set chain_ends {}
  set chain_index 0
  foreach iterm $block_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set channel_x [expr {$pin_x - 4 * $dbu}]
    set band_y [expr {[[$inst getBBox] yMin] - 6 * $dbu}]
    set points [list [list $port_x $port_y] [list $port_x $band_y] \
                     [list $channel_x $band_y] [list $channel_x $pin_y]]
    set net $root_net
    set carried 0.0
    for { set leg 0 } { $leg < 3 } { incr leg } {
      lassign [lindex $points $leg] x0 y0
      lassign [lindex $points [expr {$leg + 1}]] x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      if { $length <= 0.0 } {
        continue
      }
      set position [expr {$step_um - $carried}]
      while { $position < $length } {
        set fraction [expr {$position / $length}]
        set net [lbs_clock_buffer $chain_master lbs_block_clock_[incr chain_index] \
                   [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
        set position [expr {$position + $step_um}]
      }
      set carried [expr {$length - ($position - $step_um)}]
    }
    set net [lbs_clock_buffer $chain_master lbs_block_clock_[incr chain_index] $channel_x $pin_y $net]
    $iterm connect $net
    lappend chain_ends [list $iterm $net $channel_x $pin_y]
  }

  # Delay line for the rest of the tree
  estimate_parasitics -placement
  set register_arrival [lbs_register_arrival]
  set latest 0.0
  foreach end $chain_ends {
    set latest [expr {max($latest, [lbs_arrival [lindex $end 0]])}]
  }
  set root_delay [expr {$latest - ($register_arrival - $block_early_ps)}]
  utl::info FLW 954 [format "Registers %.1f ps, latest block pin %.1f ps, tree delayed %.1f ps" \
    $register_arrival $latest [expr {max($root_delay, 0.0)}]]

  if { $root_delay > 10.0 } {
    set delayed_net [odb::dbNet_create $block lbs_root_delay_clock]
    $delayed_net setSigType CLOCK
    foreach load $root_loads {
      $load disconnect
      $load connect $delayed_net
    }
    set line_end [lbs_clock_buffer $chain_master lbs_root_delay_0 $port_x $port_y $root_net]
    set tap_inst [odb::dbInst_create $block $chain_master lbs_root_delay_tap]
    $tap_inst setLocation [expr {round($port_x)}] [expr {round($port_y)}]
    $tap_inst setPlacementStatus PLACED
    [$tap_inst findITerm A] connect $line_end
    [$tap_inst findITerm Y] connect $delayed_net
    set tap_pin [$tap_inst findITerm A]
    set target_tap [expr {[lbs_arrival [$tap_inst findITerm A]] + $root_delay}]
    set added [lbs_delay_to $tap_pin $line_end $target_tap $chain_master lbs_root_delay \
                 $port_x $port_y]
    utl::info FLW 955 "Root delay line of [expr {$added + 2}] buffers"
  }

  estimate_parasitics -placement
  set register_arrival [lbs_register_arrival]
  set target [expr {$register_arrival - $block_early_ps}]
  foreach end $chain_ends {
    lassign $end iterm net x y
    set name [[$iterm getInst] getName]
    set added [lbs_delay_to $iterm $net $target $delay_master lbs_block_delay_$name \
                 [expr {$x - 2 * $dbu}] $y]
    puts $report [format "%-44s %-8s %-40s %9.1f %9.1f" $name core_clk \
      "chain, $added delay buffers" $target [lbs_arrival $iterm]]
  }
}

# ----------------------------------------------------------------------------
# lite_clk branch
# ----------------------------------------------------------------------------

# lite_clk comes from the divider flop through the clock mux in the
# functional modes, and from the mux's core_clk input in the scan modes. On
# a leaf of the tree, the divider put the lite_clk registers about 450 ps
# after the core_clk registers, and the scan path put them about 340 ps
# ahead, so hold repair in one mode broke setup in the other. The divider's
# clock pin is hung on the branch that brings the lite_clk registers nearest
# the core_clk registers, and the mux's core_clk input takes delay buffers
# until the same holds in shift mode.
proc lbs_lite_arrival { } {
  set pins [all_registers -clock lite_clk -edge_triggered -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set divider ""
foreach inst [$block getInsts] {
  if { [string match u_clock_reset.lite_divider* [$inst getName]] } {
    set divider $inst
  }
}
set lite_mux [$block findInst u_clock_reset.u_lite_clock_mux.u_mux]
if { $divider ne "" && $lite_mux ne "NULL" } {
  estimate_parasitics -placement
  set core_arrival [lbs_register_arrival]
  set lite_arrival [lbs_lite_arrival]
  set divider_pin  [$divider findITerm CLK]
  set target [expr {[lbs_arrival $divider_pin] - ($lite_arrival - $core_arrival)}]
  lassign [$divider_pin getAvgXY] -> pin_x pin_y

  set best "NULL"
  set best_error 1e9
  foreach branch [lbs_tree_branches [[$block findBTerm core_clk] getNet]] {
    if { [string match lbs_block_* [$branch getName]] } {
      continue
    }
    set driver [lbs_branch_driver $branch]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    if { (abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu) > 150.0 } {
      continue
    }
    set error [expr {abs([lbs_arrival $driver] - $target)}]
    if { $error < $best_error } {
      set best $branch
      set best_error $error
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 956 "no clock branch near the lite_clk divider"
  }
  $divider_pin disconnect
  $divider_pin connect $best
  estimate_parasitics -placement
  puts $report [format "%-44s %-8s %-40s %9.1f %9.1f" [$divider getName] CLK [$best getName] \
    $target [lbs_arrival $divider_pin]]
  utl::info FLW 957 [format "lite_clk registers %.1f ps after core_clk, was %.1f" \
    [expr {[lbs_lite_arrival] - [lbs_register_arrival]}] [expr {$lite_arrival - $core_arrival}]]

  # Scan modes
  set functional_mode $::env(SIGNOFF_MODE)
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(LBS_SDC_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set lead [expr {[lbs_register_arrival] - [lbs_lite_arrival]}]
  set mux_pin [$lite_mux findITerm A1]
  lassign [$mux_pin getAvgXY] -> mux_x mux_y
  set added 0
  if { $lead > 10.0 } {
    set added [lbs_delay_to $mux_pin [$mux_pin getNet] [expr {[lbs_arrival $mux_pin] + $lead}] \
                 $delay_master lbs_lite_scan_delay [expr {$mux_x - 2 * $dbu}] $mux_y]
  }
  utl::info FLW 958 [format "Scan-mode lite_clk lead %.1f ps, %d delay buffers, now %.1f ps" \
    $lead $added [expr {[lbs_register_arrival] - [lbs_lite_arrival]}]]
  set ::env(SIGNOFF_MODE) $functional_mode
  read_sdc $::env(LBS_SDC_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM pin takes the buffered branch of its own clock net whose driver
# arrives nearest 50 ps ahead of the registers, among the drivers within
# 80 um of the pin, or else the nearest driver
estimate_parasitics -placement
set register_arrival [lbs_register_arrival]
utl::info FLW 952 [format "Mean register clock arrival %.1f ps" $register_arrival]
set target [expr {$register_arrival - 50.0}]
set reach_um 80.0

foreach entry $sram_entries {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] -> pin_x pin_y

  set best "NULL"
  set best_error 1e9
  set nearest "NULL"
  set nearest_distance 1e9
  foreach branch [lbs_tree_branches [$block findNet $net_name]] {
    if { [string match lbs_* [$branch getName]] } {
      continue
    }
    set driver [lbs_branch_driver $branch]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    if { $distance < $nearest_distance } {
      set nearest $branch
      set nearest_distance $distance
    }
    if { $distance > $reach_um } {
      continue
    }
    set error [expr {abs([lbs_arrival $driver] - $target)}]
    if { $error < $best_error } {
      set best $branch
      set best_error $error
    }
  }
  if { $best eq "NULL" } {
    if { $nearest eq "NULL" } {
      utl::error FLW 953 "no clock branch found for $inst_name/$pin_name"
    }
    set best $nearest
  }
  $iterm connect $best
  puts $report [format "%-44s %-8s %-40s %9.1f %9.1f" $inst_name $pin_name [$best getName] \
    $target [lbs_arrival [lbs_branch_driver $best]]]
}
close $report

# Forwarded clock port buffers, back beside their ports
foreach entry $lbs_forwarded_ports {
  lassign $entry port_name master_name
  set port [$block findBTerm $port_name]
  set clock_net [$port getNet]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] lbs_${port_name}_buffer]
  $buffer setLocation [expr {[$port_box xMin] + 2 * $dbu}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block lbs_${port_name}_port]
  $port_net setSigType CLOCK
  $port connect $port_net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $port_net
}

source $::env(LBS_ROOT)/flow/common/supplies.tcl
detailed_placement
estimate_parasitics -placement

if { [info exists ::env(LBS_CTS_PROBE)] } {
  report_checks -path_delay max -format full_clock_expanded -group_path_count 2
  report_checks -path_delay min -format full_clock_expanded -group_path_count 2
  write_db $::env(RESULTS_DIR)/4_probe.odb
  exit
}

# Scan chains by clock leaf
source $::env(LBS_ROOT)/flow/scan/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# With both corners loaded, a divided or forwarded clock's latency mixes
# the corners (slow data against a fast strobe), and repair then fills the
# lite_clk paths with buffers that they do not need. The flow leaves those
# paths out of its repair from here on. Sign-off times them with one corner
# at a time.
proc lbs_leave_lite_paths { } {
  set lite_clocks [get_clocks -quiet {lite_clk lite_clk_out}]
  if { [llength $lite_clocks] > 0 } {
    set_false_path -from $lite_clocks
    set_false_path -to $lite_clocks
  }
}
lbs_leave_lite_paths

report_worst_slack -max
report_worst_slack -min
repair_timing_helper -max_buffer_percent $::env(LBS_MAX_BUFFER_PERCENT)

# Shift paths get their own hold repair with scan_en and test_mode held at 1
set functional_mode $::env(SIGNOFF_MODE)
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(LBS_SDC_FILE)
lbs_leave_lite_paths
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(LBS_MAX_BUFFER_PERCENT) -verbose

set ::env(SIGNOFF_MODE) $functional_mode
read_sdc $::env(LBS_SDC_FILE)
lbs_leave_lite_paths
set_wire_rc -clock -layer M5

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
