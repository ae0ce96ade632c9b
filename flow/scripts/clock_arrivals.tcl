# ============================================================================
# clock_arrivals.tcl
# Clock arrival by register group and tile pin
# ============================================================================

# Run with CORNERS set to one corner. Registers are grouped by the leaf of
# the planned tree that they hang from. A tile pin counts with the tile
# tree's insertion delay from the view of that corner, so that it compares
# with the top's registers.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 990 "clock_arrivals.tcl needs exactly one corner, got '$corner'"
}

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
set stage $::env(LBS_ARRIVAL_STAGE)
lbs_load [lbs_database $stage]

set ::clock_tree_built 1
lbs_read_sdc
set_propagated_clock [all_clocks]
if { $stage eq "final" } {
  # The flow's own extraction unless LBS_ARRIVAL_SPEF names another, such
  # as the sign-off command's extraction at the same corner
  if { [info exists ::env(LBS_ARRIVAL_SPEF)] } {
    read_spef $::env(LBS_ARRIVAL_SPEF)
  } else {
    read_spef $::env(LBS_ROOT)/build/lbs_top/final.spef
  }
} else {
  # The layer whose RC stands for the clock wires, as the tree stage sets it
  set rc_layer M5
  if { [info exists ::env(LBS_CLOCK_RC_LAYER)] } {
    set rc_layer $::env(LBS_CLOCK_RC_LAYER)
  }
  set_wire_rc -clock -layer $rc_layer
  estimate_parasitics -placement
}

source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

# Groups
# A register belongs to the branch of the planned tree above it: the leaf
# gate or pad chain whose net its own tree hangs from, or the lite_clk tree
proc arrival_group { net } {
  for { set step 0 } { $step < 40 && $net ne "NULL" } { incr step } {
    set name [$net getName]
    if { [regexp {^(lbs_trunk_[0-9]+)_clock$} $name -> trunk] } {
      return $trunk
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return $name
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      set input [$driver findITerm A1]
    }
    if { $input eq "NULL" } {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return other
}

set arrivals {}
set lite_pins {}
foreach pin [all_registers -clock lite_clk -edge_triggered -clock_pins] {
  dict set lite_pins [get_full_name $pin] 1
}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[$iterm getInst] getMaster] eq $tile_master } {
    continue
  }
  if { [dict exists $lite_pins [get_full_name $pin]] } {
    set group lite_clk
  } else {
    set group [arrival_group [$iterm getNet]]
  }
  dict lappend arrivals $group [get_property $pin arrival_max_rise]
}

set insertion_file [open $::env(LBS_TILE_VIEWS)/lbs_tile_${corner}_insertion.txt]
set insertion [string trim [read $insertion_file]]
close $insertion_file
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tile_master } {
    set pin [get_pins [$inst getName]/core_clk]
    dict lappend arrivals [$inst getName] [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
}

# Report
# The leaves and the tile pins are balanced against each other. The SRAMs
# run 50 ps early by design, the divider is a single flop placed by its
# phase, and lite_clk counts from its own generated source, so those are
# listed apart.
set means {}
foreach group [dict keys $arrivals] {
  set values [dict get $arrivals $group]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  dict set means $group [expr {$sum / [llength $values]}]
}
set balanced {}
foreach group [dict keys $means] {
  if { [string match u_tile* $group] ||
       ([string match lbs_trunk_* $group] && [llength [dict get $arrivals $group]] > 2) } {
    lappend balanced $group
  }
}
set total 0.0
foreach group $balanced {
  set total [expr {$total + [dict get $means $group]}]
}
set overall [expr {$total / [llength $balanced]}]

set report [open $::env(LBS_ARRIVAL_REPORT) w]
puts $report [format "Clock arrivals of core_clk at the %s corner, %s database" $corner $stage]
puts $report [format "Tile pins include the tile tree's insertion of %s ps" $insertion]
puts $report ""
puts $report [format "%-22s %6s %9s %9s %9s %9s" group sinks min mean max "from mean"]
set worst 0.0
foreach group [lsort -dictionary [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $group]]
  set mean [dict get $means $group]
  set offset [expr {$mean - $overall}]
  set mark " "
  if { $group in $balanced } {
    set worst [expr {max($worst, abs($offset))}]
  } else {
    set mark "*"
  }
  puts $report [format "%-22s %6d %9.1f %9.1f %9.1f %+9.1f %s" $group [llength $values] \
    [lindex $values 0] $mean [lindex $values end] $offset $mark]
}
puts $report ""
puts $report [format "Mean of the leaves and tile pins %.1f ps, largest offset %.1f ps" $overall $worst]
puts $report "* not balanced with the leaves: SRAMs, the lite_clk divider and the lite_clk tree"
close $report
utl::info FLW 991 [format "%s: largest leaf or tile offset %.1f ps from the mean %.1f ps" \
  $corner $worst $overall]
