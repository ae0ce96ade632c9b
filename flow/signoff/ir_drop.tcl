# ============================================================================
# ir_drop.tcl
# Static IR drop of one level under one load
# ============================================================================

set level $::env(DESIGN_NAME)
set load  $::env(LBS_IR_LOAD)
set name  "ir_drop $level $load"

proc ir_fail { message } {
  global name
  puts "FAIL $name: $message"
  exit 1
}

proc ir_setting { variable } {
  if { [info exists ::env($variable)] } {
    return [string trim $::env($variable)]
  }
  return ""
}

set development [expr {[ir_setting LBS_DEVELOPMENT] eq "1"}]
set estimates {}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

# A load is the level's power from the activity of its simulation, with
# every macro counted as active at its fixed figure, and all of it is scaled
# by 1.25. The all-broadcast traffic is timed in the functional mode, and
# the BIST run in its own mode, whose case analysis holds bist_mode.
switch -- $load {
  broadcast { set ::env(SIGNOFF_MODE) func }
  bist      { set ::env(SIGNOFF_MODE) bist }
  default   { ir_fail "LBS_IR_LOAD is '$load', not broadcast or bist" }
}

set scale 1.25
if { [ir_setting LBS_IR_SCALE] ne "" } {
  set scale $::env(LBS_IR_SCALE)
  if { ![string is double -strict $scale] || $scale < 1.25 } {
    ir_fail "LBS_IR_SCALE is '$scale', and the load may only be scaled by 1.25 or more"
  }
}

# Active macros in W, before scaling. Every macro is active in both loads.
set macro_power {
  fakeram7_64x256     6.0e-3
  fakeregfile_128x64  3.0e-3
  fakeram7_256x32     2.0e-3
}

set results [ir_setting LBS_IR_RESULTS]
if { $results eq "" } {
  ir_fail "LBS_IR_RESULTS names no folder for the results"
}
file mkdir $results

# ----------------------------------------------------------------------------
# Tile result for the top
# ----------------------------------------------------------------------------

# The tile runs first under the same load and leaves its power and worst
# drop per rail in lines of "key value", all of them required
proc ir_read_result { path } {
  if { ![file exists $path] } {
    ir_fail "tile result $path not found, run the tile first"
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set result {}
  foreach line $lines {
    if { ![regexp {^(\S+) (\S+)$} $line -> key value] } {
      ir_fail "unreadable line in $path: '$line'"
    }
    dict set result $key $value
  }
  foreach key {level load power_w supply_v drop_VDD_v drop_VSS_v estimate} {
    if { ![dict exists $result $key] } {
      ir_fail "$path has no $key"
    }
  }
  return $result
}

if { $level eq "lbs_top" } {
  set tile [ir_read_result $results/lbs_tile.$load.txt]
  if { [dict get $tile load] ne $load || [dict get $tile level] ne "lbs_tile" } {
    ir_fail "$results/lbs_tile.$load.txt holds [dict get $tile level] under [dict get $tile load]"
  }
  if { [dict get $tile supply_v] != $::env(TC_VOLTAGE) } {
    ir_fail "the tile was run at [dict get $tile supply_v] V, the top at $::env(TC_VOLTAGE) V"
  }
  if { [dict get $tile estimate] ne "none" } {
    lappend estimates "tile [dict get $tile estimate]"
  }
  dict set macro_power lbs_tile [dict get $tile power_w]
}

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

# Power is taken at the typical corner, as the sign-off power check does.
# The macros have typical views only.
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl
set database [lbs_database final]
if { ![file exists $database] } {
  ir_fail "database $database not found"
}
read_db $database
read_sdc $::env(LBS_ROOT)/constraints/$level.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, and PSM stops without it
# (PSM-0021). The values are those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.44656e-03 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465e-03 -capacitance 1e-10

# A development run estimates what is missing, and says so
set spef [ir_setting LBS_IR_SPEF]
if { $spef ne "" && [file exists $spef] } {
  read_spef $spef
} elseif { $development } {
  puts "$name: parasitics '$spef' not read, estimated from placement"
  estimate_parasitics -placement
  lappend estimates "placement parasitics"
} else {
  ir_fail "parasitics '$spef' not found (LBS_IR_SPEF)"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set activity [ir_setting LBS_IR_ACTIVITY]
set scope    [ir_setting LBS_IR_SCOPE]
if { $activity ne "" && [file exists $activity] } {
  set scope_args [expr {$scope eq "" ? {} : [list -scope $scope]}]
  switch -glob -- $activity {
    *.vcd    { read_vcd {*}$scope_args $activity }
    *.vcd.gz { read_vcd {*}$scope_args $activity }
    *.saif   { read_saif {*}$scope_args $activity }
    default  { ir_fail "activity $activity is neither VCD nor SAIF" }
  }

  # A wrong scope annotates nothing and leaves the default activity in place
  sta::redirect_string_begin
  report_activity_annotation
  set report [sta::redirect_string_end]
  set annotated 0
  set unannotated ""
  foreach line [split [string trim $report] "\n"] {
    if { ![regexp {^\s*(\S+)\s+(\d+)$} $line -> source count] } {
      ir_fail "unreadable line in report_activity_annotation: '$line'"
    }
    if { $source eq "unannotated" } {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  if { $unannotated eq "" || $annotated + $unannotated == 0 } {
    ir_fail "report_activity_annotation gave no pin counts"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "%s: %.1f%% of %d pins annotated from %s" $name $share \
          [expr {$annotated + $unannotated}] $activity]
  if { $share < 95.0 } {
    ir_fail [format "only %.1f%% of pins annotated from %s under scope '%s' (at least 95%%)" \
               $share $activity $scope]
  }
} elseif { $development } {
  puts "$name: activity '$activity' not read, the timer's default activity is used"
  lappend estimates "default activity"
} else {
  ir_fail "activity '$activity' for the $load load not found (LBS_IR_ACTIVITY)"
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# Every instance gets its scaled power, so that the solver sees the load
# itself. A hardened tile already carries its own scale. Each entry holds
# the instance, the timer's power for it and the power wanted.
set scene [sta::cmd_scene]
set cell_power  0.0
set macro_total 0.0
set macro_count 0
set tiles  {}
set powers {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  set timer [lindex [sta::instance_power $inst $scene] 3]
  if { [[$db_inst getMaster] isBlock] } {
    if { ![dict exists $macro_power $master] } {
      ir_fail "no power figure for macro $master ([get_full_name $inst])"
    }
    set power [dict get $macro_power $master]
    if { $master eq "lbs_tile" } {
      lappend tiles $db_inst
    } else {
      set power [expr {$scale * $power}]
    }
    set macro_total [expr {$macro_total + $power}]
    incr macro_count
  } else {
    set power [expr {$scale * $timer}]
    set cell_power [expr {$cell_power + $power}]
  }
  lappend powers [list $db_inst $timer $power]
}
set total_power [expr {$cell_power + $macro_total}]
puts [format "%s: %.2f mW at %.2f times the load, cells %.2f mW, %d macros %.2f mW" \
        $name [expr {1e3 * $total_power}] $scale [expr {1e3 * $cell_power}] \
        $macro_count [expr {1e3 * $macro_total}]]

# PSM adds the power set for an instance to the timer's own figure for it,
# so each instance is given the difference. A solve with every instance set
# to minus the timer's figure must draw no current, which is checked before
# the drop is taken.
proc ir_apply_power { part } {
  global powers scene
  foreach entry $powers {
    lassign $entry db_inst timer power
    if { $part eq "none" } {
      psm::set_inst_power $db_inst $scene [expr {-$timer}]
    } else {
      psm::set_inst_power $db_inst $scene [expr {$power - $timer}]
    }
  }
}

# ----------------------------------------------------------------------------
# Tile loads
# ----------------------------------------------------------------------------

# PSM draws a block's current at the middle of each of its pin shapes, which
# puts a whole tile on one M7 strap. Each tile's power is therefore moved to
# small loads spread evenly along its M6 supply pins at its M5 strap pitch
# (5.4 um), each on its own pin square. How the current gathers at the
# tile's macros is left to the tile's own run. The loads exist only in this
# session.
set load_pitch 5.4

proc ir_tile_loads { tiles power } {
  global powers load_pitch
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set tech  [$block getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set pitch [expr {round($load_pitch * $dbu)}]
  set library [odb::dbLib_create $db lbs_ir_loads $tech "/"]
  set tile_master [[lindex $tiles 0] getMaster]

  # Pin squares of each supply net, in the tile's own coordinates
  set squares {}
  foreach mterm [$tile_master getMTerms] {
    set type [$mterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set side [expr {min([$box getDX], [$box getDY])}]
        set along_x [expr {[$box getDX] >= [$box getDY]}]
        set start [expr {$along_x ? [$box xMin] : [$box yMin]}]
        set end   [expr {$along_x ? [$box xMax] : [$box yMax]}]
        for { set place [expr {$start + $pitch / 2}] } { $place + $side / 2 <= $end } { incr place $pitch } {
          if { $along_x } {
            set corner [list [expr {$place - $side / 2}] [$box yMin]]
          } else {
            set corner [list [$box xMin] [expr {$place - $side / 2}]]
          }
          dict lappend squares $net [list [$box getTechLayer] $side {*}$corner]
        }
      }
    }
    if { ![dict exists $squares $net] } {
      ir_fail "lbs_tile has no pin shapes on $net"
    }
    set load_master($net) [odb::dbMaster_create $library lbs_ir_load_$net]
    set load_type($net) $type
  }

  # One master a net, sized by the first square. Every square must match.
  foreach net [dict keys $squares] {
    lassign [lindex [dict get $squares $net] 0] layer side
    set master $load_master($net)
    $master setType BLOCK
    $master setWidth $side
    $master setHeight $side
    set mterm [odb::dbMTerm_create $master $net INOUT $load_type($net)]
    odb::dbBox_create [odb::dbMPin_create $mterm] $layer 0 0 $side $side
    $master setFrozen
    foreach square [dict get $squares $net] {
      if { [lindex $square 0] ne $layer || [lindex $square 1] != $side } {
        ir_fail "lbs_tile pins on $net differ in layer or width"
      }
    }
  }
  $db triggerPostReadLef $tech $library

  set count 0
  foreach tile $tiles {
    if { [$tile getOrient] ne "R0" } {
      ir_fail "[$tile getName] is [$tile getOrient], and only R0 tiles are handled"
    }
    lassign [$tile getOrigin] x0 y0
    foreach net [dict keys $squares] {
      set points [dict get $squares $net]
      set share [expr {$power / [llength $points]}]
      set supply [$block findNet $net]
      set index 0
      foreach square $points {
        lassign $square layer side x y
        set load [odb::dbInst_create $block $load_master($net) "lbs_ir_load_[$tile getName]_${net}_$index"]
        $load setLocation [expr {$x0 + $x}] [expr {$y0 + $y}]
        $load setPlacementStatus PLACED
        [$load findITerm $net] connect $supply
        lappend powers [list $load 0.0 $share]
        incr index
        incr count
      }
    }
  }
  return $count
}

if { [llength $tiles] } {
  set kept {}
  foreach entry $powers {
    if { [lindex $entry 0] in $tiles } {
      lset entry 2 0.0
    }
    lappend kept $entry
  }
  set powers $kept
  set loads [ir_tile_loads $tiles [dict get $macro_power lbs_tile]]
  puts "$name: [llength $tiles] tiles drawn through $loads loads on their M6 pins"
}

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# VDD and VSS bumps alternate in both directions at 50 um pitch, so each
# rail's nearest bumps are 70.7 um apart. The array is centred on the die.
# Each bump is moved across to the nearest top strap of its net, because
# the straps run under the bumps, and is taken as a 16 um square pad,
# smaller than half the pitch, so that the drop errs high.
set bump_pitch 50.0
set bump_size  16.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ir_top_straps { net } {
  global dbu
  set top_level 0
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer_level [[$box getTechLayer] getRoutingLevel]
      if { $layer_level > $top_level } {
        set top_level $layer_level
        set straps {}
      }
      if { $layer_level == $top_level } {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

proc ir_write_bumps { net voltage path } {
  global block dbu bump_pitch bump_size
  set straps [ir_top_straps $net]
  if { [llength $straps] == 0 } {
    ir_fail "net [$net getName] has no straps"
  }
  set die [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int($width / $bump_pitch)}]
  set rows    [expr {int($height / $bump_pitch)}]
  set x0 [expr {[$die xMin] / double($dbu) + ($width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $bump_pitch) / 2}]
  set parity [expr {[$net getSigType] eq "POWER" ? 0 : 1}]
  set handle [open $path w]
  set count 0
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      if { ($column + $row) % 2 != $parity } {
        continue
      }
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      set best ""
      foreach strap $straps {
        lassign $strap lx ly ux uy
        if { $uy - $ly > $ux - $lx } {
          if { $y < $ly || $y > $uy } { continue }
          set point [list [expr {($lx + $ux) / 2}] $y]
        } else {
          if { $x < $lx || $x > $ux } { continue }
          set point [list $x [expr {($ly + $uy) / 2}]]
        }
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance {*}$point]
        }
      }
      if { $best eq "" || [lindex $best 0] > $bump_pitch / 2 } {
        ir_fail [format "no strap of %s within %.1f um of the bump at (%.1f, %.1f)" \
                   [$net getName] [expr {$bump_pitch / 2}] $x $y]
      }
      puts $handle [format "%.3f,%.3f,%.3f,%.3f" [lindex $best 1] [lindex $best 2] $bump_size $voltage]
      incr count
    }
  }
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

# The worst drop is read from every instance pin in the voltage file
proc ir_worst_drop { path nominal } {
  if { ![file exists $path] } {
    ir_fail "PSM wrote no voltage file $path"
  }
  set handle [open $path]
  set header [gets $handle]
  if { $header ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    ir_fail "unexpected header in $path: '$header'"
  }
  set worst ""
  set place ""
  set pins 0
  while { [gets $handle line] >= 0 } {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if { [llength $fields] < 6 || ![string is double -strict $voltage] } {
      close $handle
      ir_fail "unreadable line in $path: '$line'"
    }
    set drop [expr {abs($voltage - $nominal)}]
    if { $worst eq "" || $drop > $worst } {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
    incr pins
  }
  close $handle
  if { $pins == 0 } {
    ir_fail "no pins in $path"
  }
  return [list $worst $pins $place]
}

proc ir_solve { rail voltage csv } {
  global level results load
  set_pdnsim_net_voltage -net $rail -voltage $voltage
  if { $level eq "lbs_top" } {
    analyze_power_grid -net $rail -vsrc $results/$level.$load.$rail.vsrc -voltage_file $csv
  } else {
    analyze_power_grid -net $rail -voltage_file $csv
  }
  return [ir_worst_drop $csv $voltage]
}

set supply $::env(TC_VOLTAGE)
set rails [dict create VDD $supply VSS 0.0]
dict for {rail voltage} $rails {
  set net [$block findNet $rail]
  if { $net eq "NULL" } {
    ir_fail "no net $rail"
  }
  if { $level eq "lbs_top" } {
    set bumps [ir_write_bumps $net $voltage $results/$level.$load.$rail.vsrc]
    puts "$name: $bumps $rail bumps"
  }
}

ir_apply_power none
set residual [lindex [ir_solve VDD $supply $results/$level.$load.VDD.none.csv] 0]
if { $residual > 1e-5 } {
  ir_fail [format "PSM drops %.3f mV with every instance set to minus its timer power, so it does not add the two as assumed here" \
             [expr {1e3 * $residual}]]
}
puts [format "%s: %.4f mV left with no current drawn" $name [expr {1e3 * $residual}]]

ir_apply_power load
set drops {}
dict for {rail voltage} $rails {
  lassign [ir_solve $rail $voltage $results/$level.$load.$rail.voltage.csv] drop pins place
  dict set drops $rail $drop
  puts [format "%s: %s worst drop %.2f mV at %s, %d pins" $name $rail [expr {1e3 * $drop}] \
          [join $place " "] $pins]
}

# ----------------------------------------------------------------------------
# Result and verdict
# ----------------------------------------------------------------------------

set estimate none
if { [llength $estimates] } {
  set estimate [join [lmap item $estimates { string map {" " _} $item }] ,]
}
set handle [open $results/$level.$load.txt w]
puts $handle "level $level"
puts $handle "load $load"
puts $handle [format "power_w %.6e" $total_power]
puts $handle "supply_v $supply"
puts $handle [format "drop_VDD_v %.6e" [dict get $drops VDD]]
puts $handle [format "drop_VSS_v %.6e" [dict get $drops VSS]]
puts $handle "estimate $estimate"
close $handle

if { $estimate ne "none" } {
  puts "$name: DEVELOPMENT run, figures rest on [join $estimates {, }]"
}

# The limit is on the sum of both levels' drops, so only the top judges.
# The worst drop anywhere in the top is added to the worst inside the tile,
# which errs high.
if { $level eq "lbs_tile" } {
  puts "$name: tile written to $results/$level.$load.txt"
  exit 0
}

# A development run never passes, whatever its drop
set limit_pct 3.0
set met [expr {$estimate eq "none" ? "PASS" : "DEVELOPMENT"}]
set failed 0
dict for {rail voltage} $rails {
  set top_drop  [dict get $drops $rail]
  set tile_drop [dict get $tile drop_${rail}_v]
  set sum [expr {$top_drop + $tile_drop}]
  set share [expr {100.0 * $sum / $supply}]
  set figure [format "top %.2f mV + tile %.2f mV = %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" \
                [expr {1e3 * $top_drop}] [expr {1e3 * $tile_drop}] [expr {1e3 * $sum}] \
                $share $supply $limit_pct]
  if { $share > $limit_pct } {
    puts "FAIL $name $rail: $figure"
    set failed 1
  } else {
    puts "$met $name $rail: $figure"
  }
}
exit $failed
