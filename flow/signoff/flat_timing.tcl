# ============================================================================
# flat_timing.tcl
# Flat setup and hold across the top and its tiles
# ============================================================================

set mode   $::env(SIGNOFF_MODE)
set corner $::env(LBS_FLAT_CORNER)
set name   "flat_timing $mode $corner"

proc flat_fail { message } {
  global name
  puts "FAIL $name: $message"
  exit 1
}

proc flat_setting { variable } {
  if { [info exists ::env($variable)] } {
    return [string trim $::env($variable)]
  }
  return ""
}

proc flat_file { variable } {
  set path [flat_setting $variable]
  if { $path eq "" } {
    flat_fail "$variable names no file"
  }
  if { ![file exists $path] } {
    flat_fail "$variable: $path not found"
  }
  return $path
}

set development [expr {[flat_setting LBS_DEVELOPMENT] eq "1"}]
set estimates {}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# The level's lists also hold the tile's own timing views, which the flat
# netlist replaces
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) ; set block_libraries [flat_setting LBS_SLOW_BLOCK_LIBS] }
  fast    { set libraries $::env(FAST_LIB_FILES) ; set block_libraries [flat_setting LBS_FAST_BLOCK_LIBS] }
  default { flat_fail "LBS_FLAT_CORNER is '$corner', not slow or fast" }
}
foreach library $libraries {
  if { $library ni $block_libraries } {
    read_liberty $library
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# OpenSTA keeps the tile as a module of the netlist, so the top's SDC
# reaches the tile's pins by name
set tile_netlist [flat_file LBS_FLAT_TILE_NETLIST]
set top_netlist  [flat_file LBS_FLAT_TOP_NETLIST]
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes lbs_top

set tiles [lsort [lmap tile [get_cells -filter "ref_name == lbs_tile" *] { get_full_name $tile }]]
if { $tiles ne {u_tile0 u_tile1 u_tile2 u_tile3} } {
  flat_fail "expected tiles u_tile0 to u_tile3, found {$tiles}"
}
foreach tile $tiles {
  if { [llength [get_cells $tile/*]] == 0 } {
    flat_fail "$tile links to no netlist of lbs_tile"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One SPEF holds the top's nets and every tile's under its instance path,
# each net across a tile's edge joined into one
set spef [flat_setting LBS_FLAT_SPEF]
if { $spef eq "" || ![file exists $spef] } {
  if { !$development } {
    flat_fail "no SPEF read, '$spef' not found"
  }
  puts "$name: no SPEF read, '$spef' not found, wires are ideal"
  lappend estimates "no SPEF read"
} else {
  read_spef $spef

  # Every driver with a load must be annotated up to its last load. The
  # tree's dummy loads (clkload*) drive no net and have nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set listed -1
  set partial -1
  set section ""
  set drivers(whole) 0
  set drivers(partial) 0
  set unannotated 0
  set loadless 0
  set partial_lines {}
  foreach line [split $report "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers} $line -> listed] } {
      set section whole
      continue
    }
    if { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
      set section partial
      continue
    }
    if { $section eq "" || [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^( +)(\S+)$} $line -> indent pin_name] || [string length $indent] > 2 } {
      flat_fail "unreadable line in report_parasitic_annotation: '$line'"
    }

    # A partly annotated driver is followed by its loads without parasitics
    if { $section eq "partial" } {
      if { [string length $indent] == 1 } {
        incr drivers(partial)
      }
      if { [llength $partial_lines] < 20 } {
        lappend partial_lines $line
      }
      continue
    }
    incr drivers(whole)

    # An input port always counts, as its net reaches the design
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] == 0 } {
      if { [llength [get_ports -quiet $pin_name]] == 0 } {
        flat_fail "unannotated driver '$pin_name' is neither a pin nor a port"
      }
      incr unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if { [llength $net] } {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if { [llength $loads] == 0 } {
      incr loadless
    } else {
      incr unannotated
    }
  }
  if { $listed < 0 || $partial < 0 || $drivers(whole) != $listed || $drivers(partial) != $partial } {
    flat_fail "unreadable report_parasitic_annotation: '[string range $report 0 200]'"
  }
  puts "$name: $listed drivers without parasitics, $loadless of them with no load;\
        $partial drivers without parasitics to some loads"
  if { $partial > 0 } {
    puts "$name: drivers and loads without parasitics, first lines:"
    puts [join $partial_lines "\n"]
  }
  if { $unannotated > 0 || $partial > 0 } {
    flat_fail "$unannotated drivers with loads have no parasitics, $partial miss them to some loads"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC counts port budgets from the built tree's mean arrival. A
# development run reads netlists from before the tree, so its clocks stay
# ideal.
if { $development } {
  set ::clock_tree_built 0
  lappend estimates "clocks ideal"
  read_sdc $::env(LBS_ROOT)/constraints/lbs_top.sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(LBS_ROOT)/constraints/lbs_top.sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if { ![string is double -strict $figure] } {
    flat_fail "the timer gave no slack ('$figure')"
  }
}

set cells [llength [get_cells -hierarchical *]]
puts [format "%s: %d instances, tile %s, top %s" $name $cells $tile_netlist $top_netlist]
if { [llength $estimates] } {
  puts "$name: DEVELOPMENT run, [join $estimates {, }], not a sign-off result"
}

# A development run never passes, whatever its slack
set met [expr {[llength $estimates] ? "DEVELOPMENT" : "PASS"}]
set failed 0
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  set figure [format "%s WNS %.1f ps, TNS %.1f ps (limit 0)" $check $wns $tns]
  if { $wns < 0 } {
    puts "FAIL $name: $figure"
    set failed 1
  } else {
    puts "$met $name: $figure"
  }
}
exit $failed
