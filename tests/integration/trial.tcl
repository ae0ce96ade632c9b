# ============================================================================
# trial.tcl
# Trial chip floorplan and timing on the handed-off views
# ============================================================================

set corner   $::env(LBS_TRIAL_CORNER)
set views    $::env(LBS_TRIAL_VIEWS)
set output   $::env(LBS_TRIAL_OUTPUT)
set here     [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set name     "integration $corner"

proc trial_fail { message } {
  global name
  puts "FAIL $name: $message"
  exit 1
}

set kit_corners {slow SS typical TT fast FF}
if { ![dict exists $kit_corners $corner] } {
  trial_fail "LBS_TRIAL_CORNER is '$corner', not slow, typical or fast"
}
foreach view [list $views/lbs_top.lef $views/lbs_top_$corner.lib $views/lbs_top_${corner}_ports.sdc] {
  if { ![file exists $view] } {
    trial_fail "no view $view"
  }
}

# Ports that the netlist part timed at this corner, with their modes
set netlist_ports $::env(LBS_TRIAL_NETLIST_PORTS)
if { ![file exists $netlist_ports] } {
  trial_fail "no port list $netlist_ports of the netlist part"
}
set netlist_modes [dict create]
set netlist_clocks {}
set file [open $netlist_ports]
foreach line [split [string trim [read $file]] "\n"] {
  if { [llength $line] != 3 } {
    trial_fail "unreadable line '$line' in $netlist_ports"
  }
  lassign $line port class modes
  if { $class eq "timed" } {
    dict set netlist_modes $port [split $modes ,]
  } elseif { $class eq "clock" } {
    lappend netlist_clocks $port
  }
}
close $file

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The block comes from its LEF and Liberty alone. The kit's RVT cells give
# the site and the driving cell that the port constraints name.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/lbs_top.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[dict get $kit_corners $corner]_nldm_220122.lib.gz
read_liberty $views/lbs_top_$corner.lib
read_verilog $here/lbs_chip.v
link_design lbs_chip

set block [ord::get_db_block]
set switch [$block findInst u_switch]
if { $switch eq "NULL" || [[$switch getMaster] getName] ne "lbs_top" } {
  trial_fail "u_switch is no instance of the lbs_top LEF"
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block sits about 30 um inside every die edge
set master [$switch getMaster]
set dbu    [$block getDbUnitsPerMicron]
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set margin_x 30.024
set margin_y 30.24
set die_x [expr {0.054 * ceil(($block_width + 2 * $margin_x) / 0.054)}]
set die_y [expr {0.27 * ceil(($block_height + 2 * $margin_y) / 0.27)}]

initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
  -core_area [list 1.08 1.08 [expr {$die_x - 1.08}] [expr {$die_y - 1.08}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_switch -location [list $margin_x $margin_y] -orientation R0
place_pins -hor_layers M4 -ver_layers M5

# Every chip pin placed and the block inside the die
set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    incr unplaced
  }
}
set box [$switch getBBox]
set die [$block getDieArea]
if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
     [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
  trial_fail "u_switch reaches outside the die"
}
if { $unplaced > 0 } {
  trial_fail "$unplaced chip pins not placed"
}
puts [format "%s: die %.3f x %.3f um, lbs_top at (%.3f, %.3f), %d chip pins" $name \
        $die_x $die_y [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [llength [$block getBTerms]]]
write_def $output/lbs_chip_$corner.def

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
estimate_parasitics -placement
read_sdc $views/lbs_top_${corner}_ports.sdc

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
foreach figure [list $setup_wns $hold_wns] {
  if { ![string is double -strict $figure] } {
    trial_fail "the timer gave no slack ('$figure')"
  }
}

# A block port is timed when the Liberty view has an arc between it and a
# clock pin and a path with a finite slack passes it. Ports held constant
# in the mode and the clock pins count apart.
proc trial_arcs { pin } {
  set arcs 0
  foreach clock_pin {u_switch/core_clk u_switch/tck} {
    incr arcs [llength [get_timing_edges -from [get_pins $clock_pin] -to $pin]]
  }
  return $arcs
}

set timed 0
set constant 0
set clocked 0
set no_arc {}
set no_slack {}
foreach pin [get_pins u_switch/*] {
  set port [get_property $pin lib_pin_name]
  if { $port in {VDD VSS} } {
    continue
  }
  if { [llength [get_property $pin clocks]] > 0 } {
    incr clocked
  } elseif { [sta::pin_sim_logic_value $pin] in {0 1} } {
    incr constant
  } elseif { [trial_arcs $pin] == 0 } {
    lappend no_arc $port
  } elseif { [get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF" } {
    lappend no_slack $port
  } else {
    incr timed
  }
}
if { $clocked != 2 } {
  trial_fail "$clocked of the clock pins core_clk and tck carry a clock"
}
if { $timed == 0 } {
  trial_fail "no block port is timed"
}

proc trial_list { names } {
  set names [lsort -dictionary $names]
  return "[lrange $names 0 11][expr {[llength $names] > 12 ? " ..." : ""}]"
}

proc trial_groups { names } {
  set counts [dict create]
  foreach port [lsort -dictionary $names] {
    dict incr counts [regsub {\[\d+\]$} $port ""]
  }
  return [join [lmap {group count} $counts { expr {$count > 1 ? "$group ($count)" : $group} }] ", "]
}

# A port without a Liberty arc passes when the netlist part timed it in
# some mode of this corner. The forwarded lite_clk_out is a clock there, and
# the netlist part times the AXI4-Lite ports against it.
set netlist_timed {}
set netlist_clock {}
set untimed {}
set mode_counts [dict create]
foreach port $no_arc {
  if { $port in $netlist_clocks } {
    lappend netlist_clock $port
  } elseif { [dict exists $netlist_modes $port] } {
    lappend netlist_timed $port
    foreach mode [dict get $netlist_modes $port] {
      dict incr mode_counts $mode
    }
  } else {
    lappend untimed $port
  }
}

puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $name $setup_wns $hold_wns]
puts "$name: block ports timed $timed, constant $constant, clocks $clocked,\
      without a Liberty arc [llength $no_arc], without a constraint [llength $no_slack]"
if { [llength $no_arc] } {
  puts "$name: without a Liberty arc [llength $no_arc], timed by the netlist part\
        [llength $netlist_timed] ([join [lmap {mode count} $mode_counts { list $mode $count }] ", "]),\
        a clock there [llength $netlist_clock], neither [llength $untimed]"
}
if { [llength $netlist_clock] } {
  puts "$name: without a Liberty arc, a clock of the netlist part: [trial_groups $netlist_clock]"
}
if { [llength $netlist_timed] } {
  puts "$name: without a Liberty arc, timed by the netlist part: [trial_groups $netlist_timed]"
}
if { [llength $untimed] } {
  puts "$name: without a Liberty arc, not timed by the netlist part: [trial_groups $untimed]"
}
if { [llength $no_slack] } {
  puts "$name: without a constraint: [trial_list $no_slack]"
}
set unconstrained [expr {[llength $untimed] + [llength $no_slack]}]
if { $unconstrained } {
  puts "FAIL $name: $unconstrained block ports unconstrained"
  exit 1
}
puts "PASS $name"
