# ============================================================================
# clock_arrivals.tcl
# Clock arrival by register group and tile pin
# ============================================================================

# Run with CORNERS set to one corner. A tile pin counts with the tile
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
  read_spef $::env(LBS_ROOT)/build/lbs_top/final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source $::env(LBS_ROOT)/flow/lbs_top/geometry.tcl

# Groups
# West region, then each band in eighths of its length
set band_length [expr {$core_x1 - $band_x0}]
proc arrival_group { x y } {
  global band_x0 band_length north_y0 tile_y
  if { $x < $band_x0 } {
    return west
  }
  set eighth [expr {min(7, int(($x - $band_x0) / ($band_length / 8.0)))}]
  if { $y >= $north_y0 } {
    return north_$eighth
  }
  if { $y < $tile_y } {
    return south_$eighth
  }
  return channel_$eighth
}

set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
  dict lappend arrivals [arrival_group $x $y] [get_property $pin arrival_max_rise]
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
set means {}
foreach group [dict keys $arrivals] {
  set values [dict get $arrivals $group]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  dict set means $group [expr {$sum / [llength $values]}]
}
set total 0.0
foreach group [dict keys $means] {
  set total [expr {$total + [dict get $means $group]}]
}
set overall [expr {$total / [dict size $means]}]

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
  set worst [expr {max($worst, abs($offset))}]
  puts $report [format "%-22s %6d %9.1f %9.1f %9.1f %+9.1f" $group [llength $values] \
    [lindex $values 0] $mean [lindex $values end] $offset]
}
puts $report ""
puts $report [format "Mean of group means %.1f ps, largest offset %.1f ps" $overall $worst]
close $report
utl::info FLW 991 [format "%s: largest group offset %.1f ps from the mean %.1f ps" \
  $corner $worst $overall]
