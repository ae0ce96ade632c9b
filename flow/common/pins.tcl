# ============================================================================
# pins.tcl
# Pin rows along the die edges
# ============================================================================

# Pins on the north and south edges use M5, those on the west and east
# edges M4. Each pin is centred on a routing track of its layer.

proc lbs_ports { args } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend names $name
      }
    }
  }
  if { $names eq "" } {
    utl::error FLW 910 "no port matches $args"
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly between two points of one edge, in microns
# along the edge: x for north and south, y for west and east.
proc lbs_pin_row { ports side from to } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set die_y [expr {[$die yMax] / double($dbu)}]

  if { $side eq "north" || $side eq "south" } {
    set layer  M5
    set offset 0.012
    set pitch  0.048
    set size   {0.024 0.096}
  } else {
    set layer  M4
    set offset 0.012
    set pitch  0.048
    set size   {0.096 0.024}
  }

  set count [llength $ports]
  set step  [expr {($to - $from) / double(max($count, 1))}]
  if { $step < $pitch } {
    utl::error FLW 911 "$count pins do not fit between $from and $to on the $side edge"
  }

  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along $die_y] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_x $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
