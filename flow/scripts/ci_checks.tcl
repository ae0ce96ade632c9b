# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on a placed level
# ============================================================================

source $::env(LBS_ROOT)/flow/scripts/load_level.tcl

set failures 0
proc lbs_fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

lbs_load [lbs_database place]
set block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)

# ----------------------------------------------------------------------------
# SDC objects
# ----------------------------------------------------------------------------

# Every object query of the SDC must match something, unless it says
# -quiet. The global names are links to the sta namespace, so both lead
# to the wrapper.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$command ::sta::lbs_unwrapped_$command
  proc ::sta::$command { args } [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::sta::lbs_unwrapped_COMMAND {*}$args]]
    if { [llength $result] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
  if { [info commands ::$command] ne "" } {
    rename ::$command ""
  }
  proc ::$command { args } [string map [list COMMAND $command] {
    return [uplevel 1 [list ::sta::COMMAND {*}$args]]
  }]
}
lbs_read_sdc
foreach query $unmatched {
  lbs_fail "$mode: SDC query matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set setup_report $::env(LBS_ROOT)/build/$::env(DESIGN_NAME)/reports/check_setup_$mode.txt
file mkdir [file dirname $setup_report]
check_setup -verbose -unconstrained_endpoints > $setup_report
set handle [open $setup_report]
set text [string trim [read $handle]]
close $handle
if { $text ne "" } {
  lbs_fail "$mode: check_setup reports unconstrained endpoints, see $setup_report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { $macros eq "" } {
  lbs_fail "no macros found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lbs_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lbs_fail "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lbs_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { [string compare [$other getName] $name] <= 0 } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lbs_fail "macros $name and [$other getName] overlap"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  lbs_fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        lbs_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_supplies > 10 } {
  lbs_fail "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lbs_fail "power grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { $failures > 0 } {
  utl::error FLW 950 "$failures CI checks failed on $::env(DESIGN_NAME) in $mode mode"
}
utl::info FLW 951 "CI checks pass on $::env(DESIGN_NAME) in $mode mode"
