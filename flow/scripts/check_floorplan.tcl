# ============================================================================
# check_floorplan.tcl
# Placed level against its floorplan and scan targets
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl

set failures 0
proc lbs_fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc lbs_pass { message } {
  puts "pass: $message"
}

lbs_load [lbs_database place]
set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit        25.0
set channel_density   50

switch $level {
  lbs_tile {
    # Cells, taps and macros over the core. The outline is sized for 52%
    # after the clock tree, so placement must land a little below it.
    set utilization_range {46.0 52.0}
    set tile_channel_limit ""
    set routing_layer M6
    set supply_layer  M6
    set pin_sides {
      north {lookup_* mid_full_out* peer_full_in* xa_in_* xa_out_* ing_t*}
      south {credit_* xb_out_* xb_in_* egr_*}
      west  {core_clk tile_rst tile_id* slot_sync test_mode scan_* bist_*
             ing_cells ing_framing}
    }
    # Each entry: macro, the side its pins must face
    set macro_faces {
      *u_residue*        east
      *u_cell_buffer_0*  east
      *u_cell_buffer_1*  west
      *u_cell_buffer_2*  east
      *u_cell_buffer_3*  west
      *u_rob_bank0*      east
      *u_rob_bank1*      west
    }
    set channel_keepouts 4
  }
  lbs_top {
    # The tiles dominate the top's utilization, which has no target
    set utilization_range ""
    set tile_channel_limit 12.0
    set routing_layer M7
    set supply_layer  M9
    set pin_sides {
      north {ing*}
      south {egr*}
      west  {core_clk core_rst_n lite_rst_n lite_clk_out s_axil_* tck trst_n tms
             tdi tdo test_mode scan_*}
    }
    set macro_faces {
      *u_group_copy0* east
      *u_group_copy1* east
    }
    set channel_keepouts 0
  }
  default {
    utl::error FLW 960 "no floorplan targets for $level"
  }
}

# ----------------------------------------------------------------------------
# Utilization and threshold voltages
# ----------------------------------------------------------------------------

set area 0.0
set placed 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr placed
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if { $utilization_range eq "" } {
  puts [format "info: utilization %.1f%%" $utilization]
} else {
  lassign $utilization_range low high
  if { $utilization < $low || $utilization > $high } {
    lbs_fail [format "utilization %.1f%% outside %s%% to %s%%" $utilization $low $high]
  } else {
    lbs_pass [format "utilization %.1f%%" $utilization]
  }
}
set share [expr {100.0 * $slvt / max($placed, 1)}]
if { $share > $slvt_limit } {
  lbs_fail [format "SLVT cells are %.1f%% of %d, over %.0f%%" $share $placed $slvt_limit]
} else {
  lbs_pass [format "SLVT cells %.1f%% of %d" $share $placed]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc lbs_pin_side { bterm } {
  global die
  set box [$bterm getBBox]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

set wrong_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if { $wanted eq "" && [string match $pattern $name] } {
        set wanted $side
      }
    }
  }
  set status [$bterm getFirstPinPlacementStatus]
  set actual [lbs_pin_side $bterm]
  if { $wanted eq "" } {
    lbs_fail "pin $name has no side in the floorplan"
    incr wrong_pins
  } elseif { $status ni {FIRM LOCKED} } {
    lbs_fail "pin $name is $status, not fixed"
    incr wrong_pins
  } elseif { $actual ne $wanted } {
    lbs_fail "pin $name is on the $actual edge, not $wanted"
    incr wrong_pins
  }
}
if { $wrong_pins == 0 } {
  lbs_pass "[llength [$block getBTerms]] pins on their edges"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# The side that a macro's signal pins face, from their placed shapes
proc lbs_pin_face { inst } {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if { $x - [$box xMin] < [$box xMax] - $x } { incr west } else { incr east }
  }
  if { $west > 0 && $east == 0 } { return west }
  if { $east > 0 && $west == 0 } { return east }
  return mixed
}

foreach {pattern face} $macro_faces {
  set found 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]] } {
      continue
    }
    incr found
    set actual [lbs_pin_face $inst]
    if { $actual ne $face } {
      lbs_fail "[$inst getName] ([$inst getOrient]) has its pins facing $actual, not $face"
    } else {
      lbs_pass "[$inst getName] pins face $face"
    }
  }
  if { $found != 1 } {
    lbs_fail "expected one macro matching $pattern, found $found"
  }
}

# Tiles stand in one row, unrotated, with channels of at most 12 um
if { $tile_channel_limit ne "" } {
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "lbs_tile" } {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  if { [llength $tiles] != 4 } {
    lbs_fail "[llength $tiles] tiles placed, not 4"
  }
  set previous ""
  foreach entry $tiles {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if { [$inst getOrient] ne "R0" } {
      lbs_fail "[$inst getName] is [$inst getOrient], not R0"
    }
    if { $previous ne "" } {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if { [$box yMin] != [$previous yMin] } {
        lbs_fail "[$inst getName] is out of the row"
      } elseif { $gap > $tile_channel_limit || $gap < 0 } {
        lbs_fail [format "channel before %s is %.3f um, limit %.0f" [$inst getName] $gap $tile_channel_limit]
      } else {
        lbs_pass [format "channel before %s %.3f um" [$inst getName] $gap]
      }
    }
    set previous $box
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Pin channels keep a partial blockage for the hold buffers, and no cell
# overlaps a macro or the rows' halo around it.
set keepouts 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] <= $channel_density && [$blockage getMaxDensity] > 0 } {
    incr keepouts
  }
}
if { $keepouts < $channel_keepouts } {
  lbs_fail "$keepouts channel keep-outs at $channel_density% or less, expected $channel_keepouts"
} else {
  lbs_pass "$keepouts channel keep-outs"
}

set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set intruders 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax] } {
      incr intruders
    }
  }
}
if { $intruders > 0 } {
  lbs_fail "$intruders cells lie inside a macro or its halo"
} else {
  lbs_pass "no cell inside a macro halo"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if { $::env(MAX_ROUTING_LAYER) ne $routing_layer } {
  lbs_fail "signals route up to $::env(MAX_ROUTING_LAYER), not $routing_layer"
} else {
  lbs_pass "signals route up to $routing_layer"
}
set limits $::env(LBS_ROOT)/signoff/$level.limits.toml
if { [file exists $limits] } {
  set handle [open $limits]
  set text [read $handle]
  close $handle
  if { [regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_layer] && $limit_layer ne $routing_layer } {
    lbs_fail "sign-off limits name $limit_layer as top signal layer, the flow $routing_layer"
  }
}

set supply_layers {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if { $supply_layers ne $supply_layer } {
  lbs_fail "supply pins on {$supply_layers}, not $supply_layer"
} else {
  lbs_pass "supply pins on $supply_layer"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop is a scan flop, except those that the swap kept plain, which
# must all lie in synchronizers, the TAP or the clock divider.
source $::env(RESULTS_DIR)/instances.tcl
set allowed_prefixes {}
foreach module $::env(LBS_SCAN_EXCLUDE_MODULES) {
  foreach path $lbs_instances($module) {
    lappend allowed_prefixes "$path."
  }
}
set allowed_patterns [expr {[info exists ::env(LBS_SCAN_EXCLUDE_PATTERNS)] ?
                            $::env(LBS_SCAN_EXCLUDE_PATTERNS) : {}}]

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if { $enable eq "NULL" } {
      lbs_fail "scan flop [$inst getName] has an open SE"
    }
    continue
  }
  if { ![string match DFF* $master] } {
    continue
  }
  incr plain_flops
  set path [string map {/ .} [$inst getName]]
  set allowed 0
  foreach prefix $allowed_prefixes {
    if { [string first $prefix $path] == 0 } {
      set allowed 1
    }
  }
  foreach pattern $allowed_patterns {
    if { [string match $pattern $path] } {
      set allowed 1
    }
  }
  if { !$allowed } {
    lbs_fail "flop [$inst getName] ($master) is not a scan flop"
  }
}
lbs_pass "$scan_flops scan flops, $plain_flops plain flops in synchronizers, TAP and divider"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { $failures > 0 } {
  utl::error FLW 961 "$failures floorplan checks failed on $level"
}
utl::info FLW 962 "Floorplan checks pass on $level"
